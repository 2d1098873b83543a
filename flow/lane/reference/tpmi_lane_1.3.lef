# Release 1.3's lane abstract, written by flow/lane/final_views.tcl in the clean-checkout run of commit 82da187;
# later lanes must keep its size, pins and obstructions (make lane-lef-check).
# generated-by: laypnr 0.25.0 source=a6fef608b6be
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tpmi_lane
  FOREIGN tpmi_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 86.94 BY 173.88 ;
  PIN abort
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.584 173.28 43.608 173.88 ;
    END
  END abort
  PIN cfg_clear[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.696 173.28 57.72 173.88 ;
    END
  END cfg_clear[0]
  PIN cfg_clear[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.984 173.28 58.008 173.88 ;
    END
  END cfg_clear[1]
  PIN cfg_clear[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.272 173.28 58.296 173.88 ;
    END
  END cfg_clear[2]
  PIN cfg_clear[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.56 173.28 58.584 173.88 ;
    END
  END cfg_clear[3]
  PIN cfg_clear[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.848 173.28 58.872 173.88 ;
    END
  END cfg_clear[4]
  PIN cfg_clear[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.136 173.28 59.16 173.88 ;
    END
  END cfg_clear[5]
  PIN cfg_clear[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.424 173.28 59.448 173.88 ;
    END
  END cfg_clear[6]
  PIN cfg_hysteresis[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.088 173.28 53.112 173.88 ;
    END
  END cfg_hysteresis[0]
  PIN cfg_hysteresis[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.968 173.28 55.992 173.88 ;
    END
  END cfg_hysteresis[10]
  PIN cfg_hysteresis[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.256 173.28 56.28 173.88 ;
    END
  END cfg_hysteresis[11]
  PIN cfg_hysteresis[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.544 173.28 56.568 173.88 ;
    END
  END cfg_hysteresis[12]
  PIN cfg_hysteresis[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.832 173.28 56.856 173.88 ;
    END
  END cfg_hysteresis[13]
  PIN cfg_hysteresis[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.12 173.28 57.144 173.88 ;
    END
  END cfg_hysteresis[14]
  PIN cfg_hysteresis[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.408 173.28 57.432 173.88 ;
    END
  END cfg_hysteresis[15]
  PIN cfg_hysteresis[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.376 173.28 53.4 173.88 ;
    END
  END cfg_hysteresis[1]
  PIN cfg_hysteresis[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.664 173.28 53.688 173.88 ;
    END
  END cfg_hysteresis[2]
  PIN cfg_hysteresis[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.952 173.28 53.976 173.88 ;
    END
  END cfg_hysteresis[3]
  PIN cfg_hysteresis[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.24 173.28 54.264 173.88 ;
    END
  END cfg_hysteresis[4]
  PIN cfg_hysteresis[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.528 173.28 54.552 173.88 ;
    END
  END cfg_hysteresis[5]
  PIN cfg_hysteresis[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.816 173.28 54.84 173.88 ;
    END
  END cfg_hysteresis[6]
  PIN cfg_hysteresis[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.104 173.28 55.128 173.88 ;
    END
  END cfg_hysteresis[7]
  PIN cfg_hysteresis[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.392 173.28 55.416 173.88 ;
    END
  END cfg_hysteresis[8]
  PIN cfg_hysteresis[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.68 173.28 55.704 173.88 ;
    END
  END cfg_hysteresis[9]
  PIN cfg_phase_gain[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.872 173.28 43.896 173.88 ;
    END
  END cfg_phase_gain[0]
  PIN cfg_phase_gain[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.16 173.28 44.184 173.88 ;
    END
  END cfg_phase_gain[1]
  PIN cfg_phase_gain[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.448 173.28 44.472 173.88 ;
    END
  END cfg_phase_gain[2]
  PIN cfg_phase_gain[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.736 173.28 44.76 173.88 ;
    END
  END cfg_phase_gain[3]
  PIN cfg_phase_gain[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.024 173.28 45.048 173.88 ;
    END
  END cfg_phase_gain[4]
  PIN cfg_phase_gain[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.312 173.28 45.336 173.88 ;
    END
  END cfg_phase_gain[5]
  PIN cfg_phase_gain[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.6 173.28 45.624 173.88 ;
    END
  END cfg_phase_gain[6]
  PIN cfg_phase_gain[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.888 173.28 45.912 173.88 ;
    END
  END cfg_phase_gain[7]
  PIN cfg_rate_gain[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.48 173.28 48.504 173.88 ;
    END
  END cfg_rate_gain[0]
  PIN cfg_rate_gain[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.768 173.28 48.792 173.88 ;
    END
  END cfg_rate_gain[1]
  PIN cfg_rate_gain[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.056 173.28 49.08 173.88 ;
    END
  END cfg_rate_gain[2]
  PIN cfg_rate_gain[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.344 173.28 49.368 173.88 ;
    END
  END cfg_rate_gain[3]
  PIN cfg_rate_gain[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.632 173.28 49.656 173.88 ;
    END
  END cfg_rate_gain[4]
  PIN cfg_rate_gain[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.92 173.28 49.944 173.88 ;
    END
  END cfg_rate_gain[5]
  PIN cfg_rate_gain[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.208 173.28 50.232 173.88 ;
    END
  END cfg_rate_gain[6]
  PIN cfg_rate_gain[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.496 173.28 50.52 173.88 ;
    END
  END cfg_rate_gain[7]
  PIN cfg_slope_gain[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.176 173.28 46.2 173.88 ;
    END
  END cfg_slope_gain[0]
  PIN cfg_slope_gain[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.464 173.28 46.488 173.88 ;
    END
  END cfg_slope_gain[1]
  PIN cfg_slope_gain[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.752 173.28 46.776 173.88 ;
    END
  END cfg_slope_gain[2]
  PIN cfg_slope_gain[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.04 173.28 47.064 173.88 ;
    END
  END cfg_slope_gain[3]
  PIN cfg_slope_gain[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.328 173.28 47.352 173.88 ;
    END
  END cfg_slope_gain[4]
  PIN cfg_slope_gain[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.616 173.28 47.64 173.88 ;
    END
  END cfg_slope_gain[5]
  PIN cfg_slope_gain[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.904 173.28 47.928 173.88 ;
    END
  END cfg_slope_gain[6]
  PIN cfg_slope_gain[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.192 173.28 48.216 173.88 ;
    END
  END cfg_slope_gain[7]
  PIN cfg_weight[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.784 173.28 50.808 173.88 ;
    END
  END cfg_weight[0]
  PIN cfg_weight[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.072 173.28 51.096 173.88 ;
    END
  END cfg_weight[1]
  PIN cfg_weight[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.36 173.28 51.384 173.88 ;
    END
  END cfg_weight[2]
  PIN cfg_weight[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.648 173.28 51.672 173.88 ;
    END
  END cfg_weight[3]
  PIN cfg_weight[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.936 173.28 51.96 173.88 ;
    END
  END cfg_weight[4]
  PIN cfg_weight[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.224 173.28 52.248 173.88 ;
    END
  END cfg_weight[5]
  PIN cfg_weight[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.512 173.28 52.536 173.88 ;
    END
  END cfg_weight[6]
  PIN cfg_weight[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.8 173.28 52.824 173.88 ;
    END
  END cfg_weight[7]
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.72 173.28 42.744 173.88 ;
    END
  END clk_core
  PIN result_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.576 173.28 60.6 173.88 ;
    END
  END result_data[0]
  PIN result_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.456 173.28 63.48 173.88 ;
    END
  END result_data[10]
  PIN result_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.744 173.28 63.768 173.88 ;
    END
  END result_data[11]
  PIN result_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.032 173.28 64.056 173.88 ;
    END
  END result_data[12]
  PIN result_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.32 173.28 64.344 173.88 ;
    END
  END result_data[13]
  PIN result_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.608 173.28 64.632 173.88 ;
    END
  END result_data[14]
  PIN result_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.896 173.28 64.92 173.88 ;
    END
  END result_data[15]
  PIN result_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.184 173.28 65.208 173.88 ;
    END
  END result_data[16]
  PIN result_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.472 173.28 65.496 173.88 ;
    END
  END result_data[17]
  PIN result_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.76 173.28 65.784 173.88 ;
    END
  END result_data[18]
  PIN result_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.048 173.28 66.072 173.88 ;
    END
  END result_data[19]
  PIN result_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.864 173.28 60.888 173.88 ;
    END
  END result_data[1]
  PIN result_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.336 173.28 66.36 173.88 ;
    END
  END result_data[20]
  PIN result_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.624 173.28 66.648 173.88 ;
    END
  END result_data[21]
  PIN result_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.912 173.28 66.936 173.88 ;
    END
  END result_data[22]
  PIN result_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.2 173.28 67.224 173.88 ;
    END
  END result_data[23]
  PIN result_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.488 173.28 67.512 173.88 ;
    END
  END result_data[24]
  PIN result_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.776 173.28 67.8 173.88 ;
    END
  END result_data[25]
  PIN result_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.064 173.28 68.088 173.88 ;
    END
  END result_data[26]
  PIN result_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.352 173.28 68.376 173.88 ;
    END
  END result_data[27]
  PIN result_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.64 173.28 68.664 173.88 ;
    END
  END result_data[28]
  PIN result_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.928 173.28 68.952 173.88 ;
    END
  END result_data[29]
  PIN result_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.152 173.28 61.176 173.88 ;
    END
  END result_data[2]
  PIN result_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.216 173.28 69.24 173.88 ;
    END
  END result_data[30]
  PIN result_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.504 173.28 69.528 173.88 ;
    END
  END result_data[31]
  PIN result_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.792 173.28 69.816 173.88 ;
    END
  END result_data[32]
  PIN result_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.08 173.28 70.104 173.88 ;
    END
  END result_data[33]
  PIN result_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.368 173.28 70.392 173.88 ;
    END
  END result_data[34]
  PIN result_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.656 173.28 70.68 173.88 ;
    END
  END result_data[35]
  PIN result_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.944 173.28 70.968 173.88 ;
    END
  END result_data[36]
  PIN result_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.232 173.28 71.256 173.88 ;
    END
  END result_data[37]
  PIN result_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.52 173.28 71.544 173.88 ;
    END
  END result_data[38]
  PIN result_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.808 173.28 71.832 173.88 ;
    END
  END result_data[39]
  PIN result_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.44 173.28 61.464 173.88 ;
    END
  END result_data[3]
  PIN result_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.096 173.28 72.12 173.88 ;
    END
  END result_data[40]
  PIN result_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.384 173.28 72.408 173.88 ;
    END
  END result_data[41]
  PIN result_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.672 173.28 72.696 173.88 ;
    END
  END result_data[42]
  PIN result_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.96 173.28 72.984 173.88 ;
    END
  END result_data[43]
  PIN result_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.248 173.28 73.272 173.88 ;
    END
  END result_data[44]
  PIN result_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.536 173.28 73.56 173.88 ;
    END
  END result_data[45]
  PIN result_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.824 173.28 73.848 173.88 ;
    END
  END result_data[46]
  PIN result_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.112 173.28 74.136 173.88 ;
    END
  END result_data[47]
  PIN result_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.4 173.28 74.424 173.88 ;
    END
  END result_data[48]
  PIN result_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.688 173.28 74.712 173.88 ;
    END
  END result_data[49]
  PIN result_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.728 173.28 61.752 173.88 ;
    END
  END result_data[4]
  PIN result_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.976 173.28 75 173.88 ;
    END
  END result_data[50]
  PIN result_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.264 173.28 75.288 173.88 ;
    END
  END result_data[51]
  PIN result_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.552 173.28 75.576 173.88 ;
    END
  END result_data[52]
  PIN result_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.84 173.28 75.864 173.88 ;
    END
  END result_data[53]
  PIN result_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.128 173.28 76.152 173.88 ;
    END
  END result_data[54]
  PIN result_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.416 173.28 76.44 173.88 ;
    END
  END result_data[55]
  PIN result_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.704 173.28 76.728 173.88 ;
    END
  END result_data[56]
  PIN result_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.992 173.28 77.016 173.88 ;
    END
  END result_data[57]
  PIN result_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.28 173.28 77.304 173.88 ;
    END
  END result_data[58]
  PIN result_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.568 173.28 77.592 173.88 ;
    END
  END result_data[59]
  PIN result_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.016 173.28 62.04 173.88 ;
    END
  END result_data[5]
  PIN result_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.856 173.28 77.88 173.88 ;
    END
  END result_data[60]
  PIN result_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.144 173.28 78.168 173.88 ;
    END
  END result_data[61]
  PIN result_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.432 173.28 78.456 173.88 ;
    END
  END result_data[62]
  PIN result_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.72 173.28 78.744 173.88 ;
    END
  END result_data[63]
  PIN result_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.304 173.28 62.328 173.88 ;
    END
  END result_data[6]
  PIN result_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.592 173.28 62.616 173.88 ;
    END
  END result_data[7]
  PIN result_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.88 173.28 62.904 173.88 ;
    END
  END result_data[8]
  PIN result_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.168 173.28 63.192 173.88 ;
    END
  END result_data[9]
  PIN result_drop
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.288 173.28 60.312 173.88 ;
    END
  END result_drop
  PIN result_taken
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60 173.28 60.024 173.88 ;
    END
  END result_taken
  PIN result_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.712 173.28 59.736 173.88 ;
    END
  END result_valid
  PIN row_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.736 173.28 8.76 173.88 ;
    END
  END row_data[0]
  PIN row_data[100]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.536 173.28 37.56 173.88 ;
    END
  END row_data[100]
  PIN row_data[101]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.824 173.28 37.848 173.88 ;
    END
  END row_data[101]
  PIN row_data[102]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.112 173.28 38.136 173.88 ;
    END
  END row_data[102]
  PIN row_data[103]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.4 173.28 38.424 173.88 ;
    END
  END row_data[103]
  PIN row_data[104]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.688 173.28 38.712 173.88 ;
    END
  END row_data[104]
  PIN row_data[105]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.976 173.28 39 173.88 ;
    END
  END row_data[105]
  PIN row_data[106]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.264 173.28 39.288 173.88 ;
    END
  END row_data[106]
  PIN row_data[107]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.552 173.28 39.576 173.88 ;
    END
  END row_data[107]
  PIN row_data[108]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.84 173.28 39.864 173.88 ;
    END
  END row_data[108]
  PIN row_data[109]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.128 173.28 40.152 173.88 ;
    END
  END row_data[109]
  PIN row_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.616 173.28 11.64 173.88 ;
    END
  END row_data[10]
  PIN row_data[110]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.416 173.28 40.44 173.88 ;
    END
  END row_data[110]
  PIN row_data[111]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.704 173.28 40.728 173.88 ;
    END
  END row_data[111]
  PIN row_data[112]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.992 173.28 41.016 173.88 ;
    END
  END row_data[112]
  PIN row_data[113]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.28 173.28 41.304 173.88 ;
    END
  END row_data[113]
  PIN row_data[114]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.568 173.28 41.592 173.88 ;
    END
  END row_data[114]
  PIN row_data[115]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.856 173.28 41.88 173.88 ;
    END
  END row_data[115]
  PIN row_data[116]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.144 173.28 42.168 173.88 ;
    END
  END row_data[116]
  PIN row_data[117]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.432 173.28 42.456 173.88 ;
    END
  END row_data[117]
  PIN row_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.904 173.28 11.928 173.88 ;
    END
  END row_data[11]
  PIN row_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.192 173.28 12.216 173.88 ;
    END
  END row_data[12]
  PIN row_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.48 173.28 12.504 173.88 ;
    END
  END row_data[13]
  PIN row_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.768 173.28 12.792 173.88 ;
    END
  END row_data[14]
  PIN row_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.056 173.28 13.08 173.88 ;
    END
  END row_data[15]
  PIN row_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.344 173.28 13.368 173.88 ;
    END
  END row_data[16]
  PIN row_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.632 173.28 13.656 173.88 ;
    END
  END row_data[17]
  PIN row_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.92 173.28 13.944 173.88 ;
    END
  END row_data[18]
  PIN row_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.208 173.28 14.232 173.88 ;
    END
  END row_data[19]
  PIN row_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.024 173.28 9.048 173.88 ;
    END
  END row_data[1]
  PIN row_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.496 173.28 14.52 173.88 ;
    END
  END row_data[20]
  PIN row_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.784 173.28 14.808 173.88 ;
    END
  END row_data[21]
  PIN row_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.072 173.28 15.096 173.88 ;
    END
  END row_data[22]
  PIN row_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.36 173.28 15.384 173.88 ;
    END
  END row_data[23]
  PIN row_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.648 173.28 15.672 173.88 ;
    END
  END row_data[24]
  PIN row_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.936 173.28 15.96 173.88 ;
    END
  END row_data[25]
  PIN row_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.224 173.28 16.248 173.88 ;
    END
  END row_data[26]
  PIN row_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.512 173.28 16.536 173.88 ;
    END
  END row_data[27]
  PIN row_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.8 173.28 16.824 173.88 ;
    END
  END row_data[28]
  PIN row_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.088 173.28 17.112 173.88 ;
    END
  END row_data[29]
  PIN row_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.312 173.28 9.336 173.88 ;
    END
  END row_data[2]
  PIN row_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.376 173.28 17.4 173.88 ;
    END
  END row_data[30]
  PIN row_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.664 173.28 17.688 173.88 ;
    END
  END row_data[31]
  PIN row_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.952 173.28 17.976 173.88 ;
    END
  END row_data[32]
  PIN row_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.24 173.28 18.264 173.88 ;
    END
  END row_data[33]
  PIN row_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.528 173.28 18.552 173.88 ;
    END
  END row_data[34]
  PIN row_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.816 173.28 18.84 173.88 ;
    END
  END row_data[35]
  PIN row_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.104 173.28 19.128 173.88 ;
    END
  END row_data[36]
  PIN row_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.392 173.28 19.416 173.88 ;
    END
  END row_data[37]
  PIN row_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.68 173.28 19.704 173.88 ;
    END
  END row_data[38]
  PIN row_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.968 173.28 19.992 173.88 ;
    END
  END row_data[39]
  PIN row_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.6 173.28 9.624 173.88 ;
    END
  END row_data[3]
  PIN row_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.256 173.28 20.28 173.88 ;
    END
  END row_data[40]
  PIN row_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.544 173.28 20.568 173.88 ;
    END
  END row_data[41]
  PIN row_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.832 173.28 20.856 173.88 ;
    END
  END row_data[42]
  PIN row_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.12 173.28 21.144 173.88 ;
    END
  END row_data[43]
  PIN row_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.408 173.28 21.432 173.88 ;
    END
  END row_data[44]
  PIN row_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.696 173.28 21.72 173.88 ;
    END
  END row_data[45]
  PIN row_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.984 173.28 22.008 173.88 ;
    END
  END row_data[46]
  PIN row_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.272 173.28 22.296 173.88 ;
    END
  END row_data[47]
  PIN row_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.56 173.28 22.584 173.88 ;
    END
  END row_data[48]
  PIN row_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.848 173.28 22.872 173.88 ;
    END
  END row_data[49]
  PIN row_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.888 173.28 9.912 173.88 ;
    END
  END row_data[4]
  PIN row_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.136 173.28 23.16 173.88 ;
    END
  END row_data[50]
  PIN row_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.424 173.28 23.448 173.88 ;
    END
  END row_data[51]
  PIN row_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.712 173.28 23.736 173.88 ;
    END
  END row_data[52]
  PIN row_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24 173.28 24.024 173.88 ;
    END
  END row_data[53]
  PIN row_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.288 173.28 24.312 173.88 ;
    END
  END row_data[54]
  PIN row_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.576 173.28 24.6 173.88 ;
    END
  END row_data[55]
  PIN row_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.864 173.28 24.888 173.88 ;
    END
  END row_data[56]
  PIN row_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.152 173.28 25.176 173.88 ;
    END
  END row_data[57]
  PIN row_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.44 173.28 25.464 173.88 ;
    END
  END row_data[58]
  PIN row_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.728 173.28 25.752 173.88 ;
    END
  END row_data[59]
  PIN row_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.176 173.28 10.2 173.88 ;
    END
  END row_data[5]
  PIN row_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.016 173.28 26.04 173.88 ;
    END
  END row_data[60]
  PIN row_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.304 173.28 26.328 173.88 ;
    END
  END row_data[61]
  PIN row_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.592 173.28 26.616 173.88 ;
    END
  END row_data[62]
  PIN row_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.88 173.28 26.904 173.88 ;
    END
  END row_data[63]
  PIN row_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.168 173.28 27.192 173.88 ;
    END
  END row_data[64]
  PIN row_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.456 173.28 27.48 173.88 ;
    END
  END row_data[65]
  PIN row_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.744 173.28 27.768 173.88 ;
    END
  END row_data[66]
  PIN row_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.032 173.28 28.056 173.88 ;
    END
  END row_data[67]
  PIN row_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.32 173.28 28.344 173.88 ;
    END
  END row_data[68]
  PIN row_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.608 173.28 28.632 173.88 ;
    END
  END row_data[69]
  PIN row_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.464 173.28 10.488 173.88 ;
    END
  END row_data[6]
  PIN row_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.896 173.28 28.92 173.88 ;
    END
  END row_data[70]
  PIN row_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.184 173.28 29.208 173.88 ;
    END
  END row_data[71]
  PIN row_data[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.472 173.28 29.496 173.88 ;
    END
  END row_data[72]
  PIN row_data[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.76 173.28 29.784 173.88 ;
    END
  END row_data[73]
  PIN row_data[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.048 173.28 30.072 173.88 ;
    END
  END row_data[74]
  PIN row_data[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.336 173.28 30.36 173.88 ;
    END
  END row_data[75]
  PIN row_data[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.624 173.28 30.648 173.88 ;
    END
  END row_data[76]
  PIN row_data[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.912 173.28 30.936 173.88 ;
    END
  END row_data[77]
  PIN row_data[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.2 173.28 31.224 173.88 ;
    END
  END row_data[78]
  PIN row_data[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.488 173.28 31.512 173.88 ;
    END
  END row_data[79]
  PIN row_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.752 173.28 10.776 173.88 ;
    END
  END row_data[7]
  PIN row_data[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.776 173.28 31.8 173.88 ;
    END
  END row_data[80]
  PIN row_data[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.064 173.28 32.088 173.88 ;
    END
  END row_data[81]
  PIN row_data[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.352 173.28 32.376 173.88 ;
    END
  END row_data[82]
  PIN row_data[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.64 173.28 32.664 173.88 ;
    END
  END row_data[83]
  PIN row_data[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.928 173.28 32.952 173.88 ;
    END
  END row_data[84]
  PIN row_data[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.216 173.28 33.24 173.88 ;
    END
  END row_data[85]
  PIN row_data[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.504 173.28 33.528 173.88 ;
    END
  END row_data[86]
  PIN row_data[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.792 173.28 33.816 173.88 ;
    END
  END row_data[87]
  PIN row_data[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.08 173.28 34.104 173.88 ;
    END
  END row_data[88]
  PIN row_data[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.368 173.28 34.392 173.88 ;
    END
  END row_data[89]
  PIN row_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.04 173.28 11.064 173.88 ;
    END
  END row_data[8]
  PIN row_data[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.656 173.28 34.68 173.88 ;
    END
  END row_data[90]
  PIN row_data[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.944 173.28 34.968 173.88 ;
    END
  END row_data[91]
  PIN row_data[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.232 173.28 35.256 173.88 ;
    END
  END row_data[92]
  PIN row_data[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.52 173.28 35.544 173.88 ;
    END
  END row_data[93]
  PIN row_data[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.808 173.28 35.832 173.88 ;
    END
  END row_data[94]
  PIN row_data[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.096 173.28 36.12 173.88 ;
    END
  END row_data[95]
  PIN row_data[96]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.384 173.28 36.408 173.88 ;
    END
  END row_data[96]
  PIN row_data[97]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.672 173.28 36.696 173.88 ;
    END
  END row_data[97]
  PIN row_data[98]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.96 173.28 36.984 173.88 ;
    END
  END row_data[98]
  PIN row_data[99]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.248 173.28 37.272 173.88 ;
    END
  END row_data[99]
  PIN row_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.328 173.28 11.352 173.88 ;
    END
  END row_data[9]
  PIN row_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.448 173.28 8.472 173.88 ;
    END
  END row_ready
  PIN row_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.16 173.28 8.184 173.88 ;
    END
  END row_valid
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.008 173.28 43.032 173.88 ;
    END
  END rst_core_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.872 173.28 7.896 173.88 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.72 173.28 6.744 173.88 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.008 173.28 7.032 173.88 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.296 173.28 7.32 173.88 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.584 173.28 7.608 173.88 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.296 173.28 79.32 173.88 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.584 173.28 79.608 173.88 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.872 173.28 79.896 173.88 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.16 173.28 80.184 173.88 ;
    END
  END scan_out[3]
  PIN stat_busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.008 173.28 79.032 173.88 ;
    END
  END stat_busy
  PIN sym_strobe
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.296 173.28 43.32 173.88 ;
    END
  END sym_strobe
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 170.313 85.86 170.601 ;
        RECT  1.08 164.913 85.86 165.201 ;
        RECT  1.08 159.513 85.86 159.801 ;
        RECT  1.08 154.113 85.86 154.401 ;
        RECT  1.08 148.713 85.86 149.001 ;
        RECT  1.08 143.313 85.86 143.601 ;
        RECT  1.08 137.913 85.86 138.201 ;
        RECT  1.08 132.513 85.86 132.801 ;
        RECT  1.08 127.113 85.86 127.401 ;
        RECT  1.08 121.713 85.86 122.001 ;
        RECT  1.08 116.313 85.86 116.601 ;
        RECT  1.08 110.913 85.86 111.201 ;
        RECT  1.08 105.513 85.86 105.801 ;
        RECT  1.08 100.113 85.86 100.401 ;
        RECT  1.08 94.713 85.86 95.001 ;
        RECT  1.08 89.313 85.86 89.601 ;
        RECT  1.08 83.913 85.86 84.201 ;
        RECT  1.08 78.513 85.86 78.801 ;
        RECT  1.08 73.113 85.86 73.401 ;
        RECT  1.08 67.713 85.86 68.001 ;
        RECT  1.08 62.313 85.86 62.601 ;
        RECT  1.08 56.913 85.86 57.201 ;
        RECT  1.08 51.513 85.86 51.801 ;
        RECT  1.08 46.113 85.86 46.401 ;
        RECT  1.08 40.713 85.86 41.001 ;
        RECT  1.08 35.313 85.86 35.601 ;
        RECT  1.08 29.913 85.86 30.201 ;
        RECT  1.08 24.513 85.86 24.801 ;
        RECT  1.08 19.113 85.86 19.401 ;
        RECT  1.08 13.713 85.86 14.001 ;
        RECT  1.08 8.313 85.86 8.601 ;
        RECT  1.08 2.913 85.86 3.201 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 169.929 85.86 170.217 ;
        RECT  1.08 164.529 85.86 164.817 ;
        RECT  1.08 159.129 85.86 159.417 ;
        RECT  1.08 153.729 85.86 154.017 ;
        RECT  1.08 148.329 85.86 148.617 ;
        RECT  1.08 142.929 85.86 143.217 ;
        RECT  1.08 137.529 85.86 137.817 ;
        RECT  1.08 132.129 85.86 132.417 ;
        RECT  1.08 126.729 85.86 127.017 ;
        RECT  1.08 121.329 85.86 121.617 ;
        RECT  1.08 115.929 85.86 116.217 ;
        RECT  1.08 110.529 85.86 110.817 ;
        RECT  1.08 105.129 85.86 105.417 ;
        RECT  1.08 99.729 85.86 100.017 ;
        RECT  1.08 94.329 85.86 94.617 ;
        RECT  1.08 88.929 85.86 89.217 ;
        RECT  1.08 83.529 85.86 83.817 ;
        RECT  1.08 78.129 85.86 78.417 ;
        RECT  1.08 72.729 85.86 73.017 ;
        RECT  1.08 67.329 85.86 67.617 ;
        RECT  1.08 61.929 85.86 62.217 ;
        RECT  1.08 56.529 85.86 56.817 ;
        RECT  1.08 51.129 85.86 51.417 ;
        RECT  1.08 45.729 85.86 46.017 ;
        RECT  1.08 40.329 85.86 40.617 ;
        RECT  1.08 34.929 85.86 35.217 ;
        RECT  1.08 29.529 85.86 29.817 ;
        RECT  1.08 24.129 85.86 24.417 ;
        RECT  1.08 18.729 85.86 19.017 ;
        RECT  1.08 13.329 85.86 13.617 ;
        RECT  1.08 7.929 85.86 8.217 ;
        RECT  1.08 2.529 85.86 2.817 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 86.94 173.88 ;
    LAYER LVTP ;
     RECT  0 0 86.94 173.88 ;
    LAYER RVTN ;
     RECT  0 0 86.94 173.88 ;
    LAYER RVTP ;
     RECT  0 0 86.94 173.88 ;
    LAYER SLVTN ;
     RECT  0 0 86.94 173.88 ;
    LAYER SLVTP ;
     RECT  0 0 86.94 173.88 ;
    LAYER M1 ;
     RECT  0 0 86.94 173.88 ;
    LAYER M2 ;
     RECT  0 0 86.94 173.88 ;
    LAYER M3 ;
     RECT  0 0 86.94 173.88 ;
    LAYER M4 ;
     RECT  0 0 86.94 173.88 ;
    LAYER M5 ;
     RECT  0 0 86.94 173.88 ;
    LAYER M6 ;
     RECT  0 0 86.94 173.88 ;
  END
END tpmi_lane
END LIBRARY

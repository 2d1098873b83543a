# Release 1.8's lane abstract, written by flow/lane/final_views.tcl in the working build of commit 17602a8, the first
# with the result_keep pin; later lanes must keep its size, pins and obstructions (make lane-lef-check). Against
# release 1.6's abstract only result_keep is new, one pin pitch east of scan_out[3]; every other pin is unchanged.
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
        RECT  43.44 173.28 43.464 173.88 ;
    END
  END abort
  PIN cfg_clear[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.552 173.28 57.576 173.88 ;
    END
  END cfg_clear[0]
  PIN cfg_clear[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.84 173.28 57.864 173.88 ;
    END
  END cfg_clear[1]
  PIN cfg_clear[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.128 173.28 58.152 173.88 ;
    END
  END cfg_clear[2]
  PIN cfg_clear[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.416 173.28 58.44 173.88 ;
    END
  END cfg_clear[3]
  PIN cfg_clear[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.704 173.28 58.728 173.88 ;
    END
  END cfg_clear[4]
  PIN cfg_clear[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.992 173.28 59.016 173.88 ;
    END
  END cfg_clear[5]
  PIN cfg_clear[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.28 173.28 59.304 173.88 ;
    END
  END cfg_clear[6]
  PIN cfg_hysteresis[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.944 173.28 52.968 173.88 ;
    END
  END cfg_hysteresis[0]
  PIN cfg_hysteresis[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.824 173.28 55.848 173.88 ;
    END
  END cfg_hysteresis[10]
  PIN cfg_hysteresis[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.112 173.28 56.136 173.88 ;
    END
  END cfg_hysteresis[11]
  PIN cfg_hysteresis[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.4 173.28 56.424 173.88 ;
    END
  END cfg_hysteresis[12]
  PIN cfg_hysteresis[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.688 173.28 56.712 173.88 ;
    END
  END cfg_hysteresis[13]
  PIN cfg_hysteresis[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.976 173.28 57 173.88 ;
    END
  END cfg_hysteresis[14]
  PIN cfg_hysteresis[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.264 173.28 57.288 173.88 ;
    END
  END cfg_hysteresis[15]
  PIN cfg_hysteresis[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.232 173.28 53.256 173.88 ;
    END
  END cfg_hysteresis[1]
  PIN cfg_hysteresis[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.52 173.28 53.544 173.88 ;
    END
  END cfg_hysteresis[2]
  PIN cfg_hysteresis[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.808 173.28 53.832 173.88 ;
    END
  END cfg_hysteresis[3]
  PIN cfg_hysteresis[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.096 173.28 54.12 173.88 ;
    END
  END cfg_hysteresis[4]
  PIN cfg_hysteresis[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.384 173.28 54.408 173.88 ;
    END
  END cfg_hysteresis[5]
  PIN cfg_hysteresis[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.672 173.28 54.696 173.88 ;
    END
  END cfg_hysteresis[6]
  PIN cfg_hysteresis[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.96 173.28 54.984 173.88 ;
    END
  END cfg_hysteresis[7]
  PIN cfg_hysteresis[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.248 173.28 55.272 173.88 ;
    END
  END cfg_hysteresis[8]
  PIN cfg_hysteresis[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.536 173.28 55.56 173.88 ;
    END
  END cfg_hysteresis[9]
  PIN cfg_phase_gain[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.728 173.28 43.752 173.88 ;
    END
  END cfg_phase_gain[0]
  PIN cfg_phase_gain[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.016 173.28 44.04 173.88 ;
    END
  END cfg_phase_gain[1]
  PIN cfg_phase_gain[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.304 173.28 44.328 173.88 ;
    END
  END cfg_phase_gain[2]
  PIN cfg_phase_gain[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.592 173.28 44.616 173.88 ;
    END
  END cfg_phase_gain[3]
  PIN cfg_phase_gain[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.88 173.28 44.904 173.88 ;
    END
  END cfg_phase_gain[4]
  PIN cfg_phase_gain[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.168 173.28 45.192 173.88 ;
    END
  END cfg_phase_gain[5]
  PIN cfg_phase_gain[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.456 173.28 45.48 173.88 ;
    END
  END cfg_phase_gain[6]
  PIN cfg_phase_gain[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.744 173.28 45.768 173.88 ;
    END
  END cfg_phase_gain[7]
  PIN cfg_rate_gain[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.336 173.28 48.36 173.88 ;
    END
  END cfg_rate_gain[0]
  PIN cfg_rate_gain[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.624 173.28 48.648 173.88 ;
    END
  END cfg_rate_gain[1]
  PIN cfg_rate_gain[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.912 173.28 48.936 173.88 ;
    END
  END cfg_rate_gain[2]
  PIN cfg_rate_gain[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.2 173.28 49.224 173.88 ;
    END
  END cfg_rate_gain[3]
  PIN cfg_rate_gain[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.488 173.28 49.512 173.88 ;
    END
  END cfg_rate_gain[4]
  PIN cfg_rate_gain[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.776 173.28 49.8 173.88 ;
    END
  END cfg_rate_gain[5]
  PIN cfg_rate_gain[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.064 173.28 50.088 173.88 ;
    END
  END cfg_rate_gain[6]
  PIN cfg_rate_gain[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.352 173.28 50.376 173.88 ;
    END
  END cfg_rate_gain[7]
  PIN cfg_slope_gain[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.032 173.28 46.056 173.88 ;
    END
  END cfg_slope_gain[0]
  PIN cfg_slope_gain[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.32 173.28 46.344 173.88 ;
    END
  END cfg_slope_gain[1]
  PIN cfg_slope_gain[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.608 173.28 46.632 173.88 ;
    END
  END cfg_slope_gain[2]
  PIN cfg_slope_gain[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.896 173.28 46.92 173.88 ;
    END
  END cfg_slope_gain[3]
  PIN cfg_slope_gain[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.184 173.28 47.208 173.88 ;
    END
  END cfg_slope_gain[4]
  PIN cfg_slope_gain[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.472 173.28 47.496 173.88 ;
    END
  END cfg_slope_gain[5]
  PIN cfg_slope_gain[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.76 173.28 47.784 173.88 ;
    END
  END cfg_slope_gain[6]
  PIN cfg_slope_gain[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.048 173.28 48.072 173.88 ;
    END
  END cfg_slope_gain[7]
  PIN cfg_weight[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.64 173.28 50.664 173.88 ;
    END
  END cfg_weight[0]
  PIN cfg_weight[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.928 173.28 50.952 173.88 ;
    END
  END cfg_weight[1]
  PIN cfg_weight[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.216 173.28 51.24 173.88 ;
    END
  END cfg_weight[2]
  PIN cfg_weight[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.504 173.28 51.528 173.88 ;
    END
  END cfg_weight[3]
  PIN cfg_weight[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.792 173.28 51.816 173.88 ;
    END
  END cfg_weight[4]
  PIN cfg_weight[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.08 173.28 52.104 173.88 ;
    END
  END cfg_weight[5]
  PIN cfg_weight[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.368 173.28 52.392 173.88 ;
    END
  END cfg_weight[6]
  PIN cfg_weight[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.656 173.28 52.68 173.88 ;
    END
  END cfg_weight[7]
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.576 173.28 42.6 173.88 ;
    END
  END clk_core
  PIN result_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.72 173.28 60.744 173.88 ;
    END
  END result_data[0]
  PIN result_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.6 173.28 63.624 173.88 ;
    END
  END result_data[10]
  PIN result_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.888 173.28 63.912 173.88 ;
    END
  END result_data[11]
  PIN result_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.176 173.28 64.2 173.88 ;
    END
  END result_data[12]
  PIN result_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.464 173.28 64.488 173.88 ;
    END
  END result_data[13]
  PIN result_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.752 173.28 64.776 173.88 ;
    END
  END result_data[14]
  PIN result_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.04 173.28 65.064 173.88 ;
    END
  END result_data[15]
  PIN result_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.328 173.28 65.352 173.88 ;
    END
  END result_data[16]
  PIN result_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.616 173.28 65.64 173.88 ;
    END
  END result_data[17]
  PIN result_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.904 173.28 65.928 173.88 ;
    END
  END result_data[18]
  PIN result_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.192 173.28 66.216 173.88 ;
    END
  END result_data[19]
  PIN result_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.008 173.28 61.032 173.88 ;
    END
  END result_data[1]
  PIN result_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.48 173.28 66.504 173.88 ;
    END
  END result_data[20]
  PIN result_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.768 173.28 66.792 173.88 ;
    END
  END result_data[21]
  PIN result_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.056 173.28 67.08 173.88 ;
    END
  END result_data[22]
  PIN result_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.344 173.28 67.368 173.88 ;
    END
  END result_data[23]
  PIN result_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.632 173.28 67.656 173.88 ;
    END
  END result_data[24]
  PIN result_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.92 173.28 67.944 173.88 ;
    END
  END result_data[25]
  PIN result_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.208 173.28 68.232 173.88 ;
    END
  END result_data[26]
  PIN result_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.496 173.28 68.52 173.88 ;
    END
  END result_data[27]
  PIN result_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.784 173.28 68.808 173.88 ;
    END
  END result_data[28]
  PIN result_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.072 173.28 69.096 173.88 ;
    END
  END result_data[29]
  PIN result_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.296 173.28 61.32 173.88 ;
    END
  END result_data[2]
  PIN result_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.36 173.28 69.384 173.88 ;
    END
  END result_data[30]
  PIN result_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.648 173.28 69.672 173.88 ;
    END
  END result_data[31]
  PIN result_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.936 173.28 69.96 173.88 ;
    END
  END result_data[32]
  PIN result_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.224 173.28 70.248 173.88 ;
    END
  END result_data[33]
  PIN result_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.512 173.28 70.536 173.88 ;
    END
  END result_data[34]
  PIN result_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.8 173.28 70.824 173.88 ;
    END
  END result_data[35]
  PIN result_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.088 173.28 71.112 173.88 ;
    END
  END result_data[36]
  PIN result_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.376 173.28 71.4 173.88 ;
    END
  END result_data[37]
  PIN result_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.664 173.28 71.688 173.88 ;
    END
  END result_data[38]
  PIN result_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.952 173.28 71.976 173.88 ;
    END
  END result_data[39]
  PIN result_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.584 173.28 61.608 173.88 ;
    END
  END result_data[3]
  PIN result_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.24 173.28 72.264 173.88 ;
    END
  END result_data[40]
  PIN result_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.528 173.28 72.552 173.88 ;
    END
  END result_data[41]
  PIN result_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.816 173.28 72.84 173.88 ;
    END
  END result_data[42]
  PIN result_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.104 173.28 73.128 173.88 ;
    END
  END result_data[43]
  PIN result_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.392 173.28 73.416 173.88 ;
    END
  END result_data[44]
  PIN result_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.68 173.28 73.704 173.88 ;
    END
  END result_data[45]
  PIN result_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.968 173.28 73.992 173.88 ;
    END
  END result_data[46]
  PIN result_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.256 173.28 74.28 173.88 ;
    END
  END result_data[47]
  PIN result_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.544 173.28 74.568 173.88 ;
    END
  END result_data[48]
  PIN result_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.832 173.28 74.856 173.88 ;
    END
  END result_data[49]
  PIN result_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.872 173.28 61.896 173.88 ;
    END
  END result_data[4]
  PIN result_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.12 173.28 75.144 173.88 ;
    END
  END result_data[50]
  PIN result_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.408 173.28 75.432 173.88 ;
    END
  END result_data[51]
  PIN result_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.696 173.28 75.72 173.88 ;
    END
  END result_data[52]
  PIN result_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.984 173.28 76.008 173.88 ;
    END
  END result_data[53]
  PIN result_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.272 173.28 76.296 173.88 ;
    END
  END result_data[54]
  PIN result_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.56 173.28 76.584 173.88 ;
    END
  END result_data[55]
  PIN result_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.848 173.28 76.872 173.88 ;
    END
  END result_data[56]
  PIN result_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.136 173.28 77.16 173.88 ;
    END
  END result_data[57]
  PIN result_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.424 173.28 77.448 173.88 ;
    END
  END result_data[58]
  PIN result_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.712 173.28 77.736 173.88 ;
    END
  END result_data[59]
  PIN result_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.16 173.28 62.184 173.88 ;
    END
  END result_data[5]
  PIN result_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78 173.28 78.024 173.88 ;
    END
  END result_data[60]
  PIN result_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.288 173.28 78.312 173.88 ;
    END
  END result_data[61]
  PIN result_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.576 173.28 78.6 173.88 ;
    END
  END result_data[62]
  PIN result_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.864 173.28 78.888 173.88 ;
    END
  END result_data[63]
  PIN result_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.448 173.28 62.472 173.88 ;
    END
  END result_data[6]
  PIN result_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.736 173.28 62.76 173.88 ;
    END
  END result_data[7]
  PIN result_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.024 173.28 63.048 173.88 ;
    END
  END result_data[8]
  PIN result_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.312 173.28 63.336 173.88 ;
    END
  END result_data[9]
  PIN result_drop
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.144 173.28 60.168 173.88 ;
    END
  END result_drop
  PIN result_keep
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.592 173.28 80.616 173.88 ;
    END
  END result_keep
  PIN result_lost
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.432 173.28 60.456 173.88 ;
    END
  END result_lost
  PIN result_taken
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.856 173.28 59.88 173.88 ;
    END
  END result_taken
  PIN result_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.568 173.28 59.592 173.88 ;
    END
  END result_valid
  PIN row_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.592 173.28 8.616 173.88 ;
    END
  END row_data[0]
  PIN row_data[100]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.392 173.28 37.416 173.88 ;
    END
  END row_data[100]
  PIN row_data[101]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.68 173.28 37.704 173.88 ;
    END
  END row_data[101]
  PIN row_data[102]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.968 173.28 37.992 173.88 ;
    END
  END row_data[102]
  PIN row_data[103]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.256 173.28 38.28 173.88 ;
    END
  END row_data[103]
  PIN row_data[104]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.544 173.28 38.568 173.88 ;
    END
  END row_data[104]
  PIN row_data[105]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.832 173.28 38.856 173.88 ;
    END
  END row_data[105]
  PIN row_data[106]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.12 173.28 39.144 173.88 ;
    END
  END row_data[106]
  PIN row_data[107]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.408 173.28 39.432 173.88 ;
    END
  END row_data[107]
  PIN row_data[108]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.696 173.28 39.72 173.88 ;
    END
  END row_data[108]
  PIN row_data[109]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.984 173.28 40.008 173.88 ;
    END
  END row_data[109]
  PIN row_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.472 173.28 11.496 173.88 ;
    END
  END row_data[10]
  PIN row_data[110]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.272 173.28 40.296 173.88 ;
    END
  END row_data[110]
  PIN row_data[111]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.56 173.28 40.584 173.88 ;
    END
  END row_data[111]
  PIN row_data[112]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.848 173.28 40.872 173.88 ;
    END
  END row_data[112]
  PIN row_data[113]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.136 173.28 41.16 173.88 ;
    END
  END row_data[113]
  PIN row_data[114]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.424 173.28 41.448 173.88 ;
    END
  END row_data[114]
  PIN row_data[115]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.712 173.28 41.736 173.88 ;
    END
  END row_data[115]
  PIN row_data[116]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42 173.28 42.024 173.88 ;
    END
  END row_data[116]
  PIN row_data[117]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.288 173.28 42.312 173.88 ;
    END
  END row_data[117]
  PIN row_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.76 173.28 11.784 173.88 ;
    END
  END row_data[11]
  PIN row_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.048 173.28 12.072 173.88 ;
    END
  END row_data[12]
  PIN row_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.336 173.28 12.36 173.88 ;
    END
  END row_data[13]
  PIN row_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.624 173.28 12.648 173.88 ;
    END
  END row_data[14]
  PIN row_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.912 173.28 12.936 173.88 ;
    END
  END row_data[15]
  PIN row_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.2 173.28 13.224 173.88 ;
    END
  END row_data[16]
  PIN row_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.488 173.28 13.512 173.88 ;
    END
  END row_data[17]
  PIN row_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.776 173.28 13.8 173.88 ;
    END
  END row_data[18]
  PIN row_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.064 173.28 14.088 173.88 ;
    END
  END row_data[19]
  PIN row_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.88 173.28 8.904 173.88 ;
    END
  END row_data[1]
  PIN row_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.352 173.28 14.376 173.88 ;
    END
  END row_data[20]
  PIN row_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.64 173.28 14.664 173.88 ;
    END
  END row_data[21]
  PIN row_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.928 173.28 14.952 173.88 ;
    END
  END row_data[22]
  PIN row_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.216 173.28 15.24 173.88 ;
    END
  END row_data[23]
  PIN row_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.504 173.28 15.528 173.88 ;
    END
  END row_data[24]
  PIN row_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.792 173.28 15.816 173.88 ;
    END
  END row_data[25]
  PIN row_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.08 173.28 16.104 173.88 ;
    END
  END row_data[26]
  PIN row_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.368 173.28 16.392 173.88 ;
    END
  END row_data[27]
  PIN row_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.656 173.28 16.68 173.88 ;
    END
  END row_data[28]
  PIN row_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.944 173.28 16.968 173.88 ;
    END
  END row_data[29]
  PIN row_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.168 173.28 9.192 173.88 ;
    END
  END row_data[2]
  PIN row_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.232 173.28 17.256 173.88 ;
    END
  END row_data[30]
  PIN row_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.52 173.28 17.544 173.88 ;
    END
  END row_data[31]
  PIN row_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.808 173.28 17.832 173.88 ;
    END
  END row_data[32]
  PIN row_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.096 173.28 18.12 173.88 ;
    END
  END row_data[33]
  PIN row_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.384 173.28 18.408 173.88 ;
    END
  END row_data[34]
  PIN row_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.672 173.28 18.696 173.88 ;
    END
  END row_data[35]
  PIN row_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.96 173.28 18.984 173.88 ;
    END
  END row_data[36]
  PIN row_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.248 173.28 19.272 173.88 ;
    END
  END row_data[37]
  PIN row_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.536 173.28 19.56 173.88 ;
    END
  END row_data[38]
  PIN row_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.824 173.28 19.848 173.88 ;
    END
  END row_data[39]
  PIN row_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.456 173.28 9.48 173.88 ;
    END
  END row_data[3]
  PIN row_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.112 173.28 20.136 173.88 ;
    END
  END row_data[40]
  PIN row_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.4 173.28 20.424 173.88 ;
    END
  END row_data[41]
  PIN row_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.688 173.28 20.712 173.88 ;
    END
  END row_data[42]
  PIN row_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.976 173.28 21 173.88 ;
    END
  END row_data[43]
  PIN row_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.264 173.28 21.288 173.88 ;
    END
  END row_data[44]
  PIN row_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.552 173.28 21.576 173.88 ;
    END
  END row_data[45]
  PIN row_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.84 173.28 21.864 173.88 ;
    END
  END row_data[46]
  PIN row_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.128 173.28 22.152 173.88 ;
    END
  END row_data[47]
  PIN row_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.416 173.28 22.44 173.88 ;
    END
  END row_data[48]
  PIN row_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.704 173.28 22.728 173.88 ;
    END
  END row_data[49]
  PIN row_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.744 173.28 9.768 173.88 ;
    END
  END row_data[4]
  PIN row_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.992 173.28 23.016 173.88 ;
    END
  END row_data[50]
  PIN row_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.28 173.28 23.304 173.88 ;
    END
  END row_data[51]
  PIN row_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.568 173.28 23.592 173.88 ;
    END
  END row_data[52]
  PIN row_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.856 173.28 23.88 173.88 ;
    END
  END row_data[53]
  PIN row_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.144 173.28 24.168 173.88 ;
    END
  END row_data[54]
  PIN row_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.432 173.28 24.456 173.88 ;
    END
  END row_data[55]
  PIN row_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.72 173.28 24.744 173.88 ;
    END
  END row_data[56]
  PIN row_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.008 173.28 25.032 173.88 ;
    END
  END row_data[57]
  PIN row_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.296 173.28 25.32 173.88 ;
    END
  END row_data[58]
  PIN row_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.584 173.28 25.608 173.88 ;
    END
  END row_data[59]
  PIN row_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.032 173.28 10.056 173.88 ;
    END
  END row_data[5]
  PIN row_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.872 173.28 25.896 173.88 ;
    END
  END row_data[60]
  PIN row_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.16 173.28 26.184 173.88 ;
    END
  END row_data[61]
  PIN row_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.448 173.28 26.472 173.88 ;
    END
  END row_data[62]
  PIN row_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.736 173.28 26.76 173.88 ;
    END
  END row_data[63]
  PIN row_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.024 173.28 27.048 173.88 ;
    END
  END row_data[64]
  PIN row_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.312 173.28 27.336 173.88 ;
    END
  END row_data[65]
  PIN row_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.6 173.28 27.624 173.88 ;
    END
  END row_data[66]
  PIN row_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.888 173.28 27.912 173.88 ;
    END
  END row_data[67]
  PIN row_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.176 173.28 28.2 173.88 ;
    END
  END row_data[68]
  PIN row_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.464 173.28 28.488 173.88 ;
    END
  END row_data[69]
  PIN row_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.32 173.28 10.344 173.88 ;
    END
  END row_data[6]
  PIN row_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.752 173.28 28.776 173.88 ;
    END
  END row_data[70]
  PIN row_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.04 173.28 29.064 173.88 ;
    END
  END row_data[71]
  PIN row_data[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.328 173.28 29.352 173.88 ;
    END
  END row_data[72]
  PIN row_data[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.616 173.28 29.64 173.88 ;
    END
  END row_data[73]
  PIN row_data[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.904 173.28 29.928 173.88 ;
    END
  END row_data[74]
  PIN row_data[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.192 173.28 30.216 173.88 ;
    END
  END row_data[75]
  PIN row_data[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.48 173.28 30.504 173.88 ;
    END
  END row_data[76]
  PIN row_data[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.768 173.28 30.792 173.88 ;
    END
  END row_data[77]
  PIN row_data[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.056 173.28 31.08 173.88 ;
    END
  END row_data[78]
  PIN row_data[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.344 173.28 31.368 173.88 ;
    END
  END row_data[79]
  PIN row_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.608 173.28 10.632 173.88 ;
    END
  END row_data[7]
  PIN row_data[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.632 173.28 31.656 173.88 ;
    END
  END row_data[80]
  PIN row_data[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.92 173.28 31.944 173.88 ;
    END
  END row_data[81]
  PIN row_data[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.208 173.28 32.232 173.88 ;
    END
  END row_data[82]
  PIN row_data[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.496 173.28 32.52 173.88 ;
    END
  END row_data[83]
  PIN row_data[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.784 173.28 32.808 173.88 ;
    END
  END row_data[84]
  PIN row_data[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.072 173.28 33.096 173.88 ;
    END
  END row_data[85]
  PIN row_data[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.36 173.28 33.384 173.88 ;
    END
  END row_data[86]
  PIN row_data[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.648 173.28 33.672 173.88 ;
    END
  END row_data[87]
  PIN row_data[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.936 173.28 33.96 173.88 ;
    END
  END row_data[88]
  PIN row_data[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.224 173.28 34.248 173.88 ;
    END
  END row_data[89]
  PIN row_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.896 173.28 10.92 173.88 ;
    END
  END row_data[8]
  PIN row_data[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.512 173.28 34.536 173.88 ;
    END
  END row_data[90]
  PIN row_data[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.8 173.28 34.824 173.88 ;
    END
  END row_data[91]
  PIN row_data[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.088 173.28 35.112 173.88 ;
    END
  END row_data[92]
  PIN row_data[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.376 173.28 35.4 173.88 ;
    END
  END row_data[93]
  PIN row_data[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.664 173.28 35.688 173.88 ;
    END
  END row_data[94]
  PIN row_data[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.952 173.28 35.976 173.88 ;
    END
  END row_data[95]
  PIN row_data[96]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.24 173.28 36.264 173.88 ;
    END
  END row_data[96]
  PIN row_data[97]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.528 173.28 36.552 173.88 ;
    END
  END row_data[97]
  PIN row_data[98]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.816 173.28 36.84 173.88 ;
    END
  END row_data[98]
  PIN row_data[99]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.104 173.28 37.128 173.88 ;
    END
  END row_data[99]
  PIN row_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.184 173.28 11.208 173.88 ;
    END
  END row_data[9]
  PIN row_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.304 173.28 8.328 173.88 ;
    END
  END row_ready
  PIN row_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.016 173.28 8.04 173.88 ;
    END
  END row_valid
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.864 173.28 42.888 173.88 ;
    END
  END rst_core_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.728 173.28 7.752 173.88 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.576 173.28 6.6 173.88 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.864 173.28 6.888 173.88 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.152 173.28 7.176 173.88 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.44 173.28 7.464 173.88 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.44 173.28 79.464 173.88 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.728 173.28 79.752 173.88 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.016 173.28 80.04 173.88 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.304 173.28 80.328 173.88 ;
    END
  END scan_out[3]
  PIN stat_busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.152 173.28 79.176 173.88 ;
    END
  END stat_busy
  PIN sym_strobe
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.152 173.28 43.176 173.88 ;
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

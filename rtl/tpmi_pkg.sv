package tpmi_pkg;

  // sizing
  localparam int PORTS_PER_CYCLE = 2;
  localparam int CYCLES_PER_ROW = 4 / PORTS_PER_CYCLE;
  localparam int LOOP_ROWS = 3;
  localparam int LOOP_CYCLES = 11;

  // slice geometry
  localparam int LANES = 8;
  localparam int SLOTS = 7;
  localparam int UES = 64;
  localparam int PRBS = 264;
  localparam int GROUPS = 33;
  localparam int BAND_CENTRE = 132;

  // ingress beat
  localparam int BEAT_BITS = 192;
  localparam int TAG_BITS = 24;
  localparam int ROW_BITS = 96;
  localparam int ROW_FEED_BITS = 112;
  localparam int RESULT_BITS = 64;

  // tag fields
  localparam int TAG_KIND = 23;
  localparam int TAG_START = 22;
  localparam int TAG_UE_HI = 21;
  localparam int TAG_UE_LO = 16;
  localparam int TAG_PRB_HI = 15;
  localparam int TAG_PRB_LO = 7;
  localparam int TAG_PAIR = 6;
  localparam int TAG_FIRST = 5;
  localparam int TAG_LAST = 4;

  // row feed fields
  localparam int FEED_SLOT_HI = 15;
  localparam int FEED_SLOT_LO = 13;
  localparam int FEED_PRB_HI = 12;
  localparam int FEED_PRB_LO = 4;
  localparam int FEED_STREAM_HI = 3;
  localparam int FEED_STREAM_LO = 2;
  localparam int FEED_FIRST = 1;
  localparam int FEED_LAST = 0;

  // register file
  localparam int REGISTERS = 32;
  localparam int REG_ID = 0;
  localparam int REG_PHASE_GAIN = 1;
  localparam int REG_SLOPE_GAIN = 2;
  localparam int REG_RATE_GAIN = 3;
  localparam int REG_FILTER_WEIGHT = 4;
  localparam int REG_HYSTERESIS = 5;
  localparam int REG_STATUS = 6;
  localparam int REG_COUNT_UNMAPPED = 7;
  localparam int REG_COUNT_CONFLICT = 8;
  localparam int REG_COUNT_TAP_DROP = 9;
  localparam int REG_COUNT_RESULT_DROP = 10;
  localparam int REG_COUNT_LOST_PACKET = 11;
  localparam int REG_COUNT_READ_DROP = 12;
  localparam int REG_MAP_FIRST = 16;
  localparam logic [31:0] ID_VALUE = 32'h7e4d_0001;

  // committed configuration after reset
  localparam logic [7:0] RESET_PHASE_GAIN = 8'd16;
  localparam logic [7:0] RESET_SLOPE_GAIN = 8'd4;
  localparam logic [7:0] RESET_RATE_GAIN = 8'd32;
  localparam logic [7:0] RESET_FILTER_WEIGHT = 8'd32;
  localparam logic [15:0] RESET_HYSTERESIS = 16'd256;

  // scan chains
  localparam int LANE_CHAINS = 4;
  localparam int CORE_CHAINS = 6;
  localparam int ING_CHAINS = 2;
  localparam int SCAN_CHAINS = LANES * LANE_CHAINS + CORE_CHAINS + ING_CHAINS;

  // slice top
  localparam int BUFFER_ENTRIES = 8;
  localparam int BUFFER_POINTER_BITS = 4;
  localparam int BEAT_ENTRY_BITS = TAG_BITS + BEAT_BITS;
  localparam int BUS_BEAT_BITS = 223;
  localparam int READBACK_WORDS = 32;
  localparam int READ_REQUESTS = 16;
  localparam int QUEUE_ENTRIES = 24;
  localparam int QUEUE_ALMOST_FULL_COUNT = 16;
  localparam int QUEUE_FENCED_STOP_COUNT = 6;
  localparam int URGENT_WAIT_CYCLES = 16;
  localparam int RESULT_TAKEN_HOLDOFF = 3;
  localparam int ORDER_TAGS = 16;
  localparam int ORDER_TAG_BITS = 4;
  localparam int ORDER_GEN_BITS = 6;
  localparam int ORDER_SWEEP_SPAN = 16;

  // order messages
  localparam logic [1:0] ORDER_ASK = 2'd0;
  localparam logic [1:0] ORDER_SWEEP = 2'd1;
  localparam logic [1:0] ORDER_LIFT = 2'd2;
  localparam logic [1:0] ORDER_RENUMBER = 2'd3;

  // beat bus fields, above the 192 data bits
  localparam int BUS_FENCED = 222;
  localparam int BUS_GEN_HI = 221;
  localparam int BUS_GEN_LO = 216;
  localparam int BUS_LANE_HI = 215;
  localparam int BUS_LANE_LO = 213;
  localparam int BUS_SLOT_HI = 212;
  localparam int BUS_SLOT_LO = 210;
  localparam int BUS_UE_HI = 209;
  localparam int BUS_UE_LO = 204;
  localparam int BUS_PRB_HI = 203;
  localparam int BUS_PRB_LO = 195;
  localparam int BUS_PAIR = 194;
  localparam int BUS_FIRST = 193;
  localparam int BUS_LAST = 192;

endpackage

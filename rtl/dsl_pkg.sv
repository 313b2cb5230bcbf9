package dsl_pkg;

  // sizing
  localparam int CHANNELS = 2;
  localparam int PARTITIONS = 4;
  localparam int AXES = 8;

  // line timing
  localparam int SAMPLES_PER_BIT = 16;
  localparam int MASTER_CHARS = 5;
  localparam int RESPONSE_CHARS = 21;

  // 8b/10b comma, K28.5
  localparam logic [7:0] K28_5 = 8'hBC;

  // crc polynomials
  localparam logic [7:0] CRC8_POLY = 8'h07;
  localparam logic [7:0] CRC8_INIT = 8'h00;
  localparam logic [15:0] CRC16_POLY = 16'h1021;
  localparam logic [15:0] CRC16_INIT = 16'hFFFF;

  // frame record fields
  localparam int REC_EST_LSB = 0;
  localparam int REC_SAFE_LSB = 40;
  localparam int REC_TIME_LSB = 80;
  localparam int REC_STATUS_LSB = 112;

  // record status bits
  localparam int ST_VALID = 0;
  localparam int ST_FAST_OK = 1;
  localparam int ST_SAFE_FRESH = 2;
  localparam int ST_CRC8_ERROR = 3;
  localparam int ST_CRC16_ERROR = 4;
  localparam int ST_CODE_ERROR = 5;
  localparam int ST_TIMEOUT = 6;
  localparam int ST_MISMATCH = 7;
  localparam int ST_DEVIATION = 8;
  localparam int ST_FAULT = 9;
  localparam int ST_EXTRAPOLATED = 10;
  localparam int ST_WARNING = 11;
  localparam int ST_SEQUENCE_LSB = 12;

  // channel register indices
  localparam logic [5:0] CREG_CONTROL = 6'd0;
  localparam logic [5:0] CREG_TIMER = 6'd1;
  localparam logic [5:0] CREG_PARAM_REQUEST = 6'd2;
  localparam logic [5:0] CREG_TOLERANCE = 6'd3;
  localparam logic [5:0] CREG_TIMEOUT = 6'd4;
  localparam logic [5:0] CREG_STATUS = 6'd5;
  localparam logic [5:0] CREG_FAULT = 6'd6;
  localparam logic [5:0] CREG_FRAMES = 6'd7;
  localparam logic [5:0] CREG_RECORDS = 6'd8;
  localparam logic [5:0] CREG_OVERRUNS = 6'd9;
  localparam logic [5:0] CREG_POS_LO = 6'd10;
  localparam logic [5:0] CREG_POS_HI = 6'd11;
  localparam logic [5:0] CREG_SAFE_LO = 6'd12;
  localparam logic [5:0] CREG_SAFE_HI = 6'd13;
  localparam logic [5:0] CREG_POINTERS = 6'd14;

  // channel register reset values
  localparam logic [31:0] TIMER_RESET = 32'd6144;
  localparam logic [31:0] TOLERANCE_RESET = 32'd256;
  localparam logic [31:0] TIMEOUT_RESET = 32'd4096;

  // top register byte offsets from 0x4000
  localparam logic [7:0] TREG_ID = 8'h00;
  localparam logic [7:0] TREG_CONFIG = 8'h04;
  localparam logic [7:0] TREG_CONTROL = 8'h08;
  localparam logic [7:0] TREG_TIME = 8'h0C;
  localparam logic [7:0] TREG_SYNC_TIME = 8'h10;
  localparam logic [7:0] TREG_SYNC_COUNT = 8'h14;
  localparam logic [7:0] TREG_FAULT = 8'h18;
  localparam logic [7:0] TREG_SLOT_COUNT = 8'h1C;
  localparam logic [7:0] TREG_AXIS = 8'h20;

  localparam logic [31:0] ID_VALUE = 32'h44534C03;

  // bounded wait and reset stretch
  localparam int WAIT_LIMIT = 32;
  localparam int RESET_STRETCH = 16;

  // partition
  localparam int DATA_CHARS = RESPONSE_CHARS - 1;
  localparam int CHAR_BITS = 10;
  localparam logic [9:0] COMMA_NEGATIVE = 10'b0011111010;
  localparam logic [9:0] COMMA_POSITIVE = 10'b1100000101;
  localparam int PHASE_BITS = 16;
  localparam int PHASE_GAIN_SHIFT = 1;
  localparam int FREQUENCY_GAIN_SHIFT = 7;
  localparam int POSITION_BITS = 40;
  localparam int RECORD_BITS = 128;
  localparam int QUEUE_DEPTH = 2;
  localparam int ENTRY_MASK_LSB = RECORD_BITS;
  localparam int ENTRY_INDEX_LSB = RECORD_BITS + 4;
  localparam int ENTRY_REGION = RECORD_BITS + 10;
  localparam int ENTRY_BITS = RECORD_BITS + 11;

  // top
  localparam int BANKS = 16;
  localparam int QUADS = BANKS / 4;
  localparam int AXES_PRESENT = CHANNELS * PARTITIONS;
  localparam int LANDING_DEPTH = 3;
  localparam int RING_SLOTS = 64;
  localparam logic [31:0] CONFIG_VALUE = {24'd0, 4'(AXES), 4'(CHANNELS)};

endpackage

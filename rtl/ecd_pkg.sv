package ecd_pkg;

  // sizes
  localparam int NUM_TONES = 4;
  localparam int NUM_COILS = 2;
  localparam int NUM_STREAMS = 4 * NUM_TONES;
  localparam int NUM_BACKGROUND_RAMS = NUM_COILS * NUM_TONES;
  localparam int NUM_BINS = 512;
  localparam int BIN_BITS = 9;

  // sample path
  localparam int ADC_BITS = 14;
  localparam int DAC_BITS = 14;
  localparam int SLOT_CYCLES = 6;
  localparam int OUT_CLOCK_DIVIDE = 4;
  localparam int PHASE_BITS = 32;
  localparam int TRIG_BITS = 16;
  localparam int PRODUCT_BITS = 24;
  localparam int CIC_ORDER = 3;
  localparam int CIC_DECIMATION = 64;
  localparam int CIC_BITS = 42;
  localparam int IQ_BITS = 32;
  localparam int RESIDUAL_OUT_BITS = 16;

  // angle tracker
  localparam int COUNT_BITS = 12;
  localparam int ANGLE_BITS = 32;

  // register bus
  localparam int CFG_ADDR_BITS = 6;
  localparam int DATA_BITS = 32;

  // memories
  localparam int RAM_ADDR_BITS = 9;
  localparam int RAM_DATA_BITS = 64;

endpackage

// Tynset-EC package

package tynset_pkg;

  // equalizer length, set from trial synthesis within 16 to 32
  localparam int FFE_TAPS = 16;

  // echo canceller
  localparam int ECHO_TAPS = 256;
  localparam int MIN_PASS_INTERVAL = 264;

  // register addresses
  localparam logic [6:0] SIDE_A_BASE = 7'h00;
  localparam logic [6:0] SIDE_B_BASE = 7'h10;
  localparam logic [2:0] REG_CTRL = 3'h0;
  localparam logic [2:0] REG_MU_ECHO = 3'h1;
  localparam logic [2:0] REG_MU_FFE = 3'h2;
  localparam logic [2:0] REG_THRESH = 3'h3;
  localparam logic [2:0] REG_CLIP = 3'h4;
  localparam logic [2:0] REG_STATUS = 3'h5;
  localparam logic [2:0] REG_PASS_CYCLES = 3'h6;
  localparam logic [2:0] REG_LEVEL = 3'h7;
  localparam logic [6:0] REG_BIST_CTRL = 7'h40;
  localparam logic [6:0] REG_BIST_STATUS = 7'h41;
  localparam logic [6:0] REG_CHIP_ID = 7'h42;
  localparam logic [15:0] CHIP_ID = 16'h7EC0;

  // setting reset values
  localparam logic [15:0] MU_ECHO_RESET = 16'h1000;
  localparam logic [15:0] MU_FFE_RESET = 16'h0100;
  localparam logic [7:0] THRESH_RESET = 8'h40;
  localparam logic [7:0] CLIP_RESET = 8'h18;
  localparam logic [15:0] LEVEL_RESET = 16'd512;
  localparam logic [15:0] SLICER_LEVEL_RESET = 16'd64;

  // side settings, ring to core
  typedef struct packed {
    logic train;
    logic soft_reset;
    logic active;
    logic [15:0] mu_echo;
    logic [15:0] mu_ffe;
    logic [7:0] thresh;
    logic [7:0] clip;
  } side_settings_t;

  localparam side_settings_t SETTINGS_RESET = '{
    train: 1'b0,
    soft_reset: 1'b0,
    active: 1'b0,
    mu_echo: MU_ECHO_RESET,
    mu_ffe: MU_FFE_RESET,
    thresh: THRESH_RESET,
    clip: CLIP_RESET
  };

  // impulse template, Q15
  localparam logic signed [15:0] TEMPLATE [16] = '{
    16'sd29491, 16'sd22938, 16'sd16384, 16'sd11469,
    16'sd8192, 16'sd5734, 16'sd4096, 16'sd2867,
    16'sd2048, 16'sd1434, 16'sd1024, 16'sd717,
    16'sd512, 16'sd358, 16'sd256, 16'sd179
  };

endpackage

// ===========================================================================
// host_pkg.sv  Host port constants and configuration word
// ===========================================================================

package host_pkg;

  // ---- configuration word (register bank to sequencer) -------------------
  // Packed from bit 0 (bank) upwards. The fields hold values that have
  // passed the commit limits, so they are only as wide as those limits.
  typedef struct packed {
    logic [14:0] rx_length;     // N = CELLS * CELL_LENGTH
    logic [15:0] sound_speed;
    logic [3:0]  gain;
    logic [63:0] code;
    logic [1:0]  lag_ratio;
    logic [6:0]  code_length;
    logic [8:0]  window;
    logic [6:0]  cell_length;
    logic [7:0]  cells_m1;      // CELLS - 1
    logic [11:0] blanking;
    logic [11:0] tx_length;
    logic [23:0] period;
    logic [31:0] count;         // commit count
    logic [1:0]  tag;           // answer tag, returned with apply_done
    logic        bank;          // table bank active from ms
  } cfg_t;

  localparam int CFG_BITS = $bits(cfg_t);

  // ---- shadow register reset values --------------------------------------
  // These form the configuration that runs before the first commit, so they
  // lie inside the commit limits.
  localparam logic [31:0] RESET_PERIOD      = 32'd4800;
  localparam logic [31:0] RESET_TX_LENGTH   = 32'd64;
  localparam logic [31:0] RESET_BLANKING    = 32'd64;
  localparam logic [31:0] RESET_CELLS       = 32'd128;
  localparam logic [31:0] RESET_CELL_LENGTH = 32'd16;
  localparam logic [31:0] RESET_WINDOW      = 32'd16;
  localparam logic [31:0] RESET_CODE_LENGTH = 32'd16;
  localparam logic [31:0] RESET_LAG_RATIO   = 32'd0;
  localparam logic [63:0] RESET_CODE        = 64'd0;
  localparam logic [3:0]  RESET_GAIN        = 4'd0;
  localparam logic [15:0] RESET_SOUND_SPEED = 16'd24000;

  localparam logic [14:0] RESET_RX_LENGTH = 15'(RESET_CELLS * RESET_CELL_LENGTH);

  localparam cfg_t RESET_CFG = {
    RESET_RX_LENGTH,
    RESET_SOUND_SPEED,
    RESET_GAIN,
    RESET_CODE,
    RESET_LAG_RATIO[1:0],
    RESET_CODE_LENGTH[6:0],
    RESET_WINDOW[8:0],
    RESET_CELL_LENGTH[6:0],
    8'(RESET_CELLS - 1),
    RESET_BLANKING[11:0],
    RESET_TX_LENGTH[11:0],
    RESET_PERIOD[23:0],
    32'd0,
    2'd0,
    1'b0
  };

  // ---- register offsets --------------------------------------------------
  localparam logic [7:0] REG_ID              = 8'h00;
  localparam logic [7:0] REG_STATUS          = 8'h04;
  localparam logic [7:0] REG_CONTROL         = 8'h08;
  localparam logic [7:0] REG_COMMIT          = 8'h0C;
  localparam logic [7:0] REG_START_INDEX     = 8'h10;
  localparam logic [7:0] REG_TIMEBASE        = 8'h14;
  localparam logic [7:0] REG_QUEUE_LEVEL     = 8'h18;
  localparam logic [7:0] REG_PINGS_DROPPED   = 8'h1C;
  localparam logic [7:0] REG_IRQ_STATUS      = 8'h20;
  localparam logic [7:0] REG_IRQ_ENABLE      = 8'h24;
  localparam logic [7:0] REG_QUEUE_THRESHOLD = 8'h28;
  localparam logic [7:0] REG_ERROR_COUNT     = 8'h2C;
  localparam logic [7:0] REG_LAST_ERROR_ADDR = 8'h30;
  localparam logic [7:0] REG_LAST_ERROR      = 8'h34;
  localparam logic [7:0] REG_VERSION         = 8'h38;
  localparam logic [7:0] REG_PERIOD          = 8'h40;
  localparam logic [7:0] REG_TX_LENGTH       = 8'h44;
  localparam logic [7:0] REG_BLANKING        = 8'h48;
  localparam logic [7:0] REG_CELLS           = 8'h4C;
  localparam logic [7:0] REG_CELL_LENGTH     = 8'h50;
  localparam logic [7:0] REG_WINDOW          = 8'h54;
  localparam logic [7:0] REG_CODE_LENGTH     = 8'h58;
  localparam logic [7:0] REG_LAG_RATIO       = 8'h5C;
  localparam logic [7:0] REG_CODE_LO         = 8'h60;
  localparam logic [7:0] REG_CODE_HI         = 8'h64;
  localparam logic [7:0] REG_GAIN            = 8'h68;
  localparam logic [7:0] REG_SOUND_SPEED     = 8'h6C;
  localparam logic [7:0] REG_CAPTURE_PING    = 8'h70;
  localparam logic [7:0] REG_CAPTURE_COMMIT  = 8'h74;
  localparam logic [7:0] REG_CARD_COUNTERS   = 8'h80;

  localparam logic [31:0] ID_VALUE = 32'h4A4E_5331;

  // image release, major in [31:16] and minor in [15:0]
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0004;

  // ---- windows -----------------------------------------------------------
  localparam logic [31:0] WIN_CAL     = 32'h0000_1000;
  localparam logic [31:0] WIN_WEIGHT  = 32'h0000_2000;
  localparam logic [31:0] WIN_QUEUE   = 32'h0001_0000;
  localparam logic [31:0] WIN_CAPTURE = 32'h0002_0000;

  // ---- IRQ_STATUS bits ---------------------------------------------------
  localparam int IRQ_LEVEL        = 0;
  localparam int IRQ_PING_DONE    = 1;
  localparam int IRQ_PING_DROPPED = 2;
  localparam int IRQ_CARD_DROPOUT = 3;
  localparam int IRQ_CONFIG_ERROR = 4;
  localparam int IRQ_ACCESS_ERROR = 5;
  localparam int IRQ_BITS         = 6;

  // ---- host port timing --------------------------------------------------
  // The result queue must show the word at its peek pointer on peek_valid
  // and peek_data from the PEEK_SETTLE-th clk_ctl edge after it samples
  // peek_restart or peek_next.
  localparam int PEEK_SETTLE    = 2;
  localparam int PREFETCH_DEPTH = 4;
  localparam int PREFETCH_BITS  = 41;        // {status, counted, data}

  localparam int APPLY_TIMEOUT_BITS = 12;

endpackage

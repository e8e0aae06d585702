// ===========================================================================
// bf_pkg.sv  Shared constants of the beamformer
// ===========================================================================

package bf_pkg;

  // ---- array -------------------------------------------------------------
  localparam int ELEMENTS          = 128;
  localparam int CARDS             = 8;
  localparam int CHANNELS          = 16;
  localparam int BEAMS             = 4;
  localparam int SAMPLE_BITS       = 14;

  // ---- card link ---------------------------------------------------------
  localparam int FRAME_BITS        = 128;
  localparam int SEQ_BITS          = 8;
  localparam int LINK_LAG          = 32;      // card samples
  localparam int ALIGN_DEPTH       = 64;      // card samples
  localparam int LOCK_FRAMES       = 4;
  localparam int UNLOCK_FRAMES     = 4;
  localparam logic [7:0] CRC_POLY  = 8'h07;
  localparam logic [7:0] CRC_INIT  = 8'hFF;

  // ---- demodulator -------------------------------------------------------
  localparam int FIR_TAPS          = 20;
  localparam int FIR_COEF_BITS     = 18;
  localparam int FIR_SHIFT         = 16;
  localparam int CAL_SHIFT         = 14;
  localparam int BB_BITS           = 16;

  // ---- beams -------------------------------------------------------------
  localparam int READ_LAG          = 11;      // baseband samples
  localparam int INTERP_PHASES     = 64;
  localparam int INTERP_TAPS       = 4;
  localparam int INTERP_SHIFT      = 14;
  localparam int INTERP_OUT_BITS   = 18;
  localparam int BEAM_SHIFT        = 22;
  localparam int SOUND_MIN         = 20800;   // 1/16 m/s
  localparam int SOUND_MAX         = 27200;
  localparam longint KNUM          = 64'd71179699218;
  localparam int COEF_BITS         = 41;      // {D_int[2:0], f[5:0], wc, ws}

  // ---- autocorrelator ----------------------------------------------------
  localparam int WINDOW_MAX        = 256;
  localparam int CELL_LENGTH_MIN   = 4;
  localparam int CELL_LENGTH_MAX   = 64;
  localparam int CELLS_MAX         = 256;
  localparam int CODE_LENGTH_MAX   = 64;
  localparam int LONG_LAG_MAX      = 512;
  localparam int RECORD_SHIFT      = 15;
  localparam int CORDIC_STEPS      = 18;

  // ---- records and queue -------------------------------------------------
  localparam int RECORD_WORDS      = 7;
  localparam int QUEUE_WORDS       = 16384;
  localparam int CAPTURE_DEPTH     = 512;     // beam outputs per beam
  localparam logic [3:0] TYPE_CELL    = 4'h1;
  localparam logic [3:0] TYPE_HEADER  = 4'h2;
  localparam logic [3:0] TYPE_TRAILER = 4'h3;

  // ---- ping schedule -----------------------------------------------------
  localparam int CUTOFF            = 16;      // baseband samples before ms
  localparam int BLANKING_MIN      = 16;
  localparam int PERIOD_MARGIN     = 64;      // after the window

  // ---- host port ---------------------------------------------------------
  localparam logic [7:0] CMD_READ  = 8'hEB;
  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam int DUMMY_CLOCKS      = 16;
  localparam logic [7:0] ST_OK       = 8'h00;
  localparam logic [7:0] ST_UNMAPPED = 8'h01;
  localparam logic [7:0] ST_REFUSED  = 8'h02;
  localparam logic [7:0] ST_BUSY     = 8'h04;

  // ---- beam stream kinds -------------------------------------------------
  localparam logic [1:0] KIND_SAMPLE  = 2'd0;
  localparam logic [1:0] KIND_HEADER  = 2'd1;
  localparam logic [1:0] KIND_TRAILER = 2'd2;

  // ---- downlink ----------------------------------------------------------
  localparam logic [7:0] DL_SYNC   = 8'hA5;
  localparam int DL_FRAME_BITS     = 40;

endpackage

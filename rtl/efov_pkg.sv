// ============================================================================
// efov_pkg.sv
// Register addresses and interrupt bit positions
// ============================================================================

package efov_pkg;

  // --------------------------------------------------------------------------
  // Register word addresses
  // --------------------------------------------------------------------------
  localparam logic [7:0] ADDR_CTRL           = 8'h00;
  localparam logic [7:0] ADDR_STATUS         = 8'h01;
  localparam logic [7:0] ADDR_IRQ_STATUS     = 8'h02;
  localparam logic [7:0] ADDR_IRQ_ENABLE     = 8'h03;
  localparam logic [7:0] ADDR_MIN_COEF       = 8'h04;
  localparam logic [7:0] ADDR_MOSAIC_BASE_LO = 8'h05;
  localparam logic [7:0] ADDR_MOSAIC_BASE_HI = 8'h06;
  localparam logic [7:0] ADDR_MOSAIC_SIZE    = 8'h07;
  localparam logic [7:0] ADDR_POSE_X         = 8'h08;
  localparam logic [7:0] ADDR_POSE_Y         = 8'h09;
  localparam logic [7:0] ADDR_POSE_THETA     = 8'h0A;
  localparam logic [7:0] ADDR_FIT_COUNT      = 8'h0B;
  localparam logic [7:0] ADDR_ELEV_SUM       = 8'h0C;
  localparam logic [7:0] ADDR_SEARCH_CYCLES  = 8'h0D;
  localparam logic [7:0] ADDR_PASS_CYCLES    = 8'h0E;
  localparam logic [7:0] ADDR_WARP_LATENCY   = 8'h0F;
  localparam logic [7:0] ADDR_FRAME_COUNT    = 8'h10;
  localparam logic [7:0] ADDR_ID             = 8'h11;

  // ID code, fixed in logic
  localparam logic [15:0] ID_CODE            = 16'hEF0A;

  // DECAY[0..63] occupies 0x40 to 0x7F
  localparam logic [1:0] ADDR_DECAY_PAGE     = 2'b01;

  // --------------------------------------------------------------------------
  // IRQ_STATUS and IRQ_ENABLE bits
  // --------------------------------------------------------------------------
  localparam int IRQ_FRAME_DONE    = 0;
  localparam int IRQ_FRAME_ERROR   = 1;
  localparam int IRQ_FIT_SHORT     = 2;
  localparam int IRQ_WRITE_IGNORED = 3;
  localparam int IRQ_TILE_CLIPPED  = 4;
  localparam int IRQ_BITS          = 5;

endpackage

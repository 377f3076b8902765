// ============================================================================
// efov_regs.sv
// Configuration, status and interrupt registers
// ============================================================================

module efov_regs
  import efov_pkg::*;
#(
  parameter bit [7:0] REVISION = 8'h01
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  // Access from the bridge
  input  logic        acc_valid,
  input  logic        acc_wr,
  input  logic [7:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,

  // Status from the sequencer
  input  logic        busy,
  input  logic        receiving,
  input  logic        searching,
  input  logic        fitting,
  input  logic        pass_active,
  input  logic        prev_valid,

  // Interrupt events
  input  logic        frame_done,
  input  logic        frame_error,
  input  logic        fit_short,
  input  logic        tile_clipped,

  // Results and counters
  input  logic [6:0]  fit_count,
  input  logic [21:0] elev_sum,
  input  logic [15:0] search_cycles,
  input  logic [15:0] pass_cycles,
  input  logic [4:0]  warp_latency,
  input  logic [31:0] frame_count,

  // Pose and decay table
  input  logic [31:0] pose_x,
  input  logic [31:0] pose_y,
  input  logic [31:0] pose_theta,
  output logic [2:0]  cfg_pose_we,
  output logic        tbl_we,
  output logic [5:0]  tbl_waddr,
  output logic [31:0] cfg_wdata,
  output logic [5:0]  tbl_raddr,
  input  logic [31:0] tbl_rdata,

  // Configuration
  output logic        cfg_enable,
  output logic [15:0] cfg_min_coef,
  output logic [39:0] cfg_base,
  output logic [7:0]  cfg_cols,
  output logic [7:0]  cfg_rows,

  output logic        irq_level
);

  logic                reg_write;
  logic                locked;
  logic                decay_page;
  logic                restricted;
  logic                restricted_write;
  logic                write_ignored;
  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_enable;
  logic [IRQ_BITS-1:0] irq_set;
  logic [IRQ_BITS-1:0] irq_clear;
  logic [IRQ_BITS-1:0] irq_status_next;
  logic [IRQ_BITS-1:0] irq_enable_next;
  logic [20:0]         base_low;
  logic [7:0]          base_high;
  logic                config_gate_en;
  logic                config_clk;
  logic                status_gate_en;
  logic                status_clk;
  logic [7:0]          revision;

  // ==========================================================================
  // Write decode
  // ==========================================================================

  assign reg_write  = acc_valid && acc_wr;
  assign locked     = cfg_enable || busy;
  assign decay_page = acc_addr[7:6] == ADDR_DECAY_PAGE;

  always_comb begin
    restricted = decay_page;
    case (acc_addr)
      ADDR_MIN_COEF,
      ADDR_MOSAIC_BASE_LO,
      ADDR_MOSAIC_BASE_HI,
      ADDR_MOSAIC_SIZE,
      ADDR_POSE_X,
      ADDR_POSE_Y,
      ADDR_POSE_THETA: restricted = 1'b1;
      default: ;
    endcase
  end

  assign restricted_write = reg_write && restricted && !locked;
  assign write_ignored    = reg_write && restricted && locked;

  // Pose and table writes
  assign cfg_wdata      = acc_wdata;
  assign tbl_waddr      = acc_addr[5:0];
  assign tbl_raddr      = acc_addr[5:0];
  assign tbl_we         = restricted_write && decay_page;
  assign cfg_pose_we[0] = restricted_write && acc_addr == ADDR_POSE_X;
  assign cfg_pose_we[1] = restricted_write && acc_addr == ADDR_POSE_Y;
  assign cfg_pose_we[2] = restricted_write && acc_addr == ADDR_POSE_THETA;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  // The gate opens only for a register write or reset, so an idle block does
  // not clock these flops.
  assign config_gate_en = reg_write || rst;

  efov_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (config_gate_en),
    .test_en (test_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      cfg_enable   <= 1'b0;
      irq_enable   <= '0;
      cfg_min_coef <= '0;
      base_low     <= '0;
      base_high    <= '0;
      cfg_cols     <= '0;
      cfg_rows     <= '0;
    end else if (reg_write) begin
      if (acc_addr == ADDR_CTRL) begin
        cfg_enable <= acc_wdata[0];
      end

      irq_enable <= irq_enable_next;

      if (restricted_write && acc_addr == ADDR_MIN_COEF) begin
        cfg_min_coef <= acc_wdata[15:0];
      end

      if (restricted_write && acc_addr == ADDR_MOSAIC_BASE_LO) begin
        base_low <= acc_wdata[31:11];
      end

      if (restricted_write && acc_addr == ADDR_MOSAIC_BASE_HI) begin
        base_high <= acc_wdata[7:0];
      end

      if (restricted_write && acc_addr == ADDR_MOSAIC_SIZE) begin
        cfg_cols <= acc_wdata[7:0];
        cfg_rows <= acc_wdata[23:16];
      end
    end
  end

  assign cfg_base = {base_high, base_low, 11'd0};

  // ==========================================================================
  // Interrupt status
  // ==========================================================================

  assign irq_set[IRQ_FRAME_DONE]    = frame_done;
  assign irq_set[IRQ_FRAME_ERROR]   = frame_error;
  assign irq_set[IRQ_FIT_SHORT]     = fit_short;
  assign irq_set[IRQ_WRITE_IGNORED] = write_ignored;
  assign irq_set[IRQ_TILE_CLIPPED]  = tile_clipped;

  assign irq_clear = (reg_write && acc_addr == ADDR_IRQ_STATUS) ? acc_wdata[IRQ_BITS-1:0] : '0;

  // A set event in the same cycle as a clearing write wins
  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;

  assign irq_enable_next = (reg_write && acc_addr == ADDR_IRQ_ENABLE) ? acc_wdata[IRQ_BITS-1:0] : irq_enable;

  assign status_gate_en = (|irq_set) || reg_write || rst;

  efov_clock_gate u_status_gate (
    .clk     (clk),
    .enable  (status_gate_en),
    .test_en (test_en),
    .gclk    (status_clk)
  );

  // The interrupt level is formed from next-state values, so it changes on
  // the same edge as the bits behind it and needs no extra clock edge.
  always_ff @(posedge status_clk) begin
    if (rst) begin
      irq_status <= '0;
      irq_level  <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_level  <= |(irq_status_next & irq_enable_next);
    end
  end

  // ==========================================================================
  // Revision ties
  // ==========================================================================

  for (genvar i = 0; i < 8; i++) begin : gen_revision
    efov_revision_bit #(
      .VALUE (REVISION[i])
    ) u_bit (
      .value (revision[i])
    );
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  always_comb begin
    acc_rdata = '0;
    if (decay_page) begin
      acc_rdata = tbl_rdata;
    end else begin
      case (acc_addr)
        ADDR_CTRL:           acc_rdata[0] = cfg_enable;
        ADDR_STATUS:         acc_rdata[5:0] = {prev_valid, pass_active, fitting, searching, receiving, busy};
        ADDR_IRQ_STATUS:     acc_rdata[IRQ_BITS-1:0] = irq_status;
        ADDR_IRQ_ENABLE:     acc_rdata[IRQ_BITS-1:0] = irq_enable;
        ADDR_MIN_COEF:       acc_rdata[15:0] = cfg_min_coef;
        ADDR_MOSAIC_BASE_LO: acc_rdata[31:11] = base_low;
        ADDR_MOSAIC_BASE_HI: acc_rdata[7:0] = base_high;
        ADDR_MOSAIC_SIZE:    acc_rdata = {8'd0, cfg_rows, 8'd0, cfg_cols};
        ADDR_POSE_X:         acc_rdata = pose_x;
        ADDR_POSE_Y:         acc_rdata = pose_y;
        ADDR_POSE_THETA:     acc_rdata = pose_theta;
        ADDR_FIT_COUNT:      acc_rdata[6:0] = fit_count;
        ADDR_ELEV_SUM:       acc_rdata[21:0] = elev_sum;
        ADDR_SEARCH_CYCLES:  acc_rdata[15:0] = search_cycles;
        ADDR_PASS_CYCLES:    acc_rdata[15:0] = pass_cycles;
        ADDR_WARP_LATENCY:   acc_rdata[4:0] = warp_latency;
        ADDR_FRAME_COUNT:    acc_rdata = frame_count;
        ADDR_ID:             acc_rdata = {ID_CODE, 8'd0, revision};
        default: ;
      endcase
    end
  end

endmodule

// ============================================================================
// efov_tb_dut.svh
// Block ports, efov instance and register master
// ============================================================================

  logic         clk;
  logic         rst_n;
  logic         rclk;
  logic         rrst_n;

  logic         frm_tvalid;
  logic         frm_tready;
  logic [127:0] frm_tdata;
  logic         frm_tuser;
  logic         frm_tlast;

  logic         tli_tvalid;
  logic         tli_tready;
  logic [127:0] tli_tdata;
  logic         tli_tlast;

  logic         tlo_tvalid;
  logic         tlo_tready;
  logic [127:0] tlo_tdata;
  logic         tlo_tlast;

  logic         dsc_tvalid;
  logic         dsc_tready;
  logic [63:0]  dsc_tdata;

  logic         reg_req;
  logic         reg_wr;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         irq_frame_done;

  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  logic         armed;

  // The revision is given to the RTL top only, because a netlist has no
  // parameters left and sign-off builds the bench with the design's own.
`ifdef EFOV_TB_DUT_REVISION
  efov #(
    .REVISION (`EFOV_TB_DUT_REVISION)
  ) dut (
`else
  efov dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .rclk           (rclk),
    .rrst_n         (rrst_n),
    .frm_tvalid     (frm_tvalid),
    .frm_tready     (frm_tready),
    .frm_tdata      (frm_tdata),
    .frm_tuser      (frm_tuser),
    .frm_tlast      (frm_tlast),
    .tli_tvalid     (tli_tvalid),
    .tli_tready     (tli_tready),
    .tli_tdata      (tli_tdata),
    .tli_tlast      (tli_tlast),
    .tlo_tvalid     (tlo_tvalid),
    .tlo_tready     (tlo_tready),
    .tlo_tdata      (tlo_tdata),
    .tlo_tlast      (tlo_tlast),
    .dsc_tvalid     (dsc_tvalid),
    .dsc_tready     (dsc_tready),
    .dsc_tdata      (dsc_tdata),
    .reg_req        (reg_req),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .irq_frame_done (irq_frame_done),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  efov_tb_reg_master u_reg (
    .clk            (clk),
    .rst_n          (rst_n),
    .rclk           (rclk),
    .rrst_n         (rrst_n),
    .armed          (armed),
    .reg_req        (reg_req),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .irq_frame_done (irq_frame_done)
  );

// ============================================================================
// efov.sv
// Frame registration and mosaic compositing engine
// ============================================================================

module efov #(
  parameter int LANES = 16,
  parameter bit [7:0] REVISION = 8'h01
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rclk,
  input  logic         rrst_n,

  // Frame stream
  input  logic         frm_tvalid,
  output logic         frm_tready,
  input  logic [127:0] frm_tdata,
  input  logic         frm_tuser,
  input  logic         frm_tlast,

  // Tile read data
  input  logic         tli_tvalid,
  output logic         tli_tready,
  input  logic [127:0] tli_tdata,
  input  logic         tli_tlast,

  // Tile write data
  output logic         tlo_tvalid,
  input  logic         tlo_tready,
  output logic [127:0] tlo_tdata,
  output logic         tlo_tlast,

  // Tile descriptors
  output logic         dsc_tvalid,
  input  logic         dsc_tready,
  output logic [63:0]  dsc_tdata,

  // Register port
  input  logic         reg_req,
  input  logic         reg_wr,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         irq_frame_done,

  // Scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst;
  logic rst_handshake;
  logic rrst;
  logic rrst_clk;

  efov_reset_sync u_rst_sync (
    .clk           (clk),
    .rst_n_async   (rst_n),
    .rst           (rst),
    .rst_handshake (rst_handshake)
  );

  efov_reset_sync u_rrst_sync (
    .clk           (rclk),
    .rst_n_async   (rrst_n),
    .rst           (rrst),
    .rst_handshake ()
  );

  efov_reset_sync u_rrst_clk_sync (
    .clk           (clk),
    .rst_n_async   (rrst_n),
    .rst           (rrst_clk),
    .rst_handshake ()
  );

  // ==========================================================================
  // Internal signals
  // ==========================================================================

  // Register access
  logic                acc_valid;
  logic                acc_wr;
  logic [7:0]          acc_addr;
  logic [31:0]         acc_wdata;
  logic [31:0]         acc_rdata;
  logic                irq_level;

  // Configuration
  logic                cfg_enable;
  logic [15:0]         cfg_min_coef;
  logic [39:0]         cfg_base;
  logic [7:0]          cfg_cols;
  logic [7:0]          cfg_rows;
  logic [2:0]          cfg_pose_we;
  logic [31:0]         cfg_wdata;
  logic                tbl_we;
  logic [5:0]          tbl_waddr;
  logic [5:0]          tbl_raddr;
  logic [31:0]         tbl_rdata;

  // Sequencer
  logic                accept_en;
  logic                write_set;
  logic                cur_set;
  logic                search_start;
  logic                search_cancel;
  logic                corr_start;
  logic                pose_go;
  logic                fit_en;
  logic                pass_start;
  logic                busy;
  logic                receiving;
  logic                searching;
  logic                fitting;
  logic                pass_active;
  logic                prev_valid;
  logic                frame_done;
  logic [15:0]         search_cycles;
  logic [31:0]         frame_count;

  // Frame writer
  logic                writer_receiving;
  logic                frame_start;
  logic                rows_ready;
  logic                frame_complete;
  logic                frame_abort;
  logic                frame_error;
  logic                wr_next;
  logic                wr_valid;
  logic                wr_set;
  logic                wr_line_odd;
  logic [7:0]          wr_addr;
  logic [255:0]        wr_even;
  logic [255:0]        wr_odd;

  // Frame store reads
  logic [3:0]          search_cur_re;
  logic [3:0][7:0]     search_cur_addr;
  logic [3:0]          search_prev_re;
  logic [3:0][7:0]     search_prev_addr;
  logic                wrp_re;
  logic [3:0][7:0]     wrp_addr;
  logic [3:0][255:0]   cur_word;
  logic [3:0][255:0]   prev_word;

  // Search and correlation
  logic                search_done;
  logic                search_busy;
  logic                corr_done;
  logic                corr_busy;

  // Per-patch results are observed by the testbench only
  /* verilator lint_off UNUSEDSIGNAL */
  logic                best_valid;
  logic [5:0]          best_patch;
  logic [7:0]          best_index;
  logic [15:0]         best_sad;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                corr_valid;
  logic [5:0]          corr_patch;
  logic [4:0]          corr_dy;
  logic [4:0]          corr_dx;
  logic [15:0]         corr_sp;
  logic [15:0]         corr_sq;
  logic [23:0]         corr_spp;
  logic [23:0]         corr_sqq;
  logic [23:0]         corr_spq;

  // Normalizer and pose
  logic                norm_valid;
  logic [5:0]          norm_patch;
  logic signed [4:0]   norm_dy;
  logic signed [4:0]   norm_dx;
  logic                norm_flat;
  logic signed [15:0]  norm_coef;
  logic [5:0]          decay_index;
  logic [31:0]         decay_entry;
  logic                pose_ready;
  logic                fit_short;
  logic [6:0]          fit_count;
  logic [21:0]         elev_sum;
  logic [31:0]         pose_x;
  logic [31:0]         pose_y;
  logic [31:0]         pose_theta;
  logic signed [17:0]  warp_cos;
  logic signed [17:0]  warp_sin;
  logic signed [33:0]  warp_ku;
  logic signed [33:0]  warp_kv;

  // Mosaic
  logic                pass_done;
  logic                tile_clipped;
  logic [15:0]         pass_cycles;
  logic [4:0]          warp_latency;

  // ==========================================================================
  // Register bridge and registers
  // ==========================================================================

  efov_reg_bridge u_bridge (
    .rclk           (rclk),
    .rrst           (rrst),
    .reg_req        (reg_req),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .irq_frame_done (irq_frame_done),
    .clk            (clk),
    .rst            (rst),
    .rrst_clk       (rrst_clk),
    .acc_valid      (acc_valid),
    .acc_wr         (acc_wr),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_rdata      (acc_rdata),
    .irq_level      (irq_level),
    .test_en        (scan_en)
  );

  efov_regs #(
    .REVISION (REVISION)
  ) u_regs (
    .clk           (clk),
    .rst           (rst),
    .test_en       (scan_en),
    .acc_valid     (acc_valid),
    .acc_wr        (acc_wr),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_rdata     (acc_rdata),
    .busy          (busy),
    .receiving     (receiving),
    .searching     (searching),
    .fitting       (fitting),
    .pass_active   (pass_active),
    .prev_valid    (prev_valid),
    .frame_done    (frame_done),
    .frame_error   (frame_error),
    .fit_short     (fit_short),
    .tile_clipped  (tile_clipped),
    .fit_count     (fit_count),
    .elev_sum      (elev_sum),
    .search_cycles (search_cycles),
    .pass_cycles   (pass_cycles),
    .warp_latency  (warp_latency),
    .frame_count   (frame_count),
    .pose_x        (pose_x),
    .pose_y        (pose_y),
    .pose_theta    (pose_theta),
    .cfg_pose_we   (cfg_pose_we),
    .tbl_we        (tbl_we),
    .tbl_waddr     (tbl_waddr),
    .cfg_wdata     (cfg_wdata),
    .tbl_raddr     (tbl_raddr),
    .tbl_rdata     (tbl_rdata),
    .cfg_enable    (cfg_enable),
    .cfg_min_coef  (cfg_min_coef),
    .cfg_base      (cfg_base),
    .cfg_cols      (cfg_cols),
    .cfg_rows      (cfg_rows),
    .irq_level     (irq_level)
  );

  // ==========================================================================
  // Frame sequencer
  // ==========================================================================

  efov_sequencer u_sequencer (
    .clk              (clk),
    .rst              (rst),
    .test_en          (scan_en),
    .cfg_enable       (cfg_enable),
    .accept_en        (accept_en),
    .write_set        (write_set),
    .writer_receiving (writer_receiving),
    .frame_start      (frame_start),
    .rows_ready       (rows_ready),
    .frame_complete   (frame_complete),
    .frame_abort      (frame_abort),
    .search_start     (search_start),
    .search_cancel    (search_cancel),
    .cur_set          (cur_set),
    .search_done      (search_done),
    .search_busy      (search_busy),
    .corr_start       (corr_start),
    .corr_done        (corr_done),
    .corr_busy        (corr_busy),
    .pose_go          (pose_go),
    .fit_en           (fit_en),
    .pose_ready       (pose_ready),
    .pass_start       (pass_start),
    .pass_done        (pass_done),
    .busy             (busy),
    .receiving        (receiving),
    .searching        (searching),
    .fitting          (fitting),
    .pass_active      (pass_active),
    .prev_valid       (prev_valid),
    .frame_done       (frame_done),
    .search_cycles    (search_cycles),
    .frame_count      (frame_count)
  );

  // ==========================================================================
  // Frame writer and frame store
  // ==========================================================================

  efov_frame_writer u_frame_writer (
    .clk            (clk),
    .rst            (rst),
    .rst_handshake  (rst_handshake),
    .test_en        (scan_en),
    .frm_tvalid     (frm_tvalid),
    .frm_tready     (frm_tready),
    .frm_tdata      (frm_tdata),
    .frm_tuser      (frm_tuser),
    .frm_tlast      (frm_tlast),
    .accept_en      (accept_en),
    .write_set      (write_set),
    .frame_start    (frame_start),
    .rows_ready     (rows_ready),
    .frame_complete (frame_complete),
    .frame_abort    (frame_abort),
    .frame_error    (frame_error),
    .receiving      (writer_receiving),
    .wr_next        (wr_next),
    .wr_valid       (wr_valid),
    .wr_set         (wr_set),
    .wr_line_odd    (wr_line_odd),
    .wr_addr        (wr_addr),
    .wr_even        (wr_even),
    .wr_odd         (wr_odd)
  );

  efov_frame_store u_frame_store (
    .clk              (clk),
    .rst              (rst),
    .test_en          (scan_en),
    .cur_set          (cur_set),
    .wr_valid         (wr_valid),
    .wr_set           (wr_set),
    .wr_line_odd      (wr_line_odd),
    .wr_addr          (wr_addr),
    .wr_even          (wr_even),
    .wr_odd           (wr_odd),
    .search_cur_re    (search_cur_re),
    .search_cur_addr  (search_cur_addr),
    .search_prev_re   (search_prev_re),
    .search_prev_addr (search_prev_addr),
    .wrp_re           (wrp_re),
    .wrp_addr         (wrp_addr),
    .cur_word         (cur_word),
    .prev_word        (prev_word)
  );

  // ==========================================================================
  // Search, best match and correlation
  // ==========================================================================

  efov_search_engine #(
    .LANES (LANES)
  ) u_search_engine (
    .clk              (clk),
    .rst              (rst),
    .test_en          (scan_en),
    .search_start     (search_start),
    .search_cancel    (search_cancel),
    .search_done      (search_done),
    .search_busy      (search_busy),
    .corr_start       (corr_start),
    .corr_done        (corr_done),
    .corr_busy        (corr_busy),
    .wr_next          (wr_next),
    .search_cur_re    (search_cur_re),
    .search_cur_addr  (search_cur_addr),
    .search_prev_re   (search_prev_re),
    .search_prev_addr (search_prev_addr),
    .cur_word         (cur_word),
    .prev_word        (prev_word),
    .best_valid       (best_valid),
    .best_patch       (best_patch),
    .best_index       (best_index),
    .best_sad         (best_sad),
    .corr_valid       (corr_valid),
    .corr_patch       (corr_patch),
    .corr_dy          (corr_dy),
    .corr_dx          (corr_dx),
    .corr_sp          (corr_sp),
    .corr_sq          (corr_sq),
    .corr_spp         (corr_spp),
    .corr_sqq         (corr_sqq),
    .corr_spq         (corr_spq)
  );

  // ==========================================================================
  // Normalizer, decay table and pose
  // ==========================================================================

  efov_normalizer u_normalizer (
    .clk        (clk),
    .rst        (rst),
    .test_en    (scan_en),
    .corr_valid (corr_valid),
    .corr_patch (corr_patch),
    .corr_dy    (corr_dy),
    .corr_dx    (corr_dx),
    .corr_sp    (corr_sp),
    .corr_sq    (corr_sq),
    .corr_spp   (corr_spp),
    .corr_sqq   (corr_sqq),
    .corr_spq   (corr_spq),
    .norm_valid (norm_valid),
    .norm_patch (norm_patch),
    .norm_dy    (norm_dy),
    .norm_dx    (norm_dx),
    .norm_flat  (norm_flat),
    .norm_coef  (norm_coef)
  );

  efov_decay_table u_decay_table (
    .clk          (clk),
    .rst          (rst),
    .test_en      (scan_en),
    .tbl_we       (tbl_we),
    .tbl_waddr    (tbl_waddr),
    .cfg_wdata    (cfg_wdata),
    .tbl_raddr    (tbl_raddr),
    .tbl_rdata    (tbl_rdata),
    .lookup_index (decay_index),
    .lookup_entry (decay_entry)
  );

  efov_pose u_pose (
    .clk          (clk),
    .rst          (rst),
    .test_en      (scan_en),
    .norm_valid   (norm_valid),
    .norm_patch   (norm_patch),
    .norm_dy      (norm_dy),
    .norm_dx      (norm_dx),
    .norm_flat    (norm_flat),
    .norm_coef    (norm_coef),
    .decay_index  (decay_index),
    .decay_entry  (decay_entry),
    .cfg_min_coef (cfg_min_coef),
    .cfg_pose_we  (cfg_pose_we),
    .cfg_wdata    (cfg_wdata),
    .pose_go      (pose_go),
    .fit_en       (fit_en),
    .pose_ready   (pose_ready),
    .fit_short    (fit_short),
    .fit_count    (fit_count),
    .elev_sum     (elev_sum),
    .pose_x       (pose_x),
    .pose_y       (pose_y),
    .pose_theta   (pose_theta),
    .warp_cos     (warp_cos),
    .warp_sin     (warp_sin),
    .warp_ku      (warp_ku),
    .warp_kv      (warp_kv)
  );

  // ==========================================================================
  // Mosaic pass
  // ==========================================================================

  efov_mosaic_ctrl u_mosaic (
    .clk           (clk),
    .rst           (rst),
    .rst_handshake (rst_handshake),
    .test_en       (scan_en),
    .pass_start    (pass_start),
    .pass_done     (pass_done),
    .warp_cos      (warp_cos),
    .warp_sin      (warp_sin),
    .warp_ku       (warp_ku),
    .warp_kv       (warp_kv),
    .pose_x        (pose_x),
    .pose_y        (pose_y),
    .cfg_base      (cfg_base),
    .cfg_cols      (cfg_cols),
    .cfg_rows      (cfg_rows),
    .tile_clipped  (tile_clipped),
    .pass_cycles   (pass_cycles),
    .warp_latency  (warp_latency),
    .wrp_re        (wrp_re),
    .wrp_addr      (wrp_addr),
    .cur_word      (cur_word),
    .dsc_tvalid    (dsc_tvalid),
    .dsc_tready    (dsc_tready),
    .dsc_tdata     (dsc_tdata),
    .tli_tvalid    (tli_tvalid),
    .tli_tready    (tli_tready),
    .tli_tdata     (tli_tdata),
    .tli_tlast     (tli_tlast),
    .tlo_tvalid    (tlo_tvalid),
    .tlo_tready    (tlo_tready),
    .tlo_tdata     (tlo_tdata),
    .tlo_tlast     (tlo_tlast)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // No frame beat is taken while the previous frame's mosaic pass reads its
  // banks. Immediate form, so that unknown values before the first reset
  // do not fire it.
  always @(posedge clk) begin
    if (!rst && frm_tvalid && frm_tready) begin
      a_no_beat_in_pass: assert (!pass_active);
    end
  end

endmodule

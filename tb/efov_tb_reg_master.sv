// ============================================================================
// efov_tb_reg_master.sv
// Register port master and handshake checker
// ============================================================================

module efov_tb_reg_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rclk,
  input  logic        rrst_n,
  input  logic        armed,
  output logic        reg_req,
  output logic        reg_wr,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        irq_frame_done
);

  localparam real DRIVE_SKEW_NS  = 0.5;
  localparam int  TAKE_EDGE_MAX  = 5;
  localparam int  ACK_RISE_EDGES = 5;

  int unsigned errors;
  int unsigned accesses;

  initial begin
    reg_req   = 1'b0;
    reg_wr    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    errors    = 0;
    accesses  = 0;
  end

  // --------------------------------------------------------------------------
  // Four-phase transfer
  // --------------------------------------------------------------------------

  // One process runs every transfer, and access() hands it the command.
  // Inputs of the block change a little after the rclk edge at which the
  // master decides, so that they are taken at the next edge in every
  // simulator.
  // The request is raised at the first rclk edge after the call. The master
  // belongs to the register side, so rrst_n drops the request at once and
  // the transfer returns with completed = 0 if no acknowledge was seen.
  logic        command_pending;
  logic        command_write;
  logic [7:0]  command_addr;
  logic [31:0] command_wdata;
  logic [31:0] result_rdata;
  logic        result_completed;
  realtime     acknowledge_time;

  initial begin
    command_pending  = 1'b0;
    command_write    = 1'b0;
    command_addr     = '0;
    command_wdata    = '0;
    result_rdata     = '0;
    result_completed = 1'b0;
    acknowledge_time = 0.0;
  end

  initial begin
    forever begin
      wait (command_pending);
      result_rdata     = '0;
      result_completed = 1'b0;

      @(posedge rclk);
      while (!rrst_n || reg_ack) begin
        @(posedge rclk);
      end
      #(DRIVE_SKEW_NS * 1ns);
      reg_wr    = command_write;
      reg_addr  = command_addr;
      reg_wdata = command_write ? command_wdata : $urandom;
      reg_req   = 1'b1;

      do begin
        @(posedge rclk or negedge rrst_n);
      end while (rrst_n && !reg_ack);
      if (rrst_n) begin
        result_rdata     = reg_rdata;
        result_completed = 1'b1;
        acknowledge_time = $realtime;
        accesses         = accesses + 1;
        #(DRIVE_SKEW_NS * 1ns);
        reg_req = 1'b0;
        do begin
          @(posedge rclk or negedge rrst_n);
        end while (rrst_n && reg_ack);
      end
      if (!rrst_n) begin
        reg_req = 1'b0;
      end
      command_pending = 1'b0;
    end
  end

  task automatic access(input  logic        write,
                        input  logic [7:0]  addr,
                        input  logic [31:0] wdata,
                        output logic [31:0] rdata,
                        output logic        completed);
    wait (!command_pending);
    command_write   = write;
    command_addr    = addr;
    command_wdata   = wdata;
    command_pending = 1'b1;
    wait (!command_pending);
    rdata     = result_rdata;
    completed = result_completed;
  endtask

  // --------------------------------------------------------------------------
  // Handshake rules
  // --------------------------------------------------------------------------

  // Values are sampled at the rclk edge, so they are the ones that the block
  // drove from its registers in the cycle before.
  logic        ack_seen;
  logic [31:0] rdata_seen;
  int unsigned reset_low_cycles;
  int unsigned since_release;

  initial begin
    ack_seen         = 1'b0;
    rdata_seen       = '0;
    reset_low_cycles = 0;
    since_release    = 100;
  end

  always @(posedge rclk) begin
    if (!rrst_n) begin
      reset_low_cycles = reset_low_cycles + 1;
      since_release    = 0;
    end else begin
      since_release = since_release + 1;
    end

    if (armed && rrst_n && since_release > 1) begin
      if (reg_ack && !ack_seen && !reg_req) begin
        $display("[%0t] R6   reg_ack rose without a request", $time);
        errors = errors + 1;
      end
      if (!reg_ack && ack_seen && reg_req) begin
        $display("[%0t] R6   reg_ack fell while the request was high", $time);
        errors = errors + 1;
      end
      if (reg_ack && ack_seen && reg_rdata !== rdata_seen) begin
        $display("[%0t] R6   reg_rdata moved during the acknowledge", $time);
        errors = errors + 1;
      end
      if (reg_ack && !ack_seen && reg_wr && reg_rdata !== 32'h0) begin
        $display("[%0t] R6   write acknowledged with reg_rdata 0x%08h", $time, reg_rdata);
        errors = errors + 1;
      end
      if (^{reg_ack, irq_frame_done} === 1'bx) begin
        $display("[%0t] R6   reg_ack or irq_frame_done unknown", $time);
        errors = errors + 1;
      end
    end

    // the register side must be idle soon after a reset of minimum length
    if (armed && rrst_n && since_release == 2 && reset_low_cycles >= 4) begin
      if (reg_ack !== 1'b0 || irq_frame_done !== 1'b0) begin
        $display("[%0t] R6   reg_ack %b irq_frame_done %b after rrst_n", $time, reg_ack, irq_frame_done);
        errors = errors + 1;
      end
    end
    if (rrst_n && since_release > 2) begin
      reset_low_cycles = 0;
    end

    take_bound();

    ack_seen   = reg_ack;
    rdata_seen = reg_rdata;
  end

  // --------------------------------------------------------------------------
  // First request after rrst_n
  // --------------------------------------------------------------------------

  // The take of a request is not visible at the ports, so it is judged by
  // reg_ack. Edges are counted from the rise of rrst_n, the first edge that
  // samples rrst_n high being edge 1. A request first sampled high at edge
  // R is taken at edge max(R, 5) at the latest, and reg_ack rises within 5
  // cycles of the take, so it must be sampled high by edge max(R, 5) + 6.
  // Every edge at which the compute side may be in reset moves that bound
  // out to 7 edges after it, since the access waits for rst.
  logic        compute_in_reset;
  int unsigned compute_high_edges;

  initial begin
    compute_in_reset   = 1'b1;
    compute_high_edges = 0;
  end

  // rst follows rst_n through a two-stage synchronizer and a register, so
  // it is taken as high from the fall of rst_n to the fourth clk edge after
  // the rise.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compute_high_edges = 0;
      compute_in_reset   = 1'b1;
    end else begin
      if (compute_high_edges < 4) begin
        compute_high_edges = compute_high_edges + 1;
      end
      compute_in_reset = compute_high_edges < 4;
    end
  end

  logic        take_watch;
  logic        take_timing;
  int unsigned take_raised;
  int unsigned take_deadline;
  int unsigned take_timed;
  int unsigned take_slack_min;
  int unsigned ack_edges_max;
  int unsigned request_edges;

  initial begin
    take_watch     = 1'b0;
    take_timing    = 1'b0;
    take_raised    = 0;
    take_deadline  = 0;
    take_timed     = 0;
    take_slack_min = 1000;
    ack_edges_max  = 0;
    request_edges  = 0;
  end

  task automatic take_bound();
    if (!rrst_n) begin
      if (armed && reg_req) begin
        $display("[%0t] R21  reg_req high while rrst_n is low", $time);
        errors = errors + 1;
      end
      take_watch  = 1'b1;
      take_timing = 1'b0;
      return;
    end

    // any request: edges from the first that samples it high to reg_ack
    if (reg_req && !reg_ack) begin
      request_edges = request_edges + 1;
    end else if (reg_ack && !ack_seen && reg_req) begin
      if (request_edges > ack_edges_max) begin
        ack_edges_max = request_edges;
      end
      request_edges = 0;
    end else begin
      request_edges = 0;
    end

    if (take_watch && !take_timing && reg_req) begin
      take_timing   = 1'b1;
      take_raised   = since_release;
      take_deadline = (since_release > TAKE_EDGE_MAX ? since_release : TAKE_EDGE_MAX) + ACK_RISE_EDGES + 1;
    end
    if (!take_timing) begin
      return;
    end

    if (compute_in_reset && since_release + ACK_RISE_EDGES + 2 > take_deadline) begin
      take_deadline = since_release + ACK_RISE_EDGES + 2;
    end
    if (reg_ack) begin
      take_watch  = 1'b0;
      take_timing = 1'b0;
      take_timed  = take_timed + 1;
      if (take_deadline - since_release < take_slack_min) begin
        take_slack_min = take_deadline - since_release;
      end
    end else if (since_release >= take_deadline) begin
      if (armed) begin
        $display("[%0t] R21  request first sampled at rclk edge %0d after rrst_n rose, reg_ack not seen by edge %0d",
                 $time, take_raised, take_deadline);
        errors = errors + 1;
      end
      take_watch  = 1'b0;
      take_timing = 1'b0;
    end
  endtask

endmodule

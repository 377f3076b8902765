// ============================================================================
// efov_tb_reg_master.sv
// Register port master and handshake checker
// ============================================================================

module efov_tb_reg_master (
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

  localparam real DRIVE_SKEW_NS = 0.5;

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

    ack_seen   = reg_ack;
    rdata_seen = reg_rdata;
  end

endmodule

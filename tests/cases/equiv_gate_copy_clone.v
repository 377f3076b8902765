// Hand-written layout netlist with one clock gate copy whose enable comes
// from a repair's clone of the OR gate that drives the gate's enable, with
// the same input nets on swapped pins. prepare_netlist must merge the copy
// into its gate.
module top (clk, enable_a, enable_b, scan_en, d, q);
  input clk;
  input enable_a;
  input enable_b;
  input scan_en;
  input d;
  output q;
  wire enable;
  wire enable_copy;
  wire gclk;
  wire gclk_region1;
  wire clk_trunk;
  wire clk_branch;
  wire q_n;
  wire scan_en_late;
  BUFx12f_ASAP7_75t_R clock_trunk (.A(clk),
    .Y(clk_trunk));
  BUFx12f_ASAP7_75t_R clock_branch (.A(clk_trunk),
    .Y(clk_branch));
  HB1xp67_ASAP7_75t_R hold_delay (.A(scan_en),
    .Y(scan_en_late));
  OR2x2_ASAP7_75t_R enable_or (.A(enable_a),
    .B(enable_b),
    .Y(enable));
  OR2x2_ASAP7_75t_R enable_clone (.A(enable_b),
    .B(enable_a),
    .Y(enable_copy));
  ICGx2_ASAP7_75t_R \u_gate  (.ENA(enable),
    .GCLK(gclk),
    .SE(scan_en),
    .CLK(clk));
  ICGx2_ASAP7_75t_R \u_gate_region1  (.ENA(enable_copy),
    .GCLK(gclk_region1),
    .SE(scan_en_late),
    .CLK(clk_branch));
  SDFHx1_ASAP7_75t_R \register  (.CLK(gclk_region1),
    .D(d),
    .QN(q_n),
    .SE(scan_en),
    .SI(d));
  INVx1_ASAP7_75t_R output_inverter (.A(q_n),
    .Y(q));
endmodule

// Hand-written layout netlist with one clock gate copy whose enable comes
// from the gate's enable through an inverter pair, whose scan enable comes
// through a hold delay cell, and whose clock comes from the gate's clock
// through two clock buffers. prepare_netlist must merge the copy into its
// gate.
module top (clk, enable, scan_en, d, q);
  input clk;
  input enable;
  input scan_en;
  input d;
  output q;
  wire enable_n;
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
  INVx1_ASAP7_75t_R first (.A(enable),
    .Y(enable_n));
  INVx1_ASAP7_75t_R second (.A(enable_n),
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

// Hand-written layout netlist with one clock gate copy whose enable comes
// from the gate's enable through one inverter. prepare_netlist must
// refuse the copy, whose enable is inverted.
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
  wire q_n;
  INVx1_ASAP7_75t_R first (.A(enable),
    .Y(enable_n));
  BUFx2_ASAP7_75t_R second (.A(enable_n),
    .Y(enable_copy));
  ICGx2_ASAP7_75t_R \u_gate  (.ENA(enable),
    .GCLK(gclk),
    .SE(scan_en),
    .CLK(clk));
  ICGx2_ASAP7_75t_R \u_gate_region1  (.ENA(enable_copy),
    .GCLK(gclk_region1),
    .SE(scan_en),
    .CLK(clk));
  SDFHx1_ASAP7_75t_R \register  (.CLK(gclk_region1),
    .D(d),
    .QN(q_n),
    .SE(scan_en),
    .SI(d));
  INVx1_ASAP7_75t_R output_inverter (.A(q_n),
    .Y(q));
endmodule

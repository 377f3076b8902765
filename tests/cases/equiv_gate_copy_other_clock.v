// Hand-written layout netlist with one clock gate copy whose clock comes
// from another input than its gate's clock, through a clock buffer.
// prepare_netlist must refuse to merge the copy into its gate.
module top (clk, clk_other, enable, scan_en, d, q);
  input clk;
  input clk_other;
  input enable;
  input scan_en;
  input d;
  output q;
  wire clk_branch;
  wire gclk;
  wire gclk_region1;
  wire q_n;
  BUFx12f_ASAP7_75t_R clock_buffer (.A(clk_other),
    .Y(clk_branch));
  ICGx2_ASAP7_75t_R \u_gate  (.ENA(enable),
    .GCLK(gclk),
    .SE(scan_en),
    .CLK(clk));
  ICGx2_ASAP7_75t_R \u_gate_region1  (.ENA(enable),
    .GCLK(gclk_region1),
    .SE(scan_en),
    .CLK(clk_branch));
  SDFHx1_ASAP7_75t_R \register  (.CLK(gclk_region1),
    .D(d),
    .QN(q_n),
    .SE(scan_en),
    .SI(d));
  INVx1_ASAP7_75t_R output_inverter (.A(q_n),
    .Y(q));
endmodule

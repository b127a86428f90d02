module chain_pair (clk, scan_en, scan_in, data_in, data_out);
  input clk;
  input scan_en;
  input scan_in;
  input data_in;
  output data_out;
  wire first_q;
  wire lockup_q;

  SDFHx1_ASAP7_75t_R first (.CLK(clk),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in),
    .QN(first_q));
  DLLx1_ASAP7_75t_R scan_lockup_0_0 (.CLK(clk),
    .D(first_q),
    .Q(lockup_q));
  SDFHx1_ASAP7_75t_R second (.CLK(clk),
    .D(lockup_q),
    .SE(scan_en),
    .SI(lockup_q),
    .QN(data_out));
endmodule

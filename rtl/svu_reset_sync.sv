module svu_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_request,
  output logic rst_early,
  output logic rst
);

  logic requested;
  logic rst_1;
  logic rst_2;

  svu_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .async_in (!rst_n_async),
    .sync_out (requested)
  );

  always_ff @(posedge clk) begin
    rst_1 <= requested;
    rst_2 <= rst_1;
  end

  // a ready register loaded with !rst_early falls one cycle before rst rises
  // and rises in the cycle in which rst falls; rst_request leads rst by two cycles
  assign rst_request = requested;
  assign rst_early = requested | rst_1;
  assign rst = rst_2;

endmodule

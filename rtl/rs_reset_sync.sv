// Reset synchronizer: the asynchronous reset pin is sampled by two flops, so
// both edges of the reset reach the domain synchronously. No ASAP7 scan flop
// has an asynchronous reset, and every other flop uses a synchronous one.
module rs_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  assign rst_n_sync = stage2;

endmodule

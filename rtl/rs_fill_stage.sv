// One fill-bus pipeline stage on fill_clk
module rs_fill_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] in_data,
  input  logic         in_valid,
  output logic [511:0] out_data,
  output logic         out_valid
);

  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule

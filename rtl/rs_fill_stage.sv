// One fill-bus pipeline stage on fill_clk
module rs_fill_stage #(
  // The kit's flip-flops have only an inverted output, so one of the two
  // stages holds the complement and the pair needs no inverters.
  parameter bit COMPLEMENT = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] in_data,
  input  logic         in_valid,
  output logic [511:0] out_data,
  output logic         out_valid
);

  logic [511:0] held;

  always_ff @(posedge clk) begin
    held <= COMPLEMENT ? ~in_data : in_data;
  end

  assign out_data = COMPLEMENT ? ~held : held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule

// Lap phase counter and ejection priority direction
module rs_lap_phase (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] last_phase,
  output logic       priority_west
);

  logic [7:0] phase;
  logic       lap;
  logic       wrap;
  logic [7:0] phase_next;
  logic       lap_next;

  assign wrap = phase == last_phase;
  assign phase_next = wrap ? 8'd0 : phase + 8'd1;
  assign lap_next = lap ^ wrap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 8'd0;
      lap <= 1'b0;
      priority_west <= 1'b0;
    end else begin
      phase <= phase_next;
      lap <= lap_next;
      priority_west <= phase_next[0] ^ lap_next;
    end
  end

endmodule

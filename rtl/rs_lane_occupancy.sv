// Valid input slots of one stream over the last 16 cycles
module rs_lane_occupancy (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       slot_valid,
  output logic [4:0] occupancy
);

  logic [15:0] history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= 16'd0;
      occupancy <= 5'd0;
    end else begin
      history <= {history[14:0], slot_valid};
      occupancy <= occupancy + {4'd0, slot_valid} - {4'd0, history[15]};
    end
  end

endmodule

// Injection steering of one channel. We keep the least occupied lane of each
// direction in a register, from the occupancy counts of the cycle before.
// The head goes to that lane if its slot in the head's direction is free and
// it takes no lane change, else to the lowest-numbered lane that is
// available.
module rs_inject_steer (
  input  logic            clk,
  input  logic [3:0][4:0] occupancy_east,
  input  logic [3:0][4:0] occupancy_west,
  input  logic            head_valid,
  input  logic            head_dir,
  input  logic [3:0][1:0] free,
  input  logic [3:0]      lane_busy,
  output logic [3:0]      inject,
  output logic            pop
);

  logic [1:0] own_east;
  logic [1:0] own_west;
  logic [1:0] own_lane;
  logic [3:0] available;
  logic [3:0] first_available;

  // least occupied lane, lowest number on a tie
  function automatic logic [1:0] least_occupied(input logic [3:0][4:0] occupancy);
    logic [1:0] low_pair;
    logic [1:0] high_pair;
    logic [4:0] low_value;
    logic [4:0] high_value;
    low_pair = (occupancy[1] < occupancy[0]) ? 2'd1 : 2'd0;
    low_value = (occupancy[1] < occupancy[0]) ? occupancy[1] : occupancy[0];
    high_pair = (occupancy[3] < occupancy[2]) ? 2'd3 : 2'd2;
    high_value = (occupancy[3] < occupancy[2]) ? occupancy[3] : occupancy[2];
    return (high_value < low_value) ? high_pair : low_pair;
  endfunction

  always_ff @(posedge clk) begin
    own_east <= least_occupied(occupancy_east);
    own_west <= least_occupied(occupancy_west);
  end

  // lane choice
  assign own_lane = head_dir ? own_west : own_east;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_available
    assign available[lane] = free[lane][head_dir] & ~lane_busy[lane];
  end

  assign first_available[0] = available[0];
  assign first_available[1] = available[1] & ~available[0];
  assign first_available[2] = available[2] & ~(|available[1:0]);
  assign first_available[3] = available[3] & ~(|available[2:0]);

  always_comb begin
    if (available[own_lane]) begin
      inject = '0;
      inject[own_lane] = head_valid;
    end else begin
      inject = first_available & {4{head_valid}};
    end
  end

  assign pop = |inject;

endmodule

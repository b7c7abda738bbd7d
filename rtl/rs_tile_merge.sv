// Merge of the four ejection queues of one channel toward the tile. While a
// credit is held, we pick the first non-empty queue from a round-robin
// pointer and pop its head into the merge register, and the pick takes the
// credit. The flit then moves through the tile output register onto the
// pins, two cycles after its pick. Credits are dropped in the cycle after
// tile_rx_ready falls, so a pick in that one cycle still reaches the tile.
module rs_tile_merge #(
  parameter int WIDTH = 320
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            queue_valid,
  input  logic [3:0][WIDTH-1:0] queue_head,
  output logic [3:0]            queue_pop,
  input  logic [7:0]            credits,
  output logic                  pop,
  output logic [WIDTH-1:0]      tile_data,
  output logic                  tile_valid
);

  logic [1:0]       pointer;
  logic [3:0]       pick;
  logic [1:0]       pick_lane;
  logic [WIDTH-1:0] pick_data;
  logic             merge_valid;
  logic [WIDTH-1:0] merge_data;
  logic             merge_clk;
  logic [WIDTH-1:0] output_complement;

  // round robin from the pointer
  always_comb begin
    pick = '0;
    pick_lane = pointer;
    for (int step = 3; step >= 0; step--) begin
      if (queue_valid[2'(pointer + 2'(step))]) begin
        pick = '0;
        pick[2'(pointer + 2'(step))] = 1'b1;
        pick_lane = 2'(pointer + 2'(step));
      end
    end
  end

  assign queue_pop = pick & {4{(credits != 8'd0) & rst_n}};
  assign pop = |queue_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (pop) begin
      pointer <= pick_lane + 2'd1;
    end
  end

  // merge register
  always_comb begin
    pick_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      pick_data = pick_data | (queue_head[lane] & {WIDTH{pick[lane]}});
    end
  end

  // The merge register loads through a clock gate, which saves a hold
  // multiplexer and its inverter on every bit.
  rs_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data <= pick_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= pop;
    end
  end

  // Tile output register: the flit for one cycle, else zero. It holds the
  // complement, so the kit's inverting flip-flops need no inverter on
  // either side of it.
  always_ff @(posedge clk) begin
    output_complement <= ~(merge_data & {WIDTH{merge_valid & rst_n}});
  end

  assign tile_data = ~output_complement;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
    end else begin
      tile_valid <= merge_valid;
    end
  end

endmodule

// Merge of the four ejection queues of one channel toward the tile. We pick
// the first non-empty queue from a round-robin pointer and pop its head into
// the merge register, from where it moves into the tile output register. A
// pop needs a credit that the two registers have not already taken, so a
// flit normally leaves two cycles after its pick and waits only when
// tile_rx_ready falls.
module rs_tile_merge #(
  parameter int WIDTH = 320
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            queue_valid,
  input  logic [3:0][WIDTH-1:0] queue_head,
  output logic [3:0]            queue_pop,
  input  logic                  tile_rx_ready,
  input  logic [7:0]            credits,
  output logic                  sent,
  output logic [WIDTH-1:0]      tile_data,
  output logic                  tile_valid
);

  logic [1:0]       pointer;
  logic [3:0]       pick;
  logic [1:0]       pick_lane;
  logic             credit_free;
  logic             pop;
  logic             merge_valid;
  logic [WIDTH-1:0] merge_data;
  logic [WIDTH-1:0] pick_data;
  logic             output_valid;
  logic [WIDTH-1:0] output_complement;
  logic             move;
  logic             merge_clk;
  logic             output_clk;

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

  // credits left after the flits in the merge and output registers
  always_comb begin
    case ({merge_valid, output_valid})
      2'b00: credit_free = credits != 8'd0;
      2'b11: credit_free = credits > 8'd2;
      default: credit_free = credits > 8'd1;
    endcase
  end

  // The ready pin is the last term of the pop, so it sees only one gate.
  assign queue_pop = pick & {4{credit_free & tile_rx_ready}};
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

  assign sent = output_valid & tile_rx_ready & (credits != 8'd0);
  assign move = merge_valid & (~output_valid | sent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= pop | (merge_valid & ~move);
    end
  end

  // The wide registers load through clock gates, which saves a hold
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

  // tile output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= move | (output_valid & ~sent);
    end
  end

  rs_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // The output register holds the complement, so the kit's inverting
  // flip-flops need no inverter on either side of it.
  always_ff @(posedge output_clk) begin
    output_complement <= ~merge_data;
  end

  assign tile_data = ~output_complement;
  assign tile_valid = sent;

endmodule

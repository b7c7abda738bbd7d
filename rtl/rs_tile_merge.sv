// Merge of the four ejection queues of one channel toward the tile. While a
// credit is held, we pick the first non-empty queue from a round-robin
// pointer and pop its head into the merge register, and the pick takes the
// credit. The flit then moves through the tile output register onto the
// pins, two cycles after its pick.
//
// The credit count is dropped only at the end of the cycle in which
// tile_rx_ready falls, so the picks of that cycle and of the one before it
// hold credits of the link that has gone. A flit is therefore shown on the
// pins only if tile_rx_ready was high in the two cycles before. A flit that
// cannot be shown waits, the older one in the output register with the pins
// at zero and the younger one in the merge register, until a re-pick takes
// a credit of the next link for it; it is then shown two cycles after its
// re-pick, the older one first. No queue is picked while a flit waits, so
// each lane's flits stay in order.
module rs_tile_merge #(
  parameter int WIDTH = 320
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  tile_rx_ready,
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
  logic             credit;
  logic             pick_open;
  logic             take;
  logic             merge_valid;
  logic             merge_live;
  logic [WIDTH-1:0] merge_data;
  logic             merge_clk;
  logic             rx_ready_last;
  logic             show_open;
  logic             output_waits;
  logic             output_live;
  logic             repick_output;
  logic             repick_merge;
  logic             output_clk;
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

  // A live flit has a credit of the present link. A waiting flit needs a
  // re-pick, which takes a credit as a pick does, the older flit first.
  assign credit = (credits != 8'd0) & rst_n;
  assign pick_open = !output_waits && (!merge_valid || merge_live);
  assign queue_pop = pick & {4{credit & pick_open}};
  assign take = |queue_pop;
  assign repick_output = credit & output_waits & !output_live;
  assign repick_merge = credit & merge_valid & !merge_live & !(output_waits & !output_live);
  assign pop = take | repick_output | repick_merge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (take) begin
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
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data <= pick_data;
  end

  // A flit is shown while tile_rx_ready was high in this cycle and the one
  // before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ready_last <= 1'b0;
    end else begin
      rx_ready_last <= tile_rx_ready;
    end
  end

  assign show_open = rx_ready_last & tile_rx_ready;

  // The merge register's flit moves on whenever the output register holds
  // no waiting flit: shown, or to wait there if it cannot be shown. A
  // re-pick that it takes in that cycle moves with it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_live <= 1'b0;
    end else if (take) begin
      merge_valid <= 1'b1;
      merge_live <= 1'b1;
    end else if (!output_waits) begin
      merge_valid <= 1'b0;
      merge_live <= 1'b0;
    end else begin
      merge_live <= merge_valid & ((merge_live & show_open) | repick_merge);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_waits <= 1'b0;
      output_live <= 1'b0;
      tile_valid <= 1'b0;
    end else if (output_waits) begin
      output_waits <= !(output_live & show_open);
      output_live <= repick_output;
      tile_valid <= output_live & show_open;
    end else begin
      output_waits <= merge_valid & !(merge_live & show_open);
      output_live <= repick_merge;
      tile_valid <= merge_valid & merge_live & show_open;
    end
  end

  // Tile output register: it takes the merge register's flit unless a
  // waiting flit holds it, and the pins show it for the cycle of tile_valid,
  // else zero. It holds the complement, so the kit's inverting flip-flops
  // need no inverter on either side of it.
  rs_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (!output_waits),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_complement <= ~merge_data;
  end

  assign tile_data = ~output_complement & {WIDTH{tile_valid}};

endmodule

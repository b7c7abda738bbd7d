// Tile credits against their mutant, driven by the two merges of the top
module credit_full (
  input        rst_n,
  input        tile_rx_ready,
  input  [1:0] tx_credit,
  input  [1:0] rx_valid,
  input  [15:0] queue_count,
  input  [3:0] data_valid,
  input  [3:0] request_valid
);

  (* anyconst *) reg [7:0] tile_depth;

  // clock, and inputs that change only after its rising edge
  reg clk = 1'b0;
  reg rst_n_q = 1'b0;
  reg tile_rx_ready_q = 1'b0;
  reg [1:0] tx_credit_q = 2'd0;
  reg [1:0] rx_valid_q = 2'd0;
  reg [15:0] queue_count_q = 16'd0;
  reg [3:0] data_valid_q = 4'd0;
  reg [3:0] request_valid_q = 4'd0;

  always @($global_clock) begin
    clk <= !clk;
  end

  always @(posedge clk) begin
    rst_n_q <= rst_n;
    tile_rx_ready_q <= tile_rx_ready;
    tx_credit_q <= tx_credit;
    rx_valid_q <= rx_valid;
    queue_count_q <= queue_count;
    data_valid_q <= data_valid;
    request_valid_q <= request_valid;
  end

  wire        trigger;
  wire [15:0] credits;
  wire [1:0]  used;

  miter u_miter (
    .in_clk           (clk),
    .in_rst_n         (rst_n_q),
    .in_tile_depth    (tile_depth),
    .in_tile_rx_ready (tile_rx_ready_q),
    .in_tx_credit     (tx_credit_q),
    .in_tx_used       (used),
    .in_rx_valid      (rx_valid_q),
    .in_queue_count   (queue_count_q),
    .gold_tx_credits  (credits),
    .trigger          (trigger)
  );

  // The merges read the original's credits. Both copies hold the same
  // credits until they first differ, and the proof shows they never do. The
  // flits themselves play no part, so their bits are held at zero.
  rs_tile_merge u_data_merge (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (1'b0),
    .queue_valid (data_valid_q),
    .queue_head  ('0),
    .queue_pop   (),
    .credits     (credits[7:0]),
    .pop         (used[0]),
    .tile_data   (),
    .tile_valid  ()
  );

  rs_tile_merge u_request_merge (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (1'b0),
    .queue_valid (request_valid_q),
    .queue_head  ('0),
    .queue_pop   (),
    .credits     (credits[15:8]),
    .pop         (used[1]),
    .tile_data   (),
    .tile_valid  ()
  );

  // The credit count never passes the depth, which keeps the induction to
  // states that a reset can reach.
  always @* begin
    assert (!trigger);
    assert (credits[7:0] <= tile_depth);
    assert (credits[15:8] <= tile_depth);
  end

endmodule

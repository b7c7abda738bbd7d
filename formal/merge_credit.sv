// The tile merge of one channel with the stop's tile credit count. While
// tile_rx_ready is high in the cycle of a pick or re-pick and in the next,
// the flit is shown on the pins two cycles after it, and a flit is shown
// only two cycles after a pick or re-pick with tile_rx_ready high in those
// two cycles. Each pick and re-pick takes one credit of the count, so every
// credit of a link carries exactly one flit while that link lasts. Reset,
// tile_rx_ready, the tile's credit pulses and the queues' valid bits are
// free in every cycle, and the tile's depth is any constant.
module merge_credit (
  input       rst_n,
  input       tile_rx_ready,
  input       tx_credit,
  input [3:0] queue_valid
);

  (* anyconst *) reg [7:0] tile_depth;

  // clock, and inputs that change only after its rising edge
  reg clk = 1'b0;
  reg rst_n_q = 1'b0;
  reg tile_rx_ready_q = 1'b0;
  reg tx_credit_q = 1'b0;
  reg [3:0] queue_valid_q = 4'd0;

  always @($global_clock) begin
    clk <= !clk;
  end

  always @(posedge clk) begin
    rst_n_q <= rst_n;
    tile_rx_ready_q <= tile_rx_ready;
    tx_credit_q <= tx_credit;
    queue_valid_q <= queue_valid;
  end

  wire [1:0][7:0] credits;
  wire            pop;
  wire            tile_valid;

  rs_tile_credit u_credit (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .tile_depth    (tile_depth),
    .tile_rx_ready (tile_rx_ready_q),
    .tile_tx_ready (),
    .tx_credit     ({1'b0, tx_credit_q}),
    .tx_used       ({1'b0, pop}),
    .tx_credits    (credits),
    .credit_error  (),
    .rx_valid      (2'b00),
    .rx_accept     (),
    .rx_credit     (),
    .queue_count   ('0)
  );

  // The flits' bits play no part and are held at zero.
  rs_tile_merge u_merge (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (1'b0),
    .tile_rx_ready (tile_rx_ready_q),
    .queue_valid   (queue_valid_q),
    .queue_head    ('0),
    .queue_pop     (),
    .credits       (credits[0]),
    .pop           (pop),
    .tile_data     (),
    .tile_valid    (tile_valid)
  );

  // The last two cycles' pops, tile_rx_ready and reset, newest in bit 0.
  reg [1:0] pop_h = 2'd0;
  reg [1:0] ready_h = 2'd0;
  reg [1:0] rst_h = 2'd0;

  always @(posedge clk) begin
    pop_h <= {pop_h[0], pop};
    ready_h <= {ready_h[0], tile_rx_ready_q};
    rst_h <= {rst_h[0], rst_n_q};
  end

  always @* begin
    if (rst_h == 2'b11 && rst_n_q) begin
      if (tile_valid) begin
        assert (pop_h[1]);
        assert (ready_h == 2'b11);
      end
      if (pop_h[1] && ready_h == 2'b11) begin
        assert (tile_valid);
      end
    end
    if (rst_h != 2'b00) begin
      assert (credits[0] <= tile_depth);
    end
  end

endmodule

// Credits and link-ready of the tile port, both ways, for the data (0) and
// request (1) channels. Toward the tile we count the credits that the tile
// returns, capped at its depth, less those taken by the merge's picks, and
// drop them all in the cycle after tile_rx_ready falls. From the tile we grant one credit a cycle for every
// injection queue entry that is neither in use nor already granted, while
// both link-ready signals are high.
module rs_tile_credit (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      tile_depth,
  input  logic            tile_rx_ready,
  output logic            tile_tx_ready,
  input  logic [1:0]      tx_credit,
  input  logic [1:0]      tx_used,
  output logic [1:0][7:0] tx_credits,
  output logic [1:0]      credit_error,
  input  logic [1:0]      rx_valid,
  output logic [1:0]      rx_accept,
  output logic [1:0]      rx_credit,
  input  logic [1:0][7:0] queue_count
);

  localparam logic [8:0] QueueDepth = 9'd128;

  logic       link_up;

  // link-ready, from the first cycle after the reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_tx_ready <= 1'b0;
    end else begin
      tile_tx_ready <= 1'b1;
    end
  end

  assign link_up = tile_rx_ready & tile_tx_ready;

  for (genvar channel = 0; channel < 2; channel++) begin : gen_channel
    logic       full;
    logic       credit_in;
    logic [7:0] granted;
    logic       grant_pending;
    logic [8:0] promised;

    // Credits held toward the tile. The count after this cycle's pick is
    // compared against the depth by two compares of the register, so the
    // late pick only selects.
    assign full = tx_used[channel] ? (tx_credits[channel] == tile_depth + 8'd1)
                                   : (tx_credits[channel] == tile_depth);
    assign credit_in = tx_credit[channel] & tile_tx_ready;
    assign credit_error[channel] = credit_in & tile_rx_ready & full;

    always_ff @(posedge clk) begin
      if (!rst_n || !tile_rx_ready) begin
        tx_credits[channel] <= '0;
      end else if (credit_in && !full && !tx_used[channel]) begin
        tx_credits[channel] <= tx_credits[channel] + 8'd1;
      end else if (tx_used[channel] && !(credit_in && !full)) begin
        tx_credits[channel] <= tx_credits[channel] - 8'd1;
      end
    end

    // A pulse shown while tile_rx_ready has just fallen is not counted, like
    // every credit that the tile holds then.
    assign rx_credit[channel] = grant_pending;
    assign rx_accept[channel] = rx_valid[channel] & link_up & (granted != 8'd0);
    assign promised = {1'b0, queue_count[channel]} + {1'b0, granted} + {8'd0, grant_pending};

    always_ff @(posedge clk) begin
      if (!rst_n || !link_up) begin
        granted <= '0;
      end else if (rx_credit[channel] && !rx_accept[channel]) begin
        granted <= granted + 8'd1;
      end else if (rx_accept[channel] && !rx_credit[channel]) begin
        granted <= granted - 8'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_pending <= 1'b0;
      end else begin
        grant_pending <= link_up & (promised < QueueDepth);
      end
    end
  end

endmodule

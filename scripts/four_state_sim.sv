// Four-state run of the stop: no control output may be unknown once reset has acted
`timescale 1ns / 1ps

module four_state_tb;

  localparam int Lanes = 4;
  localparam int StopId = 3;
  localparam int RingStops = 8;
  localparam int TileDepth = 16;

  // The check starts when every reset has reached its domain (three reg_clk
  // cycles and the output register), well inside the first reset.
  localparam real CheckFrom = 50.0;
  localparam real ResetEnd = 80.0;
  localparam int TrafficCycles = 300;
  localparam int SecondResetCycles = 40;
  localparam int AfterCycles = 120;

  logic fab_clk = 1'b0;
  logic fill_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic fab_rst_n = 1'b0;
  logic fill_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [6:0] strap_stop_id = 7'(StopId);
  logic [6:0] strap_ring_stops = 7'(RingStops);
  logic [7:0] strap_tile_depth = 8'(TileDepth);

  logic [Lanes-1:0][319:0] west_in_data;
  logic [Lanes-1:0][79:0] west_in_req;
  logic [Lanes-1:0][319:0] west_out_data;
  logic [Lanes-1:0][79:0] west_out_req;
  logic [Lanes-1:0][319:0] east_in_data;
  logic [Lanes-1:0][79:0] east_in_req;
  logic [Lanes-1:0][319:0] east_out_data;
  logic [Lanes-1:0][79:0] east_out_req;

  logic [319:0] tile_tx_data;
  logic tile_tx_data_valid;
  logic [79:0] tile_tx_req;
  logic tile_tx_req_valid;
  logic tile_tx_data_credit = 1'b0;
  logic tile_tx_req_credit = 1'b0;
  logic tile_tx_ready;
  logic [319:0] tile_rx_data = '0;
  logic tile_rx_data_valid = 1'b0;
  logic [79:0] tile_rx_req = '0;
  logic tile_rx_req_valid = 1'b0;
  logic tile_rx_data_credit;
  logic tile_rx_req_credit;
  logic tile_rx_ready = 1'b0;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic [511:0] fill_n_data = '0;
  logic fill_n_valid = 1'b0;
  logic [511:0] fill_s_data;
  logic fill_s_valid;

  logic [71:0] scan_out;

  // clocks
  // fill_clk runs beside fab_clk at the same period but a third of a cycle
  // later, since the two are unrelated.
  always #0.5 fab_clk = ~fab_clk;
  always #5 reg_clk = ~reg_clk;

  initial begin
    #0.33;
    forever #0.5 fill_clk = ~fill_clk;
  end

  azov_rs dut (
    .fab_clk             (fab_clk),
    .fill_clk            (fill_clk),
    .reg_clk             (reg_clk),
    .fab_rst_n           (fab_rst_n),
    .fill_rst_n          (fill_rst_n),
    .reg_rst_n           (reg_rst_n),
    .strap_stop_id       (strap_stop_id),
    .strap_ring_stops    (strap_ring_stops),
    .strap_tile_depth    (strap_tile_depth),
    .rw0_in_data         (west_in_data[0]),
    .rw0_in_req          (west_in_req[0]),
    .rw0_out_data        (west_out_data[0]),
    .rw0_out_req         (west_out_req[0]),
    .re0_in_data         (east_in_data[0]),
    .re0_in_req          (east_in_req[0]),
    .re0_out_data        (east_out_data[0]),
    .re0_out_req         (east_out_req[0]),
    .rw1_in_data         (west_in_data[1]),
    .rw1_in_req          (west_in_req[1]),
    .rw1_out_data        (west_out_data[1]),
    .rw1_out_req         (west_out_req[1]),
    .re1_in_data         (east_in_data[1]),
    .re1_in_req          (east_in_req[1]),
    .re1_out_data        (east_out_data[1]),
    .re1_out_req         (east_out_req[1]),
    .rw2_in_data         (west_in_data[2]),
    .rw2_in_req          (west_in_req[2]),
    .rw2_out_data        (west_out_data[2]),
    .rw2_out_req         (west_out_req[2]),
    .re2_in_data         (east_in_data[2]),
    .re2_in_req          (east_in_req[2]),
    .re2_out_data        (east_out_data[2]),
    .re2_out_req         (east_out_req[2]),
    .rw3_in_data         (west_in_data[3]),
    .rw3_in_req          (west_in_req[3]),
    .rw3_out_data        (west_out_data[3]),
    .rw3_out_req         (west_out_req[3]),
    .re3_in_data         (east_in_data[3]),
    .re3_in_req          (east_in_req[3]),
    .re3_out_data        (east_out_data[3]),
    .re3_out_req         (east_out_req[3]),
    .tile_tx_data        (tile_tx_data),
    .tile_tx_data_valid  (tile_tx_data_valid),
    .tile_tx_req         (tile_tx_req),
    .tile_tx_req_valid   (tile_tx_req_valid),
    .tile_tx_data_credit (tile_tx_data_credit),
    .tile_tx_req_credit  (tile_tx_req_credit),
    .tile_tx_ready       (tile_tx_ready),
    .tile_rx_data        (tile_rx_data),
    .tile_rx_data_valid  (tile_rx_data_valid),
    .tile_rx_req         (tile_rx_req),
    .tile_rx_req_valid   (tile_rx_req_valid),
    .tile_rx_data_credit (tile_rx_data_credit),
    .tile_rx_req_credit  (tile_rx_req_credit),
    .tile_rx_ready       (tile_rx_ready),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .fill_n_data         (fill_n_data),
    .fill_n_valid        (fill_n_valid),
    .fill_s_data         (fill_s_data),
    .fill_s_valid        (fill_s_valid),
    .scan_en             (1'b0),
    .scan_in             (72'd0),
    .scan_out            (scan_out)
  );

  // control outputs
  // Bit i of the vector is named by names[i].
  localparam int Controls = 4 * Lanes + 7;
  logic [Controls-1:0] controls;
  string names [Controls];

  always_comb begin
    for (int lane = 0; lane < Lanes; lane++) begin
      controls[4 * lane] = west_out_data[lane][288];
      controls[4 * lane + 1] = west_out_req[lane][64];
      controls[4 * lane + 2] = east_out_data[lane][288];
      controls[4 * lane + 3] = east_out_req[lane][64];
    end
    controls[4 * Lanes] = tile_tx_data_valid;
    controls[4 * Lanes + 1] = tile_tx_req_valid;
    controls[4 * Lanes + 2] = tile_tx_ready;
    controls[4 * Lanes + 3] = tile_rx_data_credit;
    controls[4 * Lanes + 4] = tile_rx_req_credit;
    controls[4 * Lanes + 5] = reg_ack;
    controls[4 * Lanes + 6] = fill_s_valid;
  end

  initial begin
    for (int lane = 0; lane < Lanes; lane++) begin
      names[4 * lane] = $sformatf("rw%0d_out_data valid", lane);
      names[4 * lane + 1] = $sformatf("rw%0d_out_req valid", lane);
      names[4 * lane + 2] = $sformatf("re%0d_out_data valid", lane);
      names[4 * lane + 3] = $sformatf("re%0d_out_req valid", lane);
    end
    names[4 * Lanes] = "tile_tx_data_valid";
    names[4 * Lanes + 1] = "tile_tx_req_valid";
    names[4 * Lanes + 2] = "tile_tx_ready";
    names[4 * Lanes + 3] = "tile_rx_data_credit";
    names[4 * Lanes + 4] = "tile_rx_req_credit";
    names[4 * Lanes + 5] = "reg_ack";
    names[4 * Lanes + 6] = "fill_s_valid";
  end

  // check
  // Outputs are read in the middle of each fabric cycle, when every
  // register has settled. With +inject_x the tile's data credit is forced
  // unknown for three cycles after the first reset, which must be caught.
  int checked = 0;
  int unknown = 0;
  int empty_unknown = 0;
  int ring_flits = 0;
  int tile_flits = 0;
  int acks = 0;
  bit checking = 1'b0;

  always @(negedge fab_clk) begin
    if (checking) begin
      checked++;
      for (int i = 0; i < Controls; i++) begin
        if ($isunknown(controls[i])) begin
          unknown++;
          if (unknown <= 20) begin
            $display("UNKNOWN %0.1f ns %s is %b", $realtime, names[i], controls[i]);
          end
        end
      end
      tile_flits += (tile_tx_data_valid === 1'b1) + (tile_tx_req_valid === 1'b1);
      for (int lane = 0; lane < Lanes; lane++) begin
        ring_flits += (west_out_data[lane][288] === 1'b1) + (east_out_data[lane][288] === 1'b1);
        if (west_out_data[lane][288] === 1'b0 && $isunknown(west_out_data[lane])) begin
          empty_unknown++;
        end
        if (east_out_data[lane][288] === 1'b0 && $isunknown(east_out_data[lane])) begin
          empty_unknown++;
        end
      end
    end
  end

  initial begin
    if ($test$plusargs("inject_x")) begin
      #(ResetEnd + 20.0);
      force tile_rx_data_credit = 1'bx;
      #3.0;
      release tile_rx_data_credit;
    end
  end

  // ring traffic
  // A valid slot carries a random header for this stop and a random body.
  // The direction bit follows the side the slot enters on.
  bit traffic = 1'b0;

  function automatic logic [319:0] data_slot(bit westbound);
    logic [319:0] slot;
    slot[255:0] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    slot[287:256] = $urandom;
    slot[319:288] = $urandom;
    slot[288] = 1'b1;
    slot[302] = westbound;
    return slot;
  endfunction

  function automatic logic [79:0] request_slot(bit westbound);
    logic [79:0] slot;
    slot[63:0] = {$urandom, $urandom};
    slot[79:64] = 16'($urandom);
    slot[64] = 1'b1;
    slot[78] = westbound;
    return slot;
  endfunction

  always @(negedge fab_clk) begin
    for (int lane = 0; lane < Lanes; lane++) begin
      west_in_data[lane] <= (traffic && $urandom_range(1, 0)) ? data_slot(1'b0) : '0;
      west_in_req[lane] <= (traffic && $urandom_range(1, 0)) ? request_slot(1'b0) : '0;
      east_in_data[lane] <= (traffic && $urandom_range(1, 0)) ? data_slot(1'b1) : '0;
      east_in_req[lane] <= (traffic && $urandom_range(1, 0)) ? request_slot(1'b1) : '0;
    end
  end

  // tile
  // The tile drains every flit at once, so while the link is up it returns
  // a credit in every cycle in which fewer than TileDepth are out. It
  // injects a flit on half of the cycles in which it holds a credit of the
  // stop. Both sides drop their credits while the link is down.
  int data_out = 0;
  int request_out = 0;
  int data_held = 0;
  int request_held = 0;
  bit link_up;

  always @(negedge fab_clk) begin
    link_up = tile_rx_ready && tile_tx_ready === 1'b1;
    if (!link_up) begin
      data_out = 0;
      request_out = 0;
      data_held = 0;
      request_held = 0;
    end
    data_out -= (tile_tx_data_valid === 1'b1);
    request_out -= (tile_tx_req_valid === 1'b1);
    data_held += (tile_rx_data_credit === 1'b1);
    request_held += (tile_rx_req_credit === 1'b1);
    tile_tx_data_credit <= link_up && data_out < TileDepth;
    tile_tx_req_credit <= link_up && request_out < TileDepth;
    data_out += (link_up && data_out < TileDepth);
    request_out += (link_up && request_out < TileDepth);
    tile_rx_data_valid <= 1'b0;
    tile_rx_req_valid <= 1'b0;
    if (traffic && link_up && data_held > 0 && $urandom_range(1, 0)) begin
      tile_rx_data_valid <= 1'b1;
      tile_rx_data <= data_slot($urandom_range(1, 0));
      data_held--;
    end
    if (traffic && link_up && request_held > 0 && $urandom_range(1, 0)) begin
      tile_rx_req_valid <= 1'b1;
      tile_rx_req <= request_slot($urandom_range(1, 0));
      request_held--;
    end
  end

  // fill bus
  always @(negedge fill_clk) begin
    fill_n_valid <= traffic && $urandom_range(1, 0);
    fill_n_data <= {16{$urandom}};
  end

  // register port
  task automatic register_access(bit write, logic [7:0] address, logic [31:0] data);
    @(negedge reg_clk);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    wait (reg_ack === 1'b1);
    acks++;
    @(negedge reg_clk);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  initial begin
    #(ResetEnd + 30.0);
    register_access(1'b0, 8'h00, '0);
    register_access(1'b1, 8'h08, 32'h1234_5678);
    register_access(1'b0, 8'h08, '0);
    register_access(1'b0, 8'h0c, '0);
    register_access(1'b1, 8'h10, '0);
    register_access(1'b0, 8'h34, '0);
  end

  // sequence
  // Every reset is held past its minimum and released apart from the
  // others. In mid-traffic the fabric reset is asserted once more, alone.
  initial begin
    #CheckFrom;
    checking = 1'b1;
    #(ResetEnd - CheckFrom - 10.0);
    fill_rst_n = 1'b1;
    #5.0;
    reg_rst_n = 1'b1;
    #5.0;
    fab_rst_n = 1'b1;
    #20.0;
    tile_rx_ready = 1'b1;
    traffic = 1'b1;
    repeat (TrafficCycles) @(posedge fab_clk);
    #0.2;
    fab_rst_n = 1'b0;
    repeat (SecondResetCycles) @(posedge fab_clk);
    #0.2;
    fab_rst_n = 1'b1;
    repeat (AfterCycles) @(posedge fab_clk);
    $display("FOUR_STATE cycles %0d controls %0d unknown %0d empty_slots_with_unknown_bits %0d",
             checked, Controls, unknown, empty_unknown);
    $display("FOUR_STATE traffic ring_data_flits %0d tile_flits %0d register_acks %0d",
             ring_flits, tile_flits, acks);
    $finish;
  end

endmodule

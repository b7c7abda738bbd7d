// The ring partition carries both directions of one lane, each with a data
// and a request channel. Every slot is decided ahead of the input register
// (eject, lane-change offer, free) and leaves two cycles after it arrived.
// Ejected flits pass an eject register and, on the data channel, SEC-DED
// correction on their way into the ejection queues, whose head registers
// face the top.
module rs_ring (
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         scan_en,
  // scan_in is not read until the flow stitches the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [13:0]  scan_out,
  input  logic [1:0]   cfg_lane,
  input  logic [6:0]   cfg_stop_id,
  input  logic [6:0]   cfg_ring_stops,

  input  logic [319:0] rw_in_data,
  input  logic [79:0]  rw_in_req,
  output logic [319:0] rw_out_data,
  output logic [79:0]  rw_out_req,

  input  logic [319:0] re_in_data,
  input  logic [79:0]  re_in_req,
  output logic [319:0] re_out_data,
  output logic [79:0]  re_out_req,

  output logic [319:0] lc_data_offer,
  output logic         lc_data_offer_valid,
  output logic         lc_data_offer_dir,
  output logic [1:0]   lc_data_offer_target,
  output logic [1:0]   lc_data_free,
  input  logic         lc_data_grant,
  input  logic [319:0] lc_data_in,
  input  logic         lc_data_take,
  input  logic         lc_data_take_dir,

  output logic [79:0]  lc_req_offer,
  output logic         lc_req_offer_valid,
  output logic         lc_req_offer_dir,
  output logic [1:0]   lc_req_offer_target,
  output logic [1:0]   lc_req_free,
  input  logic         lc_req_grant,
  input  logic [79:0]  lc_req_in,
  input  logic         lc_req_take,
  input  logic         lc_req_take_dir,

  output logic [319:0] ej_data_head,
  output logic         ej_data_valid,
  input  logic         ej_data_pop,
  output logic [6:0]   ej_data_count,
  output logic [79:0]  ej_req_head,
  output logic         ej_req_valid,
  input  logic         ej_req_pop,
  output logic [6:0]   ej_req_count,
  output logic [4:0]   ej_occ_data_e,
  output logic [4:0]   ej_occ_data_w,
  output logic [4:0]   ej_occ_req_e,
  output logic [4:0]   ej_occ_req_w,

  output logic         st_sec_error,
  output logic         st_ded_error
);

  localparam int DATA_WIDTH  = 320;
  localparam int REQ_WIDTH   = 80;
  localparam int DATA_HEADER = 288;
  localparam int REQ_HEADER  = 64;

  logic       rst_n;
  logic [1:0] lane;
  logic [6:0] next_stop_east;
  logic [6:0] next_stop_west;
  logic [7:0] last_phase;
  logic       priority_west;

  // local reset and strap registers
  always_ff @(posedge fab_clk) begin
    rst_n <= fab_rst_n;
  end

  always_ff @(posedge fab_clk) begin
    lane <= cfg_lane;
    next_stop_east <= (cfg_stop_id + 7'd1 == cfg_ring_stops) ? 7'd0 : cfg_stop_id + 7'd1;
    next_stop_west <= (cfg_stop_id == 7'd0) ? cfg_ring_stops - 7'd1 : cfg_stop_id - 7'd1;
    last_phase <= {cfg_ring_stops - 7'd1, 1'b1};
  end

  rs_lap_phase u_lap_phase (
    .clk           (fab_clk),
    .rst_n         (rst_n),
    .last_phase    (last_phase),
    .priority_west (priority_west)
  );

  // The flow stitches the scan chains and replaces this tie.
  assign scan_out = 14'd0;

  // data channel

  logic                       data_east_ejects;
  logic                       data_west_ejects;
  logic                       data_east_offers;
  logic                       data_west_offers;
  logic                       data_claim_eject;
  logic                       data_claim_reserve;
  logic                       data_release_reserve;
  logic                       data_room;
  logic                       data_held_room;
  logic [DATA_WIDTH-1:0]      data_east_slot;
  logic [DATA_WIDTH-1:0]      data_west_slot;
  logic [DATA_WIDTH-1:0]      data_east_offer;
  logic [DATA_WIDTH-1:0]      data_west_offer;
  logic [DATA_WIDTH-1:0]      data_offer_inverted;
  logic                       data_east_valid;
  logic                       data_west_valid;
  logic                       data_east_slot_ejects;
  logic                       data_west_slot_ejects;
  logic                       data_eject_load;
  logic [DATA_WIDTH-1:0]      data_eject_next;
  logic                       data_eject_valid;
  logic [DATA_WIDTH-1:0]      data_eject_flit;
  logic [DATA_WIDTH-1:0]      data_corrected;
  logic [3:0]                 data_single_error;
  logic [3:0]                 data_double_error;

  rs_eject_select u_data_select (
    .clk             (fab_clk),
    .rst_n           (rst_n),
    .lane            (lane),
    .last_phase      (last_phase),
    .priority_west   (priority_west),
    .room            (data_room),
    .held_room       (data_held_room),
    .east_valid      (rw_in_data[DATA_HEADER]),
    .east_eject      (rw_in_data[DATA_HEADER+1]),
    .east_lc_req     (rw_in_data[DATA_HEADER+2]),
    .east_lc_target  (rw_in_data[DATA_HEADER+3 +: 2]),
    .west_valid      (re_in_data[DATA_HEADER]),
    .west_eject      (re_in_data[DATA_HEADER+1]),
    .west_lc_req     (re_in_data[DATA_HEADER+2]),
    .west_lc_target  (re_in_data[DATA_HEADER+3 +: 2]),
    .east_ejects     (data_east_ejects),
    .west_ejects     (data_west_ejects),
    .east_offers     (data_east_offers),
    .west_offers     (data_west_offers),
    .claim_eject     (data_claim_eject),
    .claim_reserve   (data_claim_reserve),
    .release_reserve (data_release_reserve),
    .offer_valid     (lc_data_offer_valid),
    .offer_west      (lc_data_offer_dir),
    .offer_target    (lc_data_offer_target)
  );

  rs_slot_pipe #(
    .WIDTH      (DATA_WIDTH),
    .HEADER_LSB (DATA_HEADER),
    .DIRECTION  (1'b0)
  ) u_data_east (
    .clk         (fab_clk),
    .rst_n       (rst_n),
    .next_stop   (next_stop_east),
    .lane        (lane),
    .slot_in     (rw_in_data),
    .ejects      (data_east_ejects),
    .offers      (data_east_offers),
    .grant       (lc_data_grant),
    .take        (lc_data_take),
    .take_dir    (lc_data_take_dir),
    .take_flit   (lc_data_in),
    .slot        (data_east_slot),
    .offer_next  (data_east_offer),
    .slot_valid  (data_east_valid),
    .slot_ejects (data_east_slot_ejects),
    .slot_free   (lc_data_free[0]),
    .slot_out    (re_out_data)
  );

  rs_slot_pipe #(
    .WIDTH      (DATA_WIDTH),
    .HEADER_LSB (DATA_HEADER),
    .DIRECTION  (1'b1)
  ) u_data_west (
    .clk         (fab_clk),
    .rst_n       (rst_n),
    .next_stop   (next_stop_west),
    .lane        (lane),
    .slot_in     (re_in_data),
    .ejects      (data_west_ejects),
    .offers      (data_west_offers),
    .grant       (lc_data_grant),
    .take        (lc_data_take),
    .take_dir    (lc_data_take_dir),
    .take_flit   (lc_data_in),
    .slot        (data_west_slot),
    .offer_next  (data_west_offer),
    .slot_valid  (data_west_valid),
    .slot_ejects (data_west_slot_ejects),
    .slot_free   (lc_data_free[1]),
    .slot_out    (rw_out_data)
  );

  // offer register
  // The offer is chosen ahead of the edge, where the ring input budget has
  // room, and stored inverted because the kit's flops only have a QN output.
  // Each flop then drives its offer pin with no logic in between.
  always_ff @(posedge fab_clk) begin
    data_offer_inverted <= ~(data_west_offers ? data_west_offer : data_east_offer);
  end

  assign lc_data_offer = ~data_offer_inverted;

  // eject register
  assign data_eject_load = data_east_slot_ejects || data_west_slot_ejects;
  assign data_eject_next = data_west_slot_ejects ? data_west_slot : data_east_slot;

  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      data_eject_valid <= 1'b0;
    end else begin
      data_eject_valid <= data_eject_load;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (data_eject_load) begin
      data_eject_flit <= data_eject_next;
    end
  end

  // payload correction
  for (genvar word = 0; word < 4; word++) begin : g_secded
    rs_secded_decode u_decode (
      .clk             (fab_clk),
      .load            (data_eject_load),
      .incoming_data   (data_eject_next[64*word +: 64]),
      .incoming_check  (data_eject_next[256 + 8*word +: 8]),
      .data            (data_eject_flit[64*word +: 64]),
      .check           (data_eject_flit[256 + 8*word +: 8]),
      .corrected_data  (data_corrected[64*word +: 64]),
      .corrected_check (data_corrected[256 + 8*word +: 8]),
      .single_error    (data_single_error[word]),
      .double_error    (data_double_error[word])
    );
  end

  assign data_corrected[319:288] = data_eject_flit[319:288];

  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      st_sec_error <= 1'b0;
      st_ded_error <= 1'b0;
    end else begin
      st_sec_error <= data_eject_valid && (|data_single_error) && !(|data_double_error);
      st_ded_error <= data_eject_valid && (|data_double_error);
    end
  end

  rs_eject_queue #(
    .WIDTH (DATA_WIDTH)
  ) u_data_queue (
    .clk             (fab_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push            (data_eject_valid),
    .push_flit       (data_corrected),
    .pop             (ej_data_pop),
    .head            (ej_data_head),
    .head_valid      (ej_data_valid),
    .count           (ej_data_count),
    .claim_eject     (data_claim_eject),
    .claim_reserve   (data_claim_reserve),
    .release_reserve (data_release_reserve),
    .room            (data_room),
    .held_room       (data_held_room)
  );

  rs_lane_occupancy u_data_east_occupancy (
    .clk        (fab_clk),
    .rst_n      (rst_n),
    .slot_valid (data_east_valid),
    .occupancy  (ej_occ_data_e)
  );

  rs_lane_occupancy u_data_west_occupancy (
    .clk        (fab_clk),
    .rst_n      (rst_n),
    .slot_valid (data_west_valid),
    .occupancy  (ej_occ_data_w)
  );

  // request channel

  logic                      req_east_ejects;
  logic                      req_west_ejects;
  logic                      req_east_offers;
  logic                      req_west_offers;
  logic                      req_claim_eject;
  logic                      req_claim_reserve;
  logic                      req_release_reserve;
  logic                      req_room;
  logic                      req_held_room;
  logic [REQ_WIDTH-1:0]      req_east_slot;
  logic [REQ_WIDTH-1:0]      req_west_slot;
  logic [REQ_WIDTH-1:0]      req_east_offer;
  logic [REQ_WIDTH-1:0]      req_west_offer;
  logic [REQ_WIDTH-1:0]      req_offer_inverted;
  logic                      req_east_valid;
  logic                      req_west_valid;
  logic                      req_east_slot_ejects;
  logic                      req_west_slot_ejects;
  logic                      req_eject_valid;
  logic [REQ_WIDTH-1:0]      req_eject_flit;

  rs_eject_select u_req_select (
    .clk             (fab_clk),
    .rst_n           (rst_n),
    .lane            (lane),
    .last_phase      (last_phase),
    .priority_west   (priority_west),
    .room            (req_room),
    .held_room       (req_held_room),
    .east_valid      (rw_in_req[REQ_HEADER]),
    .east_eject      (rw_in_req[REQ_HEADER+1]),
    .east_lc_req     (rw_in_req[REQ_HEADER+2]),
    .east_lc_target  (rw_in_req[REQ_HEADER+3 +: 2]),
    .west_valid      (re_in_req[REQ_HEADER]),
    .west_eject      (re_in_req[REQ_HEADER+1]),
    .west_lc_req     (re_in_req[REQ_HEADER+2]),
    .west_lc_target  (re_in_req[REQ_HEADER+3 +: 2]),
    .east_ejects     (req_east_ejects),
    .west_ejects     (req_west_ejects),
    .east_offers     (req_east_offers),
    .west_offers     (req_west_offers),
    .claim_eject     (req_claim_eject),
    .claim_reserve   (req_claim_reserve),
    .release_reserve (req_release_reserve),
    .offer_valid     (lc_req_offer_valid),
    .offer_west      (lc_req_offer_dir),
    .offer_target    (lc_req_offer_target)
  );

  rs_slot_pipe #(
    .WIDTH      (REQ_WIDTH),
    .HEADER_LSB (REQ_HEADER),
    .DIRECTION  (1'b0)
  ) u_req_east (
    .clk         (fab_clk),
    .rst_n       (rst_n),
    .next_stop   (next_stop_east),
    .lane        (lane),
    .slot_in     (rw_in_req),
    .ejects      (req_east_ejects),
    .offers      (req_east_offers),
    .grant       (lc_req_grant),
    .take        (lc_req_take),
    .take_dir    (lc_req_take_dir),
    .take_flit   (lc_req_in),
    .slot        (req_east_slot),
    .offer_next  (req_east_offer),
    .slot_valid  (req_east_valid),
    .slot_ejects (req_east_slot_ejects),
    .slot_free   (lc_req_free[0]),
    .slot_out    (re_out_req)
  );

  rs_slot_pipe #(
    .WIDTH      (REQ_WIDTH),
    .HEADER_LSB (REQ_HEADER),
    .DIRECTION  (1'b1)
  ) u_req_west (
    .clk         (fab_clk),
    .rst_n       (rst_n),
    .next_stop   (next_stop_west),
    .lane        (lane),
    .slot_in     (re_in_req),
    .ejects      (req_west_ejects),
    .offers      (req_west_offers),
    .grant       (lc_req_grant),
    .take        (lc_req_take),
    .take_dir    (lc_req_take_dir),
    .take_flit   (lc_req_in),
    .slot        (req_west_slot),
    .offer_next  (req_west_offer),
    .slot_valid  (req_west_valid),
    .slot_ejects (req_west_slot_ejects),
    .slot_free   (lc_req_free[1]),
    .slot_out    (rw_out_req)
  );

  // offer register
  always_ff @(posedge fab_clk) begin
    req_offer_inverted <= ~(req_west_offers ? req_west_offer : req_east_offer);
  end

  assign lc_req_offer = ~req_offer_inverted;

  // eject register
  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      req_eject_valid <= 1'b0;
    end else begin
      req_eject_valid <= req_east_slot_ejects || req_west_slot_ejects;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (req_east_slot_ejects || req_west_slot_ejects) begin
      req_eject_flit <= req_west_slot_ejects ? req_west_slot : req_east_slot;
    end
  end

  rs_eject_queue #(
    .WIDTH (REQ_WIDTH)
  ) u_req_queue (
    .clk             (fab_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push            (req_eject_valid),
    .push_flit       (req_eject_flit),
    .pop             (ej_req_pop),
    .head            (ej_req_head),
    .head_valid      (ej_req_valid),
    .count           (ej_req_count),
    .claim_eject     (req_claim_eject),
    .claim_reserve   (req_claim_reserve),
    .release_reserve (req_release_reserve),
    .room            (req_room),
    .held_room       (req_held_room)
  );

  rs_lane_occupancy u_req_east_occupancy (
    .clk        (fab_clk),
    .rst_n      (rst_n),
    .slot_valid (req_east_valid),
    .occupancy  (ej_occ_req_e)
  );

  rs_lane_occupancy u_req_west_occupancy (
    .clk        (fab_clk),
    .rst_n      (rst_n),
    .slot_valid (req_west_valid),
    .occupancy  (ej_occ_req_w)
  );

endmodule

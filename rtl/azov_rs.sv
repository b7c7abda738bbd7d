// Azov-RS stop: four ring partitions around the lane-change crossbar,
// injection queues, tile merge, register port and fill-bus stages. The
// crossbar path runs in one cycle from a partition's input register to
// another partition's output register, so everything between the partition
// pins here is plain logic on registered decisions.
module azov_rs #(
  parameter int LC_PATHS = 4
) (
  input  logic         fab_clk,
  input  logic         fill_clk,
  input  logic         reg_clk,
  input  logic         fab_rst_n,
  input  logic         fill_rst_n,
  input  logic         reg_rst_n,
  input  logic [6:0]   strap_stop_id,
  input  logic [6:0]   strap_ring_stops,
  input  logic [7:0]   strap_tile_depth,
  input  logic [319:0] rw0_in_data,
  input  logic [79:0]  rw0_in_req,
  output logic [319:0] rw0_out_data,
  output logic [79:0]  rw0_out_req,
  input  logic [319:0] re0_in_data,
  input  logic [79:0]  re0_in_req,
  output logic [319:0] re0_out_data,
  output logic [79:0]  re0_out_req,
  input  logic [319:0] rw1_in_data,
  input  logic [79:0]  rw1_in_req,
  output logic [319:0] rw1_out_data,
  output logic [79:0]  rw1_out_req,
  input  logic [319:0] re1_in_data,
  input  logic [79:0]  re1_in_req,
  output logic [319:0] re1_out_data,
  output logic [79:0]  re1_out_req,
  input  logic [319:0] rw2_in_data,
  input  logic [79:0]  rw2_in_req,
  output logic [319:0] rw2_out_data,
  output logic [79:0]  rw2_out_req,
  input  logic [319:0] re2_in_data,
  input  logic [79:0]  re2_in_req,
  output logic [319:0] re2_out_data,
  output logic [79:0]  re2_out_req,
  input  logic [319:0] rw3_in_data,
  input  logic [79:0]  rw3_in_req,
  output logic [319:0] rw3_out_data,
  output logic [79:0]  rw3_out_req,
  input  logic [319:0] re3_in_data,
  input  logic [79:0]  re3_in_req,
  output logic [319:0] re3_out_data,
  output logic [79:0]  re3_out_req,
  output logic [319:0] tile_tx_data,
  output logic         tile_tx_data_valid,
  output logic [79:0]  tile_tx_req,
  output logic         tile_tx_req_valid,
  input  logic         tile_tx_data_credit,
  input  logic         tile_tx_req_credit,
  output logic         tile_tx_ready,
  input  logic [319:0] tile_rx_data,
  input  logic         tile_rx_data_valid,
  input  logic [79:0]  tile_rx_req,
  input  logic         tile_rx_req_valid,
  output logic         tile_rx_data_credit,
  output logic         tile_rx_req_credit,
  input  logic         tile_rx_ready,
  input  logic         reg_req,
  input  logic         reg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   reg_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic [511:0] fill_n_data,
  input  logic         fill_n_valid,
  output logic [511:0] fill_s_data,
  output logic         fill_s_valid,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [71:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [71:0]  scan_out
);

  localparam int DataWidth = 320;
  localparam int RequestWidth = 80;
  localparam int DataHeader = 288;
  localparam int RequestHeader = 64;

  // resets
  logic fab_reset_sync_n;
  logic fab_reset_n;
  logic fill_reset_n;
  logic reg_reset_n;
  logic fab_reset_in_reg_n;

  // lane change, per lane
  logic [3:0][DataWidth-1:0]    data_offer;
  logic [3:0]                   data_offer_valid;
  logic [3:0]                   data_offer_dir;
  logic [3:0][1:0]              data_offer_target;
  logic [3:0][1:0]              data_free;
  logic [3:0]                   data_grant;
  logic [3:0][DataWidth-1:0]    data_lane_in;
  logic [3:0]                   data_take;
  logic [3:0]                   data_take_dir;
  logic [3:0][RequestWidth-1:0] request_offer;
  logic [3:0]                   request_offer_valid;
  logic [3:0]                   request_offer_dir;
  logic [3:0][1:0]              request_offer_target;
  logic [3:0][1:0]              request_free;
  logic [3:0]                   request_grant;
  logic [3:0][RequestWidth-1:0] request_lane_in;
  logic [3:0]                   request_take;
  logic [3:0]                   request_take_dir;

  // ejection queues, per lane
  logic [3:0][DataWidth-1:0]    eject_data_head;
  logic [3:0]                   eject_data_valid;
  logic [3:0]                   eject_data_pop;
  logic [3:0][6:0]              eject_data_count;
  logic [3:0][RequestWidth-1:0] eject_request_head;
  logic [3:0]                   eject_request_valid;
  logic [3:0]                   eject_request_pop;
  logic [3:0][6:0]              eject_request_count;
  logic [3:0][4:0]              occupancy_data_east;
  logic [3:0][4:0]              occupancy_data_west;
  logic [3:0][4:0]              occupancy_request_east;
  logic [3:0][4:0]              occupancy_request_west;
  logic [3:0]                   sec_error;
  logic [3:0]                   ded_error;

  // crossbar control
  logic [3:0]                   data_lane_busy;
  logic [3:0][2:0]              data_source_select;
  logic [3:0]                   data_inject;
  logic                         data_pop;
  logic [3:0]                   request_lane_busy;
  logic [3:0][2:0]              request_source_select;
  logic [3:0]                   request_inject;
  logic                         request_pop;

  // injection queues
  logic                         data_head_valid;
  logic [DataWidth-1:0]         data_head;
  logic                         request_head_valid;
  logic [RequestWidth-1:0]      request_head;
  logic [1:0][7:0]              inject_count;

  // tile port
  logic [1:0]                   tx_used;
  logic [1:0][7:0]              tx_credits;
  logic [1:0]                   credit_error;
  logic [1:0]                   rx_accept;

  // register port
  logic                         fab_request;
  logic                         fab_ack;
  logic [31:0]                  fab_read_data;

  // fill bus
  logic [511:0]                 fill_middle_data;
  logic                         fill_middle_valid;

  // reset synchronizers
  rs_reset_sync u_fab_reset_sync (
    .clk         (fab_clk),
    .rst_n_async (fab_rst_n),
    .rst_n_sync  (fab_reset_sync_n)
  );

  rs_reset_sync u_fill_reset_sync (
    .clk         (fill_clk),
    .rst_n_async (fill_rst_n),
    .rst_n_sync  (fill_reset_n)
  );

  rs_reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .rst_n_async (reg_rst_n),
    .rst_n_sync  (reg_reset_n)
  );

  rs_reset_sync u_fab_reset_reg_sync (
    .clk         (reg_clk),
    .rst_n_async (fab_rst_n),
    .rst_n_sync  (fab_reset_in_reg_n)
  );

  // The partitions register the synchronized reset once more before they
  // fan it out, so the top does the same to leave reset in the same cycle.
  always_ff @(posedge fab_clk) begin
    fab_reset_n <= fab_reset_sync_n;
  end

  // ring partitions

  rs_ring u_ring0 (
    .fab_clk            (fab_clk),
    .fab_rst_n          (fab_reset_sync_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[13:0]),
    .scan_out           (scan_out[13:0]),
    .cfg_lane           (2'd0),
    .cfg_stop_id        (strap_stop_id),
    .cfg_ring_stops     (strap_ring_stops),
    .rw_in_data         (rw0_in_data),
    .rw_in_req          (rw0_in_req),
    .rw_out_data        (rw0_out_data),
    .rw_out_req         (rw0_out_req),
    .re_in_data         (re0_in_data),
    .re_in_req          (re0_in_req),
    .re_out_data        (re0_out_data),
    .re_out_req         (re0_out_req),
    .lc_data_offer        (data_offer[0]),
    .lc_data_offer_valid  (data_offer_valid[0]),
    .lc_data_offer_dir    (data_offer_dir[0]),
    .lc_data_offer_target (data_offer_target[0]),
    .lc_data_free         (data_free[0]),
    .lc_data_grant        (data_grant[0]),
    .lc_data_in           (data_lane_in[0]),
    .lc_data_take         (data_take[0]),
    .lc_data_take_dir     (data_take_dir[0]),
    .lc_req_offer         (request_offer[0]),
    .lc_req_offer_valid   (request_offer_valid[0]),
    .lc_req_offer_dir     (request_offer_dir[0]),
    .lc_req_offer_target  (request_offer_target[0]),
    .lc_req_free          (request_free[0]),
    .lc_req_grant         (request_grant[0]),
    .lc_req_in            (request_lane_in[0]),
    .lc_req_take          (request_take[0]),
    .lc_req_take_dir      (request_take_dir[0]),
    .ej_data_head       (eject_data_head[0]),
    .ej_data_valid      (eject_data_valid[0]),
    .ej_data_pop        (eject_data_pop[0]),
    .ej_data_count      (eject_data_count[0]),
    .ej_req_head        (eject_request_head[0]),
    .ej_req_valid       (eject_request_valid[0]),
    .ej_req_pop         (eject_request_pop[0]),
    .ej_req_count       (eject_request_count[0]),
    .ej_occ_data_e      (occupancy_data_east[0]),
    .ej_occ_data_w      (occupancy_data_west[0]),
    .ej_occ_req_e       (occupancy_request_east[0]),
    .ej_occ_req_w       (occupancy_request_west[0]),
    .st_sec_error       (sec_error[0]),
    .st_ded_error       (ded_error[0])
  );

  rs_ring u_ring1 (
    .fab_clk            (fab_clk),
    .fab_rst_n          (fab_reset_sync_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[27:14]),
    .scan_out           (scan_out[27:14]),
    .cfg_lane           (2'd1),
    .cfg_stop_id        (strap_stop_id),
    .cfg_ring_stops     (strap_ring_stops),
    .rw_in_data         (rw1_in_data),
    .rw_in_req          (rw1_in_req),
    .rw_out_data        (rw1_out_data),
    .rw_out_req         (rw1_out_req),
    .re_in_data         (re1_in_data),
    .re_in_req          (re1_in_req),
    .re_out_data        (re1_out_data),
    .re_out_req         (re1_out_req),
    .lc_data_offer        (data_offer[1]),
    .lc_data_offer_valid  (data_offer_valid[1]),
    .lc_data_offer_dir    (data_offer_dir[1]),
    .lc_data_offer_target (data_offer_target[1]),
    .lc_data_free         (data_free[1]),
    .lc_data_grant        (data_grant[1]),
    .lc_data_in           (data_lane_in[1]),
    .lc_data_take         (data_take[1]),
    .lc_data_take_dir     (data_take_dir[1]),
    .lc_req_offer         (request_offer[1]),
    .lc_req_offer_valid   (request_offer_valid[1]),
    .lc_req_offer_dir     (request_offer_dir[1]),
    .lc_req_offer_target  (request_offer_target[1]),
    .lc_req_free          (request_free[1]),
    .lc_req_grant         (request_grant[1]),
    .lc_req_in            (request_lane_in[1]),
    .lc_req_take          (request_take[1]),
    .lc_req_take_dir      (request_take_dir[1]),
    .ej_data_head       (eject_data_head[1]),
    .ej_data_valid      (eject_data_valid[1]),
    .ej_data_pop        (eject_data_pop[1]),
    .ej_data_count      (eject_data_count[1]),
    .ej_req_head        (eject_request_head[1]),
    .ej_req_valid       (eject_request_valid[1]),
    .ej_req_pop         (eject_request_pop[1]),
    .ej_req_count       (eject_request_count[1]),
    .ej_occ_data_e      (occupancy_data_east[1]),
    .ej_occ_data_w      (occupancy_data_west[1]),
    .ej_occ_req_e       (occupancy_request_east[1]),
    .ej_occ_req_w       (occupancy_request_west[1]),
    .st_sec_error       (sec_error[1]),
    .st_ded_error       (ded_error[1])
  );

  rs_ring u_ring2 (
    .fab_clk            (fab_clk),
    .fab_rst_n          (fab_reset_sync_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[41:28]),
    .scan_out           (scan_out[41:28]),
    .cfg_lane           (2'd2),
    .cfg_stop_id        (strap_stop_id),
    .cfg_ring_stops     (strap_ring_stops),
    .rw_in_data         (rw2_in_data),
    .rw_in_req          (rw2_in_req),
    .rw_out_data        (rw2_out_data),
    .rw_out_req         (rw2_out_req),
    .re_in_data         (re2_in_data),
    .re_in_req          (re2_in_req),
    .re_out_data        (re2_out_data),
    .re_out_req         (re2_out_req),
    .lc_data_offer        (data_offer[2]),
    .lc_data_offer_valid  (data_offer_valid[2]),
    .lc_data_offer_dir    (data_offer_dir[2]),
    .lc_data_offer_target (data_offer_target[2]),
    .lc_data_free         (data_free[2]),
    .lc_data_grant        (data_grant[2]),
    .lc_data_in           (data_lane_in[2]),
    .lc_data_take         (data_take[2]),
    .lc_data_take_dir     (data_take_dir[2]),
    .lc_req_offer         (request_offer[2]),
    .lc_req_offer_valid   (request_offer_valid[2]),
    .lc_req_offer_dir     (request_offer_dir[2]),
    .lc_req_offer_target  (request_offer_target[2]),
    .lc_req_free          (request_free[2]),
    .lc_req_grant         (request_grant[2]),
    .lc_req_in            (request_lane_in[2]),
    .lc_req_take          (request_take[2]),
    .lc_req_take_dir      (request_take_dir[2]),
    .ej_data_head       (eject_data_head[2]),
    .ej_data_valid      (eject_data_valid[2]),
    .ej_data_pop        (eject_data_pop[2]),
    .ej_data_count      (eject_data_count[2]),
    .ej_req_head        (eject_request_head[2]),
    .ej_req_valid       (eject_request_valid[2]),
    .ej_req_pop         (eject_request_pop[2]),
    .ej_req_count       (eject_request_count[2]),
    .ej_occ_data_e      (occupancy_data_east[2]),
    .ej_occ_data_w      (occupancy_data_west[2]),
    .ej_occ_req_e       (occupancy_request_east[2]),
    .ej_occ_req_w       (occupancy_request_west[2]),
    .st_sec_error       (sec_error[2]),
    .st_ded_error       (ded_error[2])
  );

  rs_ring u_ring3 (
    .fab_clk            (fab_clk),
    .fab_rst_n          (fab_reset_sync_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[55:42]),
    .scan_out           (scan_out[55:42]),
    .cfg_lane           (2'd3),
    .cfg_stop_id        (strap_stop_id),
    .cfg_ring_stops     (strap_ring_stops),
    .rw_in_data         (rw3_in_data),
    .rw_in_req          (rw3_in_req),
    .rw_out_data        (rw3_out_data),
    .rw_out_req         (rw3_out_req),
    .re_in_data         (re3_in_data),
    .re_in_req          (re3_in_req),
    .re_out_data        (re3_out_data),
    .re_out_req         (re3_out_req),
    .lc_data_offer        (data_offer[3]),
    .lc_data_offer_valid  (data_offer_valid[3]),
    .lc_data_offer_dir    (data_offer_dir[3]),
    .lc_data_offer_target (data_offer_target[3]),
    .lc_data_free         (data_free[3]),
    .lc_data_grant        (data_grant[3]),
    .lc_data_in           (data_lane_in[3]),
    .lc_data_take         (data_take[3]),
    .lc_data_take_dir     (data_take_dir[3]),
    .lc_req_offer         (request_offer[3]),
    .lc_req_offer_valid   (request_offer_valid[3]),
    .lc_req_offer_dir     (request_offer_dir[3]),
    .lc_req_offer_target  (request_offer_target[3]),
    .lc_req_free          (request_free[3]),
    .lc_req_grant         (request_grant[3]),
    .lc_req_in            (request_lane_in[3]),
    .lc_req_take          (request_take[3]),
    .lc_req_take_dir      (request_take_dir[3]),
    .ej_data_head       (eject_data_head[3]),
    .ej_data_valid      (eject_data_valid[3]),
    .ej_data_pop        (eject_data_pop[3]),
    .ej_data_count      (eject_data_count[3]),
    .ej_req_head        (eject_request_head[3]),
    .ej_req_valid       (eject_request_valid[3]),
    .ej_req_pop         (eject_request_pop[3]),
    .ej_req_count       (eject_request_count[3]),
    .ej_occ_data_e      (occupancy_data_east[3]),
    .ej_occ_data_w      (occupancy_data_west[3]),
    .ej_occ_req_e       (occupancy_request_east[3]),
    .ej_occ_req_w       (occupancy_request_west[3]),
    .st_sec_error       (sec_error[3]),
    .st_ded_error       (ded_error[3])
  );

  assign scan_out[71:56] = '0;

  // data channel: arbiter, steering, crossbar
  rs_lc_arbiter #(
    .LC_PATHS (LC_PATHS)
  ) u_data_arbiter (
    .clk           (fab_clk),
    .rst_n         (fab_reset_n),
    .offer_valid   (data_offer_valid),
    .offer_dir     (data_offer_dir),
    .offer_target  (data_offer_target),
    .free          (data_free),
    .grant         (data_grant),
    .lane_busy     (data_lane_busy),
    .source_select (data_source_select)
  );

  rs_inject_steer u_data_steer (
    .clk            (fab_clk),
    .occupancy_east (occupancy_data_east),
    .occupancy_west (occupancy_data_west),
    .head_valid     (data_head_valid),
    .head_dir       (data_head[DataHeader+14]),
    .free           (data_free),
    .lane_busy      (data_lane_busy),
    .inject         (data_inject),
    .pop            (data_pop)
  );

  rs_crossbar #(
    .WIDTH      (DataWidth),
    .HEADER_LSB (DataHeader),
    .LC_PATHS   (LC_PATHS)
  ) u_data_crossbar (
    .offer         (data_offer),
    .offer_dir     (data_offer_dir),
    .source_select (data_source_select),
    .inject        (data_inject),
    .head          (data_head),
    .lane_in       (data_lane_in),
    .take          (data_take),
    .take_dir      (data_take_dir)
  );

  // request channel: arbiter, steering, crossbar
  rs_lc_arbiter #(
    .LC_PATHS (LC_PATHS)
  ) u_request_arbiter (
    .clk           (fab_clk),
    .rst_n         (fab_reset_n),
    .offer_valid   (request_offer_valid),
    .offer_dir     (request_offer_dir),
    .offer_target  (request_offer_target),
    .free          (request_free),
    .grant         (request_grant),
    .lane_busy     (request_lane_busy),
    .source_select (request_source_select)
  );

  rs_inject_steer u_request_steer (
    .clk            (fab_clk),
    .occupancy_east (occupancy_request_east),
    .occupancy_west (occupancy_request_west),
    .head_valid     (request_head_valid),
    .head_dir       (request_head[RequestHeader+14]),
    .free           (request_free),
    .lane_busy      (request_lane_busy),
    .inject         (request_inject),
    .pop            (request_pop)
  );

  rs_crossbar #(
    .WIDTH      (RequestWidth),
    .HEADER_LSB (RequestHeader),
    .LC_PATHS   (LC_PATHS)
  ) u_request_crossbar (
    .offer         (request_offer),
    .offer_dir     (request_offer_dir),
    .source_select (request_source_select),
    .inject        (request_inject),
    .head          (request_head),
    .lane_in       (request_lane_in),
    .take          (request_take),
    .take_dir      (request_take_dir)
  );

  // injection queues
  rs_inject_queue #(
    .WIDTH      (DataWidth),
    .HEADER_LSB (DataHeader)
  ) u_data_queue (
    .clk        (fab_clk),
    .rst_n      (fab_reset_n),
    .scan_en    (scan_en),
    .stop_id    (strap_stop_id),
    .ring_stops (strap_ring_stops),
    .accept     (rx_accept[0]),
    .tile_data  (tile_rx_data),
    .pop        (data_pop),
    .head_valid (data_head_valid),
    .head       (data_head),
    .count      (inject_count[0])
  );

  rs_inject_queue #(
    .WIDTH      (RequestWidth),
    .HEADER_LSB (RequestHeader)
  ) u_request_queue (
    .clk        (fab_clk),
    .rst_n      (fab_reset_n),
    .scan_en    (scan_en),
    .stop_id    (strap_stop_id),
    .ring_stops (strap_ring_stops),
    .accept     (rx_accept[1]),
    .tile_data  (tile_rx_req),
    .pop        (request_pop),
    .head_valid (request_head_valid),
    .head       (request_head),
    .count      (inject_count[1])
  );

  // tile port
  rs_tile_credit u_tile_credit (
    .clk           (fab_clk),
    .rst_n         (fab_reset_n),
    .tile_depth    (strap_tile_depth),
    .tile_rx_ready (tile_rx_ready),
    .tile_tx_ready (tile_tx_ready),
    .tx_credit     ({tile_tx_req_credit, tile_tx_data_credit}),
    .tx_used       (tx_used),
    .tx_credits    (tx_credits),
    .credit_error  (credit_error),
    .rx_valid      ({tile_rx_req_valid, tile_rx_data_valid}),
    .rx_accept     (rx_accept),
    .rx_credit     ({tile_rx_req_credit, tile_rx_data_credit}),
    .queue_count   (inject_count)
  );

  rs_tile_merge #(
    .WIDTH (DataWidth)
  ) u_data_merge (
    .clk           (fab_clk),
    .rst_n         (fab_reset_n),
    .scan_en       (scan_en),
    .tile_rx_ready (tile_rx_ready),
    .queue_valid   (eject_data_valid),
    .queue_head    (eject_data_head),
    .queue_pop     (eject_data_pop),
    .credits       (tx_credits[0]),
    .pop           (tx_used[0]),
    .tile_data     (tile_tx_data),
    .tile_valid    (tile_tx_data_valid)
  );

  rs_tile_merge #(
    .WIDTH (RequestWidth)
  ) u_request_merge (
    .clk           (fab_clk),
    .rst_n         (fab_reset_n),
    .scan_en       (scan_en),
    .tile_rx_ready (tile_rx_ready),
    .queue_valid   (eject_request_valid),
    .queue_head    (eject_request_head),
    .queue_pop     (eject_request_pop),
    .credits       (tx_credits[1]),
    .pop           (tx_used[1]),
    .tile_data     (tile_tx_req),
    .tile_valid    (tile_tx_req_valid)
  );

  // register port
  rs_reg_port u_reg_port (
    .reg_clk          (reg_clk),
    .fab_clk          (fab_clk),
    .reg_rst_n        (reg_reset_n),
    .fab_rst_in_reg_n (fab_reset_in_reg_n),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .fab_req          (fab_request),
    .fab_ack          (fab_ack),
    .fab_rdata        (fab_read_data)
  );

  rs_reg_file u_reg_file (
    .clk              (fab_clk),
    .rst_n            (fab_reset_n),
    .request          (fab_request),
    .ack              (fab_ack),
    .write            (reg_write),
    .address          (reg_addr[7:2]),
    .write_data       (reg_wdata),
    .read_data        (fab_read_data),
    .stop_id          (strap_stop_id),
    .ring_stops       (strap_ring_stops),
    .tile_depth       (strap_tile_depth),
    .tile_rx_ready    (tile_rx_ready),
    .tile_tx_ready    (tile_tx_ready),
    .tile_credits     (tx_credits),
    .credit_error     (credit_error),
    .sec_error        (sec_error),
    .ded_error        (ded_error),
    .inject_count     (inject_count),
    .eject_data_count (eject_data_count),
    .eject_req_count  (eject_request_count)
  );

  // fill bus
  rs_fill_stage u_fill_north (
    .clk       (fill_clk),
    .rst_n     (fill_reset_n),
    .in_data   (fill_n_data),
    .in_valid  (fill_n_valid),
    .out_data  (fill_middle_data),
    .out_valid (fill_middle_valid)
  );

  rs_fill_stage #(
    .COMPLEMENT (1'b1)
  ) u_fill_south (
    .clk       (fill_clk),
    .rst_n     (fill_reset_n),
    .in_data   (fill_middle_data),
    .in_valid  (fill_middle_valid),
    .out_data  (fill_s_data),
    .out_valid (fill_s_valid)
  );

endmodule

// Binds the throughput probe into the top
module rs_throughput_bind;
  bind azov_rs rs_throughput_probe u_throughput_probe (
    .clk             (fab_clk),
    .rst_n           (fab_reset_n),
    .slot_valid      ({u_ring3.u_data_west.slot_valid, u_ring3.u_data_east.slot_valid, u_ring2.u_data_west.slot_valid, u_ring2.u_data_east.slot_valid, u_ring1.u_data_west.slot_valid, u_ring1.u_data_east.slot_valid, u_ring0.u_data_west.slot_valid, u_ring0.u_data_east.slot_valid}),
    .slot_ejects     ({u_ring3.u_data_west.slot_ejects, u_ring3.u_data_east.slot_ejects, u_ring2.u_data_west.slot_ejects, u_ring2.u_data_east.slot_ejects, u_ring1.u_data_west.slot_ejects, u_ring1.u_data_east.slot_ejects, u_ring0.u_data_west.slot_ejects, u_ring0.u_data_east.slot_ejects}),
    .slot_offers     ({u_ring3.u_data_west.slot_offers, u_ring3.u_data_east.slot_offers, u_ring2.u_data_west.slot_offers, u_ring2.u_data_east.slot_offers, u_ring1.u_data_west.slot_offers, u_ring1.u_data_east.slot_offers, u_ring0.u_data_west.slot_offers, u_ring0.u_data_east.slot_offers}),
    .grant           (data_grant),
    .lane_busy       (data_lane_busy),
    .take_dir        (data_take_dir),
    .inject          (data_inject),
    .free            (data_free),
    .head_valid      (data_head_valid),
    .head_dir        (data_head[302]),
    .own_east        (u_data_steer.own_east),
    .own_west        (u_data_steer.own_west),
    .tile_valid      (tile_rx_data_valid),
    .tile_accept     (rx_accept[0]),
    .tile_credit     (tile_rx_data_credit),
    .queue_count     (inject_count[0]),
    .ring_out_valid  ({rw3_out_data[288], re3_out_data[288], rw2_out_data[288], re2_out_data[288],
                       rw1_out_data[288], re1_out_data[288], rw0_out_data[288], re0_out_data[288]})
  );
endmodule

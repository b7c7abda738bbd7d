// Binds the refusal probe into the top
module rs_refusal_bind;
  bind azov_rs rs_refusal_probe u_refusal_probe (
    .clk                  (fab_clk),
    .rst_n                (fab_reset_n),
    .data_waited          (u_data_steer.waited),
    .request_waited       (u_request_steer.waited),
    .data_refuse          (u_data_refuse.refuse),
    .request_refuse       (u_request_refuse.refuse),
    .data_offer_valid     (data_offer_valid),
    .data_offer_dir       (data_offer_dir),
    .data_offer_target    (data_offer_target),
    .data_free            (data_free),
    .request_offer_valid  (request_offer_valid),
    .request_offer_dir    (request_offer_dir),
    .request_offer_target (request_offer_target),
    .request_free         (request_free)
  );
endmodule

// Request ejection queue against a copy that writes other data while push is low
module push_data (
  input        rst_n,
  input        push,
  input  [79:0] push_flit,
  input        pop,
  input        claim_eject,
  input        claim_reserve,
  input        release_reserve
);

  // clock, and inputs that change only after its rising edge
  reg clk = 1'b0;
  reg rst_n_q = 1'b0;
  reg push_q = 1'b0;
  reg [79:0] push_flit_q = 80'd0;
  reg pop_q = 1'b0;
  reg claim_eject_q = 1'b0;
  reg claim_reserve_q = 1'b0;
  reg release_reserve_q = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  always @(posedge clk) begin
    rst_n_q <= rst_n;
    push_q <= push;
    push_flit_q <= push_flit;
    pop_q <= pop;
    claim_eject_q <= claim_eject;
    claim_reserve_q <= claim_reserve;
    release_reserve_q <= release_reserve;
  end

  wire trigger;

  miter u_miter (
    .in_clk             (clk),
    .in_rst_n           (rst_n_q),
    .in_scan_en         (1'b0),
    .in_push            (push_q),
    .in_push_flit       (push_flit_q),
    .in_pop             (pop_q),
    .in_claim_eject     (claim_eject_q),
    .in_claim_reserve   (claim_reserve_q),
    .in_release_reserve (release_reserve_q),
    .trigger            (trigger)
  );

  always @* begin
    assert (!trigger);
  end

endmodule

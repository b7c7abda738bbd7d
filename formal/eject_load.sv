// Request eject register of the ring against its mutant, cut at its inputs
module eject_load (
  input        rst_n,
  input        east_slot_ejects,
  input        west_slot_ejects,
  input  [79:0] east_slot,
  input  [79:0] west_slot
);

  // clock, and inputs that change only after its rising edge
  reg clk = 1'b0;
  reg rst_n_q = 1'b0;
  reg east_slot_ejects_q = 1'b0;
  reg west_slot_ejects_q = 1'b0;
  reg [79:0] east_slot_q = 80'd0;
  reg [79:0] west_slot_q = 80'd0;

  always @($global_clock) begin
    clk <= !clk;
  end

  always @(posedge clk) begin
    rst_n_q <= rst_n;
    east_slot_ejects_q <= east_slot_ejects;
    west_slot_ejects_q <= west_slot_ejects;
    east_slot_q <= east_slot;
    west_slot_q <= west_slot;
  end

  wire        gold_valid;
  wire        gate_valid;
  wire [79:0] gold_flit;
  wire [79:0] gate_flit;

  miter u_miter (
    .in_fab_clk               (clk),
    .in_rst_n                 (rst_n_q),
    .in_req_east_slot_ejects  (east_slot_ejects_q),
    .in_req_west_slot_ejects  (west_slot_ejects_q),
    .in_req_east_slot         (east_slot_q),
    .in_req_west_slot         (west_slot_q),
    .gold_req_eject_valid     (gold_valid),
    .gate_req_eject_valid     (gate_valid),
    .gold_req_eject_flit      (gold_flit),
    .gate_req_eject_flit      (gate_flit),
    .trigger                  ()
  );

  // The mutant's flit differs while nothing is pushed, so the flits are
  // compared only while the push is high.
  always @* begin
    assert (gold_valid == gate_valid);
    if (gold_valid) begin
      assert (gold_flit == gate_flit);
    end
  end

endmodule

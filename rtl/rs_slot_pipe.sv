// Slot pipeline of one direction and channel. The input register holds the
// slot as it arrived, its decided bits and the header re-decoded for the next
// stop, all set up ahead of the edge. The output register then loads the
// passing flit, the flit taken from the crossbar or an empty slot through one
// level of and-or, so a slot leaves two cycles after it arrived. The slot as
// it would leave on its lane-change target is also worked out ahead of the
// edge, for the partition's offer register.
module rs_slot_pipe #(
  parameter int WIDTH      = 320,
  parameter int HEADER_LSB = 288,
  parameter bit DIRECTION  = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [6:0]       next_stop,
  input  logic [1:0]       lane,
  input  logic [WIDTH-1:0] slot_in,
  input  logic             ejects,
  input  logic             offers,
  input  logic             grant,
  input  logic             take,
  input  logic             take_dir,
  input  logic [WIDTH-1:0] take_flit,
  output logic [WIDTH-1:0] slot,
  output logic [WIDTH-1:0] offer_next,
  output logic             slot_valid,
  output logic             slot_ejects,
  output logic             slot_free,
  output logic [WIDTH-1:0] slot_out
);

  localparam int VALID     = HEADER_LSB;
  localparam int EJECT     = HEADER_LSB + 1;
  localparam int LC_REQ    = HEADER_LSB + 2;
  localparam int LC_TARGET = HEADER_LSB + 3;
  localparam int DEST_STOP = HEADER_LSB + 5;
  localparam int DEST_LANE = HEADER_LSB + 12;
  localparam int DIR       = HEADER_LSB + 14;

  logic       next_match;
  logic       slot_offers;
  logic       slot_passes;
  logic       eject_next;
  logic       lc_req_next;
  logic       pass_select;
  logic       take_select;
  logic [WIDTH-1:0] pass_flit;

  // re-decode for the next stop
  assign next_match = slot_in[DEST_STOP +: 7] == next_stop;

  // input register
  always_ff @(posedge clk) begin
    slot <= slot_in;
    eject_next <= next_match;
    lc_req_next <= !next_match && (slot_in[DEST_LANE +: 2] != lane);
  end

  // re-decoded for the target lane
  always_comb begin
    offer_next = slot_in;
    offer_next[VALID] = 1'b1;
    offer_next[EJECT] = next_match;
    offer_next[LC_REQ] = !next_match && (slot_in[DEST_LANE +: 2] != slot_in[LC_TARGET +: 2]);
    offer_next[LC_TARGET +: 2] = slot_in[DEST_LANE +: 2];
    offer_next[DIR] = DIRECTION;
  end

  // decided bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_ejects <= 1'b0;
      slot_offers <= 1'b0;
      slot_passes <= 1'b0;
      slot_free <= 1'b0;
    end else begin
      slot_valid <= slot_in[VALID];
      slot_ejects <= ejects;
      slot_offers <= offers;
      slot_passes <= slot_in[VALID] && !ejects && !offers;
      slot_free <= !slot_in[VALID] || ejects;
    end
  end

  // re-decoded flit as it leaves on this lane
  always_comb begin
    pass_flit = slot;
    pass_flit[VALID] = 1'b1;
    pass_flit[EJECT] = eject_next;
    pass_flit[LC_REQ] = lc_req_next;
    pass_flit[LC_TARGET +: 2] = slot[DEST_LANE +: 2];
    pass_flit[DIR] = DIRECTION;
  end

  // output mux and register
  assign pass_select = rst_n && (slot_passes || (slot_offers && !grant));
  assign take_select = rst_n && take && (take_dir == DIRECTION) && slot_free;

  always_ff @(posedge clk) begin
    slot_out <= (pass_flit & {WIDTH{pass_select}}) | (take_flit & {WIDTH{take_select}});
  end

endmodule

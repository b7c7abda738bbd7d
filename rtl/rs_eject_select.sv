// Eject and lane-change offer decisions of one channel, made from both
// directions' headers ahead of the input register. With one candidate it
// ejects if the queue has room, with two the lap-phase priority direction
// does, and a due reservation overrides both. A candidate that does not eject
// takes the eject port's one reservation if it is free, which holds a queue
// entry until the slot comes back 2N cycles later.
module rs_eject_select (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] lane,
  input  logic [7:0] last_phase,
  input  logic       priority_west,
  input  logic       room,
  input  logic       held_room,
  input  logic       east_valid,
  input  logic       east_eject,
  input  logic       east_lc_req,
  input  logic [1:0] east_lc_target,
  input  logic       west_valid,
  input  logic       west_eject,
  input  logic       west_lc_req,
  input  logic [1:0] west_lc_target,
  output logic       east_ejects,
  output logic       west_ejects,
  output logic       east_offers,
  output logic       west_offers,
  output logic       claim_eject,
  output logic       claim_reserve,
  output logic       release_reserve,
  output logic       offer_valid,
  output logic       offer_west,
  output logic [1:0] offer_target
);

  logic       east_candidate;
  logic       west_candidate;
  logic       east_loses;
  logic       west_loses;
  logic       reserve_open;
  logic       take_west;
  logic       east_wants;
  logic       west_wants;
  logic       reserve_valid;
  logic       reserve_west;
  logic       reserve_due;
  logic [7:0] reserve_timer;
  logic       offer_valid_inverted;
  logic       offer_west_inverted;
  logic [1:0] offer_target_inverted;

  assign east_candidate = east_valid && east_eject;
  assign west_candidate = west_valid && west_eject;

  // A due reservation ejects only while its held entry is still in the queue
  // (count plus flits in flight below 64). Otherwise its flit loses and may
  // take the reservation again, so the queue never holds more than 64 flits.
  always_comb begin
    if (reserve_due) begin
      east_ejects = east_candidate && !reserve_west && held_room;
      west_ejects = west_candidate && reserve_west && held_room;
    end else begin
      east_ejects = east_candidate && room && !(west_candidate && priority_west);
      west_ejects = west_candidate && room && !(east_candidate && !priority_west);
    end
  end

  // reservation for a loser
  assign east_loses = east_candidate && !east_ejects;
  assign west_loses = west_candidate && !west_ejects;
  assign reserve_open = !reserve_valid || reserve_due;
  assign take_west = west_loses && (!east_loses || priority_west);

  assign claim_eject = (east_ejects || west_ejects) && !reserve_due;
  assign claim_reserve = reserve_open && (east_loses || west_loses);
  assign release_reserve = reserve_due && !(east_ejects || west_ejects);

  // The timer is loaded with 2N - 1 and the due flag is set when it would
  // reach zero, so the reservation is due exactly 2N cycles after it was taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_valid <= 1'b0;
      reserve_due <= 1'b0;
    end else if (claim_reserve) begin
      reserve_valid <= 1'b1;
      reserve_due <= 1'b0;
    end else if (reserve_due) begin
      reserve_valid <= 1'b0;
      reserve_due <= 1'b0;
    end else begin
      reserve_due <= reserve_valid && (reserve_timer == 8'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (claim_reserve) begin
      reserve_west <= take_west;
      reserve_timer <= last_phase;
    end else begin
      reserve_timer <= reserve_timer - 8'd1;
    end
  end

  // lane-change offer
  assign east_wants = east_valid && !east_eject && east_lc_req && (east_lc_target != lane);
  assign west_wants = west_valid && !west_eject && west_lc_req && (west_lc_target != lane);
  assign east_offers = east_wants && !(west_wants && priority_west);
  assign west_offers = west_wants && !(east_wants && !priority_west);

  // The offer's side bits are stored inverted like the offer itself, so each
  // flop's QN drives its pin directly.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid_inverted <= 1'b1;
    end else begin
      offer_valid_inverted <= !(east_wants || west_wants);
    end
  end

  always_ff @(posedge clk) begin
    offer_west_inverted <= !west_offers;
    offer_target_inverted <= ~(west_offers ? west_lc_target : east_lc_target);
  end

  assign offer_valid = !offer_valid_inverted;
  assign offer_west = !offer_west_inverted;
  assign offer_target = ~offer_target_inverted;

endmodule

// Lane-change arbiter of one channel. A target lane's requests are the
// offers of the other three lanes aimed at it whose slot in the offer's
// direction is free there, and each target lane grants one of them in
// round-robin order of source lane. Below four paths only LC_PATHS target
// lanes are served in a cycle, scanning from a start that moves to the first
// target lane refused.
module rs_lc_arbiter #(
  parameter int LC_PATHS = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      offer_valid,
  input  logic [3:0]      offer_dir,
  input  logic [3:0][1:0] offer_target,
  input  logic [3:0][1:0] free,
  output logic [3:0]      grant,
  output logic [3:0]      lane_busy,
  // bit k of target lane t selects source lane (t + 1 + k) mod 4
  output logic [3:0][2:0] source_select
);

  logic [3:0][2:0] request;
  logic [3:0][2:0] pick;
  logic [3:0][1:0] pointer;
  logic [3:0]      request_any;
  logic [3:0]      serve;

  for (genvar target = 0; target < 4; target++) begin : gen_target
    logic [1:0] start;
    logic [1:0] granted_lane;

    // requests
    for (genvar k = 0; k < 3; k++) begin : gen_request
      localparam int Source = (target + 1 + k) % 4;
      assign request[target][k] = offer_valid[Source]
                                & (offer_target[Source] == 2'(target))
                                & free[target][offer_dir[Source]];
    end

    assign request_any[target] = |request[target];

    // round robin over the three sources, the target's own lane counting
    // as the one after it
    assign start = pointer[target] - 2'(target + 1);

    always_comb begin
      case (start)
        2'd1: begin
          pick[target][1] = request[target][1];
          pick[target][2] = request[target][2] & ~request[target][1];
          pick[target][0] = request[target][0] & ~request[target][1] & ~request[target][2];
        end
        2'd2: begin
          pick[target][2] = request[target][2];
          pick[target][0] = request[target][0] & ~request[target][2];
          pick[target][1] = request[target][1] & ~request[target][2] & ~request[target][0];
        end
        default: begin
          pick[target][0] = request[target][0];
          pick[target][1] = request[target][1] & ~request[target][0];
          pick[target][2] = request[target][2] & ~request[target][0] & ~request[target][1];
        end
      endcase
    end

    assign source_select[target] = pick[target] & {3{serve[target]}};

    always_comb begin
      case (pick[target])
        3'b010: granted_lane = 2'(target + 2);
        3'b100: granted_lane = 2'(target + 3);
        default: granted_lane = 2'(target + 1);
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer[target] <= '0;
      end else if (serve[target]) begin
        pointer[target] <= granted_lane + 2'd1;
      end
    end
  end

  // path limit
  if (LC_PATHS >= 4) begin : gen_all_paths
    assign serve = request_any;
  end else begin : gen_few_paths
    logic [1:0] target_start;
    logic [1:0] first_refused;
    logic       refused;

    always_comb begin
      int served;
      served = 0;
      serve = '0;
      refused = 1'b0;
      first_refused = target_start;
      for (int step = 0; step < 4; step++) begin
        if (request_any[2'(target_start + 2'(step))]) begin
          if (served < LC_PATHS) begin
            serve[2'(target_start + 2'(step))] = 1'b1;
            served = served + 1;
          end else if (!refused) begin
            refused = 1'b1;
            first_refused = 2'(target_start + 2'(step));
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        target_start <= '0;
      end else if (refused) begin
        target_start <= first_refused;
      end
    end
  end

  // grants back to the sources
  for (genvar source = 0; source < 4; source++) begin : gen_grant
    assign grant[source] = source_select[(source + 1) % 4][2]
                         | source_select[(source + 2) % 4][1]
                         | source_select[(source + 3) % 4][0];
  end

  assign lane_busy = serve;

endmodule

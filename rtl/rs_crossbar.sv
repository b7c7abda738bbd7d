// Lane-change crossbar of one channel. Each target lane has an and-or mux
// over the offers of the other three lanes and the injection head, with
// one-hot selects, and the head gets its lc_req for that lane here. Below
// four paths the served offers first share LC_PATHS paths, given out in
// lane order of their targets.
module rs_crossbar #(
  parameter int WIDTH      = 320,
  parameter int HEADER_LSB = 288,
  parameter int LC_PATHS   = 4
) (
  input  logic [3:0][WIDTH-1:0] offer,
  input  logic [3:0]            offer_dir,
  // bit k of target lane t selects source lane (t + 1 + k) mod 4
  input  logic [3:0][2:0]       source_select,
  input  logic [3:0]            inject,
  input  logic [WIDTH-1:0]      head,
  output logic [3:0][WIDTH-1:0] lane_in,
  output logic [3:0]            take,
  output logic [3:0]            take_dir
);

  logic                  head_dir;
  logic                  head_eject;
  logic [1:0]            head_lane;
  logic [3:0][WIDTH-1:0] change;
  logic [3:0]            changes;

  assign head_dir = head[HEADER_LSB+14];
  assign head_eject = head[HEADER_LSB+1];
  assign head_lane = head[HEADER_LSB+12 +: 2];

  for (genvar target = 0; target < 4; target++) begin : gen_target
    logic [WIDTH-1:0] head_for_lane;

    // head re-decoded for this lane
    always_comb begin
      head_for_lane = head;
      head_for_lane[HEADER_LSB+2] = ~head_eject & (head_lane != 2'(target));
    end

    // The head is shown to every lane that takes no lane change, and take
    // says whether it goes in. That keeps the injection choice, the latest
    // select, off the wide mux selects.
    assign changes[target] = |source_select[target];
    assign lane_in[target] = change[target] | (head_for_lane & {WIDTH{~changes[target]}});

    assign take[target] = changes[target] | inject[target];
    assign take_dir[target] = (offer_dir[(target + 1) % 4] & source_select[target][0])
                            | (offer_dir[(target + 2) % 4] & source_select[target][1])
                            | (offer_dir[(target + 3) % 4] & source_select[target][2])
                            | (head_dir & inject[target]);
  end

  // lane changes
  if (LC_PATHS >= 4) begin : gen_bound
    for (genvar target = 0; target < 4; target++) begin : gen_change
      assign change[target] = (offer[(target + 1) % 4] & {WIDTH{source_select[target][0]}})
                            | (offer[(target + 2) % 4] & {WIDTH{source_select[target][1]}})
                            | (offer[(target + 3) % 4] & {WIDTH{source_select[target][2]}});
    end
  end else begin : gen_paths
    logic [3:0][1:0]                   rank;
    logic [LC_PATHS-1:0][3:0]          path_source;
    logic [LC_PATHS-1:0][WIDTH-1:0]    path;

    assign rank[0] = 2'd0;
    assign rank[1] = {1'b0, changes[0]};
    assign rank[2] = {1'b0, changes[0]} + {1'b0, changes[1]};
    assign rank[3] = {1'b0, changes[0]} + {1'b0, changes[1]} + {1'b0, changes[2]};

    for (genvar index = 0; index < LC_PATHS; index++) begin : gen_path
      always_comb begin
        path_source[index] = '0;
        for (int target = 0; target < 4; target++) begin
          if (changes[target] && rank[target] == 2'(index)) begin
            for (int k = 0; k < 3; k++) begin
              path_source[index][(target + 1 + k) % 4] = path_source[index][(target + 1 + k) % 4] | source_select[target][k];
            end
          end
        end
      end

      assign path[index] = (offer[0] & {WIDTH{path_source[index][0]}})
                         | (offer[1] & {WIDTH{path_source[index][1]}})
                         | (offer[2] & {WIDTH{path_source[index][2]}})
                         | (offer[3] & {WIDTH{path_source[index][3]}});
    end

    for (genvar target = 0; target < 4; target++) begin : gen_change
      always_comb begin
        change[target] = '0;
        for (int index = 0; index < LC_PATHS; index++) begin
          if (changes[target] && rank[target] == 2'(index)) begin
            change[target] = path[index];
          end
        end
      end
    end
  end

endmodule

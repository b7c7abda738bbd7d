// Counts what becomes of the data slots that ejection frees, bound into
// azov_rs for the throughput analysis only
module rs_throughput_probe (
  input logic            clk,
  input logic            rst_n,
  input logic [3:0][1:0] slot_valid,
  input logic [3:0][1:0] slot_ejects,
  input logic [3:0][1:0] slot_offers,
  input logic [3:0]      grant,
  input logic [3:0]      lane_busy,
  input logic [3:0]      take_dir,
  input logic [3:0]      inject,
  input logic [3:0][1:0] free,
  input logic            head_valid,
  input logic            head_dir,
  input logic [1:0]      own_east,
  input logic [1:0]      own_west,
  input logic            tile_valid,
  input logic            tile_accept,
  input logic            tile_credit,
  input logic [7:0]      queue_count,
  input logic [3:0][1:0] ring_out_valid
);

  localparam int WaitBins = 8;

  longint cycle;
  longint from_cycle;
  longint to_cycle;
  bit window_given;

  // per lane and direction
  longint freed[4][2];
  longint freed_by_change[4][2];
  longint freed_by_injection[4][2];
  longint freed_empty[4][2];
  longint vacated[4][2];
  longint empty_in[4][2];
  longint empty_out[4][2];
  longint out_flits[4][2];
  longint freed_empty_head_other[4][2];
  longint freed_empty_head_elsewhere[4][2];
  longint freed_empty_busy[4][2];
  longint freed_empty_no_head[4][2];

  // injection head
  longint head_cycles;
  longint injections;
  longint own_injections;
  longint wait_cycles;
  longint wait_no_free;
  longint wait_changes_took;
  longint wait_beside_available;
  longint own_lane_cycles[4][2];
  longint head_wait;
  longint wait_histogram[WaitBins];
  longint wait_total;
  longint heads_done;

  // tile side
  longint tile_offers;
  longint tile_accepts;
  longint tile_credits;
  longint queue_full_cycles;
  longint queue_sum;

  string bin_names[WaitBins] = '{"0", "1", "2", "3", "4-7", "8-15", "16-31", "32+"};

  function automatic int wait_bin(longint waited);
    if (waited < 4) begin
      return int'(waited);
    end else if (waited < 8) begin
      return 4;
    end else if (waited < 16) begin
      return 5;
    end else if (waited < 32) begin
      return 6;
    end
    return 7;
  endfunction

  initial begin
    cycle = 0;
    head_wait = 0;
    window_given = $value$plusargs("probe_from=%d", from_cycle) && $value$plusargs("probe_to=%d", to_cycle);
    if (!window_given) begin
      $error("rs_throughput_probe: +probe_from and +probe_to are needed");
    end
  end

  // The slot decisions seen at edge c go out on the ring pins at edge c + 1,
  // so the decision window is one cycle ahead of the bench's output window.
  always @(posedge clk) begin
    bit decide;
    bit sample_out;
    bit passes;
    bit changed_in;
    bit injected;
    bit available_any;
    bit free_any;
    int own;

    decide = window_given && cycle >= from_cycle - 1 && cycle < to_cycle - 1 && rst_n;
    sample_out = window_given && cycle >= from_cycle && cycle < to_cycle;

    if (sample_out) begin
      for (int l = 0; l < 4; l++) begin
        for (int d = 0; d < 2; d++) begin
          out_flits[l][d] += ring_out_valid[l][d];
        end
      end
    end

    if (decide) begin
      own = head_dir ? int'(own_west) : int'(own_east);
      available_any = 0;
      free_any = 0;
      for (int l = 0; l < 4; l++) begin
        free_any |= free[l][head_dir];
        available_any |= free[l][head_dir] && !lane_busy[l];
      end

      for (int l = 0; l < 4; l++) begin
        for (int d = 0; d < 2; d++) begin
          passes = slot_valid[l][d] && !slot_ejects[l][d] && !(slot_offers[l][d] && grant[l]);
          changed_in = lane_busy[l] && take_dir[l] == d[0];
          injected = inject[l] && head_dir == d[0];
          if (slot_ejects[l][d]) begin
            freed[l][d]++;
            if (changed_in) begin
              freed_by_change[l][d]++;
            end else if (injected) begin
              freed_by_injection[l][d]++;
            end else begin
              freed_empty[l][d]++;
              if (!head_valid) begin
                freed_empty_no_head[l][d]++;
              end else if (head_dir != d[0]) begin
                freed_empty_head_other[l][d]++;
              end else if (lane_busy[l]) begin
                freed_empty_busy[l][d]++;
              end else begin
                freed_empty_head_elsewhere[l][d]++;
              end
            end
          end
          if (slot_offers[l][d] && grant[l]) begin
            vacated[l][d]++;
          end
          if (!slot_valid[l][d]) begin
            empty_in[l][d]++;
          end
          if (!passes && !changed_in && !injected) begin
            empty_out[l][d]++;
          end
        end
      end

      // head
      if (head_valid) begin
        head_cycles++;
        own_lane_cycles[own][head_dir]++;
        if (|inject) begin
          injections++;
          if (inject[own]) begin
            own_injections++;
          end
        end else begin
          wait_cycles++;
          if (!free_any) begin
            wait_no_free++;
          end else if (!available_any) begin
            wait_changes_took++;
          end else begin
            wait_beside_available++;
          end
        end
      end

      // tile side
      tile_offers += tile_valid;
      tile_accepts += tile_accept;
      tile_credits += tile_credit;
      queue_sum += queue_count;
      queue_full_cycles += queue_count == 8'd128;
    end

    // wait of each head from the cycle it is shown until it goes in, for
    // every head injected in the decision window
    if (rst_n && head_valid) begin
      if (|inject) begin
        if (decide) begin
          wait_histogram[wait_bin(head_wait)]++;
          wait_total += head_wait;
          heads_done++;
        end
        head_wait = 0;
      end else begin
        head_wait++;
      end
    end
    cycle++;
  end

  final begin
    longint window;
    longint total_out;
    string line;
    window = to_cycle - from_cycle;
    total_out = 0;
    for (int l = 0; l < 4; l++) begin
      for (int d = 0; d < 2; d++) begin
        total_out += out_flits[l][d];
      end
    end
    $display("PROBE window cycles %0d to %0d, %0d data flits on the ring outputs", from_cycle, to_cycle, total_out);
    $display("PROBE lane dir: freed by ejection, refilled by lane change, by injection, left empty (head facing the other way, lane taking the other direction's lane change, head injected elsewhere, no head), vacated by a lane change, empty inputs, empty outputs, output flits");
    for (int l = 0; l < 4; l++) begin
      for (int d = 0; d < 2; d++) begin
        $display("PROBE lane %0d %s: %0d, %0d, %0d, %0d (%0d, %0d, %0d, %0d), %0d, %0d, %0d, %0d", l, d ? "W" : "E",
                 freed[l][d], freed_by_change[l][d], freed_by_injection[l][d], freed_empty[l][d],
                 freed_empty_head_other[l][d], freed_empty_busy[l][d], freed_empty_head_elsewhere[l][d],
                 freed_empty_no_head[l][d], vacated[l][d], empty_in[l][d], empty_out[l][d], out_flits[l][d]);
      end
    end
    $display("PROBE head: shown in %0d cycles, injected in %0d (%0d into its own lane), waited in %0d", head_cycles,
             injections, own_injections, wait_cycles);
    $display("PROBE head waits: no free slot in its direction %0d, every free slot taken by a lane change %0d, beside an available lane %0d",
             wait_no_free, wait_changes_took, wait_beside_available);
    line = "PROBE own lane in head cycles (E, W):";
    for (int l = 0; l < 4; l++) begin
      line = {line, $sformatf(" lane %0d %0d, %0d;", l, own_lane_cycles[l][0], own_lane_cycles[l][1])};
    end
    $display("%s", line);
    line = "PROBE wait of each head before injection (cycles: heads):";
    for (int b = 0; b < WaitBins; b++) begin
      line = {line, $sformatf(" %s: %0d;", bin_names[b], wait_histogram[b])};
    end
    $display("%s mean %0.2f over %0d heads", line, heads_done > 0 ? real'(wait_total) / real'(heads_done) : 0.0, heads_done);
    $display("PROBE tile: offered %0d, accepted %0d, credits returned %0d in %0d cycles, injection queue mean %0.1f, full in %0d cycles",
             tile_offers, tile_accepts, tile_credits, window, real'(queue_sum) / real'(window), queue_full_cycles);
  end

endmodule

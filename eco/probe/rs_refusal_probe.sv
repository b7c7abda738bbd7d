// Counts the cycles in which a head waits at 16 and in which a refusal
// fires, bound into azov_rs for the workload measurement only
module rs_refusal_probe (
  input logic            clk,
  input logic            rst_n,
  input logic            data_waited,
  input logic            request_waited,
  input logic [3:0]      data_refuse,
  input logic [3:0]      request_refuse,
  input logic [3:0]      data_offer_valid,
  input logic [3:0]      data_offer_dir,
  input logic [3:0][1:0] data_offer_target,
  input logic [3:0][1:0] data_free,
  input logic [3:0]      request_offer_valid,
  input logic [3:0]      request_offer_dir,
  input logic [3:0][1:0] request_offer_target,
  input logic [3:0][1:0] request_free
);

  longint waited_cycles;
  longint refusal_cycles;
  longint blocking_cycles;
  longint first_refusal;
  longint cycle;

  // a refusal blocks when an offer would otherwise have been served
  function automatic bit blocks(logic [3:0] refuse, logic [3:0] valid, logic [3:0] dir, logic [3:0][1:0] target,
                                logic [3:0][1:0] free);
    bit result;
    result = 0;
    for (int source = 0; source < 4; source++) begin
      if (valid[source] && refuse[target[source]] && int'(target[source]) != source && free[target[source]][dir[source]]) begin
        result = 1;
      end
    end
    return result;
  endfunction

  initial begin
    waited_cycles = 0;
    refusal_cycles = 0;
    blocking_cycles = 0;
    first_refusal = -1;
    cycle = 0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (data_waited || request_waited) begin
        waited_cycles++;
      end
      if ((|data_refuse) || (|request_refuse)) begin
        refusal_cycles++;
        if (first_refusal < 0) begin
          first_refusal = cycle;
        end
      end
      if (blocks(data_refuse, data_offer_valid, data_offer_dir, data_offer_target, data_free)
          || blocks(request_refuse, request_offer_valid, request_offer_dir, request_offer_target, request_free)) begin
        blocking_cycles++;
      end
    end
    cycle++;
  end

  final begin
    $display("PROBE cycles %0d, a head at 16 in %0d, refusals in %0d (first in cycle %0d), an offer refused in %0d",
             cycle, waited_cycles, refusal_cycles, first_refusal, blocking_cycles);
  end

endmodule

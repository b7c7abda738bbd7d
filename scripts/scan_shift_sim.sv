// Scan shift bench of one level: every clock on the shift clock, scan_en high
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Bits = `SCAN_BITS;
  localparam int MaxCycles = 1024;

  logic clock = 1'b0;
  logic [Bits-1:0] pattern [MaxCycles];
  logic [Bits-1:0] scan_in;
  wire [Bits-1:0] scan_out;
  string pattern_file;
  int cycles;

  // Ports other than clocks and scan stay open, since shifting ignores them.
  `SCAN_TOP dut (
`ifdef SCAN_TOP_CLOCKS
    .fill_clk (clock),
    .reg_clk  (clock),
`endif
    .fab_clk  (clock),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #5 clock = ~clock;

  // Word k goes in before rising edge k + 1, and sample k is read after
  // k edges, in the middle of the low phase.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles) || cycles > MaxCycles) begin
      $fatal(1, "scan_shift_tb: give +pattern=FILE and +cycles=N, at most %0d", MaxCycles);
    end
    $readmemb(pattern_file, pattern);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $display("SCAN %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
      @(negedge clock);
    end
    $finish;
  end

endmodule

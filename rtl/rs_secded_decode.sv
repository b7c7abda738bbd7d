// (72,64) extended Hamming decoder with single-error correction. The
// syndrome and overall parity are worked out from the word on its way into
// the eject register and registered beside it, so only the correction is
// left for the cycle of the SRAM write.
module rs_secded_decode (
  input  logic        clk,
  input  logic        load,
  input  logic [63:0] incoming_data,
  input  logic [7:0]  incoming_check,
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected_data,
  output logic [7:0]  corrected_check,
  output logic        single_error,
  output logic        double_error
);

  // Codeword position of data bit index: the positions 3 to 71 that are not
  // a power of two, in order.
  function automatic logic [6:0] data_position(input int index);
    int seen;
    data_position = 7'd0;
    seen = 0;
    for (int candidate = 3; candidate < 72; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (seen == index) begin
          data_position = 7'(candidate);
        end
        seen++;
      end
    end
  endfunction

  logic [6:0] incoming_syndrome;
  logic [6:0] syndrome;
  logic       parity;
  logic       syndrome_zero;
  logic       syndrome_in_range;

  // syndrome and overall parity
  always_comb begin
    incoming_syndrome = incoming_check[6:0];
    for (int index = 0; index < 64; index++) begin
      if (incoming_data[index]) begin
        incoming_syndrome = incoming_syndrome ^ data_position(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      syndrome <= incoming_syndrome;
      parity <= (^incoming_data) ^ (^incoming_check);
    end
  end

  // classify
  assign syndrome_zero = syndrome == 7'd0;
  assign syndrome_in_range = syndrome < 7'd72;
  assign single_error = parity && syndrome_in_range;
  assign double_error = (!parity && !syndrome_zero) || (parity && !syndrome_in_range);

  // correct
  always_comb begin
    for (int index = 0; index < 64; index++) begin
      corrected_data[index] = data[index] ^ (parity && (syndrome == data_position(index)));
    end
    for (int index = 0; index < 7; index++) begin
      corrected_check[index] = check[index] ^ (parity && (syndrome == 7'(1 << index)));
    end
    corrected_check[7] = check[7] ^ (parity && syndrome_zero);
  end

endmodule

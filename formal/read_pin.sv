// 128x64 register file wrapper against its mutant, in functional mode
module read_pin (
  input        write_enable,
  input  [6:0] write_address,
  input  [63:0] write_data,
  input        read_enable,
  input  [6:0] read_address
);

  // clock, and inputs that change only after its rising edge
  reg clk = 1'b0;
  reg write_enable_q = 1'b0;
  reg [6:0] write_address_q = 7'd0;
  reg [63:0] write_data_q = 64'd0;
  reg read_enable_q = 1'b0;
  reg [6:0] read_address_q = 7'd0;

  always @($global_clock) begin
    clk <= !clk;
  end

  always @(posedge clk) begin
    write_enable_q <= write_enable;
    write_address_q <= write_address;
    write_data_q <= write_data;
    read_enable_q <= read_enable;
    read_address_q <= read_address;
  end

  wire trigger;

  miter u_miter (
    .in_clk           (clk),
    .in_scan_en       (1'b0),
    .in_write_enable  (write_enable_q),
    .in_write_address (write_address_q),
    .in_write_data    (write_data_q),
    .in_read_enable   (read_enable_q),
    .in_read_address  (read_address_q),
    .trigger          (trigger)
  );

  always @* begin
    assert (!trigger);
  end

endmodule

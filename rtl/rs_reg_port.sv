// Register port on reg_clk. A request is passed to the fabric register file
// through a synchronizer, and the fabric's acknowledge comes back the same
// way. The read data is captured in a reg_clk register at the edge where
// reg_ack rises. The fabric reset, seen through its own reg_clk
// synchronizer, holds reg_ack low so that an access cut by that reset runs
// again once the fabric is back.
module rs_reg_port (
  input  logic        reg_clk,
  input  logic        fab_clk,
  input  logic        reg_rst_n,
  input  logic        fab_rst_in_reg_n,
  input  logic        reg_req,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        fab_req,
  input  logic        fab_ack,
  input  logic [31:0] fab_rdata
);

  logic request;
  logic ack_seen;
  logic ack_held;
  logic ack_rise;

  // crossing
  rs_sync u_request_sync (
    .clk (fab_clk),
    .d   (request),
    .q   (fab_req)
  );

  rs_sync u_ack_sync (
    .clk (reg_clk),
    .d   (fab_ack),
    .q   (ack_seen)
  );

  // request launch
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  // acknowledge
  assign ack_rise = ack_seen & ~ack_held & fab_rst_in_reg_n;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n || !fab_rst_in_reg_n) begin
      ack_held <= 1'b0;
    end else begin
      ack_held <= ack_seen;
    end
  end

  // The gate covers the cycle in which the fabric reset is first seen here
  // while ack_held is still being set.
  assign reg_ack = ack_held & fab_rst_in_reg_n;

  // read data capture
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else if (ack_rise) begin
      reg_rdata <= fab_rdata;
    end
  end

endmodule

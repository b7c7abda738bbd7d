// Register file on fab_clk. When the synchronized request is first seen,
// the address and data, which the requester holds steady, are captured, and
// the access is performed once in the next cycle. The acknowledge then
// follows the request, and the read data is held in a register for the
// reg_clk side and reads zero after a write.
module rs_reg_file (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            request,
  output logic            ack,
  input  logic            write,
  input  logic [5:0]      address,
  input  logic [31:0]     write_data,
  output logic [31:0]     read_data,
  input  logic [6:0]      stop_id,
  input  logic [6:0]      ring_stops,
  input  logic [7:0]      tile_depth,
  input  logic            tile_rx_ready,
  input  logic            tile_tx_ready,
  input  logic [1:0][7:0] tile_credits,
  input  logic [1:0]      credit_error,
  input  logic [3:0]      sec_error,
  input  logic [3:0]      ded_error,
  input  logic [1:0][7:0] inject_count,
  input  logic [3:0][6:0] eject_data_count,
  input  logic [3:0][6:0] eject_req_count
);

  localparam logic [31:0] IdValue = 32'h4152_5301;

  logic             capture;
  logic             access;
  logic             write_access;
  logic             held_write;
  logic [5:0]       word;
  logic [31:0]      held_data;
  logic             credit_error_flag;
  logic [3:0][15:0] sec_count;
  logic [3:0][15:0] ded_count;
  logic [31:0]      scratch;
  logic [31:0]      read_value;

  // handshake
  assign capture = request & ~ack & ~access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
      ack <= 1'b0;
    end else begin
      access <= capture;
      ack <= request & (ack | access);
    end
  end

  // The port's address and data come from reg_clk and are only read
  // through these registers, which load on the synchronized request.
  always_ff @(posedge clk) begin
    if (capture) begin
      held_write <= write;
      word <= address;
      held_data <= write_data;
    end
  end

  assign write_access = access & held_write;

  // SCRATCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (write_access && word == 6'd2) begin
      scratch <= held_data;
    end
  end

  // A new credit error wins over a clear in the same cycle, so no error is
  // lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_error_flag <= 1'b0;
    end else if (|credit_error) begin
      credit_error_flag <= 1'b1;
    end else if (write_access && word == 6'd3 && held_data[31]) begin
      credit_error_flag <= 1'b0;
    end
  end

  // error counters
  for (genvar lane = 0; lane < 4; lane++) begin : gen_counters
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sec_count[lane] <= '0;
      end else if (write_access && word == 6'(4 + lane)) begin
        sec_count[lane] <= '0;
      end else if (sec_error[lane] && sec_count[lane] != 16'hffff) begin
        sec_count[lane] <= sec_count[lane] + 16'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ded_count[lane] <= '0;
      end else if (write_access && word == 6'(8 + lane)) begin
        ded_count[lane] <= '0;
      end else if (ded_error[lane] && ded_count[lane] != 16'hffff) begin
        ded_count[lane] <= ded_count[lane] + 16'd1;
      end
    end
  end

  // read mux
  always_comb begin
    read_value = '0;
    case (word)
      6'd0: read_value = IdValue;
      6'd1: read_value = {8'd0, tile_depth, 1'b0, ring_stops, 1'b0, stop_id};
      6'd2: read_value = scratch;
      6'd3: read_value = {credit_error_flag, 7'd0, tile_credits[1], tile_credits[0], 6'd0, tile_tx_ready, tile_rx_ready};
      6'd4: read_value = {16'd0, sec_count[0]};
      6'd5: read_value = {16'd0, sec_count[1]};
      6'd6: read_value = {16'd0, sec_count[2]};
      6'd7: read_value = {16'd0, sec_count[3]};
      6'd8: read_value = {16'd0, ded_count[0]};
      6'd9: read_value = {16'd0, ded_count[1]};
      6'd10: read_value = {16'd0, ded_count[2]};
      6'd11: read_value = {16'd0, ded_count[3]};
      6'd12: read_value = {8'd0, inject_count[1], 8'd0, inject_count[0]};
      6'd13: read_value = {9'd0, eject_req_count[0], 9'd0, eject_data_count[0]};
      6'd14: read_value = {9'd0, eject_req_count[1], 9'd0, eject_data_count[1]};
      6'd15: read_value = {9'd0, eject_req_count[2], 9'd0, eject_data_count[2]};
      6'd16: read_value = {9'd0, eject_req_count[3], 9'd0, eject_data_count[3]};
      default: read_value = '0;
    endcase
  end

  // The read data has no reset: it must stay still while the reg_clk side
  // may still capture it, even across a fabric reset.
  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= held_write ? 32'd0 : read_value;
    end
  end

endmodule

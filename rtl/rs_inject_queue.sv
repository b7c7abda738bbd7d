// Injection queue of one channel: 128 entries from the tile toward the rings.
// A flit from the tile input register is written into the SRAMs, read back
// into the SRAM read data, and moved into the head register, where its
// header is re-decoded except for lc_req, which depends on the lane it
// enters. The head register and the read data together let the queue take
// one flit and give one flit every cycle.
module rs_inject_queue #(
  parameter int WIDTH      = 320,
  parameter int HEADER_LSB = 288
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [6:0]       stop_id,
  input  logic [6:0]       ring_stops,
  input  logic             accept,
  input  logic [WIDTH-1:0] tile_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  output logic [7:0]       count
);

  localparam int Memories = (WIDTH + 63) / 64;
  localparam int PaddedWidth = Memories * 64;

  logic                   input_valid;
  logic [WIDTH-1:0]       input_data;
  logic [PaddedWidth-1:0] write_data;
  logic [6:0]             write_pointer;
  logic                   written;
  logic [7:0]             readable;
  logic                   read_enable;
  logic [6:0]             read_pointer;
  // verilator lint_off UNUSEDSIGNAL
  logic [PaddedWidth-1:0] read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic                   read_valid;
  logic [WIDTH-1:0]       read_flit;
  logic                   head_free;
  logic                   head_load;
  logic                   head_clk;
  logic [WIDTH-1:0]       next_head;
  logic [WIDTH-1:0]       head_complement;
  logic [6:0]             next_east;
  logic [6:0]             next_west;
  logic [6:0]             dest_stop;
  logic                   dest_dir;

  // tile input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= tile_data;
  end

  // The SRAMs and the head register hold the complement of the flit, which
  // takes the inverters off the kit's inverting flip-flops on both sides.
  assign write_data = ~PaddedWidth'(input_data);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (input_valid) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  // An entry becomes readable one cycle after its write edge, although the
  // SRAM would allow the read a cycle earlier. This sets the injection
  // latency to six cycles from the tile pins to a ring output.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else begin
      written <= input_valid;
    end
  end

  // read side
  assign head_free = ~head_valid | pop;
  assign head_load = read_valid & head_free;
  assign read_enable = (readable != 8'd0) & (~read_valid | head_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readable <= '0;
    end else if (written && !read_enable) begin
      readable <= readable + 8'd1;
    end else if (read_enable && !written) begin
      readable <= readable - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (read_enable) begin
      read_pointer <= read_pointer + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_enable | (read_valid & ~head_free);
    end
  end

  // SRAMs
  for (genvar memory = 0; memory < Memories; memory++) begin : gen_memory
    rs_sram_128x64 u_sram (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_enable  (input_valid),
      .write_address (write_pointer),
      .write_data    (write_data[memory*64 +: 64]),
      .read_enable   (read_enable),
      .read_address  (read_pointer),
      .read_data     (read_data[memory*64 +: 64])
    );
  end

  // next stop in each direction, from the straps
  assign next_east = (stop_id == ring_stops - 7'd1) ? 7'd0 : stop_id + 7'd1;
  assign next_west = (stop_id == 7'd0) ? ring_stops - 7'd1 : stop_id - 7'd1;

  // head re-decode: valid, eject and lc_target; lc_req is left to the crossbar
  assign read_flit = ~read_data[WIDTH-1:0];
  assign dest_stop = read_flit[HEADER_LSB+5 +: 7];
  assign dest_dir = read_flit[HEADER_LSB+14];

  always_comb begin
    next_head = read_flit;
    next_head[HEADER_LSB] = 1'b1;
    next_head[HEADER_LSB+1] = dest_stop == (dest_dir ? next_west : next_east);
    next_head[HEADER_LSB+2] = 1'b0;
    next_head[HEADER_LSB+3 +: 2] = read_flit[HEADER_LSB+12 +: 2];
  end

  // head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_load | (head_valid & ~pop);
    end
  end

  rs_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_complement <= ~next_head;
  end

  assign head = ~head_complement;

  // flits held, from acceptance until injection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (accept && !pop) begin
      count <= count + 8'd1;
    end else if (pop && !accept) begin
      count <= count - 8'd1;
    end
  end

endmodule

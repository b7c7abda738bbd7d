// Ejection queue of 64 flits in 64x64 SRAMs. Flits are read ahead into a
// small staging of three entries (the SRAM read data, a prefetch register
// and the head register) whenever the staging cannot overflow without a pop,
// so the read is decided from registers alone and a pop each cycle still
// finds the next flit in the head register. The queue also keeps the claim
// count (queued, in flight and reserved entries) behind the room flags.
module rs_eject_queue #(
  parameter int WIDTH = 320
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_flit,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             head_valid,
  output logic [6:0]       count,
  input  logic             claim_eject,
  input  logic             claim_reserve,
  input  logic             release_reserve,
  output logic             room,
  output logic             held_room
);

  localparam int BANKS  = (WIDTH + 63) / 64;
  localparam int PADDED = BANKS * 64;

  logic [5:0]        write_address;
  logic [5:0]        read_address;
  logic [6:0]        unread;
  logic [6:0]        unread_next;
  logic              unread_nonzero;
  logic              read_enable;
  logic [PADDED-1:0] write_word;
  // the request queue leaves the top 48 bits of its second bank unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PADDED-1:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              read_valid;
  logic              prefetch_valid;
  logic [WIDTH-1:0]  prefetch;
  logic              pop_taken;
  logic              head_open;
  logic              head_from_prefetch;
  logic              head_from_read;
  logic              prefetch_from_read;
  logic              read_leaves;
  logic [6:0]        claimed;
  logic [2:0]        claim_step;
  logic [6:0]        claimed_by_step [5];
  logic [4:0]        room_by_step;
  logic [4:0]        held_room_by_step;

  // SRAM banks
  assign write_word = PADDED'(push_flit);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    rs_sram_64x64 u_sram (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_enable  (push),
      .write_address (write_address),
      .write_data    (write_word[64*bank +: 64]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_word[64*bank +: 64])
    );
  end

  // read ahead
  assign read_enable = unread_nonzero && !(head_valid && prefetch_valid && read_valid);
  assign unread_next = unread + {6'd0, push} - {6'd0, read_enable};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= 6'd0;
      read_address <= 6'd0;
      unread <= 7'd0;
      unread_nonzero <= 1'b0;
    end else begin
      write_address <= write_address + {5'd0, push};
      read_address <= read_address + {5'd0, read_enable};
      unread <= unread_next;
      unread_nonzero <= unread_next != 7'd0;
    end
  end

  // staging moves
  assign pop_taken = pop && head_valid;
  assign head_open = !head_valid || pop_taken;
  assign head_from_prefetch = head_open && prefetch_valid;
  assign head_from_read = head_open && !prefetch_valid && read_valid;
  assign prefetch_from_read = read_valid && (prefetch_valid == head_open);
  assign read_leaves = head_from_read || prefetch_from_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      prefetch_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      head_valid <= !head_open || prefetch_valid || read_valid;
      prefetch_valid <= prefetch_valid ? (!head_open || read_valid) : (read_valid && !head_open);
      read_valid <= read_enable || (read_valid && !read_leaves);
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_prefetch) begin
      head <= prefetch;
    end else if (head_from_read) begin
      head <= read_word[WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_from_read) begin
      prefetch <= read_word[WIDTH-1:0];
    end
  end

  // count of queued flits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 7'd0;
    end else begin
      count <= count + {6'd0, push} - {6'd0, pop_taken};
    end
  end

  // claims: queued, in flight and reserved
  // The claim and pop bits arrive late, so they only pick one of five counts
  // and room flags that are worked out from the register ahead of them.
  assign claim_step = 3'd2 + {2'd0, claim_eject} + {2'd0, claim_reserve} - {2'd0, release_reserve} - {2'd0, pop_taken};

  for (genvar step = 0; step < 5; step++) begin : g_claim_step
    assign claimed_by_step[step] = claimed + 7'(step) - 7'd2;
    assign room_by_step[step] = claimed_by_step[step] < 7'd64;
    assign held_room_by_step[step] = claimed_by_step[step] < 7'd65;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed <= 7'd0;
      room <= 1'b1;
      held_room <= 1'b1;
    end else begin
      claimed <= claimed_by_step[claim_step];
      room <= room_by_step[claim_step];
      held_room <= held_room_by_step[claim_step];
    end
  end

endmodule

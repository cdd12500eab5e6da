// Fill words waiting for one bank, and the bank's command register. Reads own
// the bank, so the oldest waiting word is written in any cycle that no read is
// granted. The bank is withheld from reads while the queue holds three words
// or its oldest word has waited 16 cycles. The command register sits beside
// the macro and takes the read grant straight from the arbiter.
module smem_write_queue #(
  parameter int WORD_BITS = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [4:0]           cycle,
  input  logic                 push,
  input  logic [7:0]           push_row,
  input  logic [2:0]           push_sem,
  input  logic [WORD_BITS-1:0] push_data,
  input  logic                 read_grant,
  input  logic                 read_port1,
  input  logic [7:0]           read_row0,
  input  logic [7:0]           read_row1,
  output logic                 withhold,
  output logic                 sram_enable,
  output logic                 sram_write,
  output logic [7:0]           sram_row,
  output logic [WORD_BITS-1:0] sram_write_data,
  output logic                 written,
  output logic [2:0]           written_sem
);

  localparam int SLOTS = 4;
  localparam int WITHHOLD_LEVEL = 3;
  localparam int MAX_WAIT = 16;

  logic [1:0] head_q;
  logic [1:0] tail_q;
  logic [2:0] waiting_q;
  logic       withhold_q;
  logic       cmd_read_q;
  logic       cmd_write_q;
  logic [7:0] cmd_row_q;
  logic [2:0] cmd_sem_q;
  logic [1:0] write_slot_q;

  logic [7:0]           slot_row   [SLOTS];
  logic [2:0]           slot_sem   [SLOTS];
  logic [4:0]           slot_stamp [SLOTS];
  logic [WORD_BITS-1:0] slot_data  [SLOTS];

  // slots
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic                 load;
    logic                 slot_clk;
    logic [7:0]           row_q;
    logic [2:0]           sem_q;
    logic [4:0]           stamp_q;
    logic [WORD_BITS-1:0] data_q;

    assign load = push && tail_q == 2'(i);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      row_q <= push_row;
      sem_q <= push_sem;
      stamp_q <= cycle;
      data_q <= push_data;
    end

    assign slot_row[i] = row_q;
    assign slot_sem[i] = sem_q;
    assign slot_stamp[i] = stamp_q;
    assign slot_data[i] = data_q;
  end

  // write issue
  logic issue;

  assign issue = waiting_q != 3'd0 && !read_grant;

  // Withhold for the next cycle. A word counts as held until the SRAM has
  // written it, including the cycle it spends in the command register, so
  // the next state does not wait for this cycle's grant, which is late. In a
  // withheld cycle no read is granted, so the head word is certain to issue:
  // the age term then looks at the word behind it, and an aged word withholds
  // the bank for one cycle only.
  logic       head_leaves;
  logic [2:0] held_count;
  logic [2:0] aged_count;
  logic [1:0] aged_slot;
  logic [4:0] head_wait;
  logic       withhold_next;

  assign head_leaves = withhold_q && waiting_q != 3'd0;
  assign held_count = waiting_q + 3'(push);
  assign aged_count = waiting_q - 3'(head_leaves);
  assign aged_slot = head_q + 2'(head_leaves);
  assign head_wait = cycle - slot_stamp[aged_slot];
  assign withhold_next = held_count >= 3'(WITHHOLD_LEVEL) || (aged_count != 3'd0 && head_wait >= 5'(MAX_WAIT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= 2'd0;
      tail_q <= 2'd0;
      waiting_q <= 3'd0;
      withhold_q <= 1'b0;
      cmd_read_q <= 1'b0;
      cmd_write_q <= 1'b0;
    end else begin
      head_q <= head_q + 2'(issue);
      tail_q <= tail_q + 2'(push);
      waiting_q <= waiting_q + 3'(push) - 3'(issue);
      withhold_q <= withhold_next;
      cmd_read_q <= read_grant;
      cmd_write_q <= issue;
    end
  end

  // command register
  always_ff @(posedge clk) begin
    if (!read_grant) begin
      cmd_row_q <= slot_row[head_q];
    end else if (read_port1) begin
      cmd_row_q <= read_row1;
    end else begin
      cmd_row_q <= read_row0;
    end
    cmd_sem_q <= slot_sem[head_q];
    write_slot_q <= head_q;
  end

  assign withhold = withhold_q;
  assign sram_enable = cmd_read_q || cmd_write_q;
  assign sram_write = cmd_write_q;
  assign sram_row = cmd_row_q;
  assign sram_write_data = slot_data[write_slot_q];
  assign written = cmd_write_q;
  assign written_sem = cmd_sem_q;

  // No overflow. The words held after an edge are those waiting before it
  // plus a push. A bank holding three is withheld, so at least two of them
  // wait and one is written in that cycle: the count stays at four or below,
  // one in the command register and at most three waiting. A push can refill
  // the command register's slot on the edge that the SRAM writes it.
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && waiting_q >= 3'(SLOTS)));

  no_read_when_withheld: assert property (@(posedge clk) disable iff (!rst_n) !(read_grant && withhold_q));

endmodule

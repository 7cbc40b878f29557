// deliberate fault: full follows the occupancy a cycle late
module rop_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit HEAD_REGISTER = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  // Entries are written in place at a one-hot write pointer, each slot behind its
  // own clock gate, so a pop clocks only the state and, with HEAD_REGISTER, the
  // head. With HEAD_REGISTER the head is a register of its own and DEPTH-1 slots
  // feed it. Without it, head_data is the slot at the read pointer.
  localparam int SLOTS = HEAD_REGISTER ? DEPTH - 1 : DEPTH;

  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] remaining;
  logic [DEPTH-1:0] write_select;
  logic [SLOTS-1:0] write_slot;
  logic [SLOTS-1:0] read_slot;
  logic [WIDTH-1:0] slot_data [SLOTS];
  logic             taken;
  logic             accepted;
  logic             slot_write;
  logic             slot_pop;
  logic             slots_empty;
  logic             state_clk;

  function automatic logic [SLOTS-1:0] rotate(logic [SLOTS-1:0] value);
    return (value << 1) | (value >> (SLOTS - 1));
  endfunction

  // occupancy, as a thermometer code
  assign remaining = pop ? (occupied >> 1) : occupied;
  assign write_select = push ? (~remaining & {remaining[DEPTH-2:0], 1'b1}) : '0;

  assign head_valid = occupied[0];
  always_ff @(posedge clk) begin
    full <= occupied[DEPTH-1];
  end

  // With no slot held after this edge both pointers return to slot 0, so a
  // lightly loaded queue keeps writing one slot, and pointers left by a scan
  // shift clear once the queue drains.
  assign slots_empty = HEAD_REGISTER ? ~(remaining[1] | write_select[1])
                                     : ~(remaining[0] | write_select[0]);

  assign taken = pop & occupied[0];
  assign accepted = |write_select;

  // state
  rop_clock_gate u_gate_state (
    .clk(clk),
    .en(push | pop | ~rst_n),
    .test_en(test_en),
    .gclk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      occupied <= '0;
      write_slot <= SLOTS'(1);
      read_slot <= SLOTS'(1);
    end else begin
      occupied <= remaining | write_select;
      if (slots_empty) begin
        write_slot <= SLOTS'(1);
        read_slot <= SLOTS'(1);
      end else begin
        if (slot_write) begin
          write_slot <= rotate(write_slot);
        end
        if (slot_pop) begin
          read_slot <= rotate(read_slot);
        end
      end
    end
  end

  // slots
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic slot_clk;
    logic [WIDTH-1:0] stored_data;

    assign slot_data[k] = stored_data;

    rop_clock_gate u_gate (
      .clk(clk),
      .en(slot_write & write_slot[k]),
      .test_en(test_en),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_data <= push_data;
    end
  end

  if (HEAD_REGISTER) begin : g_head_register
    logic             stored;
    logic             head_load;
    logic [WIDTH-1:0] head_next;
    logic             head_clk;

    // moves
    assign stored = occupied[1];
    assign head_load = (taken | ~occupied[0]) & (stored | accepted);
    assign slot_pop = head_load & stored;
    assign slot_write = accepted & ~(head_load & ~stored);

    // next head
    // Push data is one more term of the AND-OR select, rather than a second
    // multiplexer after it, which maps to about a cell less per bit.
    always_comb begin
      head_next = push_data & {WIDTH{~stored}};
      for (int k = 0; k < SLOTS; k++) begin
        head_next |= slot_data[k] & {WIDTH{read_slot[k] & stored}};
      end
    end

    // head
    rop_clock_gate u_gate_head (
      .clk(clk),
      .en(head_load),
      .test_en(test_en),
      .gclk(head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_data <= head_next;
    end

    // checks
    a_slots_follow_occupancy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      occupied[1] == (read_slot != write_slot || occupied[DEPTH-1]));
  end else begin : g_head_select
    assign slot_pop = taken;
    assign slot_write = accepted;

    // head
    always_comb begin
      head_data = '0;
      for (int k = 0; k < SLOTS; k++) begin
        head_data |= slot_data[k] & {WIDTH{read_slot[k]}};
      end
    end

    // checks
    a_slots_follow_occupancy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      occupied[0] == (read_slot != write_slot || occupied[DEPTH-1]));
  end

  a_slots_one_hot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot(write_slot) && $onehot(read_slot));

endmodule

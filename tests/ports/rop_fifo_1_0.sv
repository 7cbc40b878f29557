// release 1.0 queue (commit 3ebbf83), kept as the reference for the port trace comparison; HEAD_REGISTER is accepted and unused, so that the current bank instantiates it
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

  // Entries shift toward entry 0 on a pop, so the head is read straight from
  // a flop and no read multiplexer sits in front of the consumer's decision.
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] remaining;
  logic [DEPTH-1:0] write_select;
  logic [WIDTH-1:0] entry [DEPTH];
  logic             state_clk;

  assign remaining = pop ? (occupied >> 1) : occupied;
  assign write_select = push ? (~remaining & {remaining[DEPTH-2:0], 1'b1}) : '0;

  assign head_valid = occupied[0];
  assign head_data = entry[0];
  assign full = occupied[DEPTH-1];

  // occupancy
  rop_clock_gate u_gate_state (
    .clk(clk),
    .en(push | pop | ~rst_n),
    .test_en(test_en),
    .gclk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= remaining | write_select;
    end
  end

  // entries
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;
    logic shift_in;
    logic [WIDTH-1:0] next_data;
    logic [WIDTH-1:0] stored;

    assign entry[k] = stored;

    if (k < DEPTH - 1) begin : g_shift
      assign shift_in = pop & occupied[k+1];
      assign next_data = write_select[k] ? push_data : entry[k+1];
    end else begin : g_last
      assign shift_in = 1'b0;
      assign next_data = push_data;
    end

    rop_clock_gate u_gate (
      .clk(clk),
      .en(write_select[k] | shift_in),
      .test_en(test_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= next_data;
    end
  end

endmodule

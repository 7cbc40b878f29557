module tb_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 174,
  parameter bit HEAD_REGISTER = 1
);

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_en = 1'b0;
  logic push = 1'b0;
  logic [WIDTH-1:0] push_data = '0;
  logic pop = 1'b0;
  logic head_valid;
  logic [WIDTH-1:0] head_data;
  logic full;

  rop_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH),
    .HEAD_REGISTER(HEAD_REGISTER)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .push(push),
    .push_data(push_data),
    .pop(pop),
    .head_valid(head_valid),
    .head_data(head_data),
    .full(full)
  );

  always #5 clk = ~clk;

  // reference queue
  logic [WIDTH-1:0] entries[$];
  logic [WIDTH-1:0] last_left;
  bit last_left_known = 1'b0;

  // run settings
  int unsigned seed = 1;
  int cycles = 10000;
  int cycle = 0;
  int mismatches = 0;
  int first_mismatch = -1;
  int unsigned sequence_number = 0;
  logic seen_valid;
  logic seen_full;
  logic [WIDTH-1:0] seen_data;

  // traffic
  typedef enum {RANDOM, FILL, DRAIN, BUSY, RESET, SCAN, FLUSH} mode_t;
  mode_t mode = RANDOM;
  int mode_left = 0;
  int next_scan = 0;
  int scan_phases = 0;
  int push_percent = 50;
  int pop_percent = 50;

  // coverage of the cases the queue must handle
  int full_cycles = 0;
  int empty_cycles = 0;
  int both_at_empty = 0;
  int both_in_middle = 0;
  int both_at_full = 0;
  int pops_at_empty = 0;
  int drops_at_full = 0;
  int short_resets = 0;
  int long_resets = 0;
  int held_checks = 0;
  int data_checks = 0;
  int scan_cycles = 0;
  int flush_cycles = 0;
  int shifted_states = 0;
  int flushed_states = 0;
  bit state_shifted = 1'b0;

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic logic [WIDTH-1:0] next_data();
    logic [WIDTH+31:0] bits;
    for (int i = 0; i < (WIDTH + 31) / 32; i++)
      bits[i*32 +: 32] = $urandom;
    sequence_number++;
    // low bits count up, so that neighbouring entries always differ
    for (int i = 0; i < WIDTH && i < 16; i++)
      bits[i] = sequence_number[i];
    return bits[WIDTH-1:0];
  endfunction

  function automatic void mismatch(string name, logic [WIDTH-1:0] expected, logic [WIDTH-1:0] actual);
    mismatches++;
    if (first_mismatch < 0)
      first_mismatch = cycle;
    if (mismatches <= 5)
      $display("mismatch at cycle %0d: %s expected %0h, actual %0h (held %0d)",
               cycle, name, expected, actual, entries.size());
  endfunction

  // outputs against the model, between clock edges
  function automatic void compare();
    logic expected_valid;
    logic expected_full;
    expected_valid = entries.size() > 0;
    expected_full = entries.size() == DEPTH;
    if (head_valid !== expected_valid)
      mismatch("head_valid", WIDTH'(expected_valid), WIDTH'(head_valid));
    if (full !== expected_full)
      mismatch("full", WIDTH'(expected_full), WIDTH'(full));
    if (expected_valid) begin
      data_checks++;
      if (head_data !== entries[0])
        mismatch("head_data", entries[0], head_data);
    end else if (HEAD_REGISTER && last_left_known) begin
      held_checks++;
      if (head_data !== last_left)
        mismatch("head_data (held)", last_left, head_data);
    end
  endfunction

  // model update at a rising edge
  function automatic void step_model();
    int held;
    held = entries.size();
    if (!rst_n || mode == FLUSH) begin
      entries.delete();
      last_left_known = 1'b0;
      return;
    end
    if (push && pop && held == 0)
      both_at_empty++;
    if (push && pop && held > 0 && held < DEPTH)
      both_in_middle++;
    if (push && pop && held == DEPTH)
      both_at_full++;
    if (pop && held == 0)
      pops_at_empty++;
    if (push && !pop && held == DEPTH)
      drops_at_full++;
    if (pop && held > 0) begin
      last_left = entries.pop_front();
      last_left_known = 1'b1;
    end
    if (push && (held < DEPTH || pop))
      entries.push_back(push_data);
  endfunction

  function automatic void choose_mode();
    int pick;
    pick = $urandom % 100;
    mode_left = 10 + $urandom % 150;
    // scan phases after each quarter of the run
    if (cycle > next_scan) begin
      mode = SCAN;
      mode_left = 8 + $urandom % 8;
      next_scan += cycles / 4;
    end else if (pick < 30) begin
      mode = RANDOM;
      push_percent = $urandom % 101;
      pop_percent = $urandom % 101;
    end else if (pick < 50) begin
      mode = FILL;
      push_percent = 80 + $urandom % 21;
      pop_percent = $urandom % 25;
    end else if (pick < 70) begin
      mode = DRAIN;
      push_percent = $urandom % 25;
      pop_percent = 80 + $urandom % 21;
    end else if (pick < 88) begin
      mode = BUSY;
      push_percent = 85 + $urandom % 16;
      pop_percent = 85 + $urandom % 16;
    end else if (pick < 95) begin
      mode = RESET;
      mode_left = chance(50) ? 1 : 2 + $urandom % 5;
      if (mode_left == 1)
        short_resets++;
      else
        long_resets++;
    end else begin
      mode = RANDOM;
      push_percent = 50;
      pop_percent = 50;
    end
  endfunction

  // pointers and occupancy once the flush has emptied the queue
  function automatic void check_flushed();
    if (head_valid !== 1'b0)
      mismatch("head_valid after flush", '0, WIDTH'(head_valid));
    if (full !== 1'b0)
      mismatch("full after flush", '0, WIDTH'(full));
    if (dut.occupied !== '0)
      mismatch("occupied after flush", '0, WIDTH'(dut.occupied));
    if (dut.write_slot !== 1)
      mismatch("write_slot after flush", 1, WIDTH'(dut.write_slot));
    if (dut.read_slot !== 1)
      mismatch("read_slot after flush", 1, WIDTH'(dut.read_slot));
  endfunction

  // inputs for the next rising edge
  task automatic drive();
    int mismatches_before;

    // The flush ends on the occupancy rather than on head_valid, because a shifted
    // occupancy can have gaps and head_valid then falls before the queue is empty.
    if (mode == FLUSH && (mode_left == 0 || dut.occupied == '0)) begin
      mismatches_before = mismatches;
      check_flushed();
      $asserton(0, dut);
      flushed_states++;
      // reset a queue that did not clear, so that the rest of the run is still checked
      if (mismatches == mismatches_before) begin
        choose_mode();
      end else begin
        mode = RESET;
        mode_left = 2;
      end
    end

    if (mode_left == 0) begin
      // A shift can leave any state, so the occupancy and pointers are given random values.
      // Every other scan phase ends in a reset. The others pop with rst_n high until the
      // queue is empty, which must bring both pointers back to slot 0, and the model
      // restarts empty there because open clock gates may have rewritten the slots.
      if (mode == SCAN) begin
        dut.occupied = DEPTH'($urandom);
        dut.write_slot = $bits(dut.write_slot)'($urandom);
        dut.read_slot = $bits(dut.read_slot)'($urandom);
        shifted_states++;
        state_shifted = 1'b1;
        if (scan_phases++ % 2 == 0) begin
          // The queue's assertions fail on a shifted state while rst_n is high, and are
          // switched off until the flush ends. Verilator ignores the scope and switches
          // every assertion, which here are the queue's alone.
          $assertoff(0, dut);
          mode = FLUSH;
          mode_left = DEPTH + 1;
        end else begin
          mode = RESET;
          mode_left = 2;
          long_resets++;
        end
      end else begin
        choose_mode();
      end
    end
    mode_left--;
    rst_n = mode != RESET;
    test_en = mode == SCAN;
    push = mode != FLUSH && chance(push_percent);
    pop = mode == FLUSH || chance(pop_percent);
    push_data = push ? next_data() : {WIDTH{$urandom % 2 == 1}};
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    next_scan = cycles / 4;
    $display("queue bench: DEPTH %0d, WIDTH %0d, HEAD_REGISTER %0d, seed %0d, %0d cycles", DEPTH, WIDTH, HEAD_REGISTER, seed, cycles);

    // reset from power-up
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (mode != SCAN && mode != FLUSH)
        compare();
      if (entries.size() == DEPTH)
        full_cycles++;
      if (entries.size() == 0)
        empty_cycles++;
      if (mode == SCAN)
        scan_cycles++;
      if (mode == FLUSH)
        flush_cycles++;
      seen_valid = head_valid;
      seen_full = full;
      seen_data = head_data;
      state_shifted = 1'b0;
      drive();

      // registered outputs must not follow the new inputs ahead of the edge
      #4;
      if (mode != SCAN && !state_shifted) begin
        if (head_valid !== seen_valid)
          mismatch("head_valid between edges", WIDTH'(seen_valid), WIDTH'(head_valid));
        if (full !== seen_full)
          mismatch("full between edges", WIDTH'(seen_full), WIDTH'(full));
        if (head_data !== seen_data)
          mismatch("head_data between edges", seen_data, head_data);
      end
      @(posedge clk);
      step_model();
    end

    $display("cycles %0d: full %0d, empty %0d, head compared %0d, held head compared %0d",
             cycles, full_cycles, empty_cycles, data_checks, held_checks);
    $display("push with pop: at empty %0d, in between %0d, at full %0d",
             both_at_empty, both_in_middle, both_at_full);
    $display("pops at empty %0d, pushes dropped at full %0d, resets of one cycle %0d, of several %0d",
             pops_at_empty, drops_at_full, short_resets, long_resets);
    $display("unchecked cycles with test_en high %0d, flushing a shifted state %0d", scan_cycles, flush_cycles);
    $display("shifted states %0d, of which flushed without a reset %0d", shifted_states, flushed_states);

    // a case the run never reached is a failure too
    if (full_cycles == 0 || empty_cycles == 0 || both_at_empty == 0 || both_in_middle == 0 ||
        both_at_full == 0 || pops_at_empty == 0 || drops_at_full == 0 || short_resets == 0 ||
        long_resets == 0 || (HEAD_REGISTER && held_checks == 0) || flushed_states == 0 ||
        shifted_states == flushed_states) begin
      $display("queue bench: FAIL (a required case was not reached)");
      $fatal(1);
    end
    if (mismatches > 0) begin
      $display("queue bench: FAIL (%0d mismatches, first at cycle %0d)", mismatches, first_mismatch);
      $fatal(1);
    end
    $display("queue bench: PASS");
    $finish;
  end

endmodule

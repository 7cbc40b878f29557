`timescale 1ns / 1ps

module tb_bank;
  import rop_pkg::*;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   req_valid = 1'b0;
  logic [LINE_W-1:0]      req_line = '0;
  logic [SLOT_W-1:0]      req_slot = '0;
  logic [LINE_BITS-1:0]   req_color = '0;
  logic [3:0]             req_coverage = '0;
  logic                   req_credit;
  logic                   beat_valid;
  logic                   beat_ready = 1'b0;
  logic [BEAT_ADDR_W-1:0] beat_addr;
  logic [BEAT_BITS-1:0]   beat_data;
  logic [BEAT_BYTES-1:0]  beat_byte_en;
  logic                   flush = 1'b0;
  logic                   idle;

  always #5 clk = ~clk;

  rop_bank #(
    .ROWS(4)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(1'b0),
    .req_valid(req_valid),
    .req_line(req_line),
    .req_slot(req_slot),
    .req_color(req_color),
    .req_coverage(req_coverage),
    .req_credit(req_credit),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_addr(beat_addr),
    .beat_data(beat_data),
    .beat_byte_en(beat_byte_en),
    .flush(flush),
    .idle(idle)
  );

  // memory images by byte address
  byte unsigned expected [longint unsigned];
  byte unsigned written [longint unsigned];

  int sent = 0;
  int returned = 0;
  int beats = 0;
  int errors = 0;
  int ready_percent = 100;
  int gap_percent = 0;
  logic held_valid = 1'b0;
  logic [BEAT_ADDR_W-1:0] held_addr;
  logic [BEAT_BITS-1:0] held_data;
  logic [BEAT_BYTES-1:0] held_byte_en;

  // credits and beats, sampled at the edge
  always @(posedge clk) begin
    if (rst_n) begin
      if (req_credit === 1'b1) begin
        returned++;
      end
      if ($isunknown(beat_valid) || $isunknown(idle) || $isunknown(req_credit)) begin
        $error("control output unknown");
        errors++;
      end
      if (held_valid && (beat_valid !== 1'b1 || beat_addr !== held_addr || beat_data !== held_data || beat_byte_en !== held_byte_en)) begin
        $error("beat changed before its transfer");
        errors++;
      end
      if (beat_valid === 1'b1) begin
        if (beat_byte_en == '0) begin
          $error("beat %h with no enabled byte", beat_addr);
          errors++;
        end
        if (beat_ready) begin
          beats++;
          for (int i = 0; i < BEAT_BYTES; i++) begin
            if (beat_byte_en[i]) begin
              if ($isunknown(beat_data[8*i +: 8])) begin
                $error("beat %h byte %0d unknown", beat_addr, i);
                errors++;
              end
              written[{29'd0, beat_addr, 5'd0} + longint'(i)] = beat_data[8*i +: 8];
            end
          end
        end
      end
      held_valid <= (beat_valid === 1'b1) && !beat_ready;
      held_addr <= beat_addr;
      held_data <= beat_data;
      held_byte_en <= beat_byte_en;
    end
  end

  always @(negedge clk) begin
    beat_ready <= ($urandom_range(99) < ready_percent);
  end

  function automatic logic [TILE_W-1:0] tile_at(input logic [SLOT_W-1:0] slot, input int tag);
    logic [23:0] upper;
    logic [4:0] middle;
    upper = 24'(tag * 24'h9e37 + 24'h1234);
    middle = 5'(tag);
    return {upper, middle, middle ^ slot};
  endfunction

  task automatic send(input logic [TILE_W-1:0] tile, input logic [1:0] quad, input logic [3:0] coverage);
    logic [LINE_BITS-1:0] color;
    logic [LINE_W-1:0] line;
    for (int w = 0; w < LINE_BITS / 32; w++) begin
      color[32*w +: 32] = $urandom;
    end
    line = {tile, quad};
    while ($urandom_range(99) < gap_percent) begin
      @(negedge clk);
      req_valid = 1'b0;
    end
    while (sent - returned >= BANK_FIFO_DEPTH) begin
      @(negedge clk);
      req_valid = 1'b0;
    end
    req_valid = 1'b1;
    req_line = line;
    req_slot = tile[4:0] ^ tile[9:5];
    req_color = color;
    req_coverage = coverage;
    sent++;
    for (int p = 0; p < 4; p++) begin
      if (coverage[p]) begin
        for (int b = 0; b < 4; b++) begin
          expected[{24'd0, line, 4'd0} + longint'(4 * p + b)] = color[32 * p + 8 * b +: 8];
        end
      end
    end
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic flush_and_check(input string name);
    int waited;
    int mismatches;
    @(negedge clk);
    flush = 1'b1;
    repeat (3) @(negedge clk);
    waited = 0;
    while (!idle) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) begin
        $fatal(1, "%s: bank not idle after flush", name);
      end
    end
    flush = 1'b0;
    mismatches = 0;
    foreach (expected[k]) begin
      if (!written.exists(k) || written[k] !== expected[k]) begin
        if (mismatches < 8) begin
          $error("%s: byte %h expected %h got %h", name, k, expected[k], written.exists(k) ? written[k] : 8'hxx);
        end
        mismatches++;
      end
    end
    foreach (written[k]) begin
      if (!expected.exists(k)) begin
        $error("%s: byte %h written but never covered", name, k);
        mismatches++;
      end
    end
    errors += mismatches;
    $display("%s: %0d requests, %0d beats, %0d bytes, %0d mismatches, flush took %0d cycles", name, sent, beats, expected.num(), mismatches, waited + 3);
  endtask

  // stimulus
  initial begin
    logic [TILE_W-1:0] tile;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // overdraw on a few tiles that share slots
    gap_percent = 30;
    ready_percent = 80;
    for (int n = 0; n < 1500; n++) begin
      send(tile_at(5'($urandom_range(2)), $urandom_range(3)), 2'($urandom), 4'($urandom_range(15, 1)));
    end
    flush_and_check("overdraw");

    // whole tiles arriving quad by quad, then partial overdraw of them
    gap_percent = 0;
    ready_percent = 100;
    for (int t = 0; t < 40; t++) begin
      for (int q = 0; q < 4; q++) begin
        send(tile_at(5'(t), t / 32 + 8), 2'(q), 4'hf);
      end
    end
    for (int t = 0; t < 40; t++) begin
      send(tile_at(5'(t), t / 32 + 8), 2'($urandom), 4'($urandom_range(14, 1)));
    end
    flush_and_check("tiles");

    // stored full quad overdrawn by a partial one, stale row data behind it
    tile = tile_at(5'd7, 20);
    send(tile, 2'd1, 4'hf);
    for (int q = 0; q < 4; q++) begin
      send(tile_at(5'd9, 21), 2'(q), 4'b1100);
    end
    send(tile, 2'd1, 4'b0011);
    for (int q = 0; q < 4; q++) begin
      send(tile_at(5'd11, 22), 2'(q), 4'b0101);
    end
    flush_and_check("partial overdraw");

    // overdraw of a completing tile at growing distances
    for (int gap = 0; gap < 6; gap++) begin
      tile = tile_at(5'd3, 30 + gap);
      for (int q = 0; q < 4; q++) begin
        send(tile, 2'(q), 4'hf);
      end
      repeat (gap) @(negedge clk);
      send(tile, 2'd0, 4'b1001);
      for (int q = 0; q < 4; q++) begin
        send(tile_at(5'd4, 30 + gap), 2'(q), 4'hf);
      end
    end
    flush_and_check("completion spacing");

    // slot conflicts under link backpressure, flushed mid-stream
    gap_percent = 10;
    ready_percent = 15;
    for (int n = 0; n < 400; n++) begin
      send(tile_at(5'($urandom_range(1)), $urandom_range(5)), 2'($urandom), 4'($urandom_range(15, 1)));
    end
    flush_and_check("backpressure");

    ready_percent = 90;
    gap_percent = 0;
    for (int n = 0; n < 1500; n++) begin
      send(tile_at(5'($urandom_range(31)), $urandom_range(1)), 2'($urandom), ($urandom_range(3) == 0) ? 4'($urandom_range(14, 1)) : 4'hf);
    end
    flush_and_check("streaming");

    flush_and_check("empty flush");

    if (errors != 0) begin
      $fatal(1, "tb_bank: %0d errors", errors);
    end
    $display("tb_bank: no model mismatches");
    $finish;
  end

endmodule

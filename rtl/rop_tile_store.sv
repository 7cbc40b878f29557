module rop_tile_store
  import rop_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,
  input  logic                   evict_valid,
  input  logic [TAG_W-1:0]       evict_tag,
  input  logic [SLOT_W-1:0]      evict_slot,
  input  logic [1:0]             evict_quad,
  input  logic [LINE_BITS-1:0]   evict_color,
  input  logic [3:0]             evict_pixels,
  output logic                   evict_pop,
  input  logic                   drain_all,
  output logic                   empty,
  output logic                   beat_valid,
  input  logic                   beat_ready,
  output logic [BEAT_ADDR_W-1:0] beat_addr,
  output logic [BEAT_BITS-1:0]   beat_data,
  output logic [BEAT_BYTES-1:0]  beat_byte_en
);

  localparam int COVER_W = 16;
  localparam int ENTRY_W = 1 + TAG_W + COVER_W;
  localparam int ADDR_W = SLOT_W + 2;

  // queue head
  logic [ADDR_W-1:0] head_addr;
  logic              head_slot_valid;
  logic              head_draining;

  assign head_addr = {evict_slot, evict_quad};

  // slot flags
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_draining;
  logic [SLOTS-1:0] set_valid;
  logic [SLOTS-1:0] set_draining;
  logic [SLOTS-1:0] clear_slot;

  assign head_slot_valid = slot_valid[evict_slot];
  assign head_draining = slot_draining[evict_slot];

  // pipeline stages
  logic                 p2_valid;
  logic                 p3_valid;
  logic                 p4_valid;
  logic [ADDR_W-1:0]    p3_addr;
  logic [TAG_W-1:0]     p3_tag;
  logic [LINE_BITS-1:0] p3_color;
  logic [3:0]           p3_pixels;
  logic [LINE_BITS-1:0] p3_stored;
  logic [COVER_W-1:0]   p3_coverage;
  logic [ADDR_W-1:0]    p4_addr;
  logic [TAG_W-1:0]     p4_tag;
  logic [LINE_BITS-1:0] p4_line;
  logic [COVER_W-1:0]   p4_coverage;
  logic [LINE_BITS-1:0] merged_line;

  // drain and beat buffer
  logic                 drain_active;
  logic                 drain_read;
  logic                 drain_tag_read;
  logic                 drain_start;
  logic                 drain_last;
  logic [SLOT_W-1:0]    drain_slot;
  logic [SLOT_W-1:0]    drain_pick;
  logic [1:0]           drain_index;
  logic [SLOTS-1:0]     in_flight;
  logic [SLOTS-1:0]     candidates;
  logic                 land_valid;
  logic [1:0]           land_index;
  logic                 land_first;
  logic                 land_second;
  logic                 beat_free;
  logic                 transfer;
  logic                 beat_half;
  logic [COVER_W-1:0]   tile_coverage;
  logic [TILE_W-1:0]    tile_address;
  logic [LINE_BITS-1:0] beat_line0;
  logic [LINE_BITS-1:0] beat_line1;
  logic [7:0]           half_coverage;
  logic [7:0]           beat_coverage;

  // macro ports
  logic                 tag_clk;
  logic                 line_clk;
  logic                 tag_ce;
  logic                 tag_we;
  logic [SLOT_W-1:0]    tag_addr;
  logic [ENTRY_W-1:0]   tag_wdata;
  logic [ENTRY_W-1:0]   tag_rdata;
  logic                 line_ce;
  logic                 line_we;
  logic [ADDR_W-1:0]    line_addr;
  logic [LINE_BITS-1:0] line_rdata;

  // t+2 decision
  logic                 issue;
  logic                 entry_bypass;
  logic [TAG_W-1:0]     stored_tag;
  logic [COVER_W-1:0]   stored_coverage;
  logic [COVER_W-1:0]   line_coverage;
  logic [COVER_W-1:0]   new_coverage;
  logic                 tag_match;
  logic                 accept;
  logic                 conflict;
  logic                 complete;

  // gated clocks
  logic ctrl_clk;
  logic flag_clk;
  logic p3_clk;
  logic p4_clk;
  logic tile_clk;
  logic beat_clk;
  logic line0_clk;
  logic line1_clk;

  // port priority: write, drain read, eviction read
  // The drain reads a tile as two pairs of lines, and a pair starts only when
  // the beat register is free, so an eviction can use the port in between.
  // Only the drain's first read takes the tag macro, so a full line, which
  // reads the tag alone, can issue beside the other three.
  assign beat_free = ~beat_valid & ~land_valid;
  assign drain_read = drain_active & ~p4_valid & (drain_index[0] | beat_free);
  assign drain_tag_read = drain_read & (drain_index == 2'd0);
  assign issue = evict_valid & ~p2_valid & ~p4_valid & ~head_draining
               & ~drain_tag_read & ~(drain_read & ~&evict_pixels);

  assign tag_ce = p4_valid | drain_tag_read | issue;
  assign tag_we = p4_valid;
  assign tag_addr = p4_valid ? p4_addr[ADDR_W-1:2] : (drain_tag_read ? drain_slot : evict_slot);
  assign tag_wdata = {1'b1, p4_tag, p4_coverage};

  // a full line needs no stored pixels
  assign line_ce = p4_valid | drain_read | (issue & ~&evict_pixels);
  assign line_we = p4_valid;
  assign line_addr = p4_valid ? p4_addr : (drain_read ? {drain_slot, drain_index} : head_addr);

  // Outside scan shift a macro is clocked only in a cycle that accesses it: a
  // full line reads the tag alone, and the drain's last three reads take the
  // lines alone. The macros do nothing on an edge with ce low, so the gates
  // change no data.
  rop_clock_gate u_gate_tag (
    .clk(clk),
    .en(tag_ce),
    .test_en(test_en),
    .gclk(tag_clk)
  );

  rop_clock_gate u_gate_line (
    .clk(clk),
    .en(line_ce),
    .test_en(test_en),
    .gclk(line_clk)
  );

  rop_sram_tag u_tag (
    .clk(tag_clk),
    .ce(tag_ce),
    .we(tag_we),
    .addr(tag_addr),
    .wdata(tag_wdata),
    .rdata(tag_rdata)
  );

  rop_sram_line u_line_lo (
    .clk(line_clk),
    .ce(line_ce),
    .we(line_we),
    .addr(line_addr),
    .wdata(p4_line[63:0]),
    .rdata(line_rdata[63:0])
  );

  rop_sram_line u_line_hi (
    .clk(line_clk),
    .ce(line_ce),
    .we(line_we),
    .addr(line_addr),
    .wdata(p4_line[127:64]),
    .rdata(line_rdata[127:64])
  );

  // The only write that a t+2 check can miss is the one at t+4 of the
  // eviction just ahead in the queue, so the bypass looks at stage 4 alone.
  // That eviction never holds the same line: a line leaves the rows again
  // only after another row has been evicted to make room for it. The line
  // data therefore needs no bypass, which a_line_repeat checks.
  assign entry_bypass = p4_valid & (p4_addr[ADDR_W-1:2] == evict_slot);
  assign stored_tag = entry_bypass ? p4_tag : tag_rdata[COVER_W +: TAG_W];
  assign stored_coverage = entry_bypass ? p4_coverage : tag_rdata[COVER_W-1:0];

  // tag check
  assign tag_match = stored_tag == evict_tag;
  assign line_coverage = {12'd0, evict_pixels} << {evict_quad, 2'b00};
  assign new_coverage = (head_slot_valid ? stored_coverage : '0) | line_coverage;
  assign complete = &new_coverage;
  assign accept = p2_valid & ~head_draining & (~head_slot_valid | tag_match);
  assign conflict = p2_valid & ~head_draining & head_slot_valid & ~tag_match;
  assign evict_pop = accept;

  // merge
  for (genvar p = 0; p < 4; p++) begin : g_merge
    assign merged_line[32*p +: 32] = p3_pixels[p] ? p3_color[32*p +: 32] : p3_stored[32*p +: 32];
  end

  // drain choice
  always_comb begin
    in_flight = '0;
    if (p3_valid) begin
      in_flight[p3_addr[ADDR_W-1:2]] = 1'b1;
    end
    if (p4_valid) begin
      in_flight[p4_addr[ADDR_W-1:2]] = 1'b1;
    end
  end

  // A flush drains every valid slot, but only once no eviction is queued or
  // in the pipeline, so that no eviction can meet a slot being drained.
  assign candidates = (slot_draining | ((drain_all & ~evict_valid & ~p2_valid & ~p3_valid & ~p4_valid) ? slot_valid : '0)) & ~in_flight;
  assign drain_start = ~drain_active & |candidates;
  assign drain_last = drain_read & (drain_index == 2'd3);

  always_comb begin
    drain_pick = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (candidates[s]) begin
        drain_pick = SLOT_W'(s);
      end
    end
  end

  // slot flag updates
  always_comb begin
    set_valid = '0;
    set_draining = '0;
    clear_slot = '0;
    if (accept & ~head_slot_valid) begin
      set_valid[evict_slot] = 1'b1;
    end
    if (conflict | (accept & complete)) begin
      set_draining[evict_slot] = 1'b1;
    end
    if (drain_start) begin
      set_draining[drain_pick] = 1'b1;
    end
    if (drain_last) begin
      clear_slot[drain_slot] = 1'b1;
    end
  end

  rop_clock_gate u_gate_flag (
    .clk(clk),
    .en(accept | conflict | drain_start | drain_last | ~rst_n),
    .test_en(test_en),
    .gclk(flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_draining <= '0;
    end else begin
      slot_valid <= (slot_valid | set_valid) & ~clear_slot;
      slot_draining <= (slot_draining | set_draining) & ~clear_slot;
    end
  end

  // sequencing
  assign land_first = land_valid & (land_index == 2'd0);
  assign land_second = land_valid & land_index[0];
  assign half_coverage = land_index[1] ? tile_coverage[15:8] : tile_coverage[7:0];
  assign transfer = beat_valid & beat_ready;

  rop_clock_gate u_gate_ctrl (
    .clk(clk),
    .en(1'b1),
    .test_en(test_en),
    .gclk(ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
      drain_active <= 1'b0;
      land_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      p2_valid <= issue;
      p3_valid <= accept;
      p4_valid <= p3_valid;
      drain_active <= drain_start | (drain_active & ~drain_last);
      land_valid <= drain_read;
      beat_valid <= (land_second & (|half_coverage)) | (beat_valid & ~transfer);
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (drain_start) begin
      drain_slot <= drain_pick;
      drain_index <= 2'd0;
    end else if (drain_read) begin
      drain_index <= drain_index + 2'd1;
    end
    land_index <= drain_index;
  end

  // stage 3
  rop_clock_gate u_gate_p3 (
    .clk(clk),
    .en(accept),
    .test_en(test_en),
    .gclk(p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    p3_addr <= head_addr;
    p3_tag <= evict_tag;
    p3_color <= evict_color;
    p3_pixels <= evict_pixels;
    p3_stored <= line_rdata;
    p3_coverage <= new_coverage;
  end

  // stage 4
  rop_clock_gate u_gate_p4 (
    .clk(clk),
    .en(p3_valid),
    .test_en(test_en),
    .gclk(p4_clk)
  );

  always_ff @(posedge p4_clk) begin
    p4_addr <= p3_addr;
    p4_tag <= p3_tag;
    p4_line <= merged_line;
    p4_coverage <= p3_coverage;
  end

  // tile entry, landed with line 0
  rop_clock_gate u_gate_tile (
    .clk(clk),
    .en(land_first),
    .test_en(test_en),
    .gclk(tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile_coverage <= tag_rdata[COVER_W-1:0];
    tile_address <= {tag_rdata[COVER_W +: TAG_W], drain_slot ^ tag_rdata[COVER_W +: SLOT_W]};
  end

  // beat register, a pair of lines at a time
  rop_clock_gate u_gate_line0 (
    .clk(clk),
    .en(land_valid & ~land_index[0]),
    .test_en(test_en),
    .gclk(line0_clk)
  );

  rop_clock_gate u_gate_line1 (
    .clk(clk),
    .en(land_second),
    .test_en(test_en),
    .gclk(line1_clk)
  );

  always_ff @(posedge line0_clk) begin
    beat_line0 <= line_rdata;
  end

  always_ff @(posedge line1_clk) begin
    beat_line1 <= line_rdata;
  end

  // A pair with no covered pixel is read but not offered.
  rop_clock_gate u_gate_beat (
    .clk(clk),
    .en(land_second),
    .test_en(test_en),
    .gclk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_half <= land_index[1];
    beat_coverage <= half_coverage;
  end

  for (genvar i = 0; i < 8; i++) begin : g_byte_en
    assign beat_byte_en[4*i +: 4] = {4{beat_coverage[i]}};
  end

  assign beat_addr = {tile_address, beat_half};
  assign beat_data = {beat_line1, beat_line0};
  assign empty = ~p2_valid & ~p3_valid & ~p4_valid & ~|slot_valid & ~drain_active & beat_free;

  // checks
  a_uncontended_issue: assert property (@(posedge clk) disable iff (!rst_n)
    evict_valid && !p2_valid && !p4_valid && !drain_active && !head_draining |-> issue);

  // a reset in the last two cycles empties the pipeline, so it cancels the check
  a_write_at_t4: assert property (@(posedge clk) disable iff (!rst_n)
    $past(accept, 2) && $past(rst_n, 1) && $past(rst_n, 2) |-> line_ce && line_we && (line_addr == $past(head_addr, 2)));

  // t+1 line read only for a line with an invalid pixel
  a_full_line_tag_only: assert property (@(posedge clk) disable iff (!rst_n)
    issue && (&evict_pixels) && !p4_valid && !drain_read |-> !line_ce);

  a_partial_line_read: assert property (@(posedge clk) disable iff (!rst_n)
    issue && !(&evict_pixels) |-> line_ce && !line_we && (line_addr == head_addr));

  a_line_repeat: assert property (@(posedge clk) disable iff (!rst_n)
    p2_valid && p4_valid && (p4_addr == head_addr) |-> p4_tag != evict_tag);

  a_drain_no_write: assert property (@(posedge clk) disable iff (!rst_n)
    drain_active |-> !(p3_valid && (p3_addr[ADDR_W-1:2] == drain_slot))
                  && !(p4_valid && (p4_addr[ADDR_W-1:2] == drain_slot))
                  && !(accept && (evict_slot == drain_slot)));

endmodule

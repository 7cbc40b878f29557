module rop_bank
  import rop_pkg::*;
#(
  parameter int ROWS = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,
  input  logic                   req_valid,
  input  logic [LINE_W-1:0]      req_line,
  input  logic [SLOT_W-1:0]      req_slot,
  input  logic [LINE_BITS-1:0]   req_color,
  input  logic [3:0]             req_coverage,
  output logic                   req_credit,
  output logic                   beat_valid,
  input  logic                   beat_ready,
  output logic [BEAT_ADDR_W-1:0] beat_addr,
  output logic [BEAT_BITS-1:0]   beat_data,
  output logic [BEAT_BYTES-1:0]  beat_byte_en,
  input  logic                   flush,
  output logic                   idle
);

  localparam int REQUEST_W = LINE_W + SLOT_W + LINE_BITS + 4;
  localparam int EVICT_W = TAG_W + SLOT_W + 2 + LINE_BITS + 4;

  // flush request, registered at the bank
  logic flush_seen;

  // input FIFO
  logic                 fifo_valid;
  logic                 fifo_full;
  logic                 fifo_pop;
  logic [LINE_W-1:0]    head_line;
  logic [SLOT_W-1:0]    head_slot;
  logic [LINE_BITS-1:0] head_color;
  logic [3:0]           head_coverage;

  // The combine decision has room for the read select, so the FIFO has no head register.
  rop_fifo #(
    .WIDTH(REQUEST_W),
    .DEPTH(BANK_FIFO_DEPTH),
    .HEAD_REGISTER(0)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .push(req_valid),
    .push_data({req_line, req_slot, req_color, req_coverage}),
    .pop(fifo_pop),
    .head_valid(fifo_valid),
    .head_data({head_line, head_slot, head_color, head_coverage}),
    .full(fifo_full)
  );

  // combine rows
  logic                 rows_empty;
  logic                 queue_full;
  logic                 evict_push;
  logic [TAG_W-1:0]     push_tag;
  logic [SLOT_W-1:0]    push_slot;
  logic [1:0]           push_quad;
  logic [LINE_BITS-1:0] push_color;
  logic [3:0]           push_pixels;

  rop_combine #(
    .ROWS(ROWS)
  ) u_combine (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .req_valid(fifo_valid),
    .req_line(head_line),
    .req_slot(head_slot),
    .req_color(head_color),
    .req_coverage(head_coverage),
    .req_pop(fifo_pop),
    .flush(flush_seen),
    .rows_empty(rows_empty),
    .evict_full(queue_full),
    .evict_push(evict_push),
    .evict_tag(push_tag),
    .evict_slot(push_slot),
    .evict_quad(push_quad),
    .evict_color(push_color),
    .evict_pixels(push_pixels)
  );

  // eviction queue
  logic                 queue_valid;
  logic                 queue_pop;
  logic [TAG_W-1:0]     evict_tag;
  logic [SLOT_W-1:0]    evict_slot;
  logic [1:0]           evict_quad;
  logic [LINE_BITS-1:0] evict_color;
  logic [3:0]           evict_pixels;

  rop_fifo #(
    .WIDTH(EVICT_W),
    .DEPTH(EVICT_QUEUE_DEPTH),
    .HEAD_REGISTER(1)
  ) u_evict_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .push(evict_push),
    .push_data({push_tag, push_slot, push_quad, push_color, push_pixels}),
    .pop(queue_pop),
    .head_valid(queue_valid),
    .head_data({evict_tag, evict_slot, evict_quad, evict_color, evict_pixels}),
    .full(queue_full)
  );

  // tile store and drain
  logic store_empty;

  rop_tile_store u_tile_store (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .evict_valid(queue_valid),
    .evict_tag(evict_tag),
    .evict_slot(evict_slot),
    .evict_quad(evict_quad),
    .evict_color(evict_color),
    .evict_pixels(evict_pixels),
    .evict_pop(queue_pop),
    .drain_all(flush_seen & ~fifo_valid & rows_empty),
    .empty(store_empty),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_addr(beat_addr),
    .beat_data(beat_data),
    .beat_byte_en(beat_byte_en)
  );

  // credit and idle
  logic ctrl_clk;

  rop_clock_gate u_gate_ctrl (
    .clk(clk),
    .en(1'b1),
    .test_en(test_en),
    .gclk(ctrl_clk)
  );

  // A request entering the FIFO this cycle keeps idle low, so idle never
  // runs ahead of the crossbar's last send. The flush level comes from across
  // the die and is registered here. The extra cycle is harmless because a
  // bank that holds data already shows busy.
  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      req_credit <= 1'b0;
      flush_seen <= 1'b0;
      idle <= 1'b1;
    end else begin
      req_credit <= fifo_pop;
      flush_seen <= flush;
      idle <= ~req_valid & ~fifo_valid & rows_empty & ~queue_valid & store_empty;
    end
  end

  // checks
  a_fifo_credit: assert property (@(posedge clk) disable iff (!rst_n)
    req_valid |-> !fifo_full || fifo_pop);

endmodule

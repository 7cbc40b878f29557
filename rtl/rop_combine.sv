module rop_combine
  import rop_pkg::*;
#(
  parameter int ROWS = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,
  input  logic                 req_valid,
  input  logic [LINE_W-1:0]    req_line,
  input  logic [SLOT_W-1:0]    req_slot,
  input  logic [LINE_BITS-1:0] req_color,
  input  logic [3:0]           req_coverage,
  output logic                 req_pop,
  input  logic                 flush,
  output logic                 rows_empty,
  input  logic                 evict_full,
  output logic                 evict_push,
  output logic [TAG_W-1:0]     evict_tag,
  output logic [SLOT_W-1:0]    evict_slot,
  output logic [1:0]           evict_quad,
  output logic [LINE_BITS-1:0] evict_color,
  output logic [3:0]           evict_pixels
);

  logic [3:0]           row_pixels [ROWS];
  logic [LINE_W-1:0]    row_line [ROWS];
  logic [SLOT_W-1:0]    row_slot [ROWS];
  logic [LINE_BITS-1:0] row_color [ROWS];

  // first[i][j] and below[i][j] are kept for i < j only
  logic [ROWS-1:0] first [ROWS];
  logic [ROWS-1:0] below [ROWS];

  logic [ROWS-1:0] busy;
  logic [ROWS-1:0] hit;
  logic [ROWS-1:0] req_below;
  logic [ROWS-1:0] lowest_free;
  logic [ROWS-1:0] lowest_busy;
  logic [ROWS-1:0] victim;
  logic [ROWS-1:0] target;
  logic [ROWS-1:0] write;
  logic [ROWS-1:0] clear;
  logic [ROWS-1:0] evict_select;
  logic            any_hit;
  logic            all_busy;
  logic            flush_evict;

  function automatic logic [2:0] pixel_count(input logic [3:0] pixels);
    return {2'b00, pixels[0]} + {2'b00, pixels[1]} + {2'b00, pixels[2]} + {2'b00, pixels[3]};
  endfunction

  // a row goes before another with more valid pixels, or with as many and a lower line
  function automatic logic goes_first(input logic [3:0] pixels, input logic [3:0] other, input logic lower);
    return (pixel_count(pixels) > pixel_count(other)) || ((pixel_count(pixels) == pixel_count(other)) && lower);
  endfunction

  // hit compare
  for (genvar i = 0; i < ROWS; i++) begin : g_compare
    assign busy[i] = |row_pixels[i];
    assign hit[i] = busy[i] && (row_line[i] == req_line);
    assign req_below[i] = req_line < row_line[i];
  end

  assign any_hit = |hit;
  assign all_busy = &busy;
  assign rows_empty = ~|busy;

  // victim from the registered pairwise order
  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      victim[i] = 1'b1;
      for (int j = 0; j < ROWS; j++) begin
        if (j > i) begin
          victim[i] = victim[i] & first[i][j];
        end else if (j < i) begin
          victim[i] = victim[i] & ~first[j][i];
        end
      end
    end
  end

  // lowest free and lowest busy rows
  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      lowest_free[i] = ~busy[i];
      lowest_busy[i] = busy[i];
      for (int j = 0; j < i; j++) begin
        lowest_free[i] = lowest_free[i] & busy[j];
        lowest_busy[i] = lowest_busy[i] & ~busy[j];
      end
    end
  end

  // decision
  assign target = all_busy ? victim : lowest_free;
  assign req_pop = req_valid & (any_hit | ~all_busy | ~evict_full);
  assign write = req_pop ? (hit | (any_hit ? '0 : target)) : '0;

  // Rows are flushed only once the input FIFO is empty, so a flush eviction
  // never meets a request in the same cycle.
  assign flush_evict = flush & ~req_valid & ~rows_empty & ~evict_full;
  assign clear = flush_evict ? lowest_busy : '0;

  // eviction
  assign evict_push = (req_valid & ~any_hit & all_busy & ~evict_full) | flush_evict;
  assign evict_select = req_valid ? victim : lowest_busy;

  // the tile store takes the line as tag, slot and quad
  always_comb begin
    evict_tag = '0;
    evict_slot = '0;
    evict_quad = '0;
    evict_color = '0;
    evict_pixels = '0;
    for (int i = 0; i < ROWS; i++) begin
      if (evict_select[i]) begin
        evict_tag = evict_tag | row_line[i][LINE_W-1 -: TAG_W];
        evict_quad = evict_quad | row_line[i][1:0];
        evict_slot = evict_slot | row_slot[i];
        evict_color = evict_color | row_color[i];
        evict_pixels = evict_pixels | row_pixels[i];
      end
    end
  end

  // rows
  for (genvar i = 0; i < ROWS; i++) begin : g_row
    logic row_clk;
    logic [3:0] pixels;
    logic [LINE_W-1:0] line;
    logic [SLOT_W-1:0] slot;

    assign row_pixels[i] = pixels;
    assign row_line[i] = line;
    assign row_slot[i] = slot;

    rop_clock_gate u_gate_row (
      .clk(clk),
      .en(write[i] | clear[i] | ~rst_n),
      .test_en(test_en),
      .gclk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!rst_n || clear[i]) begin
        pixels <= '0;
      end else if (hit[i]) begin
        pixels <= pixels | req_coverage;
      end else begin
        pixels <= req_coverage;
      end
    end

    // a hit rewrites the same line address
    always_ff @(posedge row_clk) begin
      line <= req_line;
      slot <= req_slot;
    end

    // pixel data
    for (genvar p = 0; p < 4; p++) begin : g_pixel
      logic pixel_clk;
      logic [31:0] color;

      assign row_color[i][32*p +: 32] = color;

      rop_clock_gate u_gate_pixel (
        .clk(clk),
        .en(write[i] & req_coverage[p]),
        .test_en(test_en),
        .gclk(pixel_clk)
      );

      always_ff @(posedge pixel_clk) begin
        color <= req_color[32*p +: 32];
      end
    end
  end

  // Pairwise order. Each pair is rewritten when either of its rows is
  // written, both outcomes prepared ahead of the hit compare.
  for (genvar i = 0; i < ROWS; i++) begin : g_order_row
    for (genvar j = 0; j <= i; j++) begin : g_unused
      assign first[i][j] = 1'b0;
      assign below[i][j] = 1'b0;
    end

    for (genvar j = i + 1; j < ROWS; j++) begin : g_order
      logic order_clk;
      logic first_reg;
      logic below_reg;
      logic first_by_i;
      logic first_by_j;
      logic below_by_i;
      logic below_by_j;

      assign first[i][j] = first_reg;
      assign below[i][j] = below_reg;

      assign below_by_i = hit[i] ? below[i][j] : req_below[j];
      assign below_by_j = hit[j] ? below[i][j] : ~req_below[i];
      assign first_by_i = hit[i] ? goes_first(row_pixels[i] | req_coverage, row_pixels[j], below[i][j])
                                 : goes_first(req_coverage, row_pixels[j], req_below[j]);
      assign first_by_j = hit[j] ? ~goes_first(row_pixels[j] | req_coverage, row_pixels[i], ~below[i][j])
                                 : ~goes_first(req_coverage, row_pixels[i], req_below[i]);

      rop_clock_gate u_gate_order (
        .clk(clk),
        .en(write[i] | write[j]),
        .test_en(test_en),
        .gclk(order_clk)
      );

      always_ff @(posedge order_clk) begin
        first_reg <= write[i] ? first_by_i : first_by_j;
        below_reg <= write[i] ? below_by_i : below_by_j;
      end
    end
  end

  // checks
  a_one_victim: assert property (@(posedge clk) disable iff (!rst_n)
    all_busy |-> $onehot(victim));

endmodule

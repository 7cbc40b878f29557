module rop_quad_in
  import rop_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               block,
  input  logic               quad_valid,
  output logic               quad_ready,
  input  logic [LINE_BITS-1:0] quad_color,
  input  logic [3:0]         quad_coverage,
  input  logic [COORD_W-1:0] quad_x,
  input  logic [COORD_W-1:0] quad_y,
  input  logic [LAYERS-1:0]  quad_layer_mask,
  output logic               head_valid,
  input  logic               head_pop,
  output quad_t              head,
  output logic               accepted,
  output logic               idle
);

  quad_t quad;
  logic count_clk;
  logic awake;

  assign quad.color = quad_color;
  assign quad.coverage = quad_coverage;
  assign quad.x = quad_x;
  assign quad.y = quad_y;
  assign quad.layer_mask = quad_layer_mask;

  rop_skid_buffer #(
    .WIDTH(QUAD_W)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .hold(block || !awake),
    .in_valid(quad_valid),
    .in_ready(quad_ready),
    .in_data(quad),
    .out_valid(head_valid),
    .out_ready(head_pop),
    .out_data(head)
  );

  // accepted quads, and one more cycle of reset on quad_ready
  rop_clock_gate u_count_gate (
    .clk(clk),
    .en(1'b1),
    .test_en(test_en),
    .gclk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      awake <= 1'b0;
      accepted <= 1'b0;
    end else begin
      awake <= 1'b1;
      accepted <= quad_valid & quad_ready;
    end
  end

  assign idle = !head_valid;

endmodule

module rop_replicator
  import rop_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,
  input  logic                 head_valid,
  output logic                 head_pop,
  input  quad_t                head,
  input  logic                 lane_credit,
  output logic                 payload_write,
  output logic [LINE_BITS-1:0] payload_color,
  output logic [3:0]           payload_coverage,
  output logic [LANES-1:0]     issue_valid,
  output logic [LANES-1:0][2:0] issue_layer,
  output logic [COORD_W-1:0]   issue_x,
  output logic [COORD_W-1:0]   issue_y,
  output logic                 idle
);

  logic control_clk;
  logic issue_clk;
  logic [LAYERS-1:0] issued;
  logic [LAYERS-1:0] remaining;
  logic [LAYERS-1:0] first_mask;
  logic [LAYERS-1:0] second_mask;
  logic [2:0] first_layer;
  logic [2:0] second_layer;
  logic [LANE_CREDIT_W-1:0] free_entries;
  logic empty_quad;
  logic last;
  logic issue;

  // lowest two layers still to issue
  assign remaining = head.layer_mask & ~issued;
  assign first_mask = remaining & (~remaining + 1'b1);
  assign second_mask = (remaining & ~first_mask) & (~(remaining & ~first_mask) + 1'b1);
  assign last = (remaining & ~first_mask & ~second_mask) == '0;

  always_comb begin
    first_layer = 3'd0;
    second_layer = 3'd0;
    for (int l = 0; l < LAYERS; l++) begin
      if (first_mask[l]) begin
        first_layer = 3'(l);
      end
      if (second_mask[l]) begin
        second_layer = 3'(l);
      end
    end
  end

  // issue and drop
  assign empty_quad = head.layer_mask == '0 || head.coverage == 4'd0;
  assign issue = head_valid && !empty_quad && free_entries != '0;
  assign head_pop = head_valid && (empty_quad || (issue && last));

  assign payload_write = issue;
  assign payload_color = head.color;
  assign payload_coverage = head.coverage;

  rop_clock_gate u_control_gate (
    .clk(clk),
    .en(1'b1),
    .test_en(test_en),
    .gclk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      issued <= '0;
      free_entries <= LANE_CREDIT_W'(LANE_QUEUE_DEPTH);
      issue_valid <= '0;
    end else begin
      if (head_pop) begin
        issued <= '0;
      end else if (issue) begin
        issued <= issued | first_mask | second_mask;
      end
      free_entries <= free_entries - LANE_CREDIT_W'(issue) + LANE_CREDIT_W'(lane_credit);
      issue_valid[0] <= issue;
      issue_valid[1] <= issue && second_mask != '0;
    end
  end

  // issue register
  rop_clock_gate u_issue_gate (
    .clk(clk),
    .en(issue),
    .test_en(test_en),
    .gclk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_layer[0] <= first_layer;
    issue_layer[1] <= second_layer;
    issue_x <= head.x;
    issue_y <= head.y;
  end

  assign idle = issue_valid == '0;

  credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) free_entries <= LANE_CREDIT_W'(LANE_QUEUE_DEPTH));

endmodule

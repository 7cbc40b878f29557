// Every request leaves as one beat holding only its own quad, so the front end can
// be checked without the combine rows.
module rop_bank
  import rop_pkg::*;
#(
  parameter int ROWS = 4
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

  logic [LINE_W-1:0] fifo_line [$];
  logic [LINE_BITS-1:0] fifo_color [$];
  logic [3:0] fifo_coverage [$];
  logic [LINE_W-1:0] line;
  logic [3:0] coverage;
  logic [LINE_BITS-1:0] color;
  bit pop;
  logic gated_clk;

  // same gate level as the design's registers, so that every register sees one clock edge
  rop_clock_gate u_gate (
    .clk(clk),
    .en(1'b1),
    .test_en(test_en),
    .gclk(gated_clk)
  );

  always @(posedge gated_clk) begin
    req_credit <= 1'b0;
    if (!rst_n) begin
      fifo_line.delete();
      fifo_color.delete();
      fifo_coverage.delete();
      beat_valid <= 1'b0;
      idle <= 1'b1;
    end else begin
      pop = fifo_line.size() != 0 && (!beat_valid || beat_ready);
      if (beat_valid && beat_ready) begin
        beat_valid <= 1'b0;
      end
      if (pop) begin
        line = fifo_line.pop_front();
        coverage = fifo_coverage.pop_front();
        color = fifo_color.pop_front();
        beat_valid <= 1'b1;
        beat_addr <= line[LINE_W-1:1];
        beat_data <= line[0] ? {color, 128'd0} : {128'd0, color};
        for (int p = 0; p < 8; p++) begin
          beat_byte_en[4*p +: 4] <= (p / 4 == int'(line[0]) && coverage[p % 4]) ? 4'hf : 4'h0;
        end
        req_credit <= 1'b1;
      end
      if (req_valid) begin
        if (fifo_line.size() >= BANK_FIFO_DEPTH + (pop ? 1 : 0)) begin
          $error("bank FIFO overflow");
        end
        fifo_line.push_back(req_line);
        fifo_color.push_back(req_color);
        fifo_coverage.push_back(req_coverage);
        if (req_slot != (req_line[6:2] ^ req_line[11:7])) begin
          $error("slot %0d does not match line %h", req_slot, req_line);
        end
      end
      idle <= fifo_line.size() == 0 && !pop && !(beat_valid && !beat_ready);
    end
  end

endmodule

module macro_edges (
  input logic clk,
  input logic ce_in
);

  int idle = 0;
  int access = 0;

  always @(posedge clk) begin
    if (ce_in) begin
      access++;
    end else begin
      idle++;
    end
  end

  final $display("macro edges: %m idle %0d access %0d", idle, access);

endmodule

bind fakeram7_128x64 macro_edges u_edges (.clk(clk), .ce_in(ce_in));
bind fakeram_32x46 macro_edges u_edges (.clk(clk), .ce_in(ce_in));

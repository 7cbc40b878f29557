// read data stays unknown, so nothing downstream can hide behind a modelled memory
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input logic [6:0] addr_in,
  input logic we_in,
  input logic [63:0] wd_in,
  input logic clk,
  input logic ce_in
);

  assign rd_out = 'x;

endmodule

module fakeram_32x46 (
  output logic [45:0] rd_out,
  input logic [4:0] addr_in,
  input logic we_in,
  input logic [45:0] wd_in,
  input logic clk,
  input logic ce_in
);

  assign rd_out = 'x;

endmodule

module fakeram_32x46 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [4:0]  addr_in,
  input  [45:0] wd_in,
  output [45:0] rd_out
);

  reg [45:0] memory [0:31];
  reg [45:0] read_data;

  assign rd_out = read_data;

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      read_data <= memory[addr_in];
    end
  end

endmodule

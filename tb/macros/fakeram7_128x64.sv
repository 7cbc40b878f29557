package fakeram7_128x64_activity;
  int reads = 0;
endpackage

module fakeram7_128x64 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [6:0]  addr_in,
  input  [63:0] wd_in,
  output [63:0] rd_out
);

  reg [63:0] memory [0:127];
  reg [63:0] read_data;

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

  // read count over every instance
  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      fakeram7_128x64_activity::reads++;
    end
  end

endmodule

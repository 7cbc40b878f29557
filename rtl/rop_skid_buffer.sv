module rop_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             hold,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic control_clk;
  logic [1:0] entry_clk;
  logic write_pointer;
  logic read_pointer;
  logic [1:0] count;
  logic [1:0] count_next;
  logic push;
  logic pop;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign count_next = count + 2'(push) - 2'(pop);

  rop_clock_gate u_control_gate (
    .clk(clk),
    .en(1'b1),
    .test_en(test_en),
    .gclk(control_clk)
  );

  // ready is registered, so it must already count the entry that a push this cycle fills
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      count <= count_next;
      in_ready <= !hold && count_next != 2'd2;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_entry
    rop_clock_gate u_gate (
      .clk(clk),
      .en(push && write_pointer == 1'(i)),
      .test_en(test_en),
      .gclk(entry_clk[i])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk[i]) begin
      data <= in_data;
    end
  end

  assign out_valid = count != 2'd0;
  assign out_data = read_pointer ? g_entry[1].data : g_entry[0].data;

  overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(count == 2'd2 && push && !pop));

endmodule

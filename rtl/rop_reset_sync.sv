module rop_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // test bypass as kit cells: a mapped mux gains a consensus term that takes the raw pin around the synchronizer
  logic functional;

  INVx1_ASAP7_75t_R u_test_inverter (
    .A(test_mode),
    .Y(functional)
  );

  AO22x1_ASAP7_75t_R u_test_bypass (
    .A1(test_mode),
    .A2(rst_in_n),
    .B1(functional),
    .B2(stage2),
    .Y(rst_out_n)
  );

endmodule

`timescale 1ns/1ps

module tb_reset_x;

  localparam realtime CLK_PERIOD = 0.943ns;
  localparam realtime PCLK_PERIOD = 5.0ns;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;
  localparam int CLK_OUTPUTS = 35;
  localparam int PCLK_OUTPUTS = 3;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic quad_ready;
  logic l2_valid;
  logic [39:5] l2_addr;
  logic [255:0] l2_data;
  logic [31:0] l2_byte_en;
  logic flush_done;
  logic status_busy;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [31:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // quiet inputs throughout
  mangabey_rop dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .quad_valid(1'b0),
    .quad_ready(quad_ready),
    .quad_color(128'd0),
    .quad_coverage(4'd0),
    .quad_x(12'd0),
    .quad_y(12'd0),
    .quad_layer_mask(8'd0),
    .l2_valid(l2_valid),
    .l2_addr(l2_addr),
    .l2_data(l2_data),
    .l2_byte_en(l2_byte_en),
    .l2_credit(1'b0),
    .flush_req(1'b0),
    .flush_done(flush_done),
    .status_busy(status_busy),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out)
  );

  // control outputs by clock, chain 31 on pclk
  wire [CLK_OUTPUTS-1:0] clk_outputs = {scan_out[30:0], status_busy, flush_done, l2_valid, quad_ready};
  wire [PCLK_OUTPUTS-1:0] pclk_outputs = {scan_out[31], apb_pslverr, apb_pready};

  string clk_names[CLK_OUTPUTS];
  string pclk_names[PCLK_OUTPUTS];
  int clk_unknown[CLK_OUTPUTS];
  int pclk_unknown[PCLK_OUTPUTS];
  realtime clk_first[CLK_OUTPUTS];
  realtime pclk_first[PCLK_OUTPUTS];

  initial begin
    clk_names[0] = "quad_ready";
    clk_names[1] = "l2_valid";
    clk_names[2] = "flush_done";
    clk_names[3] = "status_busy";
    for (int i = 0; i < 31; i++) begin
      clk_names[4 + i] = $sformatf("scan_out[%0d]", i);
    end
    pclk_names[0] = "apb_pready";
    pclk_names[1] = "apb_pslverr";
    pclk_names[2] = "scan_out[31]";
  end

  // reset both domains, then release
  initial begin
    int failures;

    repeat (RESET_PCLK_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset released at %0.3f ns", $realtime);

    fork
      for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
        @(negedge clk);
        for (int i = 0; i < CLK_OUTPUTS; i++) begin
          if ($isunknown(clk_outputs[i])) begin
            if (clk_unknown[i] == 0) clk_first[i] = $realtime;
            clk_unknown[i]++;
          end
        end
      end
      for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
        @(negedge pclk);
        for (int i = 0; i < PCLK_OUTPUTS; i++) begin
          if ($isunknown(pclk_outputs[i])) begin
            if (pclk_unknown[i] == 0) pclk_first[i] = $realtime;
            pclk_unknown[i]++;
          end
        end
      end
    join

    $display("clock   cycles  unknown  first (ns)  output");
    failures = 0;
    for (int i = 0; i < CLK_OUTPUTS; i++) begin
      report(clk_names[i], "clk", clk_unknown[i], clk_first[i]);
      if (clk_unknown[i] != 0) failures++;
    end
    for (int i = 0; i < PCLK_OUTPUTS; i++) begin
      report(pclk_names[i], "pclk", pclk_unknown[i], pclk_first[i]);
      if (pclk_unknown[i] != 0) failures++;
    end

    if (failures != 0) begin
      $error("reset_x: %0d control outputs unknown after reset", failures);
      $display("reset_x: FAIL");
    end else begin
      $display("reset_x: PASS");
    end
    $finish;
  end

  task automatic report(string name, string clock, int unknown, realtime first);
    if (unknown == 0) begin
      $display("%4s %9d %8d %11s  %s", clock, CHECK_CYCLES, unknown, "-", name);
    end else begin
      $display("%4s %9d %8d %11.3f  %s", clock, CHECK_CYCLES, unknown, first, name);
    end
  endtask

endmodule

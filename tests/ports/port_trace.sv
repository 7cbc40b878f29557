module port_trace;

  timeunit 1ps;
  timeprecision 1ps;

  int trace_file;
  string trace_path = "port_trace.txt";

  initial begin
    void'($value$plusargs("port_trace=%s", trace_path));
    trace_file = $fopen(trace_path, "w");
    if (trace_file == 0)
      $fatal(1, "port trace: cannot write %s", trace_path);
  end

  // every port of the design, at each change
  always @(tb_mangabey_rop.dut.clk)
    $fdisplay(trace_file, "%0d clk %h", $time, tb_mangabey_rop.dut.clk);
  always @(tb_mangabey_rop.dut.rst_n)
    $fdisplay(trace_file, "%0d rst_n %h", $time, tb_mangabey_rop.dut.rst_n);
  always @(tb_mangabey_rop.dut.pclk)
    $fdisplay(trace_file, "%0d pclk %h", $time, tb_mangabey_rop.dut.pclk);
  always @(tb_mangabey_rop.dut.presetn)
    $fdisplay(trace_file, "%0d presetn %h", $time, tb_mangabey_rop.dut.presetn);
  always @(tb_mangabey_rop.dut.quad_valid)
    $fdisplay(trace_file, "%0d quad_valid %h", $time, tb_mangabey_rop.dut.quad_valid);
  always @(tb_mangabey_rop.dut.quad_ready)
    $fdisplay(trace_file, "%0d quad_ready %h", $time, tb_mangabey_rop.dut.quad_ready);
  always @(tb_mangabey_rop.dut.quad_color)
    $fdisplay(trace_file, "%0d quad_color %h", $time, tb_mangabey_rop.dut.quad_color);
  always @(tb_mangabey_rop.dut.quad_coverage)
    $fdisplay(trace_file, "%0d quad_coverage %h", $time, tb_mangabey_rop.dut.quad_coverage);
  always @(tb_mangabey_rop.dut.quad_x)
    $fdisplay(trace_file, "%0d quad_x %h", $time, tb_mangabey_rop.dut.quad_x);
  always @(tb_mangabey_rop.dut.quad_y)
    $fdisplay(trace_file, "%0d quad_y %h", $time, tb_mangabey_rop.dut.quad_y);
  always @(tb_mangabey_rop.dut.quad_layer_mask)
    $fdisplay(trace_file, "%0d quad_layer_mask %h", $time, tb_mangabey_rop.dut.quad_layer_mask);
  always @(tb_mangabey_rop.dut.l2_valid)
    $fdisplay(trace_file, "%0d l2_valid %h", $time, tb_mangabey_rop.dut.l2_valid);
  always @(tb_mangabey_rop.dut.l2_addr)
    $fdisplay(trace_file, "%0d l2_addr %h", $time, tb_mangabey_rop.dut.l2_addr);
  always @(tb_mangabey_rop.dut.l2_data)
    $fdisplay(trace_file, "%0d l2_data %h", $time, tb_mangabey_rop.dut.l2_data);
  always @(tb_mangabey_rop.dut.l2_byte_en)
    $fdisplay(trace_file, "%0d l2_byte_en %h", $time, tb_mangabey_rop.dut.l2_byte_en);
  always @(tb_mangabey_rop.dut.l2_credit)
    $fdisplay(trace_file, "%0d l2_credit %h", $time, tb_mangabey_rop.dut.l2_credit);
  always @(tb_mangabey_rop.dut.flush_req)
    $fdisplay(trace_file, "%0d flush_req %h", $time, tb_mangabey_rop.dut.flush_req);
  always @(tb_mangabey_rop.dut.flush_done)
    $fdisplay(trace_file, "%0d flush_done %h", $time, tb_mangabey_rop.dut.flush_done);
  always @(tb_mangabey_rop.dut.status_busy)
    $fdisplay(trace_file, "%0d status_busy %h", $time, tb_mangabey_rop.dut.status_busy);
  always @(tb_mangabey_rop.dut.apb_psel)
    $fdisplay(trace_file, "%0d apb_psel %h", $time, tb_mangabey_rop.dut.apb_psel);
  always @(tb_mangabey_rop.dut.apb_penable)
    $fdisplay(trace_file, "%0d apb_penable %h", $time, tb_mangabey_rop.dut.apb_penable);
  always @(tb_mangabey_rop.dut.apb_pwrite)
    $fdisplay(trace_file, "%0d apb_pwrite %h", $time, tb_mangabey_rop.dut.apb_pwrite);
  always @(tb_mangabey_rop.dut.apb_paddr)
    $fdisplay(trace_file, "%0d apb_paddr %h", $time, tb_mangabey_rop.dut.apb_paddr);
  always @(tb_mangabey_rop.dut.apb_pwdata)
    $fdisplay(trace_file, "%0d apb_pwdata %h", $time, tb_mangabey_rop.dut.apb_pwdata);
  always @(tb_mangabey_rop.dut.apb_prdata)
    $fdisplay(trace_file, "%0d apb_prdata %h", $time, tb_mangabey_rop.dut.apb_prdata);
  always @(tb_mangabey_rop.dut.apb_pready)
    $fdisplay(trace_file, "%0d apb_pready %h", $time, tb_mangabey_rop.dut.apb_pready);
  always @(tb_mangabey_rop.dut.apb_pslverr)
    $fdisplay(trace_file, "%0d apb_pslverr %h", $time, tb_mangabey_rop.dut.apb_pslverr);
  always @(tb_mangabey_rop.dut.scan_en)
    $fdisplay(trace_file, "%0d scan_en %h", $time, tb_mangabey_rop.dut.scan_en);
  always @(tb_mangabey_rop.dut.test_mode)
    $fdisplay(trace_file, "%0d test_mode %h", $time, tb_mangabey_rop.dut.test_mode);
  always @(tb_mangabey_rop.dut.scan_in)
    $fdisplay(trace_file, "%0d scan_in %h", $time, tb_mangabey_rop.dut.scan_in);
  always @(tb_mangabey_rop.dut.scan_out)
    $fdisplay(trace_file, "%0d scan_out %h", $time, tb_mangabey_rop.dut.scan_out);

  // values from power-up, ahead of the bench's first step
  initial begin
    #1;
    $fdisplay(trace_file, "%0d clk %h", $time, tb_mangabey_rop.dut.clk);
    $fdisplay(trace_file, "%0d rst_n %h", $time, tb_mangabey_rop.dut.rst_n);
    $fdisplay(trace_file, "%0d pclk %h", $time, tb_mangabey_rop.dut.pclk);
    $fdisplay(trace_file, "%0d presetn %h", $time, tb_mangabey_rop.dut.presetn);
    $fdisplay(trace_file, "%0d quad_valid %h", $time, tb_mangabey_rop.dut.quad_valid);
    $fdisplay(trace_file, "%0d quad_ready %h", $time, tb_mangabey_rop.dut.quad_ready);
    $fdisplay(trace_file, "%0d quad_color %h", $time, tb_mangabey_rop.dut.quad_color);
    $fdisplay(trace_file, "%0d quad_coverage %h", $time, tb_mangabey_rop.dut.quad_coverage);
    $fdisplay(trace_file, "%0d quad_x %h", $time, tb_mangabey_rop.dut.quad_x);
    $fdisplay(trace_file, "%0d quad_y %h", $time, tb_mangabey_rop.dut.quad_y);
    $fdisplay(trace_file, "%0d quad_layer_mask %h", $time, tb_mangabey_rop.dut.quad_layer_mask);
    $fdisplay(trace_file, "%0d l2_valid %h", $time, tb_mangabey_rop.dut.l2_valid);
    $fdisplay(trace_file, "%0d l2_addr %h", $time, tb_mangabey_rop.dut.l2_addr);
    $fdisplay(trace_file, "%0d l2_data %h", $time, tb_mangabey_rop.dut.l2_data);
    $fdisplay(trace_file, "%0d l2_byte_en %h", $time, tb_mangabey_rop.dut.l2_byte_en);
    $fdisplay(trace_file, "%0d l2_credit %h", $time, tb_mangabey_rop.dut.l2_credit);
    $fdisplay(trace_file, "%0d flush_req %h", $time, tb_mangabey_rop.dut.flush_req);
    $fdisplay(trace_file, "%0d flush_done %h", $time, tb_mangabey_rop.dut.flush_done);
    $fdisplay(trace_file, "%0d status_busy %h", $time, tb_mangabey_rop.dut.status_busy);
    $fdisplay(trace_file, "%0d apb_psel %h", $time, tb_mangabey_rop.dut.apb_psel);
    $fdisplay(trace_file, "%0d apb_penable %h", $time, tb_mangabey_rop.dut.apb_penable);
    $fdisplay(trace_file, "%0d apb_pwrite %h", $time, tb_mangabey_rop.dut.apb_pwrite);
    $fdisplay(trace_file, "%0d apb_paddr %h", $time, tb_mangabey_rop.dut.apb_paddr);
    $fdisplay(trace_file, "%0d apb_pwdata %h", $time, tb_mangabey_rop.dut.apb_pwdata);
    $fdisplay(trace_file, "%0d apb_prdata %h", $time, tb_mangabey_rop.dut.apb_prdata);
    $fdisplay(trace_file, "%0d apb_pready %h", $time, tb_mangabey_rop.dut.apb_pready);
    $fdisplay(trace_file, "%0d apb_pslverr %h", $time, tb_mangabey_rop.dut.apb_pslverr);
    $fdisplay(trace_file, "%0d scan_en %h", $time, tb_mangabey_rop.dut.scan_en);
    $fdisplay(trace_file, "%0d test_mode %h", $time, tb_mangabey_rop.dut.test_mode);
    $fdisplay(trace_file, "%0d scan_in %h", $time, tb_mangabey_rop.dut.scan_in);
    $fdisplay(trace_file, "%0d scan_out %h", $time, tb_mangabey_rop.dut.scan_out);
  end

  final
    $fclose(trace_file);

endmodule

`timescale 1ns/1ps

module tb_scan_shift;

  localparam int CHAINS = 32;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_SHIFTS = 128;
  localparam realtime SHIFT_PERIOD = 10ns;

  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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

  int length[CHAINS];
  bit inverted[CHAINS];
  bit [MAX_LENGTH+EXTRA_SHIFTS-1:0] pattern[CHAINS];
  int mismatches[CHAINS];
  int first_mismatch[CHAINS];

  always #(SHIFT_PERIOD / 2) shift_clock = ~shift_clock;

  // both clocks at the shift period, in phase
  mangabey_rop dut (
    .clk(shift_clock),
    .rst_n(1'b1),
    .pclk(shift_clock),
    .presetn(1'b1),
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
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    string table_path;
    int table_file;
    int chain;
    int flops;
    int polarity;
    int longest;
    int shifts;
    int failures;
    bit [31:0] lfsr;
    bit seen[CHAINS];

    // expected length and polarity per chain
    if (!$value$plusargs("chains=%s", table_path)) begin
      $fatal(1, "scan_shift: no +chains=FILE given");
    end
    table_file = $fopen(table_path, "r");
    if (table_file == 0) begin
      $fatal(1, "scan_shift: cannot open %s", table_path);
    end
    while ($fscanf(table_file, "%d %d %d\n", chain, flops, polarity) == 3) begin
      if (chain < 0 || chain >= CHAINS || seen[chain] || flops < 1 || flops > MAX_LENGTH) begin
        $fatal(1, "scan_shift: bad line in %s: %0d %0d %0d", table_path, chain, flops, polarity);
      end
      seen[chain] = 1'b1;
      length[chain] = flops;
      inverted[chain] = polarity[0];
    end
    if (!$feof(table_file)) begin
      $fatal(1, "scan_shift: unreadable line in %s", table_path);
    end
    $fclose(table_file);
    foreach (seen[i]) begin
      if (!seen[i]) $fatal(1, "scan_shift: chain %0d missing from %s", i, table_path);
    end

    // one pseudo-random pattern per chain
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      lfsr = 32'hACE1_2468 ^ (i * 32'h9E37_79B9);
      for (int bit_index = 0; bit_index < MAX_LENGTH + EXTRA_SHIFTS; bit_index++) begin
        pattern[i][bit_index] = lfsr[0];
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      end
      if (length[i] > longest) longest = length[i];
      first_mismatch[i] = -1;
    end
    shifts = longest + EXTRA_SHIFTS;

    // sample before the edge, then drive the next bit
    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(negedge shift_clock);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i] && scan_out[i] !== (pattern[i][cycle - length[i]] ^ inverted[i])) begin
          if (mismatches[i] == 0) first_mismatch[i] = cycle;
          mismatches[i]++;
        end
        scan_in[i] = pattern[i][cycle];
      end
    end

    $display("chain  length  inverted  checked  mismatches  first");
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("%5d %7d %9d %8d %11d %6d", i, length[i], inverted[i], shifts - length[i],
               mismatches[i], first_mismatch[i]);
    end
    for (int i = 0; i < CHAINS; i++) begin
      if (mismatches[i] != 0) begin
        $error("scan_shift: chain %0d does not flush", i);
        failures++;
      end
    end
    $display("%0d of %0d chains flush in %0d shifts", CHAINS - failures, CHAINS, shifts);
    $display("scan_shift: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule

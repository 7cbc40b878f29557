`timescale 1ns/1ps

module tb_front;
  import rop_pkg::*;

  localparam real CLK_HALF = 0.4715;
  localparam real PCLK_HALF = 2.5;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic quad_valid = 1'b0;
  logic quad_ready;
  logic [LINE_BITS-1:0] quad_color = '0;
  logic [3:0] quad_coverage = '0;
  logic [COORD_W-1:0] quad_x = '0;
  logic [COORD_W-1:0] quad_y = '0;
  logic [LAYERS-1:0] quad_layer_mask = '0;
  logic l2_valid;
  logic [39:5] l2_addr;
  logic [BEAT_BITS-1:0] l2_data;
  logic [BEAT_BYTES-1:0] l2_byte_en;
  logic l2_credit = 1'b0;
  logic flush_req = 1'b0;
  logic flush_done;
  logic status_busy;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [SCAN_CHAINS-1:0] scan_out;

  int errors = 0;
  int beats_seen = 0;
  int quads_sent = 0;
  int outstanding = 0;
  int credit_delay = 8;
  bit starve = 1'b0;
  longint cycle = 0;
  longint credit_due [$];
  logic [7:0] expected [logic [39:0]];
  logic [7:0] memory [logic [39:0]];
  logic [TILE_W-1:0] base [LAYERS];
  logic [PITCH_W-1:0] pitch [LAYERS];
  logic [1:0] swizzle [LAYERS];

  always #(CLK_HALF) clk = !clk;
  always #(PCLK_HALF) pclk = !pclk;

  mangabey_rop dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .quad_valid(quad_valid),
    .quad_ready(quad_ready),
    .quad_color(quad_color),
    .quad_coverage(quad_coverage),
    .quad_x(quad_x),
    .quad_y(quad_y),
    .quad_layer_mask(quad_layer_mask),
    .l2_valid(l2_valid),
    .l2_addr(l2_addr),
    .l2_data(l2_data),
    .l2_byte_en(l2_byte_en),
    .l2_credit(l2_credit),
    .flush_req(flush_req),
    .flush_done(flush_done),
    .status_busy(status_busy),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // expected memory image: the last accepted quad that covers a pixel owns its bytes
  function automatic void expect_quad(logic [COORD_W-1:0] x, logic [COORD_W-1:0] y, logic [LAYERS-1:0] mask, logic [3:0] coverage, logic [LINE_BITS-1:0] color);
    logic [23:0] index;
    logic [23:0] swizzled;
    logic [TILE_W-1:0] tile;
    logic [1:0] q;
    for (int l = 0; l < LAYERS; l++) begin
      if (mask[l]) begin
        index = 24'(x[11:1]) + 24'(y[11:1]) * 24'(pitch[l]);
        swizzled = index;
        case (swizzle[l])
          2'd1: swizzled[2:0] = index[2:0] ^ index[5:3];
          2'd2: swizzled[3:0] = index[3:0] ^ index[7:4];
          2'd3: swizzled[4:0] = index[4:0] ^ index[9:5];
          default: swizzled = index;
        endcase
        tile = base[l] + TILE_W'(swizzled);
        q = {y[0], x[0]};
        for (int p = 0; p < 4; p++) begin
          if (coverage[p]) begin
            for (int b = 0; b < 4; b++) begin
              expected[{tile, q, 2'(p), 2'(b)}] = color[32*p + 8*b +: 8];
            end
          end
        end
      end
    end
  endfunction

  task automatic compare_image(input string name);
    int missing;
    int wrong;
    missing = 0;
    wrong = 0;
    foreach (expected[a]) begin
      if (!memory.exists(a)) begin
        missing++;
      end else if (memory[a] !== expected[a]) begin
        wrong++;
      end
    end
    if (missing != 0 || wrong != 0 || memory.size() != expected.size()) begin
      $error("%s: %0d bytes missing, %0d wrong, %0d written of %0d expected", name, missing, wrong, memory.size(), expected.size());
      errors++;
    end
  endtask

  // L2 side, sampled and driven at the falling edge to stay clear of the gated clocks
  always @(negedge clk) begin
    cycle <= cycle + 1;
    l2_credit <= 1'b0;
    if (!starve && credit_due.size() != 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      l2_credit <= 1'b1;
      outstanding = outstanding - 1;
    end
    if (rst_n && l2_valid) begin
      beats_seen++;
      outstanding = outstanding + 1;
      credit_due.push_back(cycle + credit_delay);
      if (outstanding > L2_CREDITS) begin
        $error("%0d beats outstanding", outstanding);
        errors++;
      end
      if (l2_byte_en == '0) begin
        $error("beat with no byte enabled");
        errors++;
      end
      for (int b = 0; b < BEAT_BYTES; b++) begin
        if (l2_byte_en[b]) begin
          memory[{l2_addr, 5'(b)}] = l2_data[8*b +: 8];
        end
      end
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    int waits;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
      if (waits > 50) begin
        $error("APB access to %h never completed", addr);
        errors++;
        break;
      end
    end while (!apb_pready);
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b1, addr, wdata, rdata, error);
    if (error) begin
      $error("write of %h failed", addr);
      errors++;
    end
  endtask

  task automatic apb_check(input bit write, input logic [11:0] addr, input logic [31:0] value, input bit want_error);
    logic [31:0] rdata;
    bit error;
    apb_access(write, addr, value, rdata, error);
    if (error != want_error) begin
      $error("access to %h: error %0b, expected %0b", addr, error, want_error);
      errors++;
    end
    if (!write && (want_error ? rdata != 0 : rdata != value)) begin
      $error("read of %h gave %h, expected %h", addr, rdata, want_error ? 32'd0 : value);
      errors++;
    end
  endtask

  task automatic send_quad(input logic [COORD_W-1:0] x, input logic [COORD_W-1:0] y, input logic [LAYERS-1:0] mask, input logic [3:0] coverage, input logic [LINE_BITS-1:0] color);
    quad_valid <= 1'b1;
    quad_x <= x;
    quad_y <= y;
    quad_layer_mask <= mask;
    quad_coverage <= coverage;
    quad_color <= color;
    while (!quad_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    expect_quad(x, y, mask, coverage, color);
    quads_sent++;
    quad_valid <= 1'b0;
  endtask

  function automatic logic [LINE_BITS-1:0] random_color();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic flush_and_check(input string name);
    int waited;
    @(negedge clk);
    flush_req <= 1'b1;
    @(negedge clk);
    @(negedge clk);
    if (quad_ready) begin
      $error("%s: quad_ready high two edges into the flush", name);
      errors++;
    end
    waited = 0;
    while (!flush_done) begin
      @(negedge clk);
      if (quad_ready) begin
        $error("%s: quad_ready high during the flush", name);
        errors++;
      end
      waited++;
      if (waited > 5000) begin
        $error("%s: no flush_done", name);
        errors++;
        break;
      end
    end
    compare_image(name);
    flush_req <= 1'b0;
    @(negedge clk);
    if (status_busy || flush_done) begin
      $error("%s: busy %0b or flush_done %0b in the cycle after flush_done", name, status_busy, flush_done);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] rdata;
    bit error;
    longint first_cycle;
    int accepted;

    // reset
    repeat (10) @(negedge clk);
    if (quad_ready || l2_valid || flush_done || status_busy) begin
      $error("outputs active in reset");
      errors++;
    end
    rst_n <= 1'b1;
    presetn <= 1'b1;
    repeat (3) begin
      @(negedge clk);
      if (quad_ready) begin
        $error("quad_ready within three cycles of reset");
        errors++;
      end
    end
    repeat (20) @(posedge pclk);

    // registers
    apb_check(1'b0, 12'h000, BLOCK_ID, 1'b0);
    apb_check(1'b0, 12'h004, 32'h0000_1000, 1'b0);
    apb_check(1'b1, 12'h000, 32'h1, 1'b1);
    apb_check(1'b1, 12'h008, 32'h1, 1'b1);
    apb_check(1'b0, 12'h002, 32'h0, 1'b1);
    apb_check(1'b0, 12'h180, 32'h0, 1'b1);
    apb_check(1'b0, 12'h800, 32'h0, 1'b1);
    for (int l = 0; l < LAYERS; l++) begin
      base[l] = (34'(l) << 30) | 34'($urandom % (1 << 20));
      pitch[l] = 12'(40 + 8 * l);
      swizzle[l] = 2'(l);
      apb_write(12'h100 + 12'(16 * l), base[l][31:0]);
      apb_write(12'h104 + 12'(16 * l), 32'(base[l][33:32]));
      apb_write(12'h108 + 12'(16 * l), 32'(pitch[l]) | 32'hffff_f000);
      apb_write(12'h10c + 12'(16 * l), 32'(swizzle[l]) | 32'hffff_fffc);
    end
    apb_check(1'b0, 12'h138, 32'(pitch[3]), 1'b0);
    apb_check(1'b0, 12'h17c, 32'(swizzle[7]), 1'b0);
    apb_write(12'h150, 32'h1234_5678);
    apb_check(1'b0, 12'h150, base[5][31:0], 1'b0);
    base[5] = {2'b10, 32'h1234_5678};
    apb_write(12'h154, 32'h2);
    apb_check(1'b0, 12'h150, 32'h1234_5678, 1'b0);
    apb_check(1'b0, 12'h154, 32'h2, 1'b0);

    // random traffic with returns after eight cycles
    @(negedge clk);
    for (int n = 0; n < 300; n++) begin
      if (n % 2 == 0) begin
        send_quad(12'($urandom % 24), 12'($urandom % 16), 8'($urandom), 4'($urandom), random_color());
      end else begin
        send_quad(12'($urandom), 12'($urandom), 8'($urandom), 4'($urandom), random_color());
      end
      if ($urandom % 4 == 0) begin
        repeat ($urandom % 3) @(negedge clk);
      end
    end
    flush_and_check("random");

    // counters
    apb_check(1'b0, 12'h008, 32'(quads_sent), 1'b0);
    apb_check(1'b0, 12'h00c, 32'(beats_seen), 1'b0);

    // credit starvation, with enough complete tiles to evict rows in every bank model
    @(negedge clk);
    starve = 1'b1;
    fork
      begin
        for (int n = 0; n < 160; n++) begin
          send_quad(12'(2 * (n / 4) + n % 2), 12'(6 + (n / 2) % 2), 8'h01, 4'hf, random_color());
        end
      end
      begin
        repeat (400) @(negedge clk);
        if (outstanding != L2_CREDITS) begin
          $error("%0d beats outstanding under starvation, expected %0d", outstanding, L2_CREDITS);
          errors++;
        end
        apb_check(1'b0, 12'h004, 32'h0000_0001, 1'b0);
        starve = 1'b0;
      end
    join
    @(negedge clk);
    flush_and_check("starved");
    while (outstanding != 0) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    apb_check(1'b0, 12'h004, 32'h0000_1000, 1'b0);

    // one layer a quad runs at one quad a cycle
    @(negedge clk);
    fork
      begin
        accepted = 0;
        for (int n = 0; n < 400; n++) begin
          send_quad(12'(n), 12'(n / 64), 8'h10, 4'hf, random_color());
          if (n == 0) begin
            first_cycle = cycle;
          end
          accepted++;
        end
      end
    join
    $display("FIGURE front_quads_per_kcycle %0d", 1000 * (accepted - 1) / (cycle - first_cycle));
    if (1000 * (accepted - 1) / (cycle - first_cycle) < 950) begin
      $error("single-layer rate under 0.95 quads a cycle");
      errors++;
    end
    flush_and_check("rate");

    // APB while the core is in reset
    rst_n <= 1'b0;
    apb_check(1'b0, 12'h000, 32'h0, 1'b1);
    apb_check(1'b1, 12'h100, 32'h5, 1'b1);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);
    apb_check(1'b0, 12'h100, 32'h0, 1'b0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

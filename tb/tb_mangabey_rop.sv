module tb_mangabey_rop;

  timeunit 1ns;
  timeprecision 1ps;

  import rop_ref_pkg::*;
  import rop_tb_pkg::*;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic quad_valid = 1'b0;
  logic quad_ready;
  logic [127:0] quad_color = '0;
  logic [3:0] quad_coverage = '0;
  logic [11:0] quad_x = '0;
  logic [11:0] quad_y = '0;
  logic [7:0] quad_layer_mask = '0;
  logic l2_valid;
  logic [39:5] l2_addr;
  logic [255:0] l2_data;
  logic [31:0] l2_byte_en;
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
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real clk_period = 0.943;
  real pclk_period = 5.0;
  real clk_high;
  longint unsigned watchdog_cycles = 200000;
  // Inputs on clk change 200 ps after the edge. A routed netlist's clock tree has no delay
  // in simulation, and inputs that changed on the edge itself raced it there.
  real drive_delay = 0.2;
  bit trace = 0;

  rop_random rng;
  rop_ref_model model;
  int errors = 0;

  // clk-side state, kept by the monitor
  longint unsigned cycle = 0;
  logic [7:0] reset_history = '0;
  bit core_up = 0;
  bit core_quiet = 0;
  bit core_was_quiet = 0;
  real core_low_time = -1.0e9;
  real core_high_time = -1.0e9;
  int outstanding = 0;
  longint unsigned credit_due [$];
  int credit_delay_min = 8;
  int credit_delay_max = 8;
  bit credit_hold = 0;
  int credit_grant = 0;
  longint unsigned credit_schedule [$];
  longint unsigned beats_total = 0;
  longint unsigned beats_since_reset = 0;
  longint unsigned quads_since_reset = 0;
  longint unsigned quads_total = 0;
  longint unsigned last_beat_cycle = 0;
  longint unsigned first_accept_cycle = 0;
  longint unsigned last_accept_cycle = 0;
  bit any_accept = 0;
  bit flush_armed = 0;
  bit flush_active = 0;
  longint unsigned flush_start_cycle = 0;
  int flushes_done = 0;
  int core_resets = 0;
  bit idle_after_done = 1;
  int held_pixels = 0;
  longint unsigned held_since = 0;

  // beats kept for cases that check them one by one
  bit beat_logging = 0;
  logic [39:5] logged_addr [$];
  logic [31:0] logged_byte_en [$];
  logic [255:0] logged_data [$];

  // L2 slice image and the pixels still owed by the block
  logic [7:0] l2_image [longint unsigned];
  int tile_beats [longint unsigned];
  logic [31:0] owed [longint unsigned][$];

  // quad offers
  typedef struct {
    quad_t quad;
    int gap;
  } offer_t;
  offer_t offer_queue [$];
  bit offer_active = 0;
  int offer_gap = 0;
  int offer_gap_percent = 0;
  bit offer_pause = 0;

  // pclk-side state
  logic [7:0] apb_reset_history = '0;
  bit apb_up = 0;
  bit apb_quiet = 0;
  longint unsigned pclk_cycle = 0;
  logic [11:0] uncertain_registers [$];
  logic [31:0] uncertain_values [$];

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d time %0t: %s", cycle, $realtime, message);
    if (errors >= 10)
      finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("runs: %0d quads, %0d beats, %0d flushes, %0d core resets", quads_total, beats_total, flushes_done,
               core_resets);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s seed %0d", errors, test_name, seed);
    end
    $finish;
  endtask

  // clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    trace = $test$plusargs("trace");
    rng = new(seed);
    model = new();
    // split the period at 1 ps, so that an odd number of picoseconds is kept
    clk_high = $floor(clk_period * 500.0) / 1000.0;
    fork
      forever begin
        #(clk_period - clk_high) clk = 1'b1;
        #(clk_high) clk = 1'b0;
      end
      begin
        #(1.3);
        forever #(pclk_period / 2.0) pclk = ~pclk;
      end
    join_none
  end

  // STATUS as read when idle: not busy, no flush, credits back
  function automatic logic [31:0] status_value();
    return {19'd0, 5'(L2_CREDITS - outstanding), 8'd0};
  endfunction

  function automatic int bank_of(int layer, int tile_x, int tile_y);
    logic [10:0] tx;
    logic [10:0] ty;
    logic [2:0] bank;
    tx = 11'(tile_x);
    ty = 11'(tile_y);
    bank = {tx[1], tx[0], ty[0]} ^ tx[4:2] ^ ty[3:1] ^ 3'(layer);
    return int'(bank);
  endfunction

  function automatic int slot_of(int layer, int tile_x, int tile_y);
    logic [33:0] tile;
    tile = model.tile_address(layer, 12'(2 * tile_x), 12'(2 * tile_y));
    return int'(tile[4:0] ^ tile[9:5]);
  endfunction

  // the L2 image must hold a colour at one pixel of a layer
  task automatic expect_pixel(int layer, logic [11:0] x, logic [11:0] y, int pixel, logic [31:0] color, string what);
    longint unsigned address;
    logic [31:0] seen;
    address = model.pixel_address(layer, x, y, pixel) << 2;
    for (int b = 0; b < 4; b++)
      seen[8 * b +: 8] = l2_image.exists(address + longint'(b)) ? l2_image[address + longint'(b)] : 8'hxx;
    if (seen !== color)
      fail($sformatf("%s: pixel 0x%010h holds 0x%08h, expected 0x%08h", what, address, seen, color));
  endtask

  // scoreboard of owed pixels
  function automatic void owe_quad(quad_t quad);
    longint unsigned pixel;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (!quad.mask[layer]) continue;
      for (int p = 0; p < 4; p++) begin
        if (!quad.coverage[p]) continue;
        pixel = model.pixel_address(layer, quad.x, quad.y, p);
        if (!owed.exists(pixel)) begin
          if (held_pixels == 0)
            held_since = cycle;
          held_pixels++;
        end
        owed[pixel].push_back(quad.color[p * 32 +: 32]);
      end
    end
  endfunction

  task automatic settle_pixel(longint unsigned pixel, logic [31:0] color);
    int found;
    found = -1;
    if (!owed.exists(pixel)) begin
      fail($sformatf("pixel 0x%010h sent, but no accepted quad covered it since it last left", pixel << 2));
      return;
    end
    for (int i = 0; i < owed[pixel].size(); i++) begin
      if (owed[pixel][i] == color) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("pixel 0x%010h sent with 0x%08h, not the colour of a quad still owed there (oldest 0x%08h)",
                     pixel << 2, color, owed[pixel][0]));
      return;
    end
    repeat (found + 1) void'(owed[pixel].pop_front());
    if (owed[pixel].size() == 0) begin
      owed.delete(pixel);
      held_pixels--;
    end
  endtask

  task automatic take_beat();
    longint unsigned pixel;
    logic [3:0] enables;
    logic [31:0] color;
    if (core_quiet) begin
      fail("l2_valid high while the core is in reset");
      return;
    end
    if (outstanding >= L2_CREDITS)
      fail($sformatf("beat sent with no credit held (%0d beats unreturned)", outstanding));
    if (trace)
      $display("%0d beat 0x%010h en %08h data %064h", cycle, {l2_addr, 5'd0}, l2_byte_en, l2_data);
    outstanding++;
    beats_total++;
    beats_since_reset++;
    last_beat_cycle = cycle;
    credit_due.push_back(cycle + longint'(rng.range(credit_delay_min, credit_delay_max)));
    if (l2_byte_en === '0)
      fail($sformatf("beat to 0x%010h with no enabled byte", {l2_addr, 5'd0}));
    if ($isunknown(l2_byte_en) || $isunknown(l2_addr)) begin
      fail("beat with unknown address or byte enables");
      return;
    end
    if (beat_logging) begin
      logged_addr.push_back(l2_addr);
      logged_byte_en.push_back(l2_byte_en);
      logged_data.push_back(l2_data);
    end
    if (tile_beats.exists(longint'(l2_addr[39:6])))
      tile_beats[longint'(l2_addr[39:6])]++;
    else
      tile_beats[longint'(l2_addr[39:6])] = 1;
    for (int k = 0; k < 2; k++)
      for (int p = 0; p < 4; p++) begin
        enables = l2_byte_en[16 * k + 4 * p +: 4];
        if (enables == 4'b0000) continue;
        if (enables != 4'b1111)
          fail($sformatf("beat to 0x%010h enables part of a pixel (%b)", {l2_addr, 5'd0}, enables));
        pixel = {l2_addr[39:5], 1'(k), 2'(p)};
        color = l2_data[128 * k + 32 * p +: 32];
        settle_pixel(pixel, color);
        for (int b = 0; b < 4; b++)
          if (enables[b])
            l2_image[(pixel << 2) + longint'(b)] = color[8 * b +: 8];
      end
  endtask

  task automatic end_flush();
    int mismatches;
    if (last_beat_cycle >= flush_start_cycle && beats_total > 0) begin
      if (cycle - last_beat_cycle > 8)
        fail($sformatf("flush_done %0d cycles after the last beat", cycle - last_beat_cycle));
    end else if (cycle - flush_start_cycle > 16) begin
      fail($sformatf("flush_done %0d cycles after a flush with nothing to send", cycle - flush_start_cycle));
    end
    if (held_pixels != 0)
      fail($sformatf("flush_done with %0d accepted pixels never sent", held_pixels));
    mismatches = model.compare(l2_image, 6);
    if (mismatches != 0)
      fail($sformatf("L2 image differs from the model in %0d bytes after flush %0d", mismatches, flushes_done));
    flushes_done++;
  endtask

  task automatic core_reset_acts();
    if (!core_was_quiet) begin
      if (trace)
        $display("%0d core reset acts at %0t", cycle, $realtime);
      core_resets++;
      model.reset_registers();
      // data held by the block is lost, so the image keeps what has reached L2
      model.image = l2_image;
    end
    owed.delete();
    held_pixels = 0;
    outstanding = 0;
    credit_due.delete();
    beats_since_reset = 0;
    quads_since_reset = 0;
    flush_active = 0;
    flush_armed = 1;
    idle_after_done = 1;
  endtask

  // clk monitor, checker and drivers
  always @(posedge clk) begin
    bit accepted;
    bit credit_block;
    bit done_now;
    quad_t quad;

    cycle++;
    done_now = 0;
    reset_history = {reset_history[6:0], !rst_n};
    core_quiet = reset_history[3];
    if (rst_n)
      core_high_time = $realtime;
    else
      core_low_time = $realtime;
    if (core_quiet)
      core_up = 1;
    credit_block = !rst_n || (reset_history[4:0] != 0);

    if (cycle > watchdog_cycles) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end

    // outputs held in reset
    if (core_quiet) begin
      if (quad_ready !== 1'b0) fail("quad_ready not low in reset");
      if (l2_valid !== 1'b0) fail("l2_valid not low in reset");
      if (flush_done !== 1'b0) fail("flush_done not low in reset");
      if (status_busy !== 1'b0) fail("status_busy not low in reset");
    end else if (core_up) begin
      if ($isunknown({quad_ready, l2_valid, flush_done, status_busy}))
        fail("control output unknown after reset");
      if (scan_out !== '0)
        fail("scan_out not low in functional mode");
    end

    // link
    if (core_up && l2_valid === 1'b1)
      take_beat();
    if (l2_credit === 1'b1) begin
      if (outstanding <= 0)
        fail("testbench returned a credit it did not owe");
      outstanding--;
    end
    if (core_quiet)
      core_reset_acts();

    // flush end
    if (core_up && flush_done === 1'b1 && !core_quiet) begin
      if (trace)
        $display("%0d flush_done", cycle);
      if (!flush_active)
        fail("flush_done with no flush in progress");
      else
        end_flush();
      flush_active = 0;
      done_now = 1;
    end

    // flush start
    // A reset arms the edge detector, so a request still high when flush_req is
    // first sampled starts a flush of its own.
    if (credit_block) begin
      flush_armed = 1;
    end else if (flush_req !== 1'b1) begin
      flush_armed = 1;
    end else if (flush_armed) begin
      flush_armed = 0;
      flush_active = 1;
      flush_start_cycle = cycle;
      idle_after_done = 0;
      if (trace)
        $display("%0d flush start", cycle);
    end

    // busy
    if (core_up && !core_quiet) begin
      if (idle_after_done && status_busy !== 1'b0)
        fail("status_busy high with nothing accepted since flush_done or reset");
      if (held_pixels > 0 && cycle >= held_since + 1 && status_busy !== 1'b1)
        fail("status_busy low while accepted pixels are unsent");
      if (flush_active && cycle >= flush_start_cycle + 1 && status_busy !== 1'b1)
        fail("status_busy low during a flush");
      if (flush_active && cycle >= flush_start_cycle + 2 && quad_ready !== 1'b0)
        fail("quad_ready high during a flush");
    end
    if (done_now)
      idle_after_done = 1;

    // quad acceptance
    accepted = core_up && quad_valid === 1'b1 && quad_ready === 1'b1;
    if (accepted && core_quiet)
      accepted = 0;
    if (accepted) begin
      quad = {quad_color, quad_coverage, quad_x, quad_y, quad_layer_mask};
      if (trace)
        $display("%0d quad x %0d y %0d coverage %b mask %02h color %032h", cycle, quad.x, quad.y, quad.coverage,
                 quad.mask, quad.color);
      model.apply_quad(quad);
      owe_quad(quad);
      quads_total++;
      quads_since_reset++;
      if (!any_accept)
        first_accept_cycle = cycle;
      any_accept = 1;
      last_accept_cycle = cycle;
      idle_after_done = 0;
    end
    core_was_quiet = core_quiet;

    // credit return
    while (credit_schedule.size() > 0 && credit_schedule[0] <= cycle) begin
      void'(credit_schedule.pop_front());
      credit_grant++;
    end
    if (!credit_block && credit_hold && credit_grant > 0 && credit_due.size() > 0) begin
      credit_grant--;
      void'(credit_due.pop_front());
      l2_credit <= #(drive_delay) 1'b1;
    end else if (!credit_block && !credit_hold && credit_due.size() > 0 && credit_due[0] <= cycle + 1) begin
      void'(credit_due.pop_front());
      l2_credit <= #(drive_delay) 1'b1;
    end else begin
      l2_credit <= #(drive_delay) 1'b0;
    end

    // quad offer
    if (!rst_n) begin
      offer_active = 0;
      quad_valid <= #(drive_delay) 1'b0;
    end else if (!offer_active || accepted) begin
      offer_active = 0;
      if (offer_queue.size() > 0 && offer_gap == 0)
        offer_gap = offer_queue[0].gap;
      if (offer_queue.size() > 0 && !offer_pause && offer_gap == 0 && !rng.chance(offer_gap_percent)) begin
        quad = offer_queue[0].quad;
        void'(offer_queue.pop_front());
        offer_active = 1;
        quad_valid <= #(drive_delay) 1'b1;
        {quad_color, quad_coverage, quad_x, quad_y, quad_layer_mask} <= #(drive_delay) quad;
      end else begin
        if (offer_gap > 0) begin
          offer_gap--;
          if (offer_gap == 0 && offer_queue.size() > 0)
            offer_queue[0].gap = 0;
        end
        quad_valid <= #(drive_delay) 1'b0;
        {quad_color, quad_coverage, quad_x, quad_y, quad_layer_mask} <= #(drive_delay) {rng.color(), 36'(rng.next())};
      end
    end
  end

  // pclk monitor
  always @(posedge pclk) begin
    pclk_cycle++;
    apb_reset_history = {apb_reset_history[6:0], !presetn};
    apb_quiet = apb_reset_history[3];
    if (apb_quiet) begin
      apb_up = 1;
      if (apb_pready !== 1'b0) fail("apb_pready not low in APB reset");
      if (apb_pslverr !== 1'b0) fail("apb_pslverr not low in APB reset");
    end
    if (apb_up) begin
      if ($isunknown(apb_pready))
        fail("apb_pready unknown");
      else if (apb_pready === 1'b0 && apb_prdata !== '0)
        fail($sformatf("apb_prdata 0x%08h while apb_pready is low", apb_prdata));
    end
  end

  // timing helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic offer(quad_t quad, int gap = 0);
    offer_t entry;
    entry.quad = quad;
    entry.gap = gap;
    offer_queue.push_back(entry);
  endtask

  task automatic wait_offers();
    while (offer_queue.size() > 0 || offer_active)
      @(posedge clk);
  endtask

  task automatic wait_credits();
    while (outstanding > 0 && !credit_hold)
      @(posedge clk);
  endtask

  task automatic flush(int hold_cycles = 0);
    int done_before;
    @(posedge clk);
    flush_req <= #(drive_delay) 1'b1;
    done_before = flushes_done;
    while (flushes_done == done_before)
      @(posedge clk);
    repeat (hold_cycles) @(posedge clk);
    flush_req <= #(drive_delay) 1'b0;
    @(posedge clk);
    @(posedge clk);
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // presetn must stay low for three pclk cycles at least
  task automatic apb_reset(int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic wait_core_ready();
    while (!rst_n || reset_history != 0)
      @(posedge clk);
    wait_cycles(2);
  endtask

  // APB master
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                              output bit error, output bit abandoned, input bit start_now = 0);
    int waited;
    if (!start_now)
      @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    abandoned = 0;
    error = 0;
    rdata = '0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        abandoned = 1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("apb_pready stuck low on an access to 0x%03h", address));
        abandoned = 1;
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'(rng.next());
    apb_paddr <= 12'(rng.next());
    apb_pwdata <= 32'(rng.next());
  endtask

  // 0 out of reset, 1 in reset throughout, 2 either
  function automatic int core_reset_overlap(real start_time);
    real margin;
    margin = 4.0 * clk_period;
    if (core_low_time < start_time - margin)
      return 0;
    if (core_high_time < start_time - margin)
      return 1;
    return 2;
  endfunction

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit start_now = 0);
    logic [31:0] rdata;
    bit error;
    bit abandoned;
    bit expected;
    real start_time;
    int overlap;
    start_time = $realtime;
    apb_transfer(1, address, data, rdata, error, abandoned, start_now);
    overlap = core_reset_overlap(start_time);
    expected = model.decode(address, 1);
    if (abandoned) begin
      uncertain_registers.push_back(address);
      uncertain_values.push_back(data);
    end else if (overlap == 1) begin
      if (!error)
        fail($sformatf("write to 0x%03h while the core is in reset ended without apb_pslverr", address));
    end else if (overlap == 0) begin
      if (error != expected)
        fail($sformatf("write to 0x%03h: apb_pslverr %0d, expected %0d", address, error, expected));
      if (!error)
        void'(model.write_register(address, data));
    end else begin
      if (!error && expected)
        fail($sformatf("write to 0x%03h ended without apb_pslverr", address));
      if (!error) begin
        uncertain_registers.push_back(address);
        uncertain_values.push_back(data);
      end
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] rdata, input bit exact = 1, bit start_now = 0);
    logic [31:0] expected_data;
    bit error;
    bit abandoned;
    bit expected;
    real start_time;
    int overlap;
    start_time = $realtime;
    apb_transfer(0, address, '0, rdata, error, abandoned, start_now);
    if (abandoned)
      return;
    overlap = core_reset_overlap(start_time);
    if (trace)
      $display("%0d apb read 0x%03h data 0x%08h error %0d", cycle, address, rdata, error);
    expected = model.read_register(address, status_value(), 32'(quads_since_reset), 32'(beats_since_reset),
                                   expected_data);
    if (error && rdata !== '0)
      fail($sformatf("read of 0x%03h ended with apb_pslverr and data 0x%08h", address, rdata));
    if (overlap == 1) begin
      if (!error)
        fail($sformatf("read of 0x%03h while the core is in reset ended without apb_pslverr", address));
    end else if (overlap == 0) begin
      if (error != expected)
        fail($sformatf("read of 0x%03h: apb_pslverr %0d, expected %0d", address, error, expected));
      else if (!error && exact && rdata !== expected_data)
        fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", address, rdata, expected_data));
    end else begin
      if (!error && expected)
        fail($sformatf("read of 0x%03h ended without apb_pslverr", address));
      if (!error && address == ADDR_ID && rdata !== ID_VALUE)
        fail($sformatf("ID read gave 0x%08h", rdata));
    end
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected);
    logic [31:0] rdata;
    bit error;
    bit abandoned;
    apb_transfer(0, address, '0, rdata, error, abandoned);
    if (error || abandoned || rdata !== expected)
      fail($sformatf("read of 0x%03h gave 0x%08h (error %0d), expected 0x%08h", address, rdata, error, expected));
  endtask

  task automatic apb_check(logic [11:0] address, bit exact = 1);
    logic [31:0] rdata;
    apb_read(address, rdata, exact);
  endtask

  // writes with an unknown outcome: the value read back must be the old or the written one
  task automatic resolve_registers();
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [11:0] address;
    logic [31:0] written;
    logic [31:0] masked;
    while (uncertain_registers.size() > 0) begin
      address = uncertain_registers.pop_front();
      written = uncertain_values.pop_front();
      void'(model.read_register(address, status_value(), 0, 0, old_value));
      // a base low word only loads the hold register, so it cannot be seen
      if (address >= ADDR_LAYER && address[3:2] == 2'd0)
        continue;
      apb_read(address, rdata, 0);
      masked = written;
      case (address[3:2])
        2'd1: masked = {30'd0, written[1:0]};
        2'd2: masked = {20'd0, written[11:0]};
        2'd3: masked = {30'd0, written[1:0]};
        default: ;
      endcase
      if (rdata !== old_value && rdata !== masked && rdata !== '0)
        fail($sformatf("register 0x%03h holds 0x%08h after an interrupted write of 0x%08h (was 0x%08h)", address,
                       rdata, written, old_value));
      model.adopt_register(address, rdata);
    end
  endtask

  // Register accesses go through one call site each, because the simulator build copies a
  // task into every place that calls it.
  task automatic program_layer(int layer, logic [33:0] base, logic [11:0] pitch, logic [1:0] swizzle);
    logic [31:0] values [4];
    values = '{base[31:0], {30'd0, base[33:32]}, {20'd0, pitch}, {30'd0, swizzle}};
    for (int index = 0; index < 4; index++)
      apb_write(layer_register(layer, index), values[index]);
  endtask

  task automatic check_idle_registers();
    wait_offers();
    if (!idle_after_done)
      flush();
    wait_credits();
    wait_cycles(4);
    for (int index = 1; index < 4; index++)
      apb_check(12'(index * 4));
  endtask

  task automatic check_layer_registers();
    for (int layer = 0; layer < LAYERS; layer++)
      for (int index = 0; index < 4; index++)
        apb_check(layer_register(layer, index));
  endtask

  // stimulus helpers
  function automatic quad_t make_quad(int x, int y, logic [3:0] coverage, logic [7:0] mask);
    quad_t quad;
    quad.x = 12'(x);
    quad.y = 12'(y);
    quad.coverage = coverage;
    quad.mask = mask;
    quad.color = rng.color();
    return quad;
  endfunction

  function automatic logic [7:0] mask_of_count(int count);
    logic [7:0] mask;
    int layer;
    mask = '0;
    while ($countones(mask) < count) begin
      layer = int'(rng.below(8));
      mask[layer] = 1'b1;
    end
    return mask;
  endfunction

  function automatic logic [3:0] random_coverage();
    case (rng.below(4))
      0: return 4'b1111;
      1: return 4'(1 << rng.below(4));
      default: return 4'(rng.below(16));
    endcase
  endfunction

  // random quads on a surface of width by height tiles
  task automatic offer_random(int count, int width, int height, logic [7:0] layers, int max_gap = 0);
    quad_t quad;
    logic [7:0] mask;
    for (int i = 0; i < count; i++) begin
      mask = 8'(rng.next()) & layers;
      if (rng.chance(70))
        mask = layers;
      quad = make_quad(int'(rng.below(2 * width)), int'(rng.below(2 * height)), random_coverage(), mask);
      offer(quad, max_gap > 0 && rng.chance(20) ? int'(rng.range(1, max_gap)) : 0);
    end
  endtask

  // sustained stereo workload
  task automatic run_workload();
    rop_raster triangle;
    quad_t list [$];
    int width;
    int height;
    int cell_size;
    int shift;
    int columns;
    int rows;
    int vertex_x [$];
    int vertex_y [$];
    int corner;
    int quads_before;
    longint unsigned span;
    int figure;

    width = 384;
    height = 256;
    cell_size = 64;
    shift = 12;
    void'($value$plusargs("width=%d", width));
    void'($value$plusargs("height=%d", height));
    void'($value$plusargs("cell=%d", cell_size));
    void'($value$plusargs("shift=%d", shift));
    columns = width / cell_size;
    rows = height / cell_size;
    program_layer(0, 34'h0_0000_1000, 12'(width / 4), 2'd0);
    program_layer(1, 34'h0_4000_0000, 12'(width / 4 + 8), 2'd2);

    // mesh of cells, inner vertices moved off the tile grid by up to shift pixels
    for (int j = 0; j <= rows; j++)
      for (int i = 0; i <= columns; i++) begin
        vertex_x.push_back(i * cell_size + ((i == 0 || i == columns) ? 0 : int'(rng.below(2 * shift + 1)) - shift));
        vertex_y.push_back(j * cell_size + ((j == 0 || j == rows) ? 0 : int'(rng.below(2 * shift + 1)) - shift));
      end

    // two triangles a cell, cell by cell
    for (int j = 0; j < rows; j++)
      for (int i = 0; i < columns; i++) begin
        corner = j * (columns + 1) + i;
        triangle = new(vertex_x[corner], vertex_y[corner], vertex_x[corner + 1], vertex_y[corner + 1],
                       vertex_x[corner + columns + 2], vertex_y[corner + columns + 2]);
        triangle.quads(list, 8'h03, rng);
        triangle = new(vertex_x[corner], vertex_y[corner], vertex_x[corner + columns + 2], vertex_y[corner + columns + 2],
                       vertex_x[corner + columns + 1], vertex_y[corner + columns + 1]);
        triangle.quads(list, 8'h03, rng);
      end

    wait_cycles(4);
    quads_before = int'(quads_total);
    any_accept = 0;
    foreach (list[i])
      offer(list[i]);
    wait_offers();
    span = last_accept_cycle - first_accept_cycle + 1;
    figure = int'((longint'(quads_total - quads_before) * 1000) / span);
    flush();
    $display("workload: %0d quads in %0d cycles, %0d beats", quads_total - quads_before, span, beats_total);
    $display("FIGURE quads_per_kcycle %0d", figure);
    if (figure < 900)
      $display("workload: below the target of 900 quads per thousand cycles");
    check_idle_registers();
  endtask

  // every layer count, every swizzle mode
  task automatic run_layers();
    quad_t quad;
    logic [7:0] mask;
    for (int layer = 0; layer < LAYERS; layer++)
      program_layer(layer, 34'h1_0000_0000 + 34'(layer) * 34'h0100_0321, 12'(8 + layer), 2'(layer));
    check_layer_registers();
    credit_delay_min = 2;
    credit_delay_max = 12;
    for (int round = 0; round < 3; round++) begin
      for (int count = 0; count <= 8; count++)
        for (int i = 0; i < 12; i++) begin
          mask = mask_of_count(count);
          quad = make_quad(int'(rng.below(16)), int'(rng.below(16)), i < 2 ? 4'b0000 : random_coverage(), mask);
          offer(quad, rng.chance(10) ? 1 : 0);
        end
      for (int i = 0; i < 16; i++)
        offer(make_quad(int'(rng.below(16)), int'(rng.below(16)), 4'b0000, 8'(rng.next())));
      wait_offers();
      flush();
    end
    // quads that hit rows already open send nothing, so the rate is one quad every ceil(k/2) cycles
    for (int index = 0; index <= 17; index++) begin
      longint unsigned span;
      int limit;
      int count;
      count = index % 9;
      mask = index < 9 ? 8'((1 << count) - 1) : mask_of_count(count);
      offer(make_quad(4, 6, 4'b1111, mask));
      wait_offers();
      any_accept = 0;
      for (int i = 0; i < 48; i++)
        offer(make_quad(4, 6, random_coverage() | 4'b0001, mask));
      wait_offers();
      span = last_accept_cycle - first_accept_cycle + 1;
      limit = 48 * (count > 2 ? (count + 1) / 2 : 1) + 6;
      if (trace)
        $display("rate: 48 quads with mask %02h in %0d cycles", mask, span);
      if (span > longint'(limit))
        fail($sformatf("48 quads with mask %02h took %0d cycles, more than %0d", mask, span, limit));
    end
    flush();

    swizzle_table();

    // empty quads alone must leave nothing to send
    for (int i = 0; i < 8; i++)
      offer(make_quad(int'(rng.below(16)), int'(rng.below(16)), 4'(rng.below(16)), 8'h00));
    for (int i = 0; i < 8; i++)
      offer(make_quad(int'(rng.below(16)), int'(rng.below(16)), 4'b0000, 8'(rng.next())));
    wait_offers();
    flush();
    check_idle_registers();
  endtask

  // Worked addresses of the addressing table (base 0x100 tiles, pitch 64, quad (19, 7)),
  // typed in rather than taken from the model, so that the model cannot share a wrong map.
  task automatic swizzle_table();
    logic [39:0] pixel_zero [4];
    logic [39:0] model_address;
    quad_t quad;
    pixel_zero = '{40'h72_70, 40'h72_30, 40'h71_70, 40'h73_F0};
    for (int mode = 0; mode < 4; mode++) begin
      program_layer(5, 34'h100, 12'd64, 2'(mode));
      model_address = 40'(model.pixel_address(5, 12'd19, 12'd7, 0) << 2);
      if (model_address !== pixel_zero[mode])
        fail($sformatf("swizzle mode %0d: the model puts pixel 0 of quad (19, 7) at 0x%010h, not 0x%010h", mode,
                       model_address, pixel_zero[mode]));
      quad = make_quad(19, 7, 4'b1111, 8'h20);
      logged_addr.delete();
      logged_byte_en.delete();
      logged_data.delete();
      beat_logging = 1;
      offer(quad);
      wait_offers();
      flush();
      beat_logging = 0;
      if (logged_addr.size() != 1)
        fail($sformatf("swizzle mode %0d: %0d beats for one quad", mode, logged_addr.size()));
      else if (logged_addr[0] !== pixel_zero[mode][39:5] || logged_byte_en[0] !== 32'hFFFF << pixel_zero[mode][4:0] ||
               logged_data[0][8 * pixel_zero[mode][4:0] +: 128] !== quad.color)
        fail($sformatf("swizzle mode %0d: beat to 0x%010h with enables %08h, expected 0x%010h with %08h", mode,
                       {logged_addr[0], 5'd0}, logged_byte_en[0], {pixel_zero[mode][39:5], 5'd0},
                       32'hFFFF << pixel_zero[mode][4:0]));
    end
  endtask

  // a tile of layer 0 in a bank, in the slot given, or with slot -1 in none of the slots listed
  task automatic pick_tile(int bank, int slot, int taken [$], int width, int height, output int tile_x,
                           output int tile_y);
    for (int attempt = 0; attempt < 100000; attempt++) begin
      tile_x = int'(rng.below(width));
      tile_y = int'(rng.below(height));
      if (bank_of(0, tile_x, tile_y) != bank)
        continue;
      if (slot >= 0 ? slot_of(0, tile_x, tile_y) == slot : !(slot_of(0, tile_x, tile_y) inside {taken}))
        return;
    end
    fail($sformatf("no tile found in bank %0d slot %0d", bank, slot));
  endtask

  function automatic logic [3:0] one_pixel();
    return 4'(1 << rng.below(4));
  endfunction

  // Each row of one bank holds quad 3 of a tile whose quads 0 to 2 are stored. Hits then
  // raise the two rows to the coverage drawn, and a miss evicts the fullest row, the lower
  // line address on a tie. The victim completes its tile, which must leave well before the
  // flush (60 cycles against about 20), and the other tile must not leave before it.
  task automatic victim_trial(int bank, int full_row);
    int tile_x [2];
    int tile_y [2];
    int filler_x;
    int filler_y;
    int taken [$];
    longint unsigned tile [2];
    logic [3:0] coverage [2];
    logic [3:0] target [2];
    logic [3:0] part;
    quad_t hits [$];
    quad_t setup [$];
    int victim;
    int seen;
    int first;

    for (int t = 0; t < 2; t++) begin
      pick_tile(bank, -1, taken, 16, 32, tile_x[t], tile_y[t]);
      taken.push_back(slot_of(0, tile_x[t], tile_y[t]));
      tile[t] = longint'(model.tile_address(0, 12'(2 * tile_x[t]), 12'(2 * tile_y[t])));
      tile_beats.delete(tile[t]);
    end
    pick_tile(bank, -1, taken, 16, 32, filler_x, filler_y);

    // quads 0 to 2 of both tiles stored in a random order, which varies the row that each
    // quad 3 lands in, then single pixels of both quads 3 left in the rows
    for (int t = 0; t < 2; t++)
      for (int q = 0; q < 3; q++)
        setup.insert(int'(rng.below(setup.size() + 1)),
                     make_quad(2 * tile_x[t] + (q & 1), 2 * tile_y[t] + (q >> 1), 4'b1111, 8'h01));
    foreach (setup[i])
      offer(setup[i]);
    first = int'(rng.below(2));
    for (int k = 0; k < 2; k++) begin
      int t;
      t = k ^ first;
      coverage[t] = one_pixel();
      offer(make_quad(2 * tile_x[t] + 1, 2 * tile_y[t] + 1, coverage[t], 8'h01));
    end
    wait_offers();
    wait_cycles(int'(rng.below(12)));

    // hits up to the drawn coverage, one row full at least (2 for both)
    for (int t = 0; t < 2; t++) begin
      if (full_row == 2 || full_row == t)
        target[t] = 4'b1111;
      else
        do
          target[t] = coverage[t] | 4'(rng.below(16));
        while (target[t] == 4'b1111);
      while (coverage[t] != target[t]) begin
        part = target[t] & 4'(rng.below(16));
        if (rng.chance(40))
          part = target[t] & ~coverage[t];
        coverage[t] |= part;
        hits.insert(int'(rng.below(hits.size() + 1)), make_quad(2 * tile_x[t] + 1, 2 * tile_y[t] + 1, part, 8'h01));
      end
    end
    foreach (hits[i])
      offer(hits[i], rng.chance(25) ? int'(rng.range(1, 3)) : 0);

    // the miss
    offer(make_quad(2 * filler_x, 2 * filler_y, one_pixel(), 8'h01), rng.chance(50) ? 0 : int'(rng.range(1, 3)));
    wait_offers();
    wait_cycles(60);
    if ($countones(coverage[0]) != $countones(coverage[1]))
      victim = $countones(coverage[0]) > $countones(coverage[1]) ? 0 : 1;
    else
      victim = tile[0] < tile[1] ? 0 : 1;
    if (trace)
      $display("%0d victim: rows %b and %b, tiles 0x%09h and 0x%09h, victim %0d", cycle, coverage[0], coverage[1],
               tile[0], tile[1], victim);
    for (int t = 0; t < 2; t++) begin
      seen = tile_beats.exists(tile[t]) ? tile_beats[tile[t]] : 0;
      if (t == victim && seen != 2)
        fail($sformatf("victim: tile 0x%09h sent %0d beats, not 2, after a miss evicted its quad 3 (rows %b and %b)",
                       tile[t], seen, coverage[0], coverage[1]));
      if (t != victim && seen != 0)
        fail($sformatf("victim: tile 0x%09h sent %0d beats although the miss should have evicted the other row (rows %b and %b)",
                       tile[t], seen, coverage[0], coverage[1]));
    end
    flush();
  endtask

  // full quads overdrawn by partial ones, with other lines of the bank between
  task automatic run_overdraw();
    int tile_x;
    int tile_y;
    int filler;
    program_layer(0, 34'h0_0002_0000, 12'd16, 2'd1);
    program_layer(1, 34'h0_0003_0000, 12'd16, 2'd3);
    credit_delay_min = 8;
    credit_delay_max = 8;
    for (int fill = 0; fill <= 9; fill++) begin
      tile_x = int'(rng.below(16));
      tile_y = int'(rng.below(8));
      for (int q = 0; q < 3; q++)
        offer(make_quad(2 * tile_x + (q & 1), 2 * tile_y + (q >> 1), 4'b1111, 8'h01));
      filler = 0;
      for (int candidate = 0; candidate < 256 && filler < fill; candidate++) begin
        int fx;
        int fy;
        fx = int'(rng.below(16));
        fy = int'(rng.below(8));
        if ((fx != tile_x || fy != tile_y) && bank_of(0, fx, fy) == bank_of(0, tile_x, tile_y)) begin
          offer(make_quad(2 * fx + int'(rng.below(2)), 2 * fy + int'(rng.below(2)), 4'b1111, 8'h01));
          filler++;
        end
      end
      offer(make_quad(2 * tile_x, 2 * tile_y, 4'b0011, 8'h01), int'(rng.below(3)));
      offer(make_quad(2 * tile_x + 1, 2 * tile_y, 4'b1100, 8'h01));
      offer(make_quad(2 * tile_x, 2 * tile_y, 4'b0100, 8'h01), int'(rng.below(4)));
      if (fill % 3 == 2) begin
        wait_offers();
        flush();
      end
    end
    wait_offers();
    flush();
    // victim choice of the combine rows
    for (int trial = 0; trial < 48; trial++)
      victim_trial(trial % 8, (trial / 8) % 3);

    // dense random overdraw on a few tiles of both layers
    offer_random(600, 3, 2, 8'h03, 3);
    wait_offers();
    flush();
    offer_random(300, 2, 2, 8'h03);
    wait_offers();
    flush();
    check_idle_registers();
  endtask

  // With two rows a bank, single-pixel filler lines are never the fullest, so each filler
  // request evicts the full line beside it. A follower (an overdraw of quad 0 of tile A, or
  // quad 0 of tile B in A's slot) evicts A's last quad and so completes A, and the next
  // filler evicts the follower 1 to 4 cycles later, while A drains. The other of the two
  // then meets the slot held by the follower's tile.
  task automatic conflict_draining(bit overdraw_first, int spacing, bit full);
    int bank;
    int slot;
    int a_x;
    int a_y;
    int b_x;
    int b_y;
    int filler_x [3];
    int filler_y [3];
    int taken [$];
    logic [3:0] coverage;
    quad_t overdraw;
    quad_t second;

    bank = int'(rng.below(8));
    pick_tile(bank, -1, taken, 64, 32, a_x, a_y);
    slot = slot_of(0, a_x, a_y);
    do
      pick_tile(bank, slot, taken, 64, 32, b_x, b_y);
    while (b_x == a_x && b_y == a_y);
    taken.push_back(slot);
    for (int f = 0; f < 3; f++) begin
      pick_tile(bank, -1, taken, 64, 32, filler_x[f], filler_y[f]);
      taken.push_back(slot_of(0, filler_x[f], filler_y[f]));
    end
    coverage = full ? 4'b1111 : (rng.chance(50) ? 4'b0110 : 4'b1001);
    overdraw = make_quad(2 * a_x, 2 * a_y, coverage, 8'h01);
    second = make_quad(2 * b_x, 2 * b_y, coverage, 8'h01);

    // quads 0 to 2 of A stored, quad 3 in a row beside the first filler
    for (int q = 0; q < 4; q++)
      offer(make_quad(2 * a_x + (q & 1), 2 * a_y + (q >> 1), 4'b1111, 8'h01));
    offer(make_quad(2 * filler_x[0], 2 * filler_y[0], one_pixel(), 8'h01));
    wait_offers();
    wait_cycles(16);

    // completing eviction, the follower behind it, then the other line of the slot
    offer(overdraw_first ? overdraw : second);
    offer(make_quad(2 * filler_x[1], 2 * filler_y[1], one_pixel(), 8'h01), spacing - 1);
    offer(overdraw_first ? second : overdraw);
    offer(make_quad(2 * filler_x[2], 2 * filler_y[2], one_pixel(), 8'h01));
    wait_offers();
    wait_cycles(30);
    flush();
  endtask

  // A one-pixel line F holds one row, so full quads pass through the other row and leave
  // it in the order sent. Line L's eviction finds its slot draining, because tile A has
  // just completed or because A holds the slot that L's tile needs. M, a newer full quad
  // L' on line L and N queue behind it, and L' must reach memory after L.
  task automatic replay_order(int bank, bit conflict_drain);
    int taken [$];
    int a_x;
    int a_y;
    int l_x;
    int l_y;
    int other_x [3];
    int other_y [3];
    int quad_index;
    quad_t first;
    quad_t newer;
    longint unsigned tile_a;
    longint unsigned tile_l;

    pick_tile(bank, -1, taken, 64, 32, a_x, a_y);
    taken.push_back(slot_of(0, a_x, a_y));
    l_x = a_x;
    l_y = a_y;
    if (conflict_drain)
      while (l_x == a_x && l_y == a_y)
        pick_tile(bank, taken[0], taken, 64, 32, l_x, l_y);
    for (int i = 0; i < 3; i++) begin
      pick_tile(bank, -1, taken, 64, 32, other_x[i], other_y[i]);
      taken.push_back(slot_of(0, other_x[i], other_y[i]));
    end
    tile_a = longint'(model.tile_address(0, 12'(2 * a_x), 12'(2 * a_y)));
    tile_l = longint'(model.tile_address(0, 12'(2 * l_x), 12'(2 * l_y)));
    tile_beats.delete(tile_a);
    tile_beats.delete(tile_l);
    // L needs two pixels at least, or the tie with F could pick F as the victim
    quad_index = int'(rng.below(4));
    first = make_quad(2 * l_x + (quad_index & 1), 2 * l_y + (quad_index >> 1), 4'b1111, 8'h01);
    while ($countones(first.coverage) < 2 || first.coverage == 4'b1111)
      first.coverage = random_coverage();
    if (rng.chance(50))
      first.coverage = 4'b1111;
    newer = first;
    newer.coverage = 4'b1111;
    newer.color = rng.color();

    // F, then A: one line of it, or all four with L's quad first so that another completes A
    offer(make_quad(2 * other_x[0] + int'(rng.below(2)), 2 * other_y[0] + int'(rng.below(2)), one_pixel(), 8'h01));
    if (conflict_drain) begin
      offer(make_quad(2 * a_x + int'(rng.below(2)), 2 * a_y + int'(rng.below(2)), 4'b1111, 8'h01));
    end else begin
      for (int k = 0; k < 4; k++)
        offer(make_quad(2 * a_x + ((quad_index ^ k) & 1), 2 * a_y + ((quad_index ^ k) >> 1), 4'b1111, 8'h01));
    end

    // L, M, L', N back to back
    offer(first);
    offer(make_quad(2 * other_x[1] + int'(rng.below(2)), 2 * other_y[1] + int'(rng.below(2)), 4'b1111, 8'h01));
    offer(newer);
    offer(make_quad(2 * other_x[2] + int'(rng.below(2)), 2 * other_y[2] + int'(rng.below(2)), 4'b1111, 8'h01));
    wait_offers();
    wait_cycles(30);

    // A left before the flush, whole or as its one line, and L's tile did not
    if (!tile_beats.exists(tile_a) || tile_beats[tile_a] != (conflict_drain ? 1 : 2))
      fail($sformatf("bank %0d: tile 0x%09h sent %0d beats before the flush, not %0d", bank, tile_a,
                     tile_beats.exists(tile_a) ? tile_beats[tile_a] : 0, conflict_drain ? 1 : 2));
    if (conflict_drain && tile_beats.exists(tile_l))
      fail($sformatf("bank %0d: tile 0x%09h sent before the flush", bank, tile_l));
    flush();
    for (int p = 0; p < 4; p++)
      expect_pixel(0, newer.x, newer.y, p, newer.color[32 * p +: 32],
                   $sformatf("replay in bank %0d after a %s drain", bank, conflict_drain ? "conflict" : "completion"));
  endtask

  // tiles of one bank that meet in one slot, and completed tiles overdrawn behind their eviction
  task automatic run_conflict();
    int pair [$];
    int tile_x;
    int tile_y;
    int other_x;
    int other_y;
    program_layer(0, 34'h0_0010_0000, 12'd64, 2'd0);
    program_layer(1, 34'h0_0020_0000, 12'd64, 2'd1);
    credit_delay_min = 8;
    credit_delay_max = 8;

    // slot conflicts
    for (int round = 0; round < 6; round++) begin
      tile_x = int'(rng.below(64));
      tile_y = int'(rng.below(32));
      other_x = -1;
      for (int candidate = 0; candidate < 4096 && other_x < 0; candidate++) begin
        int cx;
        int cy;
        cx = int'(rng.below(64));
        cy = int'(rng.below(32));
        if ((cx != tile_x || cy != tile_y) && bank_of(0, cx, cy) == bank_of(0, tile_x, tile_y) &&
            slot_of(0, cx, cy) == slot_of(0, tile_x, tile_y)) begin
          other_x = cx;
          other_y = cy;
        end
      end
      if (other_x < 0) begin
        fail("no pair of tiles sharing a slot was found");
        break;
      end
      for (int pass = 0; pass < 3; pass++) begin
        for (int q = 0; q < 4; q++)
          if (rng.chance(70))
            offer(make_quad(2 * tile_x + (q & 1), 2 * tile_y + (q >> 1), random_coverage(), 8'h01));
        for (int q = 0; q < 4; q++)
          if (rng.chance(70))
            offer(make_quad(2 * other_x + (q & 1), 2 * other_y + (q >> 1), random_coverage(), 8'h01),
                  int'(rng.below(3)));
      end
    end
    wait_offers();
    flush();

    // a completed tile and an overdraw of its quad 0 at several spacings
    for (int fill = 0; fill <= 8; fill++)
      for (int gap = 0; gap <= 4; gap++) begin
        tile_x = int'(rng.below(64));
        tile_y = int'(rng.below(32));
        for (int q = 0; q < 4; q++)
          offer(make_quad(2 * tile_x + (q & 1), 2 * tile_y + (q >> 1), 4'b1111, 8'h01));
        for (int f = 0; f < fill; f++) begin
          int fx;
          int fy;
          do begin
            fx = int'(rng.below(64));
            fy = int'(rng.below(32));
          end while (bank_of(0, fx, fy) != bank_of(0, tile_x, tile_y) || (fx == tile_x && fy == tile_y));
          offer(make_quad(2 * fx + int'(rng.below(2)), 2 * fy + int'(rng.below(2)), random_coverage(), 8'h01));
        end
        offer(make_quad(2 * tile_x, 2 * tile_y, rng.chance(50) ? 4'b1111 : random_coverage(), 8'h01), gap);
      end
    wait_offers();
    flush();

    // evictions that meet a draining slot
    for (int follower = 0; follower < 2; follower++)
      for (int spacing = 1; spacing <= 4; spacing++)
        for (int full = 0; full < 2; full++)
          conflict_draining(follower == 0, spacing, full == 1);

    // replays keep the order of evictions, in every bank
    for (int trial = 0; trial < 16; trial++)
      replay_order(trial / 2, trial % 2);

    // full overdraw lines still in the rows when the flush starts
    for (int round = 0; round < 4; round++) begin
      for (int t = 0; t < 6; t++) begin
        tile_x = int'(rng.below(64));
        tile_y = int'(rng.below(32));
        for (int q = 0; q < 4; q++)
          offer(make_quad(2 * tile_x + (q & 1), 2 * tile_y + (q >> 1), 4'b1111, 8'h03));
        for (int q = 0; q < 4; q++)
          offer(make_quad(2 * tile_x + (q & 1), 2 * tile_y + (q >> 1), 4'b1111, 8'h03));
      end
      wait_offers();
      flush();
    end
    check_idle_registers();
  endtask

  // Credits are withheld while two tiles of one bank are written over and over in layer 1,
  // so that this bank stops taking requests and the other lane's bank stays free. Quads
  // on one quad of the first tile with changing masks then send copies of consecutive
  // quads to the stopped bank from both lanes. With lead below zero the stream runs until
  // quad_ready stays low and the quads behind it wait in the front end; otherwise lead
  // quads of the stream go ahead of them, and count returns how many the block took.
  task automatic lanes_together(int tile_x, int tile_y, int other_x, int other_y, int lead, output int count);
    int stalled;
    int sent;
    int quad_index;
    longint unsigned quads_before;
    logic [7:0] masks [5];
    quad_t quad;
    quad_t last [2];

    wait_credits();
    credit_hold = 1;
    quads_before = quads_total;
    stalled = 0;
    sent = 0;
    if (lead >= 0) begin
      for (int i = 0; i < lead; i++)
        offer(make_quad(2 * ((i & 4) != 0 ? other_x : tile_x) + (i & 1),
                        2 * ((i & 4) != 0 ? other_y : tile_y) + ((i >> 1) & 1), 4'b1111, 8'h02));
    end else begin
      for (int i = 0; i < 4000 && stalled < 40; i++) begin
        if (offer_queue.size() < 2) begin
          offer(make_quad(2 * ((sent & 4) != 0 ? other_x : tile_x) + (sent & 1),
                          2 * ((sent & 4) != 0 ? other_y : tile_y) + ((sent >> 1) & 1), 4'b1111, 8'h02));
          sent++;
        end
        @(posedge clk);
        stalled = (quad_valid === 1'b1 && quad_ready === 1'b0) ? stalled + 1 : 0;
      end
      if (stalled < 40)
        fail("the block kept taking quads with every credit withheld");
      offer_queue.delete();
    end
    count = int'(quads_total - quads_before);

    // copies of consecutive quads meet in one bank from different lanes
    masks = '{8'h03, 8'h02, 8'h01, 8'h03, 8'h02};
    quad_index = int'(rng.below(4));
    foreach (masks[i]) begin
      quad = make_quad(2 * tile_x + (quad_index & 1), 2 * tile_y + (quad_index >> 1), 4'b1111, masks[i]);
      offer(quad);
      for (int layer = 0; layer < 2; layer++)
        if (masks[i][layer])
          last[layer] = quad;
    end
    stalled = 0;
    while (stalled < 40 && (offer_queue.size() > 0 || offer_active)) begin
      @(posedge clk);
      stalled = (quad_valid === 1'b1 && quad_ready === 1'b0) ? stalled + 1 : 0;
    end
    wait_cycles(20);
    credit_hold = 0;
    wait_offers();
    flush();
    for (int layer = 0; layer < 2; layer++)
      for (int p = 0; p < 4; p++)
        expect_pixel(layer, last[layer].x, last[layer].y, p, last[layer].color[32 * p +: 32],
                     $sformatf("layer %0d after copies that waited for a bank (lead %0d)", layer, lead));
  endtask

  // The stream first runs until the block stops, which gives the number of quads it takes.
  // Leads just short of that number leave a stereo quad in the lane register with one of
  // its banks stopped and the other free.
  task automatic run_lanes_together();
    int tile_x;
    int tile_y;
    int other_x;
    int other_y;
    int count;
    int taken;
    tile_x = int'(rng.below(24));
    tile_y = int'(rng.below(12));
    do begin
      other_x = int'(rng.below(24));
      other_y = int'(rng.below(12));
    end while (bank_of(1, other_x, other_y) != bank_of(1, tile_x, tile_y) || (other_x == tile_x && other_y == tile_y));
    count = 0;
    for (int round = 0; round < 8; round++) begin
      lanes_together(tile_x, tile_y, other_x, other_y, round == 0 ? -1 : count - 13 + round, taken);
      if (round == 0) begin
        count = taken;
        if (trace)
          $display("%0d lanes: the block took %0d quads with every credit withheld", cycle, count);
      end
    end
  endtask

  // credits withheld, returned in bursts and with random delays
  task automatic run_starve();
    program_layer(0, 34'h0_0100_0000, 12'd24, 2'd2);
    program_layer(1, 34'h0_0200_0000, 12'd24, 2'd0);
    credit_delay_min = 1;
    credit_delay_max = 40;
    run_lanes_together();
    offer_random(400, 24, 12, 8'h03);
    fork
      wait_offers();
      for (int i = 0; i < 5; i++) begin
        wait_cycles(int'(rng.range(20, 80)));
        credit_hold = 1;
        wait_cycles(int'(rng.range(100, 300)));
        credit_hold = 0;
      end
    join
    flush();
    // starved from the start of the flush
    offer_random(200, 24, 12, 8'h03);
    wait_offers();
    credit_hold = 1;
    fork
      flush();
      begin
        wait_cycles(300);
        if (!flush_active || outstanding != L2_CREDITS)
          fail("flush ended while every credit was withheld");
        apb_expect(ADDR_STATUS, 32'h0000_0003);
        credit_hold = 0;
      end
    join
    credit_delay_min = 8;
    credit_delay_max = 8;
    check_idle_registers();
  endtask

  // flushes at random points of a stream
  task automatic run_flush();
    int flushes_before;
    program_layer(0, 34'h0_0300_0000, 12'd20, 2'd3);
    program_layer(1, 34'h0_0400_0000, 12'd20, 2'd1);
    credit_delay_min = 4;
    credit_delay_max = 16;

    // nothing to send, twice in a row
    flush();
    flush(5);

    // mid-stream, offers keep coming during the flush
    for (int round = 0; round < 6; round++) begin
      offer_random(150, 20, 10, 8'h03, 2);
      wait_cycles(int'(rng.range(10, 120)));
      flush(int'(rng.below(2) == 0 ? 0 : rng.range(1, 40)));
    end
    wait_offers();
    flush();

    // request held high while quads go on being accepted
    flushes_before = flushes_done;
    offer_random(100, 20, 10, 8'h03);
    @(posedge clk);
    flush_req <= #(drive_delay) 1'b1;
    while (flushes_done == flushes_before)
      @(posedge clk);
    offer_random(100, 20, 10, 8'h03);
    wait_offers();
    wait_cycles(20);
    if (flushes_done != flushes_before + 1)
      fail("a flush request held high started another flush");
    flush_req <= #(drive_delay) 1'b0;
    wait_cycles(2);
    flush();

    // during starvation
    offer_random(120, 20, 10, 8'h03);
    wait_cycles(30);
    credit_hold = 1;
    fork
      flush();
      begin
        wait_cycles(300);
        credit_hold = 0;
      end
    join
    flush();
    check_idle_registers();
  endtask

  // registers, errors, and the held base word
  task automatic run_apb();
    logic [31:0] value;
    logic [11:0] unmapped [$];
    quad_t list [$];

    // reset values
    apb_check(ADDR_ID);
    apb_check(ADDR_STATUS);
    apb_check(ADDR_QUADS);
    apb_check(ADDR_BEATS);
    check_layer_registers();

    // every read-write register, with bits outside the fields, in both orders
    for (int layer = 0; layer < LAYERS; layer++)
      for (int index = 0; index < 4; index++)
        apb_write(layer_register(layer, index), 32'(rng.next()));
    check_layer_registers();
    for (int layer = LAYERS - 1; layer >= 0; layer--)
      for (int index = 3; index >= 0; index--)
        apb_write(layer_register(layer, index), 32'hFFFF_FFFF);
    check_layer_registers();
    for (int i = 0; i < 48; i++)
      apb_write(layer_register(int'(rng.below(LAYERS)), int'(rng.below(4))), 32'(rng.next()));
    check_layer_registers();

    // errors: read-only, unmapped, misaligned
    for (int index = 0; index < 4; index++)
      apb_write(12'(index * 4), 32'(rng.next()));
    apb_check(ADDR_ID);
    apb_check(ADDR_QUADS);
    unmapped = '{12'h010, 12'h014, 12'h0FC, 12'h180, 12'h184, 12'h200, 12'h7F0, 12'hFFC, 12'h001, 12'h002,
                 12'h003, 12'h101, 12'h106, 12'h10B, 12'h17F};
    foreach (unmapped[i]) begin
      apb_check(unmapped[i]);
      apb_write(unmapped[i], 32'(rng.next()));
    end
    check_layer_registers();

    // the low base word is held until the high word is written
    program_layer(0, 34'h0_0500_0000, 12'd16, 2'd1);
    program_layer(1, 34'h0_0600_0000, 12'd16, 2'd0);
    for (int layer = 2; layer < LAYERS; layer++)
      program_layer(layer, 34'(layer) << 28, 12'd16, 2'(layer));
    apb_write(layer_register(0, 0), 32'h0700_0000);
    apb_check(layer_register(0, 0));
    offer_random(150, 16, 8, 8'h03, 2);
    wait_offers();
    flush();
    apb_check(layer_register(0, 0));
    apb_write(layer_register(0, 1), 32'h0000_0001);
    apb_check(layer_register(0, 0));
    apb_check(layer_register(0, 1));
    offer_random(150, 16, 8, 8'h03, 2);
    wait_offers();
    flush();

    // a low word written during traffic must not reach the quads in flight
    offer_random(200, 16, 8, 8'h03);
    apb_write(layer_register(1, 0), 32'h0800_0000);
    wait_offers();
    flush();
    apb_write(layer_register(1, 1), 32'h0000_0000);
    offer_random(100, 16, 8, 8'h03);
    wait_offers();
    flush();

    // live counters
    check_idle_registers();
    apb_read(ADDR_STATUS, value);
  endtask

  // stereo traffic for reset runs, with surfaces set up after each reset
  task automatic setup_stereo();
    for (int layer = 0; layer < 2; layer++)
      program_layer(layer, layer == 0 ? 34'h0_0900_0000 : 34'h0_0A00_0000, 12'd16, layer == 0 ? 2'd1 : 2'd0);
  endtask

  // after rst_n rises with flush_req high: one flush that sends nothing, then flush_done
  task automatic expect_held_flush(int done_before);
    longint unsigned beats_before;
    beats_before = beats_total;
    for (int i = 0; i < 40 && flushes_done == done_before; i++)
      @(posedge clk);
    if (flushes_done != done_before + 1)
      fail("flush_req held high through a core reset was not answered with flush_done");
    else if (beats_total != beats_before)
      fail($sformatf("the flush that followed a core reset sent %0d beats", beats_total - beats_before));
  endtask

  // rst_n pulsed while a flush waits for credits with data unsent, flush_req held high throughout
  task automatic reset_during_flush(int length);
    int done_before;
    setup_stereo();
    offer_random(120, 16, 8, 8'h03);
    wait_cycles(30);
    credit_hold = 1;
    @(posedge clk);
    flush_req <= #(drive_delay) 1'b1;
    for (int i = 0; i < 2000 && !(flush_active && outstanding == L2_CREDITS && held_pixels > 0); i++)
      @(posedge clk);
    if (!(flush_active && outstanding == L2_CREDITS && held_pixels > 0))
      fail("no flush was left waiting for credits with data unsent");
    done_before = flushes_done;
    wait_cycles(int'(rng.below(6)));
    core_reset(length);
    offer_queue.delete();
    credit_hold = 0;
    expect_held_flush(done_before);
    wait_cycles(10);
    if (flushes_done > done_before + 1)
      fail("flush_req held high after flush_done started another flush");
    flush_req <= #(drive_delay) 1'b0;
    wait_core_ready();
    check_idle_registers();
    setup_stereo();
    offer_random(100, 16, 8, 8'h03);
    wait_offers();
    flush();
  endtask

  // Every layer is set away from its reset values, and partial quads on six tiles of
  // all eight layers leave each bank two rows and four partial tiles. The bank clock
  // gates then stay closed until rst_n, which must still clear every row and slot.
  task automatic reset_idle_banks(int length);
    quad_t quad;
    longint unsigned beats_before;
    for (int layer = 0; layer < LAYERS; layer++)
      program_layer(layer, 34'h1_0000_0000 + (34'(layer + 1) << 20), 12'(16 + layer), 2'(layer % 3 + 1));
    check_layer_registers();
    for (int tile_x = 0; tile_x < 6; tile_x++) begin
      quad = make_quad(2 * tile_x + (tile_x & 1), (tile_x >> 1) & 1, tile_x % 2 == 0 ? 4'b0111 : 4'b1110, 8'hFF);
      offer(quad);
    end
    wait_offers();
    wait_cycles(int'(rng.range(50, 70)));
    if (held_pixels != 6 * 3 * LAYERS || status_busy !== 1'b1)
      fail($sformatf("idle banks hold %0d pixels before the reset, not %0d", held_pixels, 6 * 3 * LAYERS));
    beats_before = beats_total;
    core_reset(length);
    wait_core_ready();
    check_layer_registers();
    flush();
    if (beats_total != beats_before)
      fail($sformatf("%0d beats sent after a core reset that found the banks idle with data", beats_total - beats_before));
    check_idle_registers();
    setup_stereo();
    offer_random(100, 16, 8, 8'h03);
    wait_offers();
    flush();
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    int length;
    bit write;
    int flushes_before;
    setup_stereo();
    credit_delay_min = 2;
    credit_delay_max = 20;

    // mid-traffic, long and short
    for (int round = 0; round < 4; round++) begin
      offer_random(300, 16, 8, 8'h03);
      wait_cycles(int'(rng.range(40, 200)));
      core_reset(round == 1 ? 1 : (round == 2 ? 2 : int'(rng.range(5, 30))));
      offer_queue.delete();
      wait_core_ready();
      check_layer_registers();
      check_idle_registers();
      setup_stereo();
      offer_random(100, 16, 8, 8'h03);
      wait_offers();
      flush();
    end

    // a quad and an APB access in the first cycle after the reset ends
    offer_random(100, 16, 8, 8'h03);
    wait_cycles(50);
    offer_queue.delete();
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(10);
    offer(make_quad(6, 4, 4'b1011, 8'h01));
    @(negedge clk);
    rst_n = 1'b1;
    apb_read(ADDR_ID, value, 1, 1);
    wait_offers();
    flush();
    setup_stereo();

    // pulses during APB accesses
    for (int round = 0; round < 16; round++) begin
      length = (round % 4 == 0) ? 1 : ((round % 4 == 1) ? 2 : ((round % 4 == 2) ? 3 : int'(rng.range(20, 80))));
      write = round % 2 == 0;
      fork
        if (write)
          apb_write(layer_register(int'(rng.below(8)), 2 + int'(rng.below(2))), 32'(rng.next()));
        else
          apb_read(round % 3 == 0 ? ADDR_ID : layer_register(int'(rng.below(8)), int'(rng.below(4))), value, 0);
        begin
          wait_cycles(int'(rng.below(12)));
          core_reset(length);
        end
      join
      wait_core_ready();
      resolve_registers();
    end
    flushes_before = flushes_done;
    check_layer_registers();
    apb_check(ADDR_ID);

    // accesses wholly inside a long reset end with an error
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(8);
    apb_write(layer_register(3, 2), 32'h0000_0123);
    apb_read(ADDR_ID, value, 0);
    apb_read(layer_register(0, 2), value, 0);

    // a flush request raised in reset starts a flush of its own when the reset ends
    @(posedge clk);
    flush_req <= #(drive_delay) 1'b1;
    wait_cycles(4);
    @(negedge clk);
    rst_n = 1'b1;
    expect_held_flush(flushes_before);
    wait_core_ready();
    check_layer_registers();
    setup_stereo();
    offer_random(60, 16, 8, 8'h03);
    wait_offers();
    wait_cycles(40);
    if (flushes_done > flushes_before + 1)
      fail("a flush request held high after flush_done started another flush");
    flush_req <= #(drive_delay) 1'b0;
    wait_cycles(2);
    flush();

    // a flush cut by a reset, the request held high, short and long pulses
    for (int round = 0; round < 2; round++)
      reset_during_flush(round == 0 ? 1 : int'(rng.range(8, 30)));

    // idle banks that hold rows and partial tiles, short and long pulses
    for (int round = 0; round < 2; round++)
      reset_idle_banks(round == 0 ? 1 : int'(rng.range(8, 30)));

    // the first access after the pulses sees reset values
    setup_stereo();
    offer_random(100, 16, 8, 8'h03);
    wait_offers();
    flush();
    check_idle_registers();
  endtask

  task automatic run_reset_apb();
    logic [31:0] value;
    setup_stereo();
    credit_delay_min = 4;
    credit_delay_max = 12;
    for (int round = 0; round < 4; round++) begin
      offer_random(300, 16, 8, 8'h03);
      fork
        apb_write(layer_register(2 + round, 2), 32'(rng.next()));
        begin
          repeat (int'(rng.range(1, 5))) @(posedge pclk);
          apb_reset(int'(rng.range(3, 6)));
        end
      join
      // first pclk cycle after the reset ends
      apb_read(ADDR_ID, value, 1, 1);
      resolve_registers();
      wait_offers();
      flush();
    end
    check_layer_registers();

    // a long APB reset with the core busy
    offer_random(200, 16, 8, 8'h03);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b1;
    apb_paddr <= layer_register(7, 2);
    apb_pwdata <= 32'h0000_0ABC;
    @(posedge pclk);
    apb_penable <= 1'b1;
    repeat (6) @(posedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    wait_offers();
    flush();
    @(negedge pclk);
    presetn = 1'b1;
    apb_check(ADDR_ID, 1);
    check_layer_registers();
    check_idle_registers();
  endtask

  task automatic run_random();
    int width;
    int height;
    logic [7:0] layers;
    logic [31:0] value;
    int choice;
    width = 12;
    height = 8;
    for (int layer = 0; layer < LAYERS; layer++)
      program_layer(layer, (34'(layer + 1) << 24) + 34'(rng.below(4096)), 12'(width + rng.below(8)),
                    2'(rng.below(4)));
    for (int step = 0; step < 40; step++) begin
      layers = rng.chance(50) ? 8'h03 : 8'(rng.next());
      credit_delay_min = int'(rng.range(1, 8));
      credit_delay_max = credit_delay_min + int'(rng.below(30));
      offer_gap_percent = rng.chance(50) ? 0 : int'(rng.below(60));
      offer_random(int'(rng.range(20, 120)), width, height, layers, rng.chance(30) ? 4 : 0);
      choice = int'(rng.below(10));
      case (choice)
        0: begin
          wait_cycles(int'(rng.below(60)));
          credit_hold = 1;
          wait_cycles(int'(rng.range(20, 150)));
          credit_hold = 0;
        end
        1, 2: begin
          wait_cycles(int'(rng.below(80)));
          flush(int'(rng.below(4)));
        end
        3: begin
          wait_cycles(int'(rng.below(80)));
          core_reset(int'(rng.range(1, 12)));
          offer_queue.delete();
          wait_core_ready();
          for (int layer = 0; layer < LAYERS; layer++)
            program_layer(layer, 34'(layer) << 20, 12'(width + layer), 2'(layer));
        end
        4: apb_read(ADDR_STATUS, value, 0);
        5: begin
          fork
            apb_read(ADDR_ID, value, 0);
            begin
              repeat (int'(rng.range(1, 5))) @(posedge pclk);
              apb_reset(int'(rng.range(3, 8)));
            end
          join
          apb_read(ADDR_ID, value, 1, 1);
        end
        default: wait_offers();
      endcase
    end
    offer_gap_percent = 0;
    credit_hold = 0;
    wait_offers();
    flush();
    check_idle_registers();
  endtask

  // eviction cadence of one bank, for merged lines and for whole tiles of full lines, and line reads in every bank
  task automatic run_merge();
    int tiles_x [$];
    int tiles_y [$];
    int slots [$];
    int line_count;
    longint unsigned start_cycle;
    longint unsigned start_quads;
    int figure;
    int merged_reads;
    quad_t quad;
    program_layer(0, 34'h0_0B00_0000, 12'd64, 2'd0);
    for (int tile_x = 0; tile_x < 64 && tiles_x.size() < 8; tile_x++)
      if (bank_of(0, tile_x, 0) == 0) begin
        int slot;
        slot = slot_of(0, tile_x, 0);
        if (!(slot inside {slots})) begin
          slots.push_back(slot);
          tiles_x.push_back(tile_x);
          tiles_y.push_back(0);
        end
      end
    // a first ascending pass over 32 lines, then passes over the lowest 24, so that rows left
    // holding the top lines are never hit again and every request misses
    for (int line = 0; line < 32; line++)
      offer(make_quad(2 * tiles_x[line / 4] + (line & 1), 2 * tiles_y[line / 4] + ((line >> 1) & 1), 4'b0001,
                      8'h01));
    wait_offers();
    wait_cycles(20);
    start_cycle = cycle;
    start_quads = quads_total;
    merged_reads = fakeram7_128x64_activity::reads;
    line_count = 0;
    for (int pass = 0; pass < 40; pass++)
      for (int line = 0; line < 24; line++)
        offer(make_quad(2 * tiles_x[line / 4] + (line & 1), 2 * tiles_y[line / 4] + ((line >> 1) & 1),
                        pass % 2 == 0 ? 4'b0010 : 4'b0001, 8'h01));
    wait_offers();
    merged_reads = fakeram7_128x64_activity::reads - merged_reads;
    figure = int'(((quads_total - start_quads) * 1000) / (last_accept_cycle - start_cycle + 1));
    $display("merge: %0d quads into one bank in %0d cycles", quads_total - start_quads, last_accept_cycle - start_cycle + 1);
    $display("FIGURE merge_evictions_per_kcycle %0d", figure);
    if (figure < 450)
      fail($sformatf("one bank sustains %0d merged evictions per thousand cycles, short of one every two cycles", figure));
    if (merged_reads == 0)
      fail("no line macro read during merged evictions, so the read count does not work");
    flush();
    full_line_reads(merged_reads);
    run_victim_case();
    full_tile_cadence();
    check_idle_registers();
  endtask

  // Two full lines of each of six tiles in every bank, the tiles of a bank in distinct slots.
  // No tile completes and no slot conflicts, so nothing drains. Each bank's two rows keep
  // their last two lines until the flush, and every line ahead of them leaves as a full-line
  // eviction, which reads the tag macro alone. Any line macro read in the window fails.
  task automatic full_line_reads(int merged_reads);
    int tile_x;
    int tile_y;
    int tiles;
    int reads;
    longint unsigned start_beats;
    quad_t lines [$];

    tiles = 6;
    program_layer(0, 34'h0_0D80_0000, 12'd64, 2'd0);
    for (int bank = 0; bank < 8; bank++) begin
      int taken [$];
      for (int t = 0; t < tiles; t++) begin
        pick_tile(bank, -1, taken, 64, 32, tile_x, tile_y);
        taken.push_back(slot_of(0, tile_x, tile_y));
        for (int q = 0; q < 2; q++)
          lines.push_back(make_quad(2 * tile_x + q, 2 * tile_y, 4'b1111, 8'h01));
      end
    end

    wait_credits();
    start_beats = beats_total;
    reads = fakeram7_128x64_activity::reads;
    foreach (lines[i])
      offer(lines[i]);
    wait_offers();
    wait_cycles(40);
    reads = fakeram7_128x64_activity::reads - reads;

    $display("line macro reads: %0d in merged evictions, %0d in %0d full-line evictions", merged_reads, reads,
             8 * (2 * tiles - 2));
    if (beats_total != start_beats)
      fail($sformatf("full lines: %0d beats before the flush, so a slot drained", beats_total - start_beats));
    if (reads != 0)
      fail($sformatf("full lines: %0d line macro reads, where a full line reads the tag alone", reads));
    flush();
  endtask

  // Whole tiles of full lines into bank 0, each tile drained once its fourth line is written.
  // Two full rows tie on pixel count and the lower line leaves first, so tiles go in ascending
  // address order with quads in line order. Lines then leave the rows in the order sent, and
  // every tile reaches the tile store whole. After every eighth tile the next tile of the
  // same slot follows, so that its first line finds the slot draining and waits.
  task automatic full_tile_cadence();
    int tiles_x [$];
    int tiles_y [$];
    longint unsigned tiles [$];
    int width;
    int height;
    int count;
    int warm_tiles;
    int position;
    int peak;
    int figure;
    bit window_open;
    longint unsigned window_cycle;
    longint unsigned window_quads;
    longint unsigned window_beats;
    longint unsigned span;
    longint unsigned evictions;
    longint unsigned last_tile;
    longint unsigned start_quads;
    longint unsigned start_beats;
    int candidates_x [$];
    int candidates_y [$];

    width = 256;
    height = 128;
    count = 256;
    warm_tiles = 32;
    program_layer(0, 34'h0_0F00_0000, 12'(width), 2'd0);

    // bank 0 tiles in address order
    for (int tile_y = 0; tile_y < height; tile_y++)
      for (int tile_x = 0; tile_x < width; tile_x++)
        if (bank_of(0, tile_x, tile_y) == 0) begin
          candidates_x.push_back(tile_x);
          candidates_y.push_back(tile_y);
        end

    // the tile sequence, a same-slot successor after every eighth tile
    position = 0;
    while (tiles.size() < count && position < candidates_x.size()) begin
      int tile_x;
      int tile_y;
      int next;
      tile_x = candidates_x[position];
      tile_y = candidates_y[position];
      next = position + 1;
      if (tiles.size() % 8 == 7)
        while (next < candidates_x.size() && slot_of(0, candidates_x[next], candidates_y[next]) != slot_of(0, tile_x, tile_y))
          next++;
      tiles_x.push_back(tile_x);
      tiles_y.push_back(tile_y);
      tiles.push_back(longint'(model.tile_address(0, 12'(2 * tile_x), 12'(2 * tile_y))));
      position = next;
    end
    if (tiles.size() < count) begin
      fail($sformatf("full tiles: %0d tiles found in bank 0, %0d wanted", tiles.size(), count));
      return;
    end
    last_tile = 0;
    foreach (tiles[i]) begin
      if (i > 0 && tiles[i] <= last_tile)
        fail($sformatf("full tiles: tile 0x%09h follows 0x%09h", tiles[i], last_tile));
      last_tile = tiles[i];
      tile_beats.delete(tiles[i]);
    end

    // The credit round trip of 8 cycles and 16 credits carry far more beats than one bank
    // sends, and the peak of credits in use shows that the link never held the bank back.
    credit_delay_min = 8;
    credit_delay_max = 8;
    wait_credits();
    start_quads = quads_total;
    start_beats = beats_total;
    foreach (tiles[i])
      for (int q = 0; q < 4; q++)
        offer(make_quad(2 * tiles_x[i] + (q & 1), 2 * tiles_y[i] + (q >> 1), 4'b1111, 8'h01));

    // steady state, from the end of the warm-up tiles to the last quad taken
    window_open = 0;
    peak = 0;
    while (offer_queue.size() > 0 || offer_active) begin
      @(posedge clk);
      if (!window_open && quads_total >= start_quads + longint'(4 * warm_tiles)) begin
        window_open = 1;
        window_cycle = last_accept_cycle;
        window_quads = quads_total;
        window_beats = beats_total;
      end
      if (window_open && outstanding > peak)
        peak = outstanding;
    end

    // Every line is a new line, so each quad taken is one full-line eviction. The rows,
    // the input FIFO and the eviction queue are full at both ends of the window, so the
    // quads taken in it match the evictions that the tile store accepted.
    span = last_accept_cycle - window_cycle;
    evictions = quads_total - window_quads;
    figure = int'((evictions * 1000) / span);
    $display("full tiles: %0d full-line evictions into one bank in %0d cycles, %0d beats, %0d of %0d credits in use at most",
             evictions, span, beats_total - window_beats, peak, L2_CREDITS);
    $display("FIGURE full_tile_evictions_per_kcycle %0d", figure);
    if (peak >= L2_CREDITS)
      fail("full tiles: every credit was in use, so the link may have limited the cadence");
    // A full line reads the tag macro alone, so only the drain's first read, which takes the
    // tag, costs an issue slot: four evictions in five slots, 400 at best. The bar leaves 20%
    // of that to the drain, whose reads yield to writes and whose second pair waits for the
    // beat register, and to evictions held behind a draining slot.
    if (figure < 320)
      fail($sformatf("one bank sustains %0d full-line evictions per thousand cycles, short of 320", figure));
    flush();

    // each tile left as its two beats, drained once and whole
    foreach (tiles[i])
      if (!tile_beats.exists(tiles[i]) || tile_beats[tiles[i]] != 2)
        fail($sformatf("full tiles: tile 0x%09h sent %0d beats, not 2", tiles[i],
                       tile_beats.exists(tiles[i]) ? tile_beats[tiles[i]] : 0));
    if (beats_total - start_beats != longint'(2 * count))
      fail($sformatf("full tiles: %0d beats for %0d tiles", beats_total - start_beats, count));
  endtask

  // the combine rows' victim choice in every bank, beat for beat against a model of the bank
  rop_bank_pkg::rop_victim_case victim_case;
  bit victim_listen = 0;

  always @(posedge clk)
    if (victim_listen && core_up && !core_quiet && l2_valid === 1'b1)
      victim_case.take_beat(l2_addr, l2_byte_en, l2_data);

  task automatic run_victim_case();
    string messages [$];
    int round;
    longint unsigned start_cycle;
    program_layer(0, 34'h0_0E00_0000, 12'd64, 2'd1);
    victim_case = new(model, seed);
    start_cycle = cycle;
    round = 0;
    while (victim_case.more_rounds(round)) begin
      victim_case.build_round();
      foreach (victim_case.offers[i])
        offer(victim_case.offers[i]);
      victim_listen = 1;
      wait_offers();
      flush();
      victim_listen = 0;
      victim_case.check_round(round, messages);
      round++;
    end
    victim_case.check_goals(messages);
    foreach (messages[i])
      fail(messages[i]);
    $display("victim: %0d decisions in %0d rounds and %0d cycles, %0d beats compared", victim_case.decision_total(),
             round, cycle - start_cycle, victim_case.beats_total);
  endtask

  // protocol model counterexamples, one event a line: layer L base B pitch P swizzle S,
  // C quad X Y MASK COVERAGE SEED, C flush, C credit, and # for a comment
  task automatic replay_case(string path);
    int file;
    string line;
    string word;
    int at;
    int layer;
    longint base;
    int pitch;
    int swizzle;
    int x;
    int y;
    logic [7:0] mask;
    logic [3:0] coverage;
    int color_seed;
    int credit_at [$];
    longint unsigned start;
    quad_t quad;
    bit started;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("model case %s cannot be read", path));
      return;
    end

    // credit lines first, so that returns follow the case from its first cycle
    while ($fgets(line, file) > 0)
      if ($sscanf(line, "%d %s", at, word) == 2 && word == "credit")
        credit_at.push_back(at);
    $fclose(file);

    file = $fopen(path, "r");
    started = 0;
    start = cycle;
    while ($fgets(line, file) > 0) begin
      word = "";
      void'($sscanf(line, "%s", word));
      if (word == "" || word.substr(0, 0) == "#")
        continue;
      if (word == "layer") begin
        if ($sscanf(line, "layer %d base %d pitch %d swizzle %d", layer, base, pitch, swizzle) != 4)
          fail($sformatf("%s: cannot read '%s'", path, line));
        else
          program_layer(layer, 34'(base), 12'(pitch), 2'(swizzle));
        continue;
      end
      if (!started) begin
        started = 1;
        wait_credits();
        start = cycle;
        foreach (credit_at[i])
          credit_schedule.push_back(start + longint'(credit_at[i]));
        credit_hold = credit_at.size() > 0;
      end
      word = "";
      void'($sscanf(line, "%d %s", at, word));
      while (cycle < start + longint'(at))
        @(posedge clk);
      if (word == "quad") begin
        if ($sscanf(line, "%d quad %d %d %h %b %d", at, x, y, mask, coverage, color_seed) != 6) begin
          fail($sformatf("%s: cannot read '%s'", path, line));
        end else begin
          quad = make_quad(x, y, coverage, mask);
          quad.color = {16{8'(color_seed)}};
          offer(quad);
        end
      end else if (word == "flush") begin
        wait_offers();
        flush();
      end else if (word != "credit") begin
        fail($sformatf("%s: unknown event '%s'", path, word));
      end
    end
    $fclose(file);
    while (credit_schedule.size() > 0)
      @(posedge clk);
    credit_hold = 0;
    credit_grant = 0;
  endtask

  // colliding requests at the smallest size: one tile, one or two lines
  task automatic run_model_cases();
    string names;
    int first;
    program_layer(0, 34'h0_0C00_0000, 12'd4, 2'd0);
    program_layer(1, 34'h0_0D00_0000, 12'd4, 2'd3);
    credit_delay_min = 1;
    credit_delay_max = 12;
    for (int spacing = 0; spacing <= 6; spacing++) begin
      // two quads on one pixel
      offer(make_quad(0, 0, 4'b0001, 8'h01));
      offer(make_quad(0, 0, 4'b0001, 8'h01), spacing);
      // a line hit while it is evicted
      offer(make_quad(1, 0, 4'b1111, 8'h01));
      offer(make_quad(2, 0, 4'b1111, 8'h01));
      offer(make_quad(3, 0, 4'b1111, 8'h01));
      offer(make_quad(1, 0, 4'b0110, 8'h01), spacing);
      // a tile completed, then overdrawn while it drains
      for (int q = 0; q < 4; q++)
        offer(make_quad(q & 1, q >> 1, 4'b1111, 8'h03));
      offer(make_quad(0, 0, 4'b1000, 8'h03), spacing);
      offer(make_quad(1, 1, 4'b0101, 8'h02), spacing);
      if (spacing % 2 == 1) begin
        wait_offers();
        flush();
      end
    end
    wait_offers();
    flush();
    offer_random(300, 1, 1, 8'h03, 3);
    wait_offers();
    flush();
    // the cases are named without their folder and prefix, so that run names hold no path
    if ($value$plusargs("cases=%s", names)) begin
      names = {names, ","};
      first = 0;
      for (int i = 0; i < names.len(); i++)
        if (names[i] == ",") begin
          if (i > first)
            replay_case({"tests/cases/model_", names.substr(first, i - 1), ".txt"});
          first = i + 1;
        end
    end
    check_idle_registers();
  endtask

  // reset, then the selected run
  initial begin
    // both resets from power-up, released independently
    #(0.01);
    fork
      begin
        wait_cycles(8);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    wait_core_ready();
    repeat (4) @(posedge pclk);
    case (test_name)
      "workload": run_workload();
      "layers": run_layers();
      "overdraw": run_overdraw();
      "conflict": run_conflict();
      "starve": run_starve();
      "flush": run_flush();
      "apb": run_apb();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "random": run_random();
      "merge": run_merge();
      "model_cases": run_model_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(10);
    if (flush_active)
      fail("a flush was still in progress at the end of the run");
    finish_run();
  end

endmodule

module mangabey_rop
  import rop_pkg::*;
#(
  parameter int ROWS = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     pclk,
  input  logic                     presetn,
  input  logic                     quad_valid,
  output logic                     quad_ready,
  input  logic [LINE_BITS-1:0]     quad_color,
  input  logic [3:0]               quad_coverage,
  input  logic [COORD_W-1:0]       quad_x,
  input  logic [COORD_W-1:0]       quad_y,
  input  logic [LAYERS-1:0]        quad_layer_mask,
  output logic                     l2_valid,
  output logic [39:5]              l2_addr,
  output logic [BEAT_BITS-1:0]     l2_data,
  output logic [BEAT_BYTES-1:0]    l2_byte_en,
  input  logic                     l2_credit,
  input  logic                     flush_req,
  output logic                     flush_done,
  output logic                     status_busy,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [APB_ADDR_W-1:0]    apb_paddr,
  input  logic [APB_DATA_W-1:0]    apb_pwdata,
  output logic [APB_DATA_W-1:0]    apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  logic sync_clk;
  logic core_rst_n;
  logic apb_core_rst_n;
  logic apb_rst_n;

  logic block;
  logic head_valid;
  logic head_pop;
  quad_t head;
  logic quad_accepted;
  logic quad_in_idle;

  logic lane_credit;
  logic payload_write;
  logic [LINE_BITS-1:0] payload_color;
  logic [3:0] payload_coverage;
  logic [LANES-1:0] issue_valid;
  logic [LANES-1:0][2:0] issue_layer;
  logic [COORD_W-1:0] issue_x;
  logic [COORD_W-1:0] issue_y;
  logic replicator_idle;

  logic [LAYERS*TILE_W-1:0] layer_base;
  logic [LAYERS*PITCH_W-1:0] layer_pitch;
  logic [LAYERS*2-1:0] layer_swizzle;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0][LINE_W-1:0] lane_line;
  logic [LANES-1:0][BANK_W-1:0] lane_bank;
  logic [LANES-1:0][SLOT_W-1:0] lane_slot;
  logic [LANES-1:0] lane_idle;
  logic xbar_idle;

  logic [BANKS-1:0] req_valid;
  logic [BANKS-1:0][LINE_W-1:0] req_line;
  logic [BANKS-1:0][SLOT_W-1:0] req_slot;
  logic [BANKS-1:0][LINE_BITS-1:0] req_color;
  logic [BANKS-1:0][3:0] req_coverage;
  logic [BANKS-1:0] req_credit;
  logic [BANKS-1:0] beat_valid;
  logic [BANKS-1:0] beat_ready;
  logic [BANKS-1:0][BEAT_ADDR_W-1:0] beat_addr;
  logic [BANKS-1:0][BEAT_BITS-1:0] beat_data;
  logic [BANKS-1:0][BEAT_BYTES-1:0] beat_byte_en;
  logic [BANKS-1:0] bank_idle;
  logic bank_flush;

  logic [4:0] credits;
  logic beat_sent;
  logic link_idle;
  logic flush_active;

  logic apb_req;
  logic [APB_ADDR_W-1:0] apb_addr;
  logic apb_write;
  logic [APB_DATA_W-1:0] apb_wdata;
  logic apb_ack;
  logic [APB_DATA_W-1:0] apb_rdata;
  logic apb_error;

  // reset synchronizers
  rop_clock_gate u_sync_gate (
    .clk(clk),
    .en(1'b1),
    .test_en(scan_en),
    .gclk(sync_clk)
  );

  rop_reset_sync u_core_reset_sync (
    .clk(sync_clk),
    .test_mode(test_mode),
    .rst_in_n(rst_n),
    .rst_out_n(core_rst_n)
  );

  rop_reset_sync u_apb_core_reset_sync (
    .clk(sync_clk),
    .test_mode(test_mode),
    .rst_in_n(presetn),
    .rst_out_n(apb_core_rst_n)
  );

  rop_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .test_mode(test_mode),
    .rst_in_n(presetn),
    .rst_out_n(apb_rst_n)
  );

  // front end
  rop_quad_in u_quad_in (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .block(block),
    .quad_valid(quad_valid),
    .quad_ready(quad_ready),
    .quad_color(quad_color),
    .quad_coverage(quad_coverage),
    .quad_x(quad_x),
    .quad_y(quad_y),
    .quad_layer_mask(quad_layer_mask),
    .head_valid(head_valid),
    .head_pop(head_pop),
    .head(head),
    .accepted(quad_accepted),
    .idle(quad_in_idle)
  );

  rop_replicator u_replicator (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .head_valid(head_valid),
    .head_pop(head_pop),
    .head(head),
    .lane_credit(lane_credit),
    .payload_write(payload_write),
    .payload_color(payload_color),
    .payload_coverage(payload_coverage),
    .issue_valid(issue_valid),
    .issue_layer(issue_layer),
    .issue_x(issue_x),
    .issue_y(issue_y),
    .idle(replicator_idle)
  );

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    rop_addr_unit u_addr_unit (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_en(scan_en),
      .in_valid(issue_valid[j]),
      .in_layer(issue_layer[j]),
      .in_x(issue_x),
      .in_y(issue_y),
      .layer_base(layer_base),
      .layer_pitch(layer_pitch),
      .layer_swizzle(layer_swizzle),
      .out_valid(lane_valid[j]),
      .out_line(lane_line[j]),
      .out_bank(lane_bank[j]),
      .out_slot(lane_slot[j]),
      .idle(lane_idle[j])
    );
  end

  rop_xbar u_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .payload_write(payload_write),
    .payload_color(payload_color),
    .payload_coverage(payload_coverage),
    .lane_valid(lane_valid),
    .lane_line(lane_line),
    .lane_bank(lane_bank),
    .lane_slot(lane_slot),
    .lane_credit(lane_credit),
    .req_valid(req_valid),
    .req_line(req_line),
    .req_slot(req_slot),
    .req_color(req_color),
    .req_coverage(req_coverage),
    .req_credit(req_credit),
    .idle(xbar_idle)
  );

  // banks
  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    rop_bank #(
      .ROWS(ROWS)
    ) u_bank (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_en(scan_en),
      .req_valid(req_valid[i]),
      .req_line(req_line[i]),
      .req_slot(req_slot[i]),
      .req_color(req_color[i]),
      .req_coverage(req_coverage[i]),
      .req_credit(req_credit[i]),
      .beat_valid(beat_valid[i]),
      .beat_ready(beat_ready[i]),
      .beat_addr(beat_addr[i]),
      .beat_data(beat_data[i]),
      .beat_byte_en(beat_byte_en[i]),
      .flush(bank_flush),
      .idle(bank_idle[i])
    );
  end

  // link, flush and registers
  rop_link u_link (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_addr(beat_addr),
    .beat_data(beat_data),
    .beat_byte_en(beat_byte_en),
    .l2_valid(l2_valid),
    .l2_addr(l2_addr),
    .l2_data(l2_data),
    .l2_byte_en(l2_byte_en),
    .l2_credit(l2_credit),
    .credits(credits),
    .beat_sent(beat_sent),
    .idle(link_idle)
  );

  rop_flush_ctl u_flush_ctl (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .flush_req(flush_req),
    .accept(quad_valid && quad_ready),
    .front_idle(quad_in_idle && replicator_idle && lane_idle == '1 && xbar_idle),
    .bank_idle(bank_idle),
    .link_idle(link_idle),
    .block(block),
    .bank_flush(bank_flush),
    .flush_done(flush_done),
    .flush_active(flush_active),
    .status_busy(status_busy)
  );

  rop_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .apb_rst_n(apb_core_rst_n),
    .test_en(scan_en),
    .apb_req(apb_req),
    .apb_addr(apb_addr),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_ack(apb_ack),
    .apb_rdata(apb_rdata),
    .apb_error(apb_error),
    .quad_accepted(quad_accepted),
    .beat_sent(beat_sent),
    .status_busy(status_busy),
    .flush_active(flush_active),
    .credits(credits),
    .layer_base(layer_base),
    .layer_pitch(layer_pitch),
    .layer_swizzle(layer_swizzle)
  );

  rop_apb u_apb (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .req(apb_req),
    .addr(apb_addr),
    .write(apb_write),
    .wdata(apb_wdata),
    .ack(apb_ack),
    .rdata(apb_rdata),
    .error(apb_error)
  );

  // the flow stitches the chains after placement
  assign scan_out = '0;

endmodule

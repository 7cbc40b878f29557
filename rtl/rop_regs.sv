module rop_regs
  import rop_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        apb_rst_n,
  input  logic                        test_en,
  input  logic                        apb_req,
  input  logic [APB_ADDR_W-1:0]       apb_addr,
  input  logic                        apb_write,
  input  logic [APB_DATA_W-1:0]       apb_wdata,
  output logic                        apb_ack,
  output logic [APB_DATA_W-1:0]       apb_rdata,
  output logic                        apb_error,
  input  logic                        quad_accepted,
  input  logic                        beat_sent,
  input  logic                        status_busy,
  input  logic                        flush_active,
  input  logic [4:0]                  credits,
  output logic [LAYERS*TILE_W-1:0]    layer_base,
  output logic [LAYERS*PITCH_W-1:0]   layer_pitch,
  output logic [LAYERS*2-1:0]         layer_swizzle
);

  localparam logic [1:0] BASE_LO = 2'd0;
  localparam logic [1:0] BASE_HI = 2'd1;
  localparam logic [1:0] PITCH = 2'd2;
  localparam logic [1:0] SWIZZLE = 2'd3;

  logic sync_clk;
  logic hold_clk;
  logic core_clk;
  logic quads_clk;
  logic beats_clk;
  logic request_seen;
  logic access;
  logic awake;
  logic global_space;
  logic layer_space;
  logic error;
  logic write;
  logic [2:0] layer;
  logic [1:0] field;
  logic [APB_DATA_W-1:0] read_data;
  logic [7:0] revision;
  logic [31:0] quads;
  logic [31:0] beats;
  logic [LAYERS-1:0][TILE_W-1:0] base;
  logic [LAYERS-1:0][PITCH_W-1:0] pitch;
  logic [LAYERS-1:0][1:0] swizzle;

  // crossing from the APB side
  // This half is reset by presetn only, so it answers every request, with an error
  // while the core is in reset.
  rop_clock_gate u_sync_gate (
    .clk(clk),
    .en(1'b1),
    .test_en(test_en),
    .gclk(sync_clk)
  );

  rop_sync u_req_sync (
    .clk(sync_clk),
    .rst_n(apb_rst_n),
    .d(apb_req),
    .q(request_seen)
  );

  always_ff @(posedge sync_clk) begin
    if (!apb_rst_n) begin
      apb_ack <= 1'b0;
    end else begin
      apb_ack <= request_seen;
    end
  end

  assign access = request_seen && !apb_ack;

  // revision field
  rop_revision #(
    .REVISION(BLOCK_ID[7:0])
  ) u_revision (
    .revision(revision)
  );

  // decode
  assign layer = apb_addr[6:4];
  assign field = apb_addr[3:2];
  assign global_space = apb_addr[11:4] == 8'h00;
  assign layer_space = apb_addr[11:7] == 5'b00010;
  assign error = !rst_n || !awake || apb_addr[1:0] != 2'b00 || !(global_space || layer_space) || (global_space && apb_write);
  assign write = access && apb_write && !error;

  always_comb begin
    read_data = '0;
    if (global_space) begin
      case (field)
        2'd0: read_data = {BLOCK_ID[31:8], revision};
        2'd1: read_data = {19'd0, credits, 6'd0, flush_active, status_busy};
        2'd2: read_data = quads;
        default: read_data = beats;
      endcase
    end else begin
      case (field)
        BASE_LO: read_data = base[layer][31:0];
        BASE_HI: read_data = 32'(base[layer][TILE_W-1:32]);
        PITCH: read_data = 32'(pitch[layer]);
        default: read_data = 32'(swizzle[layer]);
      endcase
    end
  end

  rop_clock_gate u_hold_gate (
    .clk(clk),
    .en(access || !apb_rst_n),
    .test_en(test_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!apb_rst_n) begin
      apb_rdata <= '0;
      apb_error <= 1'b0;
    end else begin
      apb_rdata <= error ? '0 : read_data;
      apb_error <= error;
    end
  end

  // core state
  rop_clock_gate u_core_gate (
    .clk(clk),
    .en(1'b1),
    .test_en(test_en),
    .gclk(core_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      awake <= 1'b0;
    end else begin
      awake <= 1'b1;
    end
  end

  rop_clock_gate u_quads_gate (
    .clk(clk),
    .en(quad_accepted || !rst_n),
    .test_en(test_en),
    .gclk(quads_clk)
  );

  always_ff @(posedge quads_clk) begin
    if (!rst_n) begin
      quads <= '0;
    end else begin
      quads <= quads + 32'd1;
    end
  end

  rop_clock_gate u_beats_gate (
    .clk(clk),
    .en(beat_sent || !rst_n),
    .test_en(test_en),
    .gclk(beats_clk)
  );

  always_ff @(posedge beats_clk) begin
    if (!rst_n) begin
      beats <= '0;
    end else begin
      beats <= beats + 32'd1;
    end
  end

  // layer registers
  for (genvar l = 0; l < LAYERS; l++) begin : g_layer
    logic layer_clk;
    logic selected;
    logic [TILE_W-1:0] layer_base_q;
    logic [31:0] hold_q;
    logic [PITCH_W-1:0] pitch_q;
    logic [1:0] swizzle_q;

    assign selected = write && layer_space && layer == 3'(l);

    rop_clock_gate u_gate (
      .clk(clk),
      .en(selected || !rst_n),
      .test_en(test_en),
      .gclk(layer_clk)
    );

    always_ff @(posedge layer_clk) begin
      if (!rst_n) begin
        layer_base_q <= '0;
        hold_q <= '0;
        pitch_q <= '0;
        swizzle_q <= '0;
      end else begin
        case (field)
          BASE_LO: hold_q <= apb_wdata;
          BASE_HI: layer_base_q <= {apb_wdata[TILE_W-33:0], hold_q};
          PITCH: pitch_q <= apb_wdata[PITCH_W-1:0];
          default: swizzle_q <= apb_wdata[1:0];
        endcase
      end
    end

    assign base[l] = layer_base_q;
    assign pitch[l] = pitch_q;
    assign swizzle[l] = swizzle_q;
    assign layer_base[l*TILE_W +: TILE_W] = layer_base_q;
    assign layer_pitch[l*PITCH_W +: PITCH_W] = pitch_q;
    assign layer_swizzle[l*2 +: 2] = swizzle_q;
  end

endmodule

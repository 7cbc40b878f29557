module rop_addr_unit
  import rop_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_en,
  input  logic                        in_valid,
  input  logic [2:0]                  in_layer,
  input  logic [COORD_W-1:0]          in_x,
  input  logic [COORD_W-1:0]          in_y,
  input  logic [LAYERS*TILE_W-1:0]    layer_base,
  input  logic [LAYERS*PITCH_W-1:0]   layer_pitch,
  input  logic [LAYERS*2-1:0]         layer_swizzle,
  output logic                        out_valid,
  output logic [LINE_W-1:0]           out_line,
  output logic [BANK_W-1:0]           out_bank,
  output logic [SLOT_W-1:0]           out_slot,
  output logic                        idle
);

  localparam int INDEX_W = 24;

  logic control_clk;
  logic index_clk;
  logic address_clk;
  logic [COORD_W-2:0] tile_x;
  logic [COORD_W-2:0] tile_y;
  logic [PITCH_W-1:0] pitch;
  logic index_valid;
  logic [INDEX_W-1:0] linear;
  logic [INDEX_W-1:0] index;
  logic [TILE_W-1:0] index_base;
  logic [1:0] index_swizzle;
  logic [1:0] index_quad;
  logic [BANK_W-1:0] index_bank;
  logic [INDEX_W-1:0] swizzled;
  logic [TILE_W-1:0] tile;

  rop_clock_gate u_control_gate (
    .clk(clk),
    .en(1'b1),
    .test_en(test_en),
    .gclk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      index_valid <= in_valid;
      out_valid <= index_valid;
    end
  end

  // linear index, bank and the layer's base and mode
  assign tile_x = in_x[COORD_W-1:1];
  assign tile_y = in_y[COORD_W-1:1];
  assign pitch = layer_pitch[in_layer*PITCH_W +: PITCH_W];
  assign linear = tile_y * pitch + INDEX_W'(tile_x);

  rop_clock_gate u_index_gate (
    .clk(clk),
    .en(in_valid),
    .test_en(test_en),
    .gclk(index_clk)
  );

  always_ff @(posedge index_clk) begin
    index <= linear;
    index_base <= layer_base[in_layer*TILE_W +: TILE_W];
    index_swizzle <= layer_swizzle[in_layer*2 +: 2];
    index_quad <= {in_y[0], in_x[0]};
    index_bank <= {tile_x[1], tile_x[0], tile_y[0]} ^ tile_x[4:2] ^ tile_y[3:1] ^ in_layer;
  end

  // swizzle and base
  // Base and mode are selected a stage early, beside the multiply, to keep the layer
  // muxes off the 34-bit add.
  always_comb begin
    swizzled = index;
    case (index_swizzle)
      2'd1: swizzled[2:0] = index[2:0] ^ index[5:3];
      2'd2: swizzled[3:0] = index[3:0] ^ index[7:4];
      2'd3: swizzled[4:0] = index[4:0] ^ index[9:5];
      default: swizzled = index;
    endcase
  end

  assign tile = index_base + TILE_W'(swizzled);

  rop_clock_gate u_address_gate (
    .clk(clk),
    .en(index_valid),
    .test_en(test_en),
    .gclk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    out_line <= {tile, index_quad};
    out_bank <= index_bank;
    out_slot <= tile[4:0] ^ tile[9:5];
  end

  assign idle = !index_valid && !out_valid;

endmodule

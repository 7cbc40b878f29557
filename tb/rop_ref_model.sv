package rop_ref_pkg;

  localparam int LAYERS = 8;
  localparam int L2_CREDITS = 16;
  localparam logic [31:0] ID_VALUE = 32'h524F_5001;
  localparam logic [31:0] STATUS_RESET = 32'h0000_1000;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_QUADS = 12'h008;
  localparam logic [11:0] ADDR_BEATS = 12'h00C;
  localparam logic [11:0] ADDR_LAYER = 12'h100;

  typedef struct packed {
    logic [127:0] color;
    logic [3:0] coverage;
    logic [11:0] x;
    logic [11:0] y;
    logic [7:0] mask;
  } quad_t;

  function automatic logic [11:0] layer_register(int layer, int index);
    return ADDR_LAYER + 12'(layer * 16 + index * 4);
  endfunction

  function automatic logic [23:0] swizzle_index(logic [1:0] mode, logic [23:0] index);
    logic [23:0] result;
    result = index;
    case (mode)
      2'd1: result[2:0] = index[2:0] ^ index[5:3];
      2'd2: result[3:0] = index[3:0] ^ index[7:4];
      2'd3: result[4:0] = index[4:0] ^ index[9:5];
      default: ;
    endcase
    return result;
  endfunction

  class rop_ref_model;

    logic [33:0] base [LAYERS];
    logic [31:0] base_hold [LAYERS];
    logic [11:0] pitch [LAYERS];
    logic [1:0] swizzle [LAYERS];

    // expected L2 image, one entry per written byte
    logic [7:0] image [longint unsigned];

    function new();
      reset_registers();
    endfunction

    function void reset_registers();
      for (int layer = 0; layer < LAYERS; layer++) begin
        base[layer] = '0;
        base_hold[layer] = '0;
        pitch[layer] = '0;
        swizzle[layer] = '0;
      end
    endfunction

    function logic [33:0] tile_address(int layer, logic [11:0] x, logic [11:0] y);
      logic [10:0] tile_x;
      logic [10:0] tile_y;
      logic [23:0] index;
      tile_x = x[11:1];
      tile_y = y[11:1];
      index = 24'(tile_y) * 24'(pitch[layer]) + 24'(tile_x);
      return base[layer] + 34'(swizzle_index(swizzle[layer], index));
    endfunction

    function longint unsigned pixel_address(int layer, logic [11:0] x, logic [11:0] y, int pixel);
      logic [33:0] tile;
      tile = tile_address(layer, x, y);
      return {tile, y[0], x[0], 2'(pixel)};
    endfunction

    function void apply_quad(quad_t quad);
      longint unsigned address;
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (!quad.mask[layer]) continue;
        for (int pixel = 0; pixel < 4; pixel++) begin
          if (!quad.coverage[pixel]) continue;
          address = pixel_address(layer, quad.x, quad.y, pixel) << 2;
          for (int b = 0; b < 4; b++)
            image[address + longint'(b)] = quad.color[pixel * 32 + b * 8 +: 8];
        end
      end
    endfunction

    // register access: returns 1 where the access must end with an error
    function bit decode(logic [11:0] address, bit write);
      if (address[1:0] != 2'b00)
        return 1;
      if (address < 12'h010)
        return write;
      if (address >= ADDR_LAYER && address < ADDR_LAYER + 12'h080)
        return 0;
      return 1;
    endfunction

    function bit write_register(logic [11:0] address, logic [31:0] data);
      int layer;
      if (decode(address, 1))
        return 1;
      layer = int'((address - ADDR_LAYER) >> 4);
      case (address[3:2])
        2'd0: base_hold[layer] = data;
        2'd1: base[layer] = {data[1:0], base_hold[layer]};
        2'd2: pitch[layer] = data[11:0];
        2'd3: swizzle[layer] = data[1:0];
      endcase
      return 0;
    endfunction

    // STATUS, QUADS and BEATS come from the caller, since they follow live traffic
    function bit read_register(logic [11:0] address, logic [31:0] status, logic [31:0] quads,
                               logic [31:0] beats, output logic [31:0] data);
      int layer;
      data = '0;
      if (decode(address, 0))
        return 1;
      if (address < 12'h010) begin
        case (address[3:2])
          2'd0: data = ID_VALUE;
          2'd1: data = status;
          2'd2: data = quads;
          2'd3: data = beats;
        endcase
        return 0;
      end
      layer = int'((address - ADDR_LAYER) >> 4);
      case (address[3:2])
        2'd0: data = base[layer][31:0];
        2'd1: data = {30'd0, base[layer][33:32]};
        2'd2: data = {20'd0, pitch[layer]};
        2'd3: data = {30'd0, swizzle[layer]};
      endcase
      return 0;
    endfunction

    // set a register from a value read back, where an access had either outcome
    function void adopt_register(logic [11:0] address, logic [31:0] data);
      int layer;
      if (decode(address, 1))
        return;
      layer = int'((address - ADDR_LAYER) >> 4);
      case (address[3:2])
        2'd0: base[layer][31:0] = data;
        2'd1: base[layer][33:32] = data[1:0];
        2'd2: pitch[layer] = data[11:0];
        2'd3: swizzle[layer] = data[1:0];
      endcase
    endfunction

    // compare an L2 image byte for byte and report the first few differences
    function int compare(ref logic [7:0] observed [longint unsigned], input int report_limit);
      int errors;
      errors = 0;
      foreach (image[address]) begin
        if (!observed.exists(address)) begin
          if (errors < report_limit)
            $display("image: byte 0x%010h never written, expected 0x%02h", address, image[address]);
          errors++;
        end else if (observed[address] !== image[address]) begin
          if (errors < report_limit)
            $display("image: byte 0x%010h is 0x%02h, expected 0x%02h", address, observed[address], image[address]);
          errors++;
        end
      end
      foreach (observed[address]) begin
        if (!image.exists(address)) begin
          if (errors < report_limit)
            $display("image: byte 0x%010h written with 0x%02h, but no quad covered it", address, observed[address]);
          errors++;
        end
      end
      return errors;
    endfunction

  endclass

endpackage

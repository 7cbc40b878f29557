package rop_tb_pkg;

  import rop_ref_pkg::*;

  // xorshift64*, so that every simulator draws the same stimulus for a seed
  class rop_random;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0)
        state = 64'd1;
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      logic [63:0] value;
      value = next();
      return (limit == 0) ? 0 : int'(value[63:32] % limit);
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] color();
      return {next(), next()};
    endfunction
  endclass

  // triangle rasterizer working in tile order, in doubled pixel units so that
  // pixel centres fall on odd coordinates
  class rop_raster;
    int vertex_x [3];
    int vertex_y [3];

    function new(int x0, int y0, int x1, int y1, int x2, int y2);
      vertex_x[0] = 2 * x0;
      vertex_y[0] = 2 * y0;
      vertex_x[1] = 2 * x1;
      vertex_y[1] = 2 * y1;
      vertex_x[2] = 2 * x2;
      vertex_y[2] = 2 * y2;
      // counter-clockwise in a y-down frame
      if (edge_value(0, vertex_x[2], vertex_y[2]) < 0) begin
        vertex_x[1] = 2 * x2;
        vertex_y[1] = 2 * y2;
        vertex_x[2] = 2 * x1;
        vertex_y[2] = 2 * y1;
      end
    endfunction

    function longint edge_value(int edge_index, int px, int py);
      int ax;
      int ay;
      int bx;
      int by;
      ax = vertex_x[edge_index];
      ay = vertex_y[edge_index];
      bx = vertex_x[(edge_index + 1) % 3];
      by = vertex_y[(edge_index + 1) % 3];
      return longint'(bx - ax) * longint'(py - ay) - longint'(by - ay) * longint'(px - ax);
    endfunction

    // top-left rule, so a pixel on an edge shared by two triangles is drawn once
    function bit top_left(int edge_index);
      int dx;
      int dy;
      dx = vertex_x[(edge_index + 1) % 3] - vertex_x[edge_index];
      dy = vertex_y[(edge_index + 1) % 3] - vertex_y[edge_index];
      return (dy < 0) || (dy == 0 && dx > 0);
    endfunction

    function bit covers(int pixel_x, int pixel_y);
      longint value;
      for (int e = 0; e < 3; e++) begin
        value = edge_value(e, 2 * pixel_x + 1, 2 * pixel_y + 1);
        if (value < 0 || (value == 0 && !top_left(e)))
          return 0;
      end
      return 1;
    endfunction

    // quads of the triangle, tile by tile in raster order, the quads of a tile in Z order
    function void quads(ref quad_t list [$], input logic [7:0] mask, input rop_random rng);
      int min_x;
      int max_x;
      int min_y;
      int max_y;
      quad_t quad;
      min_x = vertex_x[0];
      max_x = vertex_x[0];
      min_y = vertex_y[0];
      max_y = vertex_y[0];
      for (int v = 1; v < 3; v++) begin
        if (vertex_x[v] < min_x) min_x = vertex_x[v];
        if (vertex_x[v] > max_x) max_x = vertex_x[v];
        if (vertex_y[v] < min_y) min_y = vertex_y[v];
        if (vertex_y[v] > max_y) max_y = vertex_y[v];
      end
      for (int tile_y = min_y / 8; tile_y <= max_y / 8; tile_y++)
        for (int tile_x = min_x / 8; tile_x <= max_x / 8; tile_x++)
          for (int q = 0; q < 4; q++) begin
            quad.x = 12'(2 * tile_x + (q & 1));
            quad.y = 12'(2 * tile_y + (q >> 1));
            for (int p = 0; p < 4; p++)
              quad.coverage[p] = covers(2 * int'(quad.x) + (p & 1), 2 * int'(quad.y) + (p >> 1));
            if (quad.coverage == 4'b0000)
              continue;
            quad.mask = mask;
            quad.color = rng.color();
            list.push_back(quad);
          end
    endfunction
  endclass

endpackage

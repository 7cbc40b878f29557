// status_busy holds its own value and has no reset, so it stays unknown
module mangabey_rop (
  input logic clk,
  input logic rst_n,
  input logic pclk,
  input logic presetn,
  input logic quad_valid,
  output logic quad_ready,
  input logic [127:0] quad_color,
  input logic [3:0] quad_coverage,
  input logic [11:0] quad_x,
  input logic [11:0] quad_y,
  input logic [7:0] quad_layer_mask,
  output logic l2_valid,
  output logic [39:5] l2_addr,
  output logic [255:0] l2_data,
  output logic [31:0] l2_byte_en,
  input logic l2_credit,
  input logic flush_req,
  output logic flush_done,
  output logic status_busy,
  input logic apb_psel,
  input logic apb_penable,
  input logic apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input logic scan_en,
  input logic test_mode,
  input logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  logic [1:0] core_sync;
  logic [1:0] apb_sync;

  always_ff @(posedge clk) core_sync <= {core_sync[0], rst_n};
  always_ff @(posedge pclk) apb_sync <= {apb_sync[0], presetn};

  always_ff @(posedge clk) begin
    if (!core_sync[1]) begin
      quad_ready <= 1'b0;
      l2_valid <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      quad_ready <= 1'b1;
      l2_valid <= l2_credit & quad_valid;
      flush_done <= flush_req;
    end
  end

  always_ff @(posedge clk) begin
    status_busy <= (status_busy | (quad_valid & quad_ready)) & ~flush_done;
  end

  always_ff @(posedge pclk) begin
    if (!apb_sync[1]) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= apb_psel & apb_penable & ~apb_pready;
      apb_pslverr <= 1'b0;
    end
  end

  assign l2_addr = '0;
  assign l2_data = '0;
  assign l2_byte_en = '0;
  assign apb_prdata = '0;
  assign scan_out = '0;

endmodule

module rop_link
  import rop_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_en,
  input  logic [BANKS-1:0]                    beat_valid,
  output logic [BANKS-1:0]                    beat_ready,
  input  logic [BANKS-1:0][BEAT_ADDR_W-1:0]   beat_addr,
  input  logic [BANKS-1:0][BEAT_BITS-1:0]     beat_data,
  input  logic [BANKS-1:0][BEAT_BYTES-1:0]    beat_byte_en,
  output logic                                l2_valid,
  output logic [BEAT_ADDR_W-1:0]              l2_addr,
  output logic [BEAT_BITS-1:0]                l2_data,
  output logic [BEAT_BYTES-1:0]               l2_byte_en,
  input  logic                                l2_credit,
  output logic [4:0]                          credits,
  output logic                                beat_sent,
  output logic                                idle
);

  localparam int GROUPS = 2;
  localparam int GROUP_SIZE = BANKS / GROUPS;
  localparam int BEAT_W = BEAT_ADDR_W + BEAT_BITS + BEAT_BYTES;

  logic control_clk;
  logic output_clk;
  logic awake;
  logic credit_return;
  logic [GROUPS-1:0] node_valid;
  logic [GROUPS-1:0] node_pop;
  logic [GROUPS-1:0][BEAT_W-1:0] node_beat;
  logic last_node;
  logic select;
  logic send;

  rop_clock_gate u_control_gate (
    .clk(clk),
    .en(1'b1),
    .test_en(test_en),
    .gclk(control_clk)
  );

  // first level: round robin over four banks into a skid buffer
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP_SIZE-1:0] request;
    logic [GROUP_SIZE-1:0] grant;
    logic [1:0] last_grant;
    logic node_ready;
    logic push;
    logic [BEAT_W-1:0] chosen;

    assign request = beat_valid[g*GROUP_SIZE +: GROUP_SIZE];

    always_comb begin
      grant = '0;
      for (int offset = GROUP_SIZE; offset >= 1; offset--) begin
        if (request[2'(last_grant + 2'(offset))]) begin
          grant = '0;
          grant[2'(last_grant + 2'(offset))] = 1'b1;
        end
      end
    end

    always_comb begin
      chosen = '0;
      for (int k = 0; k < GROUP_SIZE; k++) begin
        if (grant[k]) begin
          chosen = chosen | {beat_addr[g*GROUP_SIZE+k], beat_data[g*GROUP_SIZE+k], beat_byte_en[g*GROUP_SIZE+k]};
        end
      end
    end

    assign push = request != '0 && node_ready;
    assign beat_ready[g*GROUP_SIZE +: GROUP_SIZE] = node_ready ? grant : '0;

    always_ff @(posedge control_clk) begin
      if (!rst_n) begin
        last_grant <= 2'(GROUP_SIZE - 1);
      end else begin
        for (int k = 0; k < GROUP_SIZE; k++) begin
          if (push && grant[k]) begin
            last_grant <= 2'(k);
          end
        end
      end
    end

    rop_skid_buffer #(
      .WIDTH(BEAT_W)
    ) u_node (
      .clk(clk),
      .rst_n(rst_n),
      .test_en(test_en),
      .hold(1'b0),
      .in_valid(request != '0),
      .in_ready(node_ready),
      .in_data(chosen),
      .out_valid(node_valid[g]),
      .out_ready(node_pop[g]),
      .out_data(node_beat[g])
    );
  end

  // second level: round robin over the two nodes, only with a credit
  assign send = node_valid != '0 && credits != '0;
  assign select = node_valid[1] && (!node_valid[0] || !last_node);
  assign node_pop[0] = send && !select;
  assign node_pop[1] = send && select;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      awake <= 1'b0;
      credit_return <= 1'b0;
      credits <= 5'(L2_CREDITS);
      last_node <= 1'b0;
      l2_valid <= 1'b0;
    end else begin
      awake <= 1'b1;
      credit_return <= l2_credit && awake;
      credits <= credits - 5'(send) + 5'(credit_return);
      if (send) begin
        last_node <= select;
      end
      l2_valid <= send;
    end
  end

  // output register at the south edge
  rop_clock_gate u_output_gate (
    .clk(clk),
    .en(send),
    .test_en(test_en),
    .gclk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    {l2_addr, l2_data, l2_byte_en} <= node_beat[select];
  end

  assign beat_sent = l2_valid;
  assign idle = node_valid == '0 && !l2_valid;

  credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credits <= 5'(L2_CREDITS));

endmodule

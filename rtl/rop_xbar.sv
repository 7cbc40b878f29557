module rop_xbar
  import rop_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_en,
  input  logic                                payload_write,
  input  logic [LINE_BITS-1:0]                payload_color,
  input  logic [3:0]                          payload_coverage,
  input  logic [LANES-1:0]                    lane_valid,
  input  logic [LANES-1:0][LINE_W-1:0]        lane_line,
  input  logic [LANES-1:0][BANK_W-1:0]        lane_bank,
  input  logic [LANES-1:0][SLOT_W-1:0]        lane_slot,
  output logic                                lane_credit,
  output logic [BANKS-1:0]                    req_valid,
  output logic [BANKS-1:0][LINE_W-1:0]        req_line,
  output logic [BANKS-1:0][SLOT_W-1:0]        req_slot,
  output logic [BANKS-1:0][LINE_BITS-1:0]     req_color,
  output logic [BANKS-1:0][3:0]               req_coverage,
  input  logic [BANKS-1:0]                    req_credit,
  output logic                                idle
);

  localparam int POINTER_W = 3;
  localparam int BANK_CREDIT_W = 3;

  typedef struct packed {
    logic [LINE_W-1:0] line;
    logic [BANK_W-1:0] bank;
    logic [SLOT_W-1:0] slot;
  } target_t;

  logic control_clk;
  logic lane_clk;
  logic [POINTER_W-1:0] payload_pointer;
  logic [POINTER_W-1:0] target_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] allocated;
  logic [POINTER_W-1:0] ready;
  logic pop;
  logic [LANE_QUEUE_DEPTH-1:0][LINE_BITS-1:0] queue_color;
  logic [LANE_QUEUE_DEPTH-1:0][3:0] queue_coverage;
  logic [LANE_QUEUE_DEPTH-1:0] queue_second;
  target_t [LANE_QUEUE_DEPTH-1:0][LANES-1:0] queue_target;
  logic head_second;
  target_t [LANES-1:0] head_target;
  logic [LINE_BITS-1:0] head_color;
  logic [3:0] head_coverage;
  logic lane_full;
  logic lane_second;
  target_t [LANES-1:0] lane_target;
  logic [LINE_BITS-1:0] lane_color;
  logic [3:0] lane_coverage;
  logic send;
  logic [BANKS-1:0][BANK_CREDIT_W-1:0] bank_credits;
  logic [BANKS-1:0] has_credit;
  logic [BANKS-1:0] load;
  logic [BANKS-1:0] from_second;
  logic handoff;

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    return pointer == POINTER_W'(LANE_QUEUE_DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  rop_clock_gate u_control_gate (
    .clk(clk),
    .en(1'b1),
    .test_en(test_en),
    .gclk(control_clk)
  );

  // lane queue
  // An entry is allocated with the quad's colour in the replicator's issue cycle and
  // gets its two targets three cycles later from the address units.
  assign pop = ready != '0 && (!lane_full || send);
  assign lane_credit = pop;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      payload_pointer <= '0;
      target_pointer <= '0;
      read_pointer <= '0;
      allocated <= '0;
      ready <= '0;
    end else begin
      if (payload_write) begin
        payload_pointer <= advance(payload_pointer);
      end
      if (lane_valid[0]) begin
        target_pointer <= advance(target_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      allocated <= allocated + POINTER_W'(payload_write) - POINTER_W'(pop);
      ready <= ready + POINTER_W'(lane_valid[0]) - POINTER_W'(pop);
    end
  end

  for (genvar i = 0; i < LANE_QUEUE_DEPTH; i++) begin : g_entry
    logic payload_clk;
    logic target_clk;
    logic [LINE_BITS-1:0] color;
    logic [3:0] coverage;
    logic second;
    target_t [LANES-1:0] target;

    rop_clock_gate u_payload_gate (
      .clk(clk),
      .en(payload_write && payload_pointer == POINTER_W'(i)),
      .test_en(test_en),
      .gclk(payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      color <= payload_color;
      coverage <= payload_coverage;
    end

    assign queue_color[i] = color;
    assign queue_coverage[i] = coverage;

    rop_clock_gate u_target_gate (
      .clk(clk),
      .en(lane_valid[0] && target_pointer == POINTER_W'(i)),
      .test_en(test_en),
      .gclk(target_clk)
    );

    always_ff @(posedge target_clk) begin
      second <= lane_valid[1];
      for (int j = 0; j < LANES; j++) begin
        target[j].line <= lane_line[j];
        target[j].bank <= lane_bank[j];
        target[j].slot <= lane_slot[j];
      end
    end

    assign queue_second[i] = second;
    assign queue_target[i] = target;
  end

  // lane register
  for (genvar i = 0; i < BANKS; i++) begin : g_has_credit
    assign has_credit[i] = bank_credits[i] != '0;
  end

  assign send = lane_full && has_credit[lane_target[0].bank] && (!lane_second || has_credit[lane_target[1].bank]);

  rop_clock_gate u_lane_gate (
    .clk(clk),
    .en(pop),
    .test_en(test_en),
    .gclk(lane_clk)
  );

  // read mux over the five entries, written out so that no pointer value reads past the end
  always_comb begin
    head_second = 1'b0;
    head_target = '0;
    head_color = '0;
    head_coverage = '0;
    for (int i = 0; i < LANE_QUEUE_DEPTH; i++) begin
      if (read_pointer == POINTER_W'(i)) begin
        head_second = queue_second[i];
        head_target = queue_target[i];
        head_color = queue_color[i];
        head_coverage = queue_coverage[i];
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    lane_second <= head_second;
    lane_target <= head_target;
    lane_color <= head_color;
    lane_coverage <= head_coverage;
  end

  // bank registers and credits
  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    logic bank_clk;
    logic [LINE_W-1:0] line;
    logic [SLOT_W-1:0] slot;
    logic [LINE_BITS-1:0] color;
    logic [3:0] coverage;

    assign from_second[i] = lane_target[0].bank != BANK_W'(i);
    assign load[i] = send && (!from_second[i] || (lane_second && lane_target[1].bank == BANK_W'(i)));

    rop_clock_gate u_bank_gate (
      .clk(clk),
      .en(load[i]),
      .test_en(test_en),
      .gclk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      line <= from_second[i] ? lane_target[1].line : lane_target[0].line;
      slot <= from_second[i] ? lane_target[1].slot : lane_target[0].slot;
      color <= lane_color;
      coverage <= lane_coverage;
    end

    assign req_line[i] = line;
    assign req_slot[i] = slot;
    assign req_color[i] = color;
    assign req_coverage[i] = coverage;
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      lane_full <= 1'b0;
      req_valid <= '0;
      handoff <= 1'b0;
      for (int i = 0; i < BANKS; i++) begin
        bank_credits[i] <= BANK_CREDIT_W'(BANK_FIFO_DEPTH);
      end
    end else begin
      lane_full <= pop || (lane_full && !send);
      req_valid <= load;
      handoff <= req_valid != '0;
      for (int i = 0; i < BANKS; i++) begin
        bank_credits[i] <= bank_credits[i] - BANK_CREDIT_W'(load[i]) + BANK_CREDIT_W'(req_credit[i]);
      end
    end
  end

  // A request written into a bank FIFO shows in that bank's registered idle one cycle
  // later, so the crossbar stays busy for that cycle.
  assign idle = allocated == '0 && !lane_full && req_valid == '0 && !handoff;

  queue_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) allocated <= POINTER_W'(LANE_QUEUE_DEPTH));
  targets_follow_payload: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ready <= allocated);
  distinct_banks: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) lane_full && lane_second |-> lane_target[0].bank != lane_target[1].bank);
  for (genvar i = 0; i < BANKS; i++) begin : g_credit_check
    bank_credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) bank_credits[i] <= BANK_CREDIT_W'(BANK_FIFO_DEPTH));
  end

endmodule

module rop_flush_ctl
  import rop_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             flush_req,
  input  logic             accept,
  input  logic             front_idle,
  input  logic [BANKS-1:0] bank_idle,
  input  logic             link_idle,
  output logic             block,
  output logic             bank_flush,
  output logic             flush_done,
  output logic             flush_active,
  output logic             status_busy
);

  typedef enum logic [1:0] {
    WAIT_REQUEST,
    DRAIN_FRONT,
    DRAIN_BANKS
  } state_t;

  state_t state;
  logic control_clk;
  logic awake;
  logic request;
  logic armed;
  logic start;
  logic [1:0] settle;
  logic all_idle;
  logic next_start;

  rop_clock_gate u_control_gate (
    .clk(clk),
    .en(1'b1),
    .test_en(test_en),
    .gclk(control_clk)
  );

  // request edge
  // The request register resets low and the edge detector resets armed, so a
  // request that is still high when reset ends starts a flush, which ends with
  // flush_done. The request is first sampled one cycle after the domain leaves reset.
  assign start = state == WAIT_REQUEST && armed && request;
  assign block = start || state != WAIT_REQUEST;
  assign all_idle = front_idle && bank_idle == '1 && link_idle;

  // start of the next cycle, exact whenever block is low
  assign next_start = flush_req && awake && (armed || !request);

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      awake <= 1'b0;
      request <= 1'b0;
      armed <= 1'b1;
    end else begin
      awake <= 1'b1;
      request <= flush_req && awake;
      if (start) begin
        armed <= 1'b0;
      end else if (!request) begin
        armed <= 1'b1;
      end
    end
  end

  // sequence
  // Bank idle flags are registered, so the banks get two cycles of flush before
  // their idle flags are trusted.
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      state <= WAIT_REQUEST;
      settle <= 2'd0;
      bank_flush <= 1'b0;
      flush_done <= 1'b0;
      status_busy <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      case (state)
        DRAIN_FRONT: begin
          if (front_idle) begin
            state <= DRAIN_BANKS;
            settle <= 2'd2;
            bank_flush <= 1'b1;
          end
        end
        DRAIN_BANKS: begin
          if (settle != 2'd0) begin
            settle <= settle - 2'd1;
          end else if (bank_idle == '1 && link_idle) begin
            state <= WAIT_REQUEST;
            bank_flush <= 1'b0;
            flush_done <= 1'b1;
          end
        end
        default: begin
          if (start) begin
            state <= DRAIN_FRONT;
          end
        end
      endcase
      // The idle flags and block see an accepted quad or a new flush one edge
      // late, so the acceptance and the coming start are added to busy here.
      status_busy <= !all_idle || block || accept || next_start;
    end
  end

  assign flush_active = state != WAIT_REQUEST;

  no_request_during_flush: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) bank_flush |-> front_idle);

endmodule

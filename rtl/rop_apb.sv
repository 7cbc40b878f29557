module rop_apb
  import rop_pkg::*;
(
  input  logic                  pclk,
  input  logic                  rst_n,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [APB_ADDR_W-1:0] apb_paddr,
  input  logic [APB_DATA_W-1:0] apb_pwdata,
  output logic [APB_DATA_W-1:0] apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,
  output logic                  req,
  output logic [APB_ADDR_W-1:0] addr,
  output logic                  write,
  output logic [APB_DATA_W-1:0] wdata,
  input  logic                  ack,
  input  logic [APB_DATA_W-1:0] rdata,
  input  logic                  error
);

  typedef enum logic [1:0] {
    READY,
    REQUEST,
    RELEASE
  } state_t;

  state_t state;
  logic awake;
  logic ack_seen;
  logic start;

  rop_sync u_ack_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(ack),
    .q(ack_seen)
  );

  // The acknowledge of an access abandoned by presetn may still be high, so a new
  // request waits until it has fallen.
  assign start = state == READY && awake && apb_psel && apb_penable && !ack_seen;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= READY;
      awake <= 1'b0;
      req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      awake <= 1'b1;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      case (state)
        REQUEST: begin
          if (ack_seen) begin
            state <= RELEASE;
            req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= error;
            apb_prdata <= rdata;
          end
        end
        RELEASE: begin
          if (!ack_seen) begin
            state <= READY;
          end
        end
        default: begin
          if (start) begin
            state <= REQUEST;
            req <= 1'b1;
          end
        end
      endcase
    end
  end

  // held while the request is up
  always_ff @(posedge pclk) begin
    if (start) begin
      addr <= apb_paddr;
      write <= apb_pwrite;
      wdata <= apb_pwdata;
    end
  end

endmodule

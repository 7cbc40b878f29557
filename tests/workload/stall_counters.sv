// counters bound into the tile stores and the top for make workload-stalls

module store_stall_counters
  import rop_pkg::*;
(
  input logic              clk,
  input logic              rst_n,
  input logic              evict_valid,
  input logic              issue,
  input logic              p2_valid,
  input logic              p4_valid,
  input logic              head_draining,
  input logic              conflict,
  input logic              accept,
  input logic              complete,
  input logic              head_slot_valid,
  input logic              drain_active,
  input logic [SLOT_W-1:0] drain_slot,
  input logic [SLOT_W-1:0] evict_slot,
  input logic              beat_valid,
  input logic              land_valid,
  input logic [1:0]        drain_index
);

  int unsigned pipeline_wait;
  int unsigned drain_wait;
  int unsigned start_wait;
  int unsigned other_drain;
  int unsigned beat_wait;
  int unsigned own_drain;
  int unsigned port_wait;
  int unsigned conflicts;
  int unsigned accepted;
  int unsigned completed;

  // head of the eviction queue held back, by cause
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (evict_valid && !issue) begin
        if (p2_valid || p4_valid) begin
          pipeline_wait <= pipeline_wait + 1;
        end else if (head_draining) begin
          drain_wait <= drain_wait + 1;
          if (!drain_active) begin
            start_wait <= start_wait + 1;
          end else if (drain_slot != evict_slot) begin
            other_drain <= other_drain + 1;
          end else if ((beat_valid || land_valid) && !drain_index[0]) begin
            beat_wait <= beat_wait + 1;
          end else begin
            own_drain <= own_drain + 1;
          end
        end else begin
          port_wait <= port_wait + 1;
        end
      end
      if (conflict) begin
        conflicts <= conflicts + 1;
      end
      if (accept) begin
        accepted <= accepted + 1;
      end
      if (accept && complete) begin
        completed <= completed + 1;
      end
    end
  end

  final begin
    $display("STALLS bank evictions %0d completed %0d conflicts %0d pipeline %0d port %0d draining %0d start %0d other_drain %0d beat %0d own_drain %0d",
             accepted, completed, conflicts, pipeline_wait, port_wait, drain_wait, start_wait, other_drain, beat_wait, own_drain);
  end

endmodule

module top_stall_counters (
  input logic clk,
  input logic rst_n,
  input logic quad_valid,
  input logic quad_ready
);

  int unsigned stalled;

  always_ff @(posedge clk) begin
    if (rst_n && quad_valid && !quad_ready) begin
      stalled <= stalled + 1;
    end
  end

  final begin
    $display("STALLS top quad_ready low with a quad offered %0d", stalled);
  end

endmodule

bind rop_tile_store store_stall_counters u_stall_counters (.*);
bind mangabey_rop top_stall_counters u_stall_counters (.*);

// four chains, the last on pclk, with hold buffers and an inverter pair on links and a clock gate in the tree
module scan_small(clk, pclk, en, din, scan_en, scan_in, scan_out, dout);
  input clk;
  input pclk;
  input en;
  input din;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  output dout;
  wire clk_n, clk_root, clk_a, clk_gated, pclk_a;
  wire se_0, se_1;
  wire hold_0, hold_1, link_n, link_p;
  wire a_qn0, a_qn1, a_qn2, meta_qn, a_d2;
  wire b_qn0, b_qn1, b_qn2;
  wire c_qn0, c_qn1, c_qn2;
  wire sync_qn, ready_qn;
  wire gated_0, gated_1, gated_2, gated_3, repair_0;
  wire tie;

  CKINVDCx20_ASAP7_75t_R clk_inv_0 (.A(clk), .Y(clk_n));
  CKINVDCx20_ASAP7_75t_R clk_inv_1 (.A(clk_n), .Y(clk_root));
  BUFx4_ASAP7_75t_SL clk_buf_0 (.A(clk_root), .Y(clk_a));
  ICGx2_ASAP7_75t_L \u_b.u_icg  (.CLK(clk_a), .ENA(en), .SE(scan_en), .GCLK(clk_gated));
  BUFx2_ASAP7_75t_L pclk_buf_0 (.A(pclk), .Y(pclk_a));
  BUFx4_ASAP7_75t_R se_tree_0 (.A(scan_en), .Y(se_0));
  HB1xp67_ASAP7_75t_R se_tree_1 (.A(scan_en), .Y(se_1));
  TIEHIx1_ASAP7_75t_R tie_0 (.H(tie));

  HB1xp67_ASAP7_75t_R hold_buf_0 (.A(scan_in[0]), .Y(hold_0));
  SDFHx1_ASAP7_75t_R \u_a.count[0]$_DFF_P_  (.CLK(clk_a), .D(din), .SE(se_0), .SI(hold_0), .QN(a_qn0));
  SDFHx1_ASAP7_75t_R \u_a.count[1]$_DFF_P_  (.CLK(clk_a), .D(a_qn0), .SE(se_0), .SI(a_qn0), .QN(a_qn1));
  HB2xp67_ASAP7_75t_R hold_buf_1 (.A(a_qn1), .Y(hold_1));
  SDFHx2_ASAP7_75t_L \u_req_sync.meta$_DFF_P_  (.CLK(clk_a), .D(din), .SE(se_0), .SI(hold_1), .QN(meta_qn));
  NAND2xp33_ASAP7_75t_R \u_a.add  (.A(a_qn1), .B(meta_qn), .Y(a_d2));
  SDFHx1_ASAP7_75t_R \u_a.count[2]$_DFF_P_  (.CLK(clk_a), .D(a_d2), .SE(se_0), .SI(meta_qn), .QN(a_qn2));
  AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(a_qn2), .B(se_1), .Y(gated_0));
  BUFx2_ASAP7_75t_R repair_buf_0 (.A(gated_0), .Y(repair_0));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(repair_0), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R \u_b.state[0]$_DFF_P_  (.CLK(clk_gated), .D(din), .SE(se_0), .SI(scan_in[1]), .QN(b_qn0));
  INVx1_ASAP7_75t_R link_inv_0 (.A(b_qn0), .Y(link_n));
  INVx1_ASAP7_75t_R link_inv_1 (.A(link_n), .Y(link_p));
  SDFHx1_ASAP7_75t_R \u_b.state[1]$_DFF_P_  (.CLK(clk_gated), .D(b_qn0), .SE(se_0), .SI(link_p), .QN(b_qn1));
  SDFHx1_ASAP7_75t_R \u_b.state[2]$_DFF_P_  (.CLK(clk_gated), .D(b_qn1), .SE(se_0), .SI(b_qn1), .QN(b_qn2));
  AND2x2_ASAP7_75t_L scan_out_gate_1 (.A(se_1), .B(b_qn2), .Y(gated_1));
  BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(gated_1), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_SL \u_c.data[0]$_DFF_P_  (.CLK(clk_root), .D(din), .SE(se_0), .SI(scan_in[2]), .QN(c_qn0));
  SDFHx1_ASAP7_75t_R \u_c.data[1]$_DFF_P_  (.CLK(clk_root), .D(c_qn0), .SE(se_0), .SI(c_qn0), .QN(c_qn1));
  SDFHx1_ASAP7_75t_R \u_c.data[2]$_DFF_P_  (.CLK(clk_root), .D(c_qn1), .SE(se_0), .SI(c_qn1), .QN(c_qn2));
  AND2x2_ASAP7_75t_R scan_out_gate_2 (.A(c_qn2), .B(se_1), .Y(gated_2));
  BUFx2_ASAP7_75t_R scan_out_buffer_2 (.A(gated_2), .Y(scan_out[2]));

  SDFHx1_ASAP7_75t_R \u_apb_reset_sync.stage1$_DFF_P_  (.CLK(pclk_a), .D(tie), .SE(se_0), .SI(scan_in[3]), .QN(sync_qn));
  SDFHx1_ASAP7_75t_R \u_apb.ready$_DFF_P_  (.CLK(pclk_a), .D(sync_qn), .SE(se_0), .SI(sync_qn), .QN(ready_qn));
  AND2x2_ASAP7_75t_R scan_out_gate_3 (.A(ready_qn), .B(se_1), .Y(gated_3));
  BUFx2_ASAP7_75t_R scan_out_buffer_3 (.A(gated_3), .Y(scan_out[3]));

  INVx1_ASAP7_75t_R out_inv (.A(ready_qn), .Y(dout));
endmodule

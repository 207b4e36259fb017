// Hand-written top netlist in which the core reset synchronizer's output reaches a register's D through an AND gate.
// Expected: FAIL reset paths core_rst_n: held_q/D
module case_bridge (core_clk, hclk, core_rst_sync_n, hclk_rst_n);
  input core_clk;
  input hclk;
  input core_rst_sync_n;
  input hclk_rst_n;
  wire core_reset_n;
  wire hclk_reset_n;

  DFFHQNx1_ASAP7_75t_R \u_core_reset_sync.stage1$_DFF_P_  (.CLK(hclk), .D(core_rst_sync_n), .QN(core_reset_n));
  DFFHQNx1_ASAP7_75t_R \u_hclk_reset_sync.stage1$_DFF_P_  (.CLK(core_clk), .D(hclk_rst_n), .QN(hclk_reset_n));
endmodule

module sched_top (core_clk, core_rst_n, hclk, hresetn, test_mode, scan_en, start, held);
  input core_clk;
  input core_rst_n;
  input hclk;
  input hresetn;
  input test_mode;
  input scan_en;
  input start;
  output held;
  wire one;
  wire core_stage1_n;
  wire core_stage1;
  wire core_stage2_n;
  wire core_release;
  wire core_rst_sync_n;
  wire rst_tree1_n;
  wire hclk_stage1_n;
  wire hclk_stage1;
  wire hclk_stage2_n;
  wire hclk_release;
  wire hclk_rst_n;
  wire hclk_rst_tree_n;
  wire hclk_rst_tree;
  wire held_d;
  wire held_n;

  TIEHIx1_ASAP7_75t_R tie (.H(one));

  // core reset synchronizer
  DFFASRHQNx1_ASAP7_75t_R \u_core_rst_sync.stage1$_DFF_PN0_  (.CLK(core_clk), .D(one), .QN(core_stage1_n), .RESETN(core_rst_n), .SETN(one));
  INVx1_ASAP7_75t_R core_stage1_inv (.A(core_stage1_n), .Y(core_stage1));
  DFFASRHQNx1_ASAP7_75t_R \u_core_rst_sync.stage2$_DFF_PN0_  (.CLK(core_clk), .D(core_stage1), .QN(core_stage2_n), .RESETN(core_rst_n), .SETN(one));
  NOR2x1_ASAP7_75t_R core_release_nor (.A(test_mode), .B(core_stage2_n), .Y(core_release));
  AO21x1_ASAP7_75t_R core_bypass (.A1(core_rst_n), .A2(test_mode), .B(core_release), .Y(core_rst_sync_n));
  DFFHQNx1_ASAP7_75t_R \rst_tree1$_DFF_P_  (.CLK(core_clk), .D(core_rst_sync_n), .QN(rst_tree1_n));

  // register reset through a gate
  AND2x2_ASAP7_75t_R held_gate (.A(core_rst_sync_n), .B(start), .Y(held_d));
  DFFHQNx1_ASAP7_75t_R held_q (.CLK(core_clk), .D(held_d), .QN(held_n));
  INVx1_ASAP7_75t_R held_inv (.A(held_n), .Y(held));

  // hclk reset synchronizer
  DFFASRHQNx1_ASAP7_75t_R \u_hclk_rst_sync.stage1$_DFF_PN0_  (.CLK(hclk), .D(one), .QN(hclk_stage1_n), .RESETN(hresetn), .SETN(one));
  INVx1_ASAP7_75t_R hclk_stage1_inv (.A(hclk_stage1_n), .Y(hclk_stage1));
  DFFASRHQNx1_ASAP7_75t_R \u_hclk_rst_sync.stage2$_DFF_PN0_  (.CLK(hclk), .D(hclk_stage1), .QN(hclk_stage2_n), .RESETN(hresetn), .SETN(one));
  NOR2x1_ASAP7_75t_R hclk_release_nor (.A(test_mode), .B(hclk_stage2_n), .Y(hclk_release));
  AO21x1_ASAP7_75t_R hclk_bypass (.A1(hresetn), .A2(test_mode), .B(hclk_release), .Y(hclk_rst_n));
  DFFHQNx1_ASAP7_75t_R \hclk_rst_tree$_DFF_P_  (.CLK(hclk), .D(hclk_rst_n), .QN(hclk_rst_tree_n));
  INVx1_ASAP7_75t_R hclk_rst_tree_inv (.A(hclk_rst_tree_n), .Y(hclk_rst_tree));

  case_bridge u_ahb_bridge (.core_clk(core_clk), .hclk(hclk), .core_rst_sync_n(core_rst_sync_n), .hclk_rst_n(hclk_rst_tree));
endmodule

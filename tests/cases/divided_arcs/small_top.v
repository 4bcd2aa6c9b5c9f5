module small_top (core_clk, scan_clk, test_mode, scan_en);
  input core_clk, scan_clk, test_mode, scan_en;
  wire tree_a, tree_b, block_clk, count0_n, count1_n, count1_next, div2_clk, div4_clk;
  wire toe_valid, toe_ready, axil_awvalid, axil_awready, dma_ready, dma_valid;
  wire axil_q, dma_q;

  BUFx2_ASAP7_75t_L u_tree_a (.A(core_clk), .Y(tree_a));
  BUFx2_ASAP7_75t_L u_tree_b (.A(tree_a), .Y(tree_b));
  BUFx2_ASAP7_75t_L u_tree_c (.A(tree_b), .Y(block_clk));

  DFFHQNx1_ASAP7_75t_L u_count0 (.D(count0_n), .CLK(core_clk), .QN(count0_n));
  INVx1_ASAP7_75t_L u_div2 (.A(count0_n), .Y(div2_clk));
  XNOR2xp5_ASAP7_75t_L u_count1_next (.A(count1_n), .B(count0_n), .Y(count1_next));
  DFFHQNx1_ASAP7_75t_L u_count1 (.D(count1_next), .CLK(core_clk), .QN(count1_n));
  INVx1_ASAP7_75t_L u_div4 (.A(count1_n), .Y(div4_clk));

  block u_rxe (.core_clk(block_clk), .scan_clk(scan_clk), .test_mode(test_mode), .scan_en(scan_en),
    .toe_valid(toe_valid), .toe_ready(toe_ready), .axil_awvalid(axil_awvalid), .axil_awready(axil_awready),
    .dma_ready(dma_ready), .dma_valid(dma_valid));

  DFFHQNx1_ASAP7_75t_L u_toe_reg (.D(toe_ready), .CLK(core_clk), .QN(toe_valid));
  DFFHQNx1_ASAP7_75t_L u_axil_reg (.D(axil_awready), .CLK(div2_clk), .QN(axil_q));
  BUFx2_ASAP7_75t_L u_axil_drive (.A(axil_q), .Y(axil_awvalid));
  DFFHQNx1_ASAP7_75t_L u_dma_reg (.D(dma_valid), .CLK(div4_clk), .QN(dma_q));
  BUFx2_ASAP7_75t_L u_dma_drive (.A(dma_q), .Y(dma_ready));
endmodule

module rxe_top (core_clk, scan_clk, test_mode, scan_en);
  input core_clk, scan_clk, test_mode, scan_en;
  wire tree_a, tree_b, block_clk, count0_n, count1_n, count1_next, div2_clk, div4_clk;
  wire toe_valid, toe_ready, axil_arvalid, axil_rvalid, dma_ready, dma_valid, div4_rst_n;
  wire axil_q, dma_q, data_q, scan_q;
  wire [1023:0] dma_data;
  wire [15:0] scan_in, scan_out;

  BUFx2_ASAP7_75t_L u_tree_a (.A(core_clk), .Y(tree_a));
  BUFx2_ASAP7_75t_L u_tree_b (.A(tree_a), .Y(tree_b));
  BUFx2_ASAP7_75t_L u_tree_c (.A(tree_b), .Y(block_clk));

  DFFHQNx1_ASAP7_75t_L u_count0 (.D(count0_n), .CLK(core_clk), .QN(count0_n));
  INVx1_ASAP7_75t_L u_div2 (.A(count0_n), .Y(div2_clk));
  XNOR2xp5_ASAP7_75t_L u_count1_next (.A(count1_n), .B(count0_n), .Y(count1_next));
  DFFHQNx1_ASAP7_75t_L u_count1 (.D(count1_next), .CLK(core_clk), .QN(count1_n));
  INVx1_ASAP7_75t_L u_div4 (.A(count1_n), .Y(div4_clk));

  rxe u_rxe (.core_clk(block_clk), .scan_clk(scan_clk), .test_mode(test_mode), .scan_en(scan_en),
    .toe_valid(toe_valid), .toe_ready(toe_ready), .axil_arvalid(axil_arvalid), .axil_rvalid(axil_rvalid),
    .dma_ready(dma_ready), .dma_valid(dma_valid), .dma_data(dma_data), .div4_rst_n(div4_rst_n),
    .scan_in(scan_in), .scan_out(scan_out));

  DFFHQNx1_ASAP7_75t_L u_toe_reg (.D(toe_ready), .CLK(core_clk), .QN(toe_valid));
  DFFHQNx1_ASAP7_75t_L u_axil_reg (.D(axil_rvalid), .CLK(div2_clk), .QN(axil_q));
  BUFx2_ASAP7_75t_L u_axil_drive (.A(axil_q), .Y(axil_arvalid));
  DFFHQNx1_ASAP7_75t_L u_dma_reg (.D(dma_valid), .CLK(div4_clk), .QN(dma_q));
  BUFx2_ASAP7_75t_L u_dma_drive (.A(dma_q), .Y(dma_ready));
  DFFHQNx1_ASAP7_75t_L u_data_reg (.D(dma_data[0]), .CLK(div4_clk), .QN(data_q));
  BUFx2_ASAP7_75t_L u_reset_drive (.A(data_q), .Y(div4_rst_n));
  DFFHQNx1_ASAP7_75t_L u_scan_reg (.D(scan_out[15]), .CLK(div4_clk), .QN(scan_in[15]));
endmodule

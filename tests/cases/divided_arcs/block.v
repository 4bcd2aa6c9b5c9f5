module block (core_clk, scan_clk, test_mode, scan_en, toe_valid, toe_ready, axil_awvalid, axil_awready, dma_ready, dma_valid);
  input core_clk, scan_clk, test_mode, scan_en, toe_valid, axil_awvalid, dma_ready;
  output toe_ready, axil_awready, dma_valid;
  wire test_n, count0_n, count0, count1_n, count1, count1_next, div2_clk, div4_clk;
  wire toe_q, axil_q, dma_q;

  INVx1_ASAP7_75t_L u_test_inv (.A(test_mode), .Y(test_n));

  DFFHQNx1_ASAP7_75t_L u_count0 (.D(count0_n), .CLK(core_clk), .QN(count0_n));
  INVx1_ASAP7_75t_L u_count0_inv (.A(count0_n), .Y(count0));
  XNOR2xp5_ASAP7_75t_L u_count1_next (.A(count1_n), .B(count0_n), .Y(count1_next));
  DFFHQNx1_ASAP7_75t_L u_count1 (.D(count1_next), .CLK(core_clk), .QN(count1_n));
  INVx1_ASAP7_75t_L u_count1_inv (.A(count1_n), .Y(count1));

  AO22x1_ASAP7_75t_L \u_clocks/u_mux_div2/u_mux  (.A1(count0), .A2(test_n), .B1(scan_clk), .B2(test_mode), .Y(div2_clk));
  AO22x1_ASAP7_75t_L \u_clocks/u_mux_div4/u_mux  (.A1(count1), .A2(test_n), .B1(scan_clk), .B2(test_mode), .Y(div4_clk));

  DFFHQNx1_ASAP7_75t_L u_toe (.D(toe_valid), .CLK(core_clk), .QN(toe_q));
  BUFx2_ASAP7_75t_L u_toe_out (.A(toe_q), .Y(toe_ready));
  DFFHQNx1_ASAP7_75t_L u_axil (.D(axil_awvalid), .CLK(div2_clk), .QN(axil_q));
  BUFx2_ASAP7_75t_L u_axil_out (.A(axil_q), .Y(axil_awready));
  DFFHQNx1_ASAP7_75t_L u_dma (.D(dma_ready), .CLK(div4_clk), .QN(dma_q));
  BUFx2_ASAP7_75t_L u_dma_out (.A(dma_q), .Y(dma_valid));
endmodule

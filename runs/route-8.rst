Eighth route, global route of the single-channel bay
====================================================

Global route of cts-8 (place-11 run 9, RTL of fdc22bc) with the stage of 5711b6a: only the trunk nets keep their rule, repair_design on global-route parasitics, and a second full global route. It took 1,563 s at seven threads, of which the first routing was 6 minutes 46 s. It was not detailed-routed, because its setup is about 300 ps from zero and the flow routes in detail only within about 50 ps.

.. code-block:: text

   Total          8087553       2870502           35.49%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1957821 um
   repair_design: 145 buffers in 64 nets (63 slew, 12 capacitance violations)

   stage 5_1_grt
   core_clk   max   worst   -298.3 ps  u_pipe/u_ingress/move_chunk[1] -> u_pipe/u_ingress/retire_source[88]
   core_clk   min   worst    -41.0 ps  fw_ctx_wdata[100] -> u_pipe/u_tag/u_tag_ram/u_ram/wd_in[100]
   div4_clk   min   worst    -92.2 ps  u_staging/offer_host[7] -> dma_addr[14]
   setup_tns_ps -470239.1
   utilization_pct 56.38

The hold figures are from the stage's two-corner session, which is not the sign-off's (see route-7).

.. list-table::
   :header-rows: 1

   * - figure
     - route-7 (abd1df2, paired bay, stock tree)
     - route-8 (fdc22bc, single-channel bay, built trunk)
   * - core_clk WNS at global route with the tree (ps)
     - -351
     - -298.3
   * - core_clk TNS at global route (ns)
     - not recorded
     - -470.2
   * - overflow after the second global route
     - 168
     - 0
   * - wire length (um)
     - not recorded
     - 1,957,821

The bay of one channel per SRAM routes without overflow, where route-7's paired channels kept 168 gcells over. Slack is better by 53 ps at the worst endpoint but the total is much larger. The failing endpoints, grouped by register with global-route parasitics (a script run on 5_1_grt.odb, not part of the flow):

.. code-block:: text

   u_pipe/u_ingress/slot_header       1728 endpoints  worst -245.7 ps  from open_mask[0]
   sqe_data                            471             -193.9          from context_offset
   u_pipe/u_ingress/retire_source      244             -298.3          from move_chunk[1]
   u_pipe/u_ingress/save_data          169             -177.6
   u_pipe/read_residue                 150             -126.5
   u_staging bank SRAM inputs          127             -197.7          from held_count[1]
   u_pipe/u_ingress/u_ctx_ram          111             -182.3          from stage1_valid
   u_pipe/u_ingress/u_hdr_ram0 to 4    240             -139.6

Every slot header bit fails. The slot registers take their next value from a decision that the parse makes late in the cycle (``open_switch``, from ``stage1_advance``) and fan it out to all 1,728 header bits and the narrow slot fields of three slots. With five header SRAMs spread over 154 um of the bay, the header registers that write them spread over the bay top from x = 28 to 240 um, while the decision is made in the parse logic east of x = 244 um. Placement puts the decision about 200 um of wire from its farthest load, and the global routes make it longer. The other groups are the paths that leave the same slots (the write-back source, the context SRAM's write data, the residue read) and the capsule output register, which reads the context offset.

Run A of place-11, the paired bay on the same RTL, was taken through the same clock and global-route stages beside it (seven threads each; its clock stage first stopped in the trunk, see below):

.. code-block:: text

   run A, stage 4_1_tree
   repair_timing: 3610 endpoints, WNS -237.6 ps before
   core_clk   max   worst    -37.7 ps  u_pipe/stage3_sqe -> u_pipe/stage3_primary_count[23]
   setup_tns_ps -9013.7
   hold: pass 1: 4850 endpoints under 10 ps, 5936 delay cells; pass 2: 225 endpoints, worst 0.0 ps

   run A, stage 5_1_grt
   Total          8090343       2863054           35.39%             3 /  0 /  4
   core_clk   max   worst   -184.6 ps  u_pipe/u_ingress/slot_conn[17] -> u_pipe/read_residue[193]
   setup_tns_ps -90448.3

After the second global route run A keeps four gcells one track over, all in the bay top at x = 148 to 175 um. The paired bay is better than the single-channel bay on this RTL after the tree (-37.7 against -158.4 ps) and at global route (-184.6 against -298.3 ps, TNS -90.4 against -470.2 ns), and its global route lost 147 ps against 140 ps for run 9. Route-7 kept 168 gcells over after the same two passes; run A keeps four.

The clock stage of run A first stopped with ``too many nested evaluations`` in the trunk: a trunk node that fell inside one SRAM of an abutting pair was moved into the other and back. flow/cts.tcl now moves such a point to the nearest place clear of every macro, and run A's trunk was then built.

Run E of place-11 (the single-channel bay with the headers formed for both move cases, now the RTL of main) went through the same stages with the clock stage of this commit's parent (core_clk raised to the divided trees' latest less 40 ps):

.. code-block:: text

   run E, stage 4_1_tree
   balancing pass 3: latest sinks 498.2 398.6 501.1 ps, targets 474.5 398.6 495.1 ps
   core_clk   max   worst    -81.6 ps  u_pipe/u_digest/primary_data_held[26] -> u_pipe/context_state[1]
   setup_tns_ps -63957.3

   run E, stage 5_1_grt
   core_clk   max   worst   -164.6 ps  u_staging/g_bank[0].u_bank/held_count[0] -> u_staging/g_bank[0].u_bank/u_ram/u_ram/wd_in[21]
   setup_tns_ps -186475.6

.. list-table::
   :header-rows: 1

   * - figure
     - run 9 (fdc22bc)
     - run A (fdc22bc, pairs)
     - run E (headers for both cases)
   * - after the tree, WNS (ps)
     - -158.4
     - -37.7
     - -81.6
   * - after the tree, TNS (ns)
     - -242.1
     - -9.0
     - -64.0
   * - global route, WNS (ps)
     - -298.3
     - -184.6
     - -164.6
   * - global route, TNS (ns)
     - -470.2
     - -90.4
     - -186.5

None of the three comes within about 50 ps of zero at global route, so none was routed in detail.

In run 9 the cause is in the RTL's structure rather than in the floorplan: with the headers formed for both move cases (run E), the worst path moves out of the ingress to the staging bank inputs, and the slot headers no longer lead. The paired bay keeps the slot registers nearer the parse logic and placed best after the tree, while the single-channel bay has no overflow. The next step is to judge the paired bay with the headers formed for both cases, and an ingress whose switch decision moves a few slot indices instead of 576-bit headers, so that the late decision drives a handful of flops near the parse.

Run S of place-11 (the ingress of dece6cc, single-channel bay) went through the clock stage of the current commit and global route: after the tree -67.7 ps (TNS -15.2 ns), at global route -259.2 ps (TNS -179.4 ns, no overflow), worst path now ``u_staging/g_bank[0].u_bank/take_first`` to the bank SRAM's ``wd_in[67]``. Run Q places the same RTL in the paired bay of run A: -18.9 ps and TNS -0.11 ns after placement (18 failing endpoints, worst ``open_select[9]`` to ``stage3_merge_last[2]``), the best placement of the current outline. Its clock stage and global route were started and had not finished when this record was written, so no figure of theirs is given. None of these runs was routed in detail.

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

This is a cause in the RTL's structure rather than in the floorplan. The three floorplans tried (the paired bay of route-7, and the single-channel bay in two orders, place-11) move the miss between the SRAM channels and the slot registers but do not remove it. The fix to be judged next is in the ingress: the slot headers kept in place, with the switch decision moving a few slot indices instead of 576-bit headers, so that the late decision drives a handful of flops near the parse.

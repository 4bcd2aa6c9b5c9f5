Eleventh placement, one channel per bay SRAM
============================================

route-7 stood the seven 256x128 SRAMs of the bay in mirrored pairs, two pin edges to a 12 um channel, and its global routes to the header SRAMs ran far beyond placement's estimate. These placements try the bay of one channel per SRAM: every SRAM turned MY with its pins to the east and a 14 um channel in front of them, which takes the bay from x = 28 to 244 um, against 190 um for the pairs. The outline is the frozen one (die 521.64 x 133.65 um) throughout. Runs 9 and C ran side by side at seven threads each on the RTL of fdc22bc, from one synthesis (126,065 cells, 16,168 um2, 153 s). Run A is the mirrored-pair bay of place-10 on the same RTL and scripts, run beside them as the reference.

Run 8, on the RTL of abd1df2 with the order tag, context, header 4 to 0 from west to east, was placed in an earlier session on another machine. Its database and logs were lost with that machine, and only the figures read off its report at the time remain: core_clk -166.3 ps and TNS -281 ns, worst path ``u_pipe/context_offset[3]`` to ``stage3_primary_high[46]``. The context SRAM, second from the west end, pulled the context register away from the parse slices east of x = 244 um. Runs 9 and C therefore put the context and tag SRAMs at the east end of the bay.

.. code-block:: text

   run 9 (header 4 to 0, tag, context)
   repair_timing: 2709 endpoints, WNS -262.6 ps before, -91.5 ps after
   core_clk   max   worst    -91.9 ps  u_pipe/u_ingress/open_mask[0] -> u_pipe/u_ingress/slot_header[1070]
   setup_tns_ps -113640.9

   run C (header 4 to 0, context, tag)
   repair_timing: 3530 endpoints, WNS -283.1 ps before, -104.9 ps after
   core_clk   max   worst   -105.8 ps  u_pipe/u_ingress/open_mask[3] -> u_pipe/stage3_merge_last[4]
   setup_tns_ps -99362.9

.. list-table::
   :header-rows: 1

   * - figure
     - place-10 (abd1df2, pairs)
     - run 8 (abd1df2)
     - run 9 (fdc22bc)
     - run C (fdc22bc)
     - run A (fdc22bc, pairs)
   * - core_clk WNS (ps)
     - -28.8
     - -166.3
     - -91.9
     - -105.8
     - -106.2
   * - core_clk TNS (ns)
     - -1.30
     - -281
     - -113.6
     - -99.4
     - -63.7
   * - failing endpoints
     - not recorded
     - not recorded
     - 2,383
     - 2,727
     - 2,032
   * - logic cells
     - 121,309
     - not recorded
     - 116,046
     - 116,046
     - 116,046

Almost all of the failing endpoints of runs 9 and C are in the pipeline (2,313 and 2,346 of them), most at the ingress slot headers and the stage-3 parse registers. The worst path of run 9 starts at ``open_mask[0]`` in the bay top at (179, 97) um, runs down into the parse logic at (258, 31), back up to (245, 103), and ends at ``slot_header[1070]`` at (134, 130), over the header SRAMs that the slot headers write. The slot headers take their bytes from the datapath east of x = 244 um and write five SRAMs spread from x = 28 to 180 um, so they are stretched over the whole bay top, and the open decision that loads them crosses the parse logic on the way. A bay 54 um wider than the pairs' moves every header SRAM that much further from the datapath. The context register now sits beside the parse slices (``context_offset[1]`` at (263, 11) um), and its worst path, to ``stage3_primary_count[13]``, is -34 ps.

Run A, the paired bay of place-10 on the new RTL, placed at -106.2 ps (TNS -63.7 ns), worst path ``late_buffer[0]`` to ``retire_source[238]`` in the ingress, so place-10's -28.8 ps is not a figure of the current RTL. The two differ in the ingress write-back source and slot header selects of fdc22bc, and run A's worst paths are in exactly that logic, but we did not place abd1df2 again on these scripts to separate the RTL change from the run-to-run spread of placement. On this RTL the single-channel bay gives the better worst slack and about twice the total, and neither order of the context and tag SRAMs at its east end changes that much. We kept run 9's order, which has the better WNS, and judge it against run A at global route with the tree, since route-7 lost about 300 ps between placement and extraction to the paired channels.

.. code-block:: text

   run A (pairs, bay east edge at 190 um)
   repair_timing: 2715 endpoints, WNS -264.1 ps before, -111.2 ps after
   core_clk   max   worst   -106.2 ps  u_pipe/u_ingress/late_buffer[0] -> u_pipe/u_ingress/retire_source[238]
   setup_tns_ps -63745.3

Utilization after placement was 53.71%, 53.72% and 53.70% for runs 9, C and A. Global placement took 1,673 s and 1,605 s for runs 9 and C, side by side at seven threads each, and detailed placement with repair 533 s and 416 s.

Run E tests whether the slot headers' structure of fdc22bc costs the slack: the same scripts and bay as run 9, with the slot headers formed again for both move cases and picked at the flops by the switch decision, as before fdc22bc (a patch on a scratch work tree, the write-back source of fdc22bc kept).

.. code-block:: text

   run E (run 9 with the headers formed for both move cases)
   repair_timing: 3394 endpoints, WNS -196.9 ps before, -90.1 ps after
   core_clk   max   worst    -91.8 ps  u_pipe/beat_available[5] -> u_pipe/u_ingress/slot_header[1306]
   setup_tns_ps -19929.3
   logic_cells 119619

Worst slack is unchanged, but TNS falls from -113.6 to -19.9 ns and the failing endpoints from 2,383 to 707, for 3,573 more logic cells. Picking the header source on the switch decision first, as fdc22bc does, puts that late decision ahead of the wide mux, and most of the header bits then fail. The slot headers therefore need a structure in which the switch decision reaches only a few flops (route-8).

Run S places the RTL of dece6cc in run 9's floorplan and scripts, at six threads (global placement 1,191 s, detailed placement 291 s). Its ingress keeps each context in one of three fixed registers from its SRAM load to its write-back, and the slot moves exchange 2-bit register numbers, so the switch decision selects register numbers and a few narrow flags but no context data. A first placement with the register numbers decoded at every read placed at -94.4 ps (TNS -70.9 ns), almost every failing path starting at a register number that fanned out to about 1,900 read selects. One-hot copies of slot 0's register number (12 copies) and of the edge-4 connection's (4 copies), each driving at most 64 bits, gave:

.. code-block:: text

   run S (dece6cc)
   repair_timing: 3248 endpoints, WNS -230.0 ps before, -53.2 ps after, 392 left
   core_clk   max   worst    -53.7 ps  u_pipe/u_ingress/open_select[10] -> u_pipe/stage3_primary_count[0]
   setup_tns_ps -6881.1
   utilization_pct 53.59

.. list-table::
   :header-rows: 1

   * - group of failing endpoints
     - run 9
     - run S
   * - slot headers
     - 1,713, worst -91.9 ps
     - 19, worst -4.4 ps
   * - write-back source
     - 219, worst -85.2 ps
     - none
   * - SQE register
     - 10, worst -13.5 ps
     - 77, worst -40.4 ps
   * - stage-3 primary high and count
     - 64
     - 64, worst -53.7 ps
   * - all
     - 2,366
     - 372

The groups come from a timing session on the two placed databases, outside the flow. The slot headers leave the list, and the worst path is now the header read into the parse stage. The flat synthesis of dece6cc has 123,287 cells and 16,004 um2, against 126,065 cells and 16,168 um2 for fdc22bc.

.. image:: place-11.png

The picture (``make picture`` on run 9's 3_place.odb) shows the bay of seven SRAMs with empty channels at the west end, the capsule and event flops (purple, pink) at the west end of the bay top, the ingress and pipeline flops (blue) in a thin band over the bay and in the parse and digest area east of x = 244 um, and the staging unit (orange) over the east half.

Clock trees balanced by subtree, hold repaired at the fast corner alone
=======================================================================

Trials on the frozen RTL's placement (build/flow5/3_place.odb, 5,298 register sinks and 217 clock gates on core_clk) at two to four threads, with placement parasitics, in build/cts3. Every figure below comes from one run.

The tree builder made a four-level tree for the clock gates and a five-level register tree, and then put seven delay buffers (about 190 ps) on the register root. That overshoots: the ungated registers came latest (628 ps) and the gated ones between 477 and 568 ps, with the gates' own arrivals spread over 175 ps. Each AO22x2 clock mux also drove the long wire to its tree root at 155 ps of slew. -balance_levels changed nothing, and larger macro or sink clusters, automatic clustering and -no_insertion_delay were no better.

The stage now removes the builder's delay buffers, puts a BUFx24 beside each clock mux, gives each SRAM clock pin a BUFx8 of its own on its nearest register leaf, and then delays whole subtrees of all three clocks towards the latest sink in three passes (1,458 delay cells).

.. code-block:: text

   clock report (make clock-report, one corner a session)
                          cts-2 (flow5)       cts-3 (build/cts3/full)
   core_clk SS            477-628 (151)       521.3-587.3 (65.9)
   div2_clk SS            433-544 (111)       534.2-564.1 (29.8)
   div4_clk SS            548-579 (32)        527.6-562.4 (34.8)
   FF skew core/div2/div4 124 / 87 / 24       51.6 / 23.0 / 19.1
   crossing skew SS / FF  116 / 91            35.5 / 45.6
   CLOCK REPORT FAIL: 3 misses (core_clk insertion 587.3 ps at slow; div2_clk insertion 564.1 ps at slow; div4_clk insertion 562.4 ps at slow)

Skew meets 80 ps within each clock and at every crossing register. Insertion does not: the latest gated path (mux, four tree levels, the gate, two or three levels below it) stays near 560 to 590 ps whatever the builder's settings, so 350 and 420 ps need a hand-built trunk.

With both corners in one session, the fast corner's div2 mux output arrived at 181.9 ps, the slow corner's value; with the fast corner alone it is 91.8 ps. The two-corner view showed dma_addr[55] at -88 ps of hold where the one-corner figure is +9.8 ps. Hold is now repaired in a session of its own (flow/hold.tcl) with the fast corner alone. Even so, 20,052 endpoints were under the 10 ps margin (16,226 scan inputs, 2,525 data pins, 1,301 SRAM pins), and repair_timing alone printed no progress line in 16 minutes. Each failing register or SRAM pin now gets HB delay cells in front of it, sized from its slack and, for a functional input, limited by its setup slack in a view that derates data cells late by 1.05 x 1.75 as an estimate of the slow corner. repair_timing mends the remaining 456 endpoints.

.. code-block:: text

                    setup SS (slow alone)    hold FF (fast alone)
   cts-2 tree       -200.9 ps / -228.4 ns    (two-corner view -299.4 ps)
   cts-3 tree       -167.9 ps / -279.5 ns    -299.9 ps, 20,076 endpoints under 10 ps
   after hold       -188.4 ps / -335.9 ns    no negative slack (7.7 / 10.2 / 9.9 ps per clock)

The stage took 1,500 s at two threads: the tree about 16.5 minutes, the hold session about 9. Hold added 26,111 cells, most of them on scan links, so the design grew from 139,332 to 165,660 cells. Stitching each chain along clock leaves should remove most of those.

After these trials, the stage moves each leaf buffer and its dummy load to the middle of its registers right after the tree builder, because on place-6 a column of leaf buffers for the event entries' gated clocks stood in the channel east of the first header SRAM, with their registers west of it, and global routing stopped there (GRT-0229, an edge at 3,415 against a limit of 3,400). That move was tried with the tree of place-6 (run route-3); the balancing and hold steps have not yet been run together with it.

Not checked: routed parasitics, the sign-off command's clock checks, shift-mode hold (scan_clk skew is 192.5 ps), and make clock-report-bad on this tree.

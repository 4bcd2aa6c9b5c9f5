Eighth clock tree, built trunk on the single-channel bay
========================================================

This is the first whole run of the clock stage of 5711b6a (clock gates split to the leaves, a trunk of columns to fixed taps, the tree builder only below the taps, per-clock balance targets), on run 9 of place-11 (RTL of fdc22bc, bay of one channel per SRAM). It ran at seven threads in 1,592 s, with setup repair on placement parasitics and the hold session at the fast corner alone.

.. code-block:: text

   gates: 231 clock gates, 1098 copies added
   trunk: clknet_root_core column 0 to 7, 366 to 1244 sinks a column
   trunk: clknet_root_div2 column 0, 71 sinks; column 3, 237 sinks
   trunk: clknet_root_div4 column 0, 64 sinks; column 1, 76 sinks
   balancing pass 3: latest sinks 467.4 438.3 516.0 ps, targets 445.0 416.8 505.0 ps, 21 delay buffers added
   repair_timing: 3656 endpoints, WNS -247.8 ps before, -156.2 ps after

   stage 4_1_tree
   core_clk   max   worst   -158.4 ps  u_pipe/u_ingress/open_mask[0] -> u_pipe/u_ingress/slot_header[1589]
   setup_tns_ps -242113.3

   pass 1: 4641 endpoints under 10 ps, worst -59.1 ps
   pass 1: 5419 delay cells, 2 endpoints limited by setup
   pass 2: 331 endpoints under 10 ps, worst -1.4 ps
   after repair: 5 endpoints under 10 ps, worst 0.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - cts-6 (place-10, stock tree)
     - cts-8 (place-11 run 9, built trunk)
   * - latest sink at SS, placement parasitics (ps): core, div2, div4
     - 797, 788, 656 after routing (route-7)
     - 467, 438, 516
   * - core_clk WNS after setup repair (ps)
     - -53.5
     - -158.4
   * - core_clk TNS (ns)
     - -23.3
     - -242.1
   * - hold delay cells at FF
     - not recorded
     - 5,750
   * - utilization
     - 56.15%
     - 55.74%

The trunk brings the latest sinks about 300 ps earlier than route-7's stock tree, though still above the 350 ps and 420 ps targets, as the probes of cts-7 foresaw. The divided clocks' latest sinks set the balance targets, and ``core_clk`` is raised to 445 ps, the divided trees' latest less 60 ps. The div2 sinks lie at the two ends of their span (the AXI4-Lite port at the west edge and the firmware registers of the ingress), so two of its four columns hold none and get no tap.

Setup is worse than after placement by 66 ps. The worst paths are those of place-11, from the ingress open decision to the slot headers over the header SRAMs, now with the clock skew between the bay top and the parse logic. Hold needed 5,750 delay cells at the fast corner, and the worst endpoints left after repair are scan inputs (``SI``), so the 4,164 scan links between leaves are a large share. The split of the delay cells by endpoint kind was not counted.

The clock report (``make clock-report`` on 4_cts.odb with placement parasitics, since the tree is not routed) reads:

.. code-block:: text

   func mode, slow corner (SS), parasitics estimated from placement
   clock        sinks      min     mean      max     skew  max limit skew limit  result
   core_clk     22171    374.7    404.0    436.0     61.3        350         80  FAIL insertion
   div2_clk       308    372.0    384.5    408.1     36.2        420         80  ok
   div4_clk      1217    441.6    460.1    479.0     37.4        420         80  FAIL insertion
   core_clk -> div4_clk            2621      28.6      85.7         80  FAIL, u_staging/offer_host[26] -> dma_addr[33]
   div4_clk -> core_clk             205     -93.0     -53.4         80  FAIL, u_staging/accepted_count -> u_staging/free_count[2]
   core_clk -> div4_clk gates       132      29.4      64.2         80  ok

   func mode, fast corner (FF)
   core_clk     22171    254.3    270.8    294.9     40.6          -         80  ok
   div4_clk      1217    296.8    306.5    318.9     22.1          -         80  ok

Skew within each clock now meets 80 ps (route-7: 191 ps for ``core_clk``), ``div2_clk`` meets its 420 ps, and ``core_clk`` misses 350 ps by 86 ps and ``div4_clk`` 420 ps by 59 ps at the latest sink. The two crossing misses at SS follow from the 43 ps between the latest ``core_clk`` and ``div4_clk`` sinks: ``core_clk`` was raised only to 445 ps, the divided trees' latest less 60 ps by the stage's own estimate, while ``div4_clk`` came out at up to 479 ps. At FF every crossing is within 80 ps.

Ninth clock tree, run Q in the paired bay
=========================================

Run Q of place-11 (the ingress of dece6cc, bay of mirrored pairs) went through the clock stage of 96358b8, in which ``div2_clk`` is raised to no less than the core target less 60 ps. The stage ran at seven threads. Its first session (trunk, balance and setup repair) wrote 4_1_tree.odb, and the hold session at the fast corner alone then took 161 s.

.. code-block:: text

   gates: 231 clock gates, 1098 copies added
   trunk: clknet_root_core column 0 to 7, 323 to 1907 sinks a column
   balancing pass 1: latest sinks 430.5 398.5 470.4 ps, targets 430.5 398.5 470.4 ps, 327 delay buffers added
   balancing pass 3: latest sinks 452.7 398.5 470.9 ps, targets 430.5 398.5 470.4 ps, 18 delay buffers added
   repair_timing: WNS -127.9 ps before, -53.7 ps after (1,045 resized, of which 930 by Vt; 97 buffers)

   stage 4_1_tree
   core_clk   max   worst    -53.8 ps  u_pipe/u_ingress/open_select[10] -> u_pipe/stage3_merge_last[3]
   setup_tns_ps -2129.3
   vt_SL 4404 (3.4%)

   pass 1: 3936 endpoints under 10 ps, worst -62.8 ps
   pass 1: 4735 delay cells, 119 endpoints limited by setup
   pass 2: 319 endpoints under 10 ps, worst -11.4 ps
   after repair: 2 endpoints under 10 ps, worst 0.0 ps

The clock report (``make clock-report`` on 4_cts.odb with placement parasitics, since the tree is not routed) now meets the skew limit within every clock and at every crossing, at both corners. Only the insertion delay of ``core_clk`` and ``div4_clk`` is missed at SS.

.. code-block:: text

   clock        sinks      min     mean      max     skew  max limit skew limit  result
   core_clk     22225    363.0    396.2    423.6     60.6        350         80  FAIL insertion
   div2_clk       308    348.0    361.7    370.5     22.5        420         80  ok
   div4_clk      1217    410.1    422.4    436.3     26.2        420         80  FAIL insertion

   crossing                       pairs  min skew  max skew skew limit
   core_clk -> div2_clk             141     -41.7      -7.5         80  ok
   div2_clk -> core_clk            1428       2.8      62.8         80  ok
   core_clk -> div4_clk            2621       6.6      50.4         80  ok
   div4_clk -> core_clk             205     -61.2     -14.1         80  ok
   core_clk -> div4_clk gates       132       7.0      35.2         80  ok

.. list-table::
   :header-rows: 1

   * - figure
     - cts-8 (run 9, single-channel bay, fdc22bc)
     - run E (single-channel bay)
     - cts-9 (run Q, paired bay, dece6cc)
   * - latest sink at SS (ps): core, div2, div4
     - 436.0, 408.1, 479.0
     - 464.1, 373.5, 471.1
     - 423.6, 370.5, 436.3
   * - worst crossing skew at SS (ps)
     - 85.7 and -93.0
     - -91.6 and 94.1
     - 62.8 and -61.2
   * - core_clk WNS after setup repair (ps)
     - -158.4
     - -81.6
     - -53.8
   * - core_clk TNS (ns)
     - -242.1
     - -64.0
     - -2.1
   * - hold delay cells at FF
     - 5,750
     - not recorded
     - 4,955

With ``div2_clk`` held to the core target less 60 ps, the core to div2 crossings read -41.7 to 62.8 ps where run E read -91.6 and 94.1 ps. The 40 ps lead of the core target below the divided trees' latest keeps the div4 crossings within 62 ps. ``core_clk`` still ends 74 ps over its 350 ps, and ``div4_clk`` 16 ps over its 420 ps, on placement parasitics.

The setup repair of the clock stage swaps Vt on its own (930 of its 1,045 resizes), yet leaves SLVT at 3.4% of cells against the specification's 32%. A copy of the ECO stage's swap session, run on this 4_cts.odb with placement parasitics and the gate-timed libraries, took setup at SS from -100.2 ps (TNS -12.1 ns) to -5.5 ps with 2,009 more SLVT cells (4.7% in all), which is why the ECO stage now swaps before it plans hold.

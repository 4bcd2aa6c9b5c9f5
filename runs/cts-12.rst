Twelfth clock tree, run T from a clean folder
=============================================

Run T is the whole flow of the RTL of a824a56 (the AXI4-Lite handshake step, the context write's line close and the input ready's qualified pick) with the flow of 006f49d (a chain of buffers that balances ``scan_clk`` over the divided trees), built from an empty folder (build/flow) by ``make handoff THREADS=10``.

Synthesis and placement
-----------------------

Synthesis took 166 s and gave 124,378 cells, 16,128 um2 (route-11's RTL: 123,338 cells, 16,070 um2). A first start of the run on the RTL of 18ff1a4 was stopped in global placement when the four-state reset simulation of its synthesized netlist failed as route-11's final netlist had (``toe_ready`` unknown from cycle 309, at the end of the sweep). The unknown came from ``held_offset`` of the open context register, which no beat had loaded yet, through ``pass_more`` into the pick of ``ready_case``. The RTL's generic netlist resolved that pick because its cases were equal, and the mapped one did not. With a824a56 the synthesized netlist passes (``make reset-sim-netlist NETLIST=build/flow/1_synth.v``, 25 s). The floorplan took 30 s, global placement 1,901 s and detailed placement with repair 355 s:

.. code-block:: text

   stage 3_place
   core_clk   max   worst    -48.2 ps  u_pipe/u_ingress/open_select[3]$_DFF_P_/QN -> u_pipe/stage3_primary_count[6]$_DFF_P_/D
   core_clk   min   worst     -9.6 ps  u_staging/g_bank[1].u_bank/held_data[83]$_DFF_P_/QN -> u_staging/g_bank[1].u_bank/u_ram/u_ram/wd_in[83]
   setup_tns_ps -571.6
   cells 128866
   utilization_pct 53.57

Cts-11 placed at -27.4 ps (TNS -0.24 ns), with the same start point, ``open_select``.

Clock stage
-----------

.. code-block:: text

   gates: 231 clock gates, 2204 copies added
   trunk: 24 nodes
   balancing pass 1: latest sinks 479.2 469.7 601.9 ps, targets 561.9 501.9 601.9 ps, 410 delay buffers added
   balancing pass 3: latest sinks 591.4 490.7 608.3 ps, targets 561.9 501.9 601.9 ps, 24 delay buffers added
   supply: 849 of 870 strong clock buffers span a strap pair after legalization
   repair_timing: WNS -114.6 ps before, -59.6 ps after (1,721 failing endpoints, 303 after)

   stage 4_1_tree
   core_clk   max   worst    -59.7 ps  u_pipe/u_ingress/open_select[3]$_DFF_P_/QN -> u_pipe/stage3_primary_count[12]$_DFF_P_/D
   setup_tns_ps -2770.1
   utilization_pct 56.86

The div4 tree's latest sink came 43 ps later than cts-11's (601.9 against 559.1 ps in the first balancing pass), and the balancing raises the core tree to the divided trees' latest less 40 ps, so every clock is later than cts-11's.

Scan clock balance
------------------

The shift hold session now first balances ``scan_clk``: a chain of BUFx4 in front of the scan input (B1) of each divided clock's mux takes the mean arrival of that tree's sinks to the core tree's, at the fast corner with placement parasitics (reports/4_cts_scan_balance.txt; the means are the sums over the sink counts it prints):

.. code-block:: text

   tree   sinks   mean before   buffers   mean after   range after
   core   22310     361.0          -         361.0      (33.3 with the divider flops) to 381.5
   div2     310     262.0          7         360.6      352.5 to 371.0
   div4    1217     345.1          1         359.3      348.2 to 371.0

The first try of this session stopped with ``scan balance: no arrival at axil_arready$_SDFFE_PP0P_/CLK``, because it read arrivals before any timing update in the session. 006f49d updates timing first. Only the shift session was then rerun, outside the flow folder on a copy of the stage's 4_2_hold.odb and its room table, with the committed hold.tcl and the stage's environment (3 min 54 s). Its 4_cts.odb, reports and log were copied into build/flow and the stage's stamp written with flow/stage.sh's fingerprint of its inputs, so ``make`` went on from global route. The tree and the functional session, whose inputs had not changed, were not run again.

The shift session then needed 549 delay cells at 546 endpoints, against 2,324 at 1,489 in cts-11:

.. code-block:: text

   mode shift
   pass 1: 434 endpoints under the margin (20 ps, 10 ps at scan inputs), worst -63.1 ps
   pass 1: 437 delay cells at 434 pins, 1 endpoints served upstream, 0 endpoints limited by setup
   pass 2: 112 endpoints under the margin (20 ps, 10 ps at scan inputs), worst 0.0 ps
   after repair: 19 endpoints under the margin (20 ps, 10 ps at scan inputs), worst 0.0 ps

The clock report on 4_cts.odb with placement parasitics (run outside the flow folder):

.. code-block:: text

   clock        sinks      min     mean      max     skew  max limit skew limit  result
   core_clk     22308    488.5    517.6    552.6     64.1        350         80  FAIL insertion
   div2_clk       310    439.4    447.1    456.5     17.1        420         80  FAIL insertion
   div4_clk      1217    538.3    554.3    570.1     31.9        420         80  FAIL insertion
   scan_clk     23835    484.3    540.3    577.5     93.2          -         80  FAIL skew   (SS)
   scan_clk     23835    341.9    361.1    381.7     39.8          -         80  ok          (FF)

   div2_clk -> core_clk skew 82.3 ps at slow (div2_rst -> rst_all)

``scan_clk`` skew fell from 214.5 ps (route-11, routed) to 93.2 ps at SS and 39.8 ps at FF. The balance is made at the fast corner alone, and at SS the earliest sink is on the div4 tree (``dma_addr[17]``, 484.3 ps): the divided trees scale less from FF to SS than the core tree with its trunk, so a balance at FF leaves them ahead at SS.

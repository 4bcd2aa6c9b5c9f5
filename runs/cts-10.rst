Tenth clock tree, run R from a clean folder
===========================================

Run R is the whole flow of the RTL of fab6eb6 (the staging bank select copies and the qualified stage-3 tag request) with the clock stage of b4f36ff, built from an empty folder (build/flow) by ``make handoff THREADS=10``. The machine had been replaced, so nothing of run Q was left.

Synthesis and placement
-----------------------

Synthesis took 172 s and gave 123,154 cells (16,061 um2), the floorplan 29 s, global placement 1,599 s and detailed placement with repair 247 s. The placement report:

.. code-block:: text

   stage 3_place
   core_clk   max   worst    -14.1 ps  u_pipe/u_ingress/open_select[4]$_DFF_P_/QN -> u_pipe/stage3_primary_count[15]$_DFF_P_/D
   core_clk   min   worst     -9.1 ps  u_staging/g_bank[1].u_bank/held_data[249]$_DFF_P_/QN -> u_staging/g_bank[1].u_bank/u_ram/u_ram/wd_in[249]
   setup_tns_ps -190.7
   cells 127392
   utilization_pct 53.45

The staging bank write data no longer leads (place-11 run Q: -18.9 ps, TNS about 1 ns, with the bank selects among the worst groups); the worst path is now the ingress open-select merge.

Clock stage
-----------

The trunk rule changed from twice the width and spacing to twice the spacing at the default width, because the kit's width tables allow on M4 to M7 only the minimum width and 5, 9, 13 ... times it, and its rect-only rule forbids bends (route-9). The narrower wire has twice the resistance, and the placement estimate reads it: the same 4_1_tree.odb, estimated once with the trunk's rule as built and once with the old double-width rule assigned to the trunk nets, gave a latest core_clk sink of 534.5 and 497.8 ps and a latest div2_clk network latency of 463.9 and 404.4 ps (``report_clock_latency`` at SS, a session outside the flow). The balancing pass therefore starts from later sinks than cts-9's:

.. code-block:: text

   gates: 231 clock gates, 1098 copies added
   trunk: 21 nodes; clknet_root_core columns 0 to 7, 317 to 1966 sinks a column
   balancing pass 1: latest sinks 465.9 473.1 550.9 ps, targets 510.9 473.1 550.9 ps, 363 delay buffers added
   balancing pass 3: latest sinks 525.2 459.9 552.2 ps, targets 510.9 473.1 550.9 ps, 9 delay buffers added
   supply: 637 of 653 strong clock buffers span a strap pair after legalization
   repair_timing: WNS -188.2 ps before, -38.2 ps after (1,772 resized, 71 buffers)

   stage 4_1_tree
   core_clk   max   worst    -38.7 ps  u_pipe/u_ingress/open_select[4]$_DFF_P_/QN -> u_pipe/stage3_merge_last[3]$_SDFF_PP1_/D
   setup_tns_ps -4528.5
   vt_SL 4923 (3.8%)

Hold is now repaired in two sessions, one a mode. The shift session reads the clock gates without their SE condition, as sign-off does, and limits each functional pin by the setup room that the functional session wrote for 51,647 of 75,564 register and SRAM inputs (the others have no functional path):

.. code-block:: text

   mode func
   pass 1: 4337 endpoints under 10 ps, worst -63.7 ps
   pass 1: 5506 delay cells, 7 endpoints limited by setup
   pass 2: 232 endpoints under 10 ps, worst -1.0 ps
   after repair: 2 endpoints under 10 ps, worst 0.0 ps
   mode shift
   pass 1: 1573 endpoints under 10 ps, worst -40.0 ps
   pass 1: 2029 delay cells, 123 endpoints limited by setup
   pass 2: 486 endpoints under 10 ps, worst -39.1 ps
   pass 2: 21 delay cells, 123 endpoints limited by setup
   after repair: 465 endpoints under 10 ps, worst -39.1 ps
   scan_clk   min   worst    -39.1 ps  fw_ctx_wdata[71]$_SDFFE_PP0P_/QN -> u_pipe/u_ingress/u_ctx_ram/u_ram/wd_in[71]

In shift, 1,573 endpoints were within 10 ps of a hold miss on placement parasitics, which no earlier run repaired (route-9 signed off with -103.9 ps in shift at SS). What is left are the context SRAM's write-data pins, whose functional setup from the same pins leaves no room at the endpoint; the ECO stage's hold plan looks for room upstream along the short path, and the clock stage's shift session does not. The stage took 1,148 s at ten threads.

The clock report with placement parasitics (``make clock-report CLOCK_DB=build/flow/4_cts.odb``) keeps every skew and crossing within 80 ps and misses insertion in all three clocks:

.. code-block:: text

   clock        sinks      min     mean      max     skew  max limit skew limit  result
   core_clk     22273    448.0    467.0    492.4     44.4        350         80  FAIL insertion
   div2_clk       308    415.7    421.7    427.8     12.0        420         80  FAIL insertion
   div4_clk      1217    478.5    495.2    512.7     34.2        420         80  FAIL insertion

   core_clk -> div2_clk             141     -52.2     -29.3         80  ok
   div2_clk -> core_clk            1428      27.4      58.5         80  ok
   core_clk -> div4_clk            2621       7.9      51.8         80  ok
   div4_clk -> core_clk             237     -59.5     -27.5         80  ok

Against cts-9 (423.6, 370.5 and 436.3 ps) the latest sinks are 69, 57 and 76 ps later, which is the trunk's resistance at the default width and the balancing that follows it. The kit allows no width between the minimum and five times it, and a wide wire may not bend, so a trunk with less resistance needs a different structure (fewer bends on wide straight spines, or higher layers), which has not been tried.

Clock gate leaves
-----------------

The gate copies split each gate's registers in halves across the longer side until no part has more than 16, and each copy stands at its part's centre. Nothing bounds a part's extent, and registers that share a gate are often placed far apart, beside the logic that reads them. On 4_cts.odb (a session outside the flow), 609 of the 1,329 gate copies have a net whose half-perimeter, gate included, exceeds 30 um, up to 135 um:

.. code-block:: text

     135.1 um   16 sinks  u_pipe/u_ingress/u_stage1_gate/u_icg
     129.5 um   16 sinks  u_staging/g_record[51].u_open_gate/u_icg_leaf1
     129.0 um   16 sinks  u_staging/g_record[50].u_open_gate/u_icg_leaf1
     102.1 um   15 sinks  u_capsule/g_slot[26].u_slot_gate/u_icg_leaf3
     over 30 um: 609

An ICGx8DC driving 16 registers over 100 um of wire has the slew that route-9's sign-off found at the clock pins (94.5 ps at TT at 49 pins, its worst the latest core_clk sink), and the routed wire adds to the spread within core_clk. The split needs a bound on the part's extent as well as on its count (halving until a part spans no more than about 30 um), at the cost of more copies. That change needs a new clock stage and was not made in this run.

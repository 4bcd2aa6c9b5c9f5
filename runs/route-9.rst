Ninth route, run Q in the paired bay
====================================

Run Q (the ingress of dece6cc in the bay of mirrored pairs, tree of cts-9) went through the global-route stage in 1,515 s at seven threads: the first global route, repair_design on its parasitics, and a second full global route.

.. code-block:: text

   Total          8089950       2809252           34.73%             3 /  0 / 69
   [INFO GRT-0018] Total wirelength: 1926266 um
   [INFO RSZ-0038] Inserted 225 buffers in 122 nets.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_root_div229655

   stage 5_1_grt
   core_clk   max   worst   -209.1 ps  u_staging/g_bank[0].u_bank/take_first -> u_staging/g_bank[0].u_bank/u_ram/u_ram/wd_in[18]
   setup_tns_ps -42373.2
   utilization_pct 56.03

The congestion report after the second pass lists 45 gcells one track over, most of them in a horizontal row at y = 53 um across the tag and context SRAMs (x = 150 to 180 um), on the tag SRAM's write data and the firmware read data.

The failing endpoints, grouped by register with global-route parasitics (a script run on 5_1_grt.odb, not part of the flow):

.. code-block:: text

   u_staging/g_bank.u_bank/u_ram       89 endpoints  worst -209.1 ps  from take_first
   u_pipe/u_ingress/u_ctx_ram         122            -135.1          from stage1_conn[3]
   u_pipe/u_ingress/u_hdr_ram0 to 4    58             -89.8          from stage3_valid
   u_staging/offer_host                30             -31.4
   u_pipe/u_tag/u_tag_ram              18             -34.9
   u_pipe/u_rotate_merge/amount_first  10             -27.5
   u_pipe/u_ingress/stage1_*            5             -57.9          from open_select[5]

The ingress no longer leads. Most failing endpoints are SRAM write-data pins. The worst path, read with placement and with global-route parasitics on the same database of run S (the single-channel bay), shows the pattern. ``take_first`` of bank 0 drives the write-data selects of its 256 bits through a chain of five buffers in series, each driving 37 to 56 loads, which costs 550 ps at SS. Two hold cells on the SRAM pin (HB4 and HB1) add 140 ps, because the bank SRAM is clocked about 55 ps before the launching flop. On run S the global-route parasitics read that path 105 ps worse than the placement estimate (-259.2 against -153.8 ps), and over its 309 worst endpoints 83 ps worse on average.

.. list-table::
   :header-rows: 1

   * - figure
     - route-8 run S (single-channel bay)
     - route-9 run Q (paired bay)
   * - core_clk WNS after the tree (ps)
     - -67.7
     - -53.8
   * - core_clk WNS at global route (ps)
     - -259.2
     - -209.1
   * - TNS at global route (ns)
     - -179.4
     - -42.4
   * - overflow after the second pass
     - 0
     - 45 gcells, one track each

Run Q is 50 ps better than run S at the worst endpoint and four times better in total, but still 209 ps from zero. A copy of the ECO stage's swap session, run on 5_1_grt.odb with global-route parasitics, swapped 6,753 cells on failing paths to SLVT (8.2% of cells in all, against the specification's 32%) and left -23.4 ps (TNS -0.1 ns, 12 endpoints) after six rounds:

.. code-block:: text

   before: setup WNS -209.1 ps, TNS -42.4 ns; 4404 of 136300 cells SLVT, budget 33760 swaps
   round 1: 1401 failing endpoints, 6570 cells swapped, setup WNS -32.6 ps, TNS -0.5 ns
   round 6: 12 failing endpoints, 0 cells swapped, setup WNS -23.4 ps, TNS -0.1 ns

Run Q was therefore routed in detail, outside the rule of about 50 ps at global route, because the swap belongs to the ECO stage and needs the routed database, and because the hand-off and the release need a routed database of the frozen RTL.

Detailed route
--------------

Detailed route at ten threads took 5,806 s with pin access and fill (the router itself 86 minutes). It peaked at 47.8 GB with about 9 GB of swap, so ten threads are the most that this machine takes for this stage at this size.

.. code-block:: text

   iteration   violations   minutes
   0              28,973      19.6
   1               4,747      24.2
   2               3,141      12.0
   3                 226       5.9
   4 to 21       157 to 91      14.8
   22                 82       5.5
   23, 24             82       2.6

The router ends at its 24th iteration with 82 markers, 81 of them Rect Only and one Metal Spacing, 75 on M5 and 7 on M4, and every one on a trunk net of the clock (ten nets: eight trunk columns and the two roots). Every routing layer of the kit from M2 to M7 takes rectangles only (LEF58_RECTONLY), and the trunk's rule draws its wires at twice the width, so where such a wire meets a via or a pin on M4 or M5 the router leaves shapes that are not rectangles and cannot repair them. Route-7, whose stock tree had double spacing at the default width, ended with none. The ECO stage now gives those ten nets double spacing at the default width and routes them again (c83e8a6). The clock stage still draws the trunk at double width, so the next run will meet the same markers until its rule changes too.

Timing on placement estimates after routing (the stage's own report): core_clk -100.2 ps (TNS -12.3 ns), worst ``candidate_conn[23]`` to the context SRAM's ``wd_in[58]``. Fill placed 975,567 filler cells.

ECO stage
---------

The ECO stage (``make eco``) ran for the first time on a routed database. Its sessions, one corner and mode each, read the routed database with the parasitics that the slow functional session extracted:

.. code-block:: text

   5_2_eco_before_SS_func   setup 1222 endpoints under 0, worst -215.1 ps, total -37818.5 ps; slew violations 396
   5_2_eco_before_FF_func   hold 394 endpoints under 0, worst -34.0 ps
   5_2_eco_before_SS_shift  hold 904 endpoints under 0, worst -103.9 ps; output_hold 9, worst -39.4 ps
   5_2_eco_before_FF_shift  hold 1415 endpoints under 0, worst -78.4 ps; output_hold 9, worst -38.6 ps

   swap: before: setup WNS -215.1 ps, TNS -37.8 ns; 4404 of 136300 cells SLVT, budget 33760 swaps
   swap: round 1: 1222 failing endpoints, 5970 cells swapped, setup WNS -55.9 ps, TNS -2.3 ns
   swap: round 5: 43 failing endpoints, 0 cells swapped, setup WNS -49.1 ps, TNS -0.5 ns
   swap: after: 6281 cells swapped, 10685 of 136300 cells SLVT (7.8%)

   hold: 1875 endpoints need hold delay, the largest 83.4 ps at the fast corner
   hold: 0 endpoints limited by setup at the slow corner
   edit: repair_design 349 slew violations before, 134 after (edited nets without parasitics)
   edit: 3164 delay cells from the hold plan; 3220 new and 1 resized cells, 4964 nets to route again

The extracted setup (-215.1 ps) is about the global route's (-209.1 ps), and the worst path is the same, from ``take_first`` of bank 0 to its SRAM's write data. The swap takes it to -49.1 ps. The 43 endpoints left have no cell on their worst path that can still be swapped.

The route session stopped twice, ten minutes into the router's first iteration, with DRT-1231 (``u_staging/g_record[31].host[34]`` SE has no access point), a pin that the edits did not touch. The session's recovery, which destroys the wire of the named pin's net and routes again, found no net to destroy: the error that the router raises carries only its code, so the pin is now read from the router's message in the session log (first stop), and with the escapes that the database's instance names carry (second stop). The route session was then run alone on the edit session's database, with the stage's other outputs left as they were. With the net's wire destroyed the router passed the point of the stop, but after the 3,220 new cells and 4,964 unrouted nets it stalled:

.. code-block:: text

   iteration   0      1      2      3      4 to 10
   markers     7,489  3,139  3,045  2,780  2,776 to 2,775

With 54 iterations left and no progress over seven, the session was stopped at its tenth iteration, and the cause of the stall was not found (the router writes its marker report only at the end). The stage now leaves hold repair off by default (``ECO_HOLD=0``) and hands on the swapped database, whose wires are those of the detailed route. Its summary (reports/5_2_eco.txt, written by the stage's own summary code over the before and swapped checks):

.. code-block:: text

   corner mode   figure                       before      swapped
   SS     func   setup WNS                    -215.1        -49.1
   SS     func   setup TNS (ns)               -37.82        -0.52
   SS     func   setup endpoints                1222           43
   SS     func   slew violations                 396          349
   SS     shift  hold WNS                     -103.9       -103.9
   SS     shift  hold endpoints                  904         1012
   SS     shift  output hold WNS               -39.4        -39.0
   FF     func   hold WNS                      -34.0        -38.4
   FF     func   hold endpoints                  394          490
   FF     shift  hold WNS                      -78.4        -78.4
   FF     shift  hold endpoints                 1415         1472

So the database that goes to finishing and sign-off keeps route-9's 82 trunk markers, its hold misses and its slew violations. Hold, slew and the markers need a route session that converges, which is the next work on the ECO stage.

Finishing, views and sign-off
-----------------------------

The finish stage wrote 6_final.odb, its DEF, netlist and SPEF and streamed the GDS (26 s). The flow's own report after extraction, with both corners in one session, so that its hold figures are not the sign-off's:

.. code-block:: text

   stage 6_final
   core_clk   max   worst    -49.1 ps  u_staging/g_bank[0].u_bank/take_first -> u_staging/g_bank[0].u_bank/u_ram/u_ram/wd_in[49]
   setup_tns_ps -510.1
   vt_SL 10685 (7.9%)

``make handoff`` built the views in about 19 minutes at four threads beside the sign-off run, and ``make views`` committed them (6d58816): the Liberty models changed, the LEF and both hand-off SDCs came out equal to route-7's. The clock report on the final database with the hand-off SPEF:

.. code-block:: text

   CLOCK REPORT FAIL: 7 misses (core_clk insertion 470.2 ps at slow; core_clk skew 88.2 ps at slow;
     div4_clk insertion 498.0 ps at slow; core_clk -> div4_clk skew 83.4 ps at slow;
     div4_clk -> core_clk skew 97.6 ps at slow; core_clk skew 91.6 ps at fast;
     core_clk -> div4_clk skew 85.6 ps at fast)

The own checks on 6_final.odb and 6_final.v:

.. code-block:: text

   UTILIZATION PASS: starting 49.39% (target 50%), placed 56.03%, core 517.3 x 129.3 um (4.00 to 1)
   SLVT SHARE PASS: 7.84% SLVT (10685 of 136300 cells; LVT 124715, RVT 900, other 0), limit 32%
   SCAN SHIFT PASS: 16 chains, 0 failed, 1619 shift cycles, every chain of the expected length (306 to 1587 flops) and inversion (207 s)
   RESET SIM FAIL: unknown after reset (output@cycle) in readies_high: evt_valid@72 evt_data@72(valid not 0) readies_low: evt_valid@72 evt_data@72(valid not 0)

The reset simulation had first stopped on the leaf clock gates (ICGx8DC), which no earlier final netlist had, and now takes the kit model for them as for ICGx1.

The sign-off run (``signoff run signoff/rxe.toml -D flow=build/runQ -j 11 --record``, eleven cores beside the hand-off):

.. code-block:: text

   PASS  lock, size, structure, design, bench (16 of 16), equiv, coverage, mutants, gatesim, rtl
   FAIL  drc          3 of 9 items passed
   PASS  crossings, lvs, grid, placement, macros
   OPEN  electrical   7 of 13 items passed
   PASS  parasitics
   OPEN  slack        32 of 42 items passed
   PASS  corners, power

   fail setup/func/SS: -0.049078 ns, take_first to g_bank[0] u_ram wd_in[49]; 43 of 50830 endpoints miss, by 0.5217 ns in all
   fail hold/func/FF: -0.038379 ns, offer_host[12] to dma_addr[19]; 490 of 50830 endpoints miss
   fail hold/shift/SS: -0.10389 ns, page_push_addr[39] to g_page[4].page_value[39]; 1012 of 50830 endpoints miss
   fail output_hold/shift/SS: -0.038951 ns, axil_bresp[0]; 9 of 1408 endpoints miss
   fail slew/func/SS: 349 pins over; worst _153755_/A2 0.4724 ns (at most 0.32)
   fail rule/M4.W.3: 5 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   fail rule/M5.AUX.3: 2 of 'M5 may not bend'

Against route-7, the last whole sign-off run (RTL of abd1df2):

.. list-table::
   :header-rows: 1

   * - figure
     - route-7
     - route-9
   * - setup func SS (ps), endpoints
     - -333.5, 3,855
     - -49.1, 43
   * - hold func FF (ps), endpoints
     - -88.9, 2,206
     - -38.4, 490
   * - hold shift SS (ps), endpoints
     - -95.7, 982
     - -103.9, 1,012
   * - slew pins over at SS
     - 309
     - 349
   * - capacitance pins over
     - 1
     - 0
   * - core_clk latest sink at SS (ps), skew
     - 797, 191
     - 470.2, 88.2
   * - DRC
     - pass
     - 15 markers in 6 rules

The width and bend markers lie on the trunk: the clock stage draws trunk wires at twice the minimum width, and the kit allows only odd multiples on M4 to M7 and no bends, which the router's 82 Rect Only markers already showed. The next run needs a trunk rule of double spacing at the default width (or three times the width) in the clock stage, and an ECO route that converges, before hold and slew can be repaired on the routed database.

The sign-off run ended after 6,943 s with ``SIGNOFF FAIL rxe (not signed off): 23 passed; failed: routing, drc, rebuilt; open: slack, clocks, electrical``. Its remaining checks:

.. code-block:: text

   ERROR rebuilt      0 of 1 items passed: there is no file build/runQ/handoff/rxe.lef
   PASS  exceptions, constrained, sdc
   OPEN  clocks       14 of 16 items passed: slew/func/TT 94.51 ps (at most 60), 49 of 23740 pins over
   PASS  ir           VDD 0.76%, VSS 2.71% (static, ideal supplies on the M7 pin shapes)
   FAIL  routing      4 of 8 items passed: Rect_Only/M5 75, Rect_Only/M4 6, Metal_Spacing/M4 1, Corner_Spacing/M3 1
   PASS  goals        3 of 3 items passed

The rebuilt check runs first, and the run was started beside ``make handoff``, before the views existed, so that check could not pass in this run. ``signoff run --only rebuilt`` on the finished views then passed 8 of 8. The port-register spread, open since route-7, passes. runs/signoff.csv holds this run's figures (``--record``).

Reading route-9's functional models for the integration notes showed 207 clock-to-output tables at SS and 421 at FF whose delay falls as the load rises (at FF the ``toe_ready`` arc is flat at 399.6 ps up to 11.52 fF and 388.5 ps at 23.04 fF), among them the ``axil_rdata`` arcs that the hand-off adds for the divided clocks. The cause was not looked into, and no check of the project covers it.

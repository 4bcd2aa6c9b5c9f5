Fourteenth route, run V
=======================

Run V takes route-12's routed database (run T, RTL of a824a56) through clock tree edits, the ECO stage with its hold repair and late SLVT swap, two rounds of rerouting at router markers, one flavour swap, finish, the hand-off views and a sign-off run, at ten threads in a copy of run T's flow folder. The eco-clock stage ran with the flow of 288703e, the ECO stage with that of 0c0c273 and the later stages with those of 2bd6555, fa33799 and 0aaa418; the flow of 0aaa418 builds the release. Every stage up to detailed routing was up to date there, so placement, the tree as built and the routed wires before the edits are route-12's (runs/cts-12.rst, runs/route-12.rst).

What route-12's tree carried
----------------------------

The per-sink clock paths of route-12's final database, read with its hand-off SPEF (an analysis session outside the flow that lists every pin of each sink's latest path with the mean of its early and late arrival), showed the balancing of the clock stage on every sink. It had raised the core tree to the divided trees' latest sinks less 40 ps, with three BUFx4 delay buffers at the core root (79.6 ps at SS together) and one to five more below it, so that every core sink sat behind four to eight delay buffers. div2_clk had one at its root and one more on most branches, and div4_clk one to five on every branch. div2_clk's root buffer drove about 200 um of wire to its first trunk node (108 ps at SS).

The latest core sinks, ``sqe_data[437]`` and the other registers behind the SQE gate copy ``u_icg_leaf14``, sat below two delay buffers of their column (``clkdelay_306``, ``clkdelay_307``), and came 34 ps after the next sinks at SS.

Clock edits (eco-clock)
-----------------------

The edits were chosen on those paths and on the crossing pairs of the clock report (launch and capture sink of every pair), with each delay buffer's own delay and output wire taken off the sinks below it. Buffers were taken off one at a time, each time the one that most reduced the sum of the misses against a latest sink at SS of 490 ps (core_clk), 425 ps (div2_clk) and 515 ps (div4_clk), a spread within each clock of 68 ps and every crossing pair within 68 ps, at both corners, starting from the three root buffers and ``clkdelay_307``. The estimate then read core_clk 399.0 to 464.9 ps at SS, div2_clk 410.8 to 453.8 ps, div4_clk 448.3 to 505.2 ps and core_clk -> div4_clk up to 75.9 ps, so div2_clk's root wire got a repeater (a BUFx24 at its middle), and the two divider flops went to SLVT. flow/eco_clock.tsv lists the 42 removals, the repeater and the two flavours.

The eco-clock stage (2,627 s) made the edits on route-12's 5_route.odb and routed the 24 changed nets again. The detailed router took 33.7 minutes, with a peak of 47.8 GB and up to 12 GB of swap: pin access 8 minutes, then

.. code-block:: text

   iteration   violations   minutes
   0                 589       16.0
   1                  27       16.4
   2                  25        0.4
   3                   2        0.6
   4                   2        0.0
   5                   0

The clock report on the result with its extracted parasitics (the ECO stage's extraction, run outside the flow folder's reports):

.. code-block:: text

   clock        sinks      min     mean      max     skew   (SS)        min     max    skew   (FF)
   core_clk     22308    412.3    443.8    487.9     75.6               279.4   342.1    62.8
   div2_clk       310    412.9    422.6    435.8     22.9               283.2   311.4    28.2
   div4_clk      1217    451.2    490.1    528.0     76.7               319.6   378.4    58.8
   core_clk -> div4_clk                   max 99.2 at SS, 87.3 at FF    (line_first[1] -> dma_be[44])

Every pair of core_clk -> div4_clk over 65 ps at SS (511) was captured below ``clkdelay_413``, which now drove the trunk inverter ``clktrunk_21`` alone since the buffer after it had gone (65.5 ps at SS), and launched behind one of five delay chains of the staging banks' core leaves. The first part of flow/eco_trim.tsv puts ``clkdelay_413`` in SLVT and those 14 chain buffers in RVT. Only masters change, so the ECO stage's first session applies the list without touching a wire. On the same parasitics every crossing was then within 80 ps (core_clk -> div4_clk 60.4 ps at SS, 73.3 ps at FF) and div4_clk's latest sink came at 516.8 ps.

The ECO stage's first SLVT swap on that database stopped at -58.4 ps (``open_select[3]`` to ``sqe_data[368]``) and -43.7 ps into ``save_data``. In route-12 the SQE and save registers came 20 to 50 ps after the ingress registers that feed them (``open_select[3]`` at 531.2 ps, ``sqe_data[368]`` at 552.1 ps at SS); the edits took 95 to 119 ps off them and 63 to 97 ps off the ingress registers (464.7 and 433.2 ps). That stage was stopped. The second part of flow/eco_trim.tsv puts every clock cell whose sinks are those 768 registers alone in RVT, within 480 ps at SS for the gate copies and 482 ps for the buffers in front of them (``scripts/clock_eco/plan.py slow``, with the slowdowns that a first try with every such cell measured: 13.7 ps a gate copy, 9.1 ps a BUFx4, 18.2 ps a BUFx24; that try took ``sqe_data[437]`` to 508.4 ps and the core skew to 96.5 ps, and was not used). The ECO stage was started again on the result. Its clock report (same parasitics):

.. code-block:: text

   clock        sinks      min     mean      max     skew   (SS)        min     max    skew   (FF)
   core_clk     22308    411.9    444.7    487.9     76.0               279.4   347.7    68.3
   div2_clk       310    412.9    422.6    435.8     22.9               283.2   311.4    28.2
   div4_clk      1217    451.3    484.6    516.8     65.5               315.3   374.0    58.7
   scan_clk     23835    401.9    467.9    534.8    132.9               291.9   374.1    82.2

   crossing               SS min    SS max    FF min    FF max
   core_clk -> div2_clk    -56.7     -25.3     -52.7      -6.1
   div2_clk -> core_clk     -8.0      63.4     -12.2      53.4
   core_clk -> div4_clk    -20.9      60.4       0.4      73.3
   div4_clk -> core_clk    -56.2      15.8     -45.0      14.4
   core_clk -> div4 gates  -14.8      49.4      -2.5      46.9

The latest core sink at SS is ``u_rotate_merge/partial[15]`` (487.9 ps) and the earliest ``u_capsule/row_data[44]`` (411.9 ps); at FF the latest is ``sqe_data[437]``.

ECO stage
---------

The ECO stage (ECO_HOLD=1, 7,909 s for the run that was kept) applied flow/eco_trim.tsv, swapped cells on failing setup paths to SLVT, planned hold delay at the fast corner for every failing path to an endpoint, one per startpoint, put in the delay and repair cells, routed the changed nets again, swapped the cells of the paths that were failing then (keeping the delay cells), and undid no swap at FF. Its table (build/flow/reports/5_2_eco.txt):

.. code-block:: text

   corner mode   figure                 before    swapped     routed      final   route-12   route-11
   SS     func   setup WNS              -162.7      -33.6      -32.9      -32.9      -38.2      -32.1
   SS     func   setup TNS (ns)         -80.58      -1.50      -1.57      -1.50      -2.06      -0.05
   SS     func   setup endpoints          2581        123        126        122        163          2
   SS     func   hold WNS                -16.2      -17.4        0.0        0.0      -20.2      -15.8
   SS     shift  hold WNS                -20.9      -21.9        0.0        0.0      -27.5      -15.8
   FF     func   hold WNS                -32.6      -39.5        0.0        0.0      -48.4      -22.6
   FF     func   hold endpoints            127        169          0          0        228         34
   FF     shift  hold WNS                -32.6      -39.5        0.0        0.0      -48.4      -19.0
   FF     shift  hold endpoints            190        225          0          0        328         72
   SS     func   slew violations           104        100         30         28        103         95
   FF     func   slew violations            53         53         11         11         54         39
   SS/FF         output hold, capacitance: met in every column

The first swap changed 11,070 cells. The hold plan asked 413 pins for 3,265 ps at FF (36 endpoints served upstream, none limited by setup); the edit session's repair_design took the slew violations on its estimates from 100 to 31, and it put in 418 delay cells and 25 repair cells, so that 876 nets lost their wires. The late swap changed 99 cells without moving the worst path, ``open_select[3]`` to ``open_select[28]`` (-32.9 ps), whose cells are all SLVT.

The ECO route stopped in its second iteration with DRT-1231 (no access point for ``lines_closed[5]$_SDFF_PP0_/SE``). The session destroyed that net's wire and ran the router again from the start, whose iterations read 2,137, 131, 116, 63 and then 60 markers from the fourth to the 64th iteration (26 metal spacing, 25 shorts, 5 cut spacing, 4 end-of-line, spread over the block). Each routing round took about 45 minutes with a peak of 47.8 GB and about 10 GB of swap. The timing above was read on that database, markers and all.

Router markers (eco-fix, eco-fix-2)
-----------------------------------

The eco-fix stage destroys the wires of every signal net that those markers name (68 nets) and routes them again in the ECO stage's route session (flow/eco_route.tcl). Iteration 0 read 1,165 markers and iteration 1 33, and in iteration 2 the router stopped with DRT-1231 (no access point for ``sqe_data[464]$_DFF_P_/SE``). A first form of the stage, with a route session of its own and no retry, stopped there; the register kept its place and went to SLVT in the swaps, and why the router found no access point was not found out. The route session destroyed the wire of that pin's scan-enable net (74 pins) and ran the router again, which routed the pin and then held 28 markers from iteration 3 to iteration 63:

.. code-block:: text

   round   iterations                 markers
   1       0, 1, stop in 2            1,165, 33, DRT-1231
   2       0, 1, 2, 3 ... 63          1,221, 66, 45, 28 ... 28

Three of the 28 were V5 cut spacing markers within one net (``net29692``, ``net29693``, ``_082915_``), at the same places as before the stage, so a round on the marked nets alone was not expected to clear them. The stage took 5,210 s.

The eco-fix-2 stage reads that database and its markers, and flow/eco_fix.tcl with ECO_FIX_HALO of 0.3 um also destroys the wire of every signal net with a path on a marker's layer within 0.3 um of it: 25 marked nets and 162 neighbours. The router then reached no marker in iteration 5 (2,218, 76, 57, 4, 4, 0 from iteration 0), in 34.9 minutes with a peak of 47.7 GB, and no DRT-1231. The stage took about 46 minutes.

Last setup path (eco-skew)
--------------------------

The worst setup path of the ECO stage's table, ``open_select[3]`` to ``open_select[28]`` (-32.9 ps, every cell SLVT), is captured 92 ps before it is launched, and its last net (``place16205``, five loads) adds 55.6 ps of wire delay. In analysis sessions on 5_2_eco.odb with 5_2_eco_route.spef, its capture leaf ``clkbuf_leaf_4_clknet_trunk_2_regs`` in RVT took that endpoint out of the worst, to a worst of -31.3 ps (``sqe_data[444]``) on the same 122 endpoints and a TNS of -1.49 ns, with hold met in func and shift at SS and FF as before. The eco-skew stage makes that swap (flow/eco_skew.tsv) on the eco-fix-2 database, and finish reads its output.

Finish and hand-off
-------------------

finish (336 s) read the eco-skew database, and ``make handoff`` built the views from it (about 15 minutes), which ``make views`` copied under views/ (166d708); the LEF and both SDCs are unchanged. The hand-off clock report, on the final database with the hand-off SPEF:

.. code-block:: text

   clock        sinks      min     mean      max     skew   (SS)        min     max    skew   (FF)
   core_clk     22308    414.0    445.8    488.1     74.1               279.2   352.7    73.5
   div2_clk       310    411.3    421.0    434.0     22.7               281.8   309.8    28.1
   div4_clk      1217    451.3    484.8    517.0     65.8               315.3   374.1    58.9
   scan_clk     23835    401.9    469.5    533.1    131.2               291.9   372.5    80.6

   crossing               SS min    SS max    FF min    FF max
   core_clk -> div2_clk    -61.7     -27.1     -57.4      -7.6
   div2_clk -> core_clk     -0.7      68.4     -10.5      58.1
   core_clk -> div4_clk    -21.0      60.5       0.2      73.2
   div4_clk -> core_clk    -56.3      16.0     -45.0      17.6
   core_clk -> div4 gates  -15.0      49.5      -2.6      46.8

The latest core sink is ``u_rotate_merge/partial[15]`` at SS and ``sqe_data[437]`` at FF; the latest ``scan_clk`` sink is ``u_axil/aw_address[11]`` on the div2 tree at both corners. Against route-12's hand-off report the core skew fell from 102.5 to 74.1 ps at SS and from 92.0 to 73.5 ps at FF, and the latest sinks came 96.4 ps (core), 78.5 ps (div2) and 31.3 ps (div4) earlier.

The own checks on the final database and netlist all passed: ``make utilization`` (58.29% placed and routed without fill), ``make slvt-share`` (12.17%, 17,596 of 144,574 cells), ``make scan-shift`` (16 chains, 1,625 shift cycles) and ``make reset-sim-netlist`` (``reset-sim-netlist-bad`` failed as it must).

Sign-off
--------

``signoff run signoff/rxe.toml -j 13 --record`` at 166d708 (5,805 s) ended ``SIGNOFF OPEN rxe (not signed off): 26 passed; open: drc, slack, electrical`` and wrote runs/signoff.csv. Against route-12's run at a10486e:

.. code-block:: text

   check / figure            route-12 (a10486e)                      route-14 (166d708)
   setup func SS             -38.2 ps, 163 endpoints, TNS -2.06 ns   -33.3 ps, 141 endpoints, TNS -1.72 ns
   hold func SS / TT / FF    -20.2 / -36.1 / -48.4 ps                met / met / -1.0 ps (6 endpoints)
   hold shift SS / TT / FF   -27.5 / -36.1 / -48.4 ps                met / met / -1.7 ps (6 endpoints)
   slew pins SS / TT / FF    103 / 61 / 54, worst 540 ps             28 / 14 / 9, worst 488 ps
   drc                       four V1.S.2 markers                     the same four
   IR drop VDD / VSS         1.09% / 1.76%                           1.09% / 1.75%
   power at TT               109.8 mW                                109.8 mW

The worst setup path now runs from ``slot_valid[2]`` to ``wd_in[56]`` of header SRAM 1 through the functional hold cell ``eco_hold_24229960`` at the SRAM pin, whose clock comes 122 ps before the launch register's at SS. On the ECO stage's extraction that endpoint read -29.4 ps, and the path that eco-skew moved, ``open_select[3]`` to ``open_select[28]``, is not among the five worst that the run reports (the next are ``open_mask[23]`` at -31.9 ps and ``open_mask[21]`` at -30.3 ps). The hold misses are on ``sqe_data[111]`` and ``sqe_data[378]`` (from ``held_header``), the context SRAM (from ``held_chunk[65]`` and ``[67]``) and ``scan_in[2]`` into ``u_axil/snapshot[91]``, each by 1.7 ps or less; the ECO stage's own check had read hold met there. Between that check and the sign-off run, the two eco-fix rounds routed 256 nets again, one clock leaf went to RVT, and the sign-off run extracts the final database itself; which of these moved the figures was not analysed. The four V1.S.2 markers sit where route-12's were, on wires that no ECO stage routed again.

After the sign-off run, analysis sessions on the final database with the sign-off run's parasitics (one corner and mode a session) tried flavour swaps on the failing paths. Six cells one flavour slower on the hold paths (``eco_hold_3829756`` HB2xp67, ``eco_hold_8329801``, ``eco_hold_7729795`` and ``hold_9472`` HB1xp67, ``wire29717`` BUFx2 and ``_211326_`` AOI221x1, all to RVT) cleared hold in both modes at FF and left setup as it was; with the hold cell at the SRAM pin, ``eco_hold_24229960``, in SLVT as well, ``wd_in[56]`` went to -18.3 ps and the worst setup to -31.9 ps on 141 endpoints (TNS -1.71 ns, ``open_mask[23]``), with hold met at SS, TT and FF in both modes (41.9 ps at that SRAM pin at FF).

Not done on this run: those seven swaps in the flow (route-15 makes them, with 65 more; runs/route-15.rst), a reroute of the nets at the four V1.S.2 points, and ``make model-check`` on the routed database. The eco-fix-2 stage's stamp was written from its fingerprint after the stage's commands had run to their end, because ``make`` was stopped while they ran; the eco-fix and ECO stages' stamps were written again after their scripts took their names from the environment with the old values as defaults (fa33799, 0aaa418).

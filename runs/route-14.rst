Fourteenth route, run V
=======================

Run V takes route-12's routed database (run T, RTL of a824a56) through clock tree edits, the ECO stage with its hold repair and late SLVT swap, finish and the hand-off views, at ten threads in a copy of run T's flow folder, with the flow of 288703e. Every stage up to detailed routing was up to date there, so placement, the tree as built and the routed wires before the edits are route-12's (runs/cts-12.rst, runs/route-12.rst).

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

Router markers (eco-fix)
------------------------

The eco-fix stage destroys the wires of every signal net that those markers name and routes them again. Its first form ran the router in its own session: iteration 0 read 1,165 markers and iteration 1 33, and in iteration 2 the router stopped with DRT-1231 (no access point for ``sqe_data[464]$_DFF_P_/SE``), which that session did not retry. The stage now only unroutes those nets and hands the database to the ECO stage's route session (flow/eco_route.tcl), which destroys the wire of a net named by DRT-1231 and runs again.

The second form read the same 1,165 and 33 markers and stopped in iteration 2 with DRT-1231 on the same pin, ``sqe_data[464]$_DFF_P_/SE``, so the route session destroyed the wire of that pin's net and started the router again. The repeat at the same pin suggests a cell placed beside that register by the hold repair; it has not been looked at.

Open when this record was written: that second round was running, and finish, the hand-off views, the own checks and the sign-off had not run on this run. Route-12 stays the release.

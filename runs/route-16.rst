Sixteenth route, run X
======================

Run X takes route-15's flow folder (run W, runs/route-15.rst, RTL of a824a56) and adds two stages after eco-skew: eco-size, which sizes up cells on the failing setup paths and routes their nets again, and eco-size-skew, which gives 21 cells another flavour of the same size. Then finish, the hand-off views and a sign-off run, at ten threads, in a copy of that folder. Every stage up to eco-skew was up to date there, so placement, the clock tree and all wires apart from the rerouted nets are route-15's.

eco-size
--------

The stage (flow/eco_size.sh, 3,766 s) runs one openroad session a step. Its first session extracted the eco-skew database and read what route-15's sign-off run had read: setup in func at SS -20.7 ps on 37 endpoints (TNS -0.26 ns), hold met, 28 slew pins.

Before the stage, two trial sessions on route-15's database with its sign-off parasitics showed what OpenROAD's repairs would do there. repair_design fixed no pin of the worst path: it could not buffer the nets on it (RSZ-0075 for their drivers), and left 17 of the 28 slew pins on its estimates. repair_timing with every move resized two hold cells into fast buffers and chose LVT and RVT sizes; with sizing alone and a 10 ps margin it reached +1.2 ps on its estimates, inserting no buffer. A net that it edits keeps its extracted parasitics only while its pins stay the same, so the stage sizes and does nothing else:

- flow/eco_size.tcl: repair_timing -setup with the sizing move alone and a 15 ps margin, with every cell on a clock net (registers and clock gates included) and every hold cell held. It resized 145 cells (124 from SLVT, 21 from LVT) and read +1.2 ps on the extraction, the margin not reached. The resized cells were legalized with the rest locked (largest move 2.2 um), and the 316 signal nets on them lost their wires.
- flow/eco_revert.tcl at FF in func and in shift: no resized cell lay on a failing hold path (hold WNS +0.1 and +0.2 ps).
- flow/eco_fix.tcl with the four V1.S.2 markers of route-15's sign-off run (flow/eco_size_markers.rpt): 23 nets within 0.3 um of them lost their wires.
- flow/eco_route.tcl: the detailed router took the unrouted nets with 2,082 markers after its first iteration and none after its sixth.
- Checks on the new extraction: setup in func at SS -12.7 ps on 47 endpoints (TNS -0.21 ns), hold met at SS and FF in both modes (the checks of the stage do not include TT), 27 slew pins at SS and 10 at FF.

All 47 failing endpoints were ``held_header`` registers captured from ``candidate_conn[16]``. The path runs through ``place17936``, one of the resized buffers (BUFx6f to BUFx12f), whose 65 um net to ``place17904`` the router took again with 58.3 ps of wire at SS where route-15 had 47.6 ps. Before the stage the same path was short by 2 ps or so, so the sizing's gain elsewhere (the 37 endpoints of route-15 all pass) came with a loss on a rerouted net that the margin did not cover.

eco-size-skew
-------------

With ``scripts/clock_eco/skew_plan.tcl`` on the stage's routed database and extraction, the clock cells above the 47 captures had from 102 to 557 ps of launch slack below them, and ``candidate_conn[16]``'s own leaf path has no cell left to make faster that is not above port registers. The list (flow/eco_size_skew.tsv) takes 15 clock cells to RVT: ten leaves, three delay cells in front of leaves and two subtree buffers with 265 and 192 registers below. Checked with ``scripts/clock_eco/skew_check.tcl`` one corner and mode a session, the first 14 of them took setup to -6.2 ps on 2 endpoints and made a scan hop fail hold by 12.2 ps at SS; with the second subtree buffer setup was met and five scan hops failed hold at FF by up to 3.4 ps. Six flops that launch those hops take a slower flavour of the same flop (five to RVT, one to LVT). With the 21 lines the sessions read setup met in func at SS and hold met at SS, TT and FF in both modes. None of the clock cells lies above a leaf of route-15's list of leaves that clock a register within three buffers of a port (the list is known to miss one leaf). The stage took 6 s and writes the same database on every run.

Finish and hand-off
-------------------

Finish and ``make handoff THREADS=10`` took about 22 minutes, and ``make views`` copied the views under views/ (dedb80d). The LEF and both SDCs are unchanged. Against route-15's models (a short script over all 7,079 tables of each functional model and 7,083 of each shift model), the arcs moved by 1 ps or less except: the clock tree's latest path (``max_clock_tree_path``) by up to 15.3 ps at SS; the SS hold arc of ``evt_ready`` by 12.3 ps (254.1 to 266.4 ps, in both modes), since a register behind it lies below a slowed leaf; the setup arc of ``scan_en`` in shift by up to 4.0 ps; ``axil_rdata[28]``'s clock to output by up to 2.4 ps; and ``dma_ready``'s arcs by up to 2.0 ps. The hand-off clock report:

.. code-block:: text

   clock        sinks      min     mean      max     skew   (SS)        min     max    skew   (FF)
   core_clk     22308    415.2    446.5    494.9     79.7               282.2   352.2    70.1
   div2_clk       310    411.3    420.9    434.0     22.7               281.7   309.8    28.0
   div4_clk      1217    451.3    484.8    517.2     65.9               315.3   374.2    59.0
   scan_clk     23835    401.9    470.2    533.1    131.1               291.9   372.5    80.5

   crossing               SS min    SS max    FF min    FF max
   core_clk -> div2_clk    -63.5     -26.9     -57.2      -7.5
   div2_clk -> core_clk     -0.8      65.3      -7.7      57.2
   core_clk -> div4_clk    -20.9      60.8       0.2      73.4
   div4_clk -> core_clk    -56.4      18.3     -45.2      17.6
   core_clk -> div4 gates  -15.0      49.6      -2.6      47.0

The latest ``core_clk`` sink at SS is now ``held_header[1056]`` (494.9 ps, 6.8 ps later than route-15's latest), below a leaf that eco-size-skew slowed, and the skew within ``core_clk`` at SS rose from 72.9 to 79.7 ps, 0.3 ps within the target. At FF the latest sink is still ``sqe_data[437]``.

The own checks on the final database and netlist all passed: ``make utilization`` (58.30%), ``make slvt-share`` (12.13%, 17,535 of 144,574 cells), ``make scan-shift LAYOUT_DB=build/flow/6_final.odb`` (16 chains, 1,625 shift cycles; route-15's run of it had read the placed database, the target's default) and ``make reset-sim-netlist`` (``reset-sim-netlist-bad`` failed as it must). The port net of ``toe_ready`` is unchanged (13.13 fF of wire at FF), the spare cells' lines in the final DEF are route-15's, and the hand-off GDS has the labels of route-15's (148, 747, 145 and 749 on M4 to M7). The detailed router's last report gives the same wire per layer as route-15 to the millimetre.

Sign-off
--------

``signoff run signoff/rxe.toml -j 13`` at dedb80d, in a checkout of that commit whose build folder was run X's, was stopped by hand once its slack check had reported, since that check alone decided the pending row for setup. Its log and report stayed on the machine's disk and were lost with it, so only the figures below, noted from the run's output, are kept:

- slack: 42 of 43 items passed. The one failure was the pending row ``rxe:slack`` itself, under which nothing failed, so setup and hold are met in func and shift at SS, TT and FF. 13315c3 removes the row.
- electrical: open, 27 slew pins over the limit at SS, 14 at TT and 10 at FF in both modes (route-15: 28, 14 and 9), worst ``_172512_/A`` and ``_168338_/A`` at 488 ps at SS; no capacitance violation.
- drc: open, four V1.S.2 markers on 149 of 742 windows, at the points of route-15's run. In the final DEF each lies at a V1 of a clock net (``clknet_delay_529``, ``clknet_leaf_46_clknet_trunk_6``, ``clknet_leaf_0_clknet_trunk_1``, ``clknet_leaf_14_clknet_trunk_3``). The eco-size stage unrouted only the signal nets near them, which flow/eco_fix.tcl limits itself to, and the clock nets kept their vias.

A whole run, ``signoff run signoff/rxe.toml -j 13 --record`` at 13315c3 in a checkout with run X's folder, had not finished when the machine was shut down, and run X's folder went with the machine. No whole sign-off run has therefore been made on route-16: runs/signoff.csv is still route-15's, and route-16's power, IR drop, LVS, the clocks check, the rebuilt check of the views and the record are not known from sign-off.

Against route-15's sign-off run:

.. list-table::
   :header-rows: 1

   * - check
     - route-15 (c47cd23, whole run)
     - route-16 (dedb80d, stopped after slack)
   * - setup, func at SS
     - -20.7 ps on 37 endpoints (TNS -0.26 ns)
     - met
   * - hold, SS, TT and FF, both modes
     - met
     - met
   * - slew pins over 0.32 ns, SS / TT / FF
     - 28 / 14 / 9, worst 488 ps
     - 27 / 14 / 10, worst 488 ps
   * - drc
     - four V1.S.2 markers
     - the same four
   * - power, IR drop
     - 109.6 mW at TT, 1.09% on VDD, 1.75% on VSS
     - not run

Not done on this run: a whole sign-off run with its record; a reroute of the four clock nets at the V1.S.2 points, which moves their sinks' arrival and needs the hold and skew checks after; the 27 slew pins; ``make model-check`` on the routed database.

Rebuild from an empty folder
----------------------------

Run Y builds route-16 again from committed files alone: ``make handoff THREADS=10`` in a checkout of 13315c3 whose build folder was empty, on a new machine of the same kind (15 cores, 48 GB, 32 GB of swap added by hand). Beside it, for its first 48 minutes, ``.ci/run`` ran at 13315c3 in a clone with an empty HOME and ``THREADS=4``, and passed. Each stage that has ended so far gave the figures that its run record holds:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - against the record
   * - synth
     - 318, beside CI
     - 124,378 cells, 16,127.8 um2, as in cts-12
   * - floorplan, place-global
     - 66, 2,493, beside CI
     -
   * - place
     - 420
     - the stage summary equals cts-12's: core_clk -48.2 ps setup, -9.6 ps hold, TNS -571.6 ps, 128,866 cells, 53.57%
   * - cts
     - 1,959
     - balancing passes as in cts-12 (latest sinks 591.4, 490.7 and 608.3 ps after the third), and the shift session's hold repair and scan clock balance as cts-12's, whose shift session had been run outside the stage (434 endpoints at -63.1 ps, 437 and 112 delay cells; 7 and 1 buffers, means 360.6, 361.0 and 359.3 ps)
   * - global-route
     - 5,645
     - the stage summary equals route-12's: -216.1 ps setup, -88.3 ps hold, TNS -75,542.3 ps; 778 buffers in 398 nets; GRT-0273 on ``clknet_trunk_9`` and ``clknet_trunk_12``
   * - route
     - running when this record was written, 2.5 hours in (the first iteration 56 minutes, the second 60, with up to 15 GB of swap at a peak of 47.8 GB)
     - the router's first two iterations ended with 47,761 and 7,042 markers, route-12's figures

Global route took 1.5 times route-12's 3,816 s, and the router's first two iterations alone took longer than route-12's whole detailed route (5,882 s), so these stages run slower here than on route-12's machine. From the records the stages after detailed routing take about six hours more at ten threads (eco-clock 2,627 s, the ECO stage's two routing rounds of about 45 minutes each and its swaps, eco-fix 5,210 s, eco-fix-2 about 46 minutes, eco-size 3,766 s, finish and the views about 22 minutes), and a whole sign-off run about 6,100 s. Every stage writes its stamp only when it ends, so ``make handoff THREADS=10`` in the same folder goes on from the last stage that ended.

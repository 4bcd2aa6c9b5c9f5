Fifteenth route, run W
======================

Run W takes route-14's flow folder (run V, runs/route-14.rst, RTL of a824a56) and runs the eco-skew stage again with the list of ada1180, then finish, the hand-off views and a sign-off run, at ten threads in a copy of that folder. Every stage up to eco-fix-2 was up to date there, so placement, the clock tree, the ECO stage's repairs and every routed wire are route-14's. Only cell masters change: 73 cells take another flavour of the same size, so no wire moves and the layout picture is route-14's.

Flavour swaps on the final database
-----------------------------------

Every figure in this section comes from analysis sessions outside the flow, one corner and mode a session, on route-14's final database with the parasitics that route-14's sign-off run extracted (``scripts/clock_eco/skew_check.tcl``). On that database the sessions read exactly what the sign-off run reported: setup in func at SS -33.3 ps on 141 endpoints (TNS -1.72 ns), and hold at FF -1.0 ps in func and -1.7 ps in shift on six endpoints each.

Seven data cells came first (the second to eighth lines of flow/eco_skew.tsv): four hold cells, a buffer and a gate from LVT to RVT on the hold misses, and the hold cell at header SRAM 1's ``wd_in[56]`` in SLVT on the worst setup path. They cleared every hold miss and took setup to -31.9 ps on 141 endpoints (TNS -1.71 ns). A sign-off run on that state (``signoff run signoff/rxe.toml -j 12 --record`` at 913a09b, in route-14's folder) read the same: setup -31.9 ps on 141 endpoints (TNS -1.709 ns), hold met in both modes at SS, TT and FF, and the 28, 14 and 9 slew pins of route-14.

Swapping the remaining LVT and RVT cells on the failing paths to SLVT, six rounds of the ECO stage's kind, changed 123 cells and took only four endpoints off the count, since almost every cell on those paths was SLVT already. The failing paths were limited by the clock instead. With an intermediate list of 41 clock swaps in place, the 3,728 failing paths (up to 100 an endpoint) came from a few launch registers: ``open_select[3]`` (1,306 paths) and ``open_select[4]`` (1,140), ``candidate_conn[17]``, ``[16]`` and ``[18]`` (1,012), ``fw_ctx_req`` (115) and ``slot_valid[2]`` (18), all below trunk 3 of the core tree, whose leaves reach these registers at 506 to 517 ps (late arrival at SS, on route-14's final database). They were captured below leaves of trunks 1, 2 and 5 and the SRAM delay cells (``clkdelay_3``), many of whose registers launched with hundreds of ps to spare.

``scripts/clock_eco/skew_plan.tcl`` lists, for each clock buffer and inverter, the worst setup slack of the sinks below it as capture and as launch. From it the list took:

- 49 leaves, delay cells and one clock gate copy one or two flavours slower (SLVT to LVT or RVT, LVT to RVT), where the sinks below capture failing paths and launch with more than the added delay to spare (a BUFx24 leaf from SLVT to RVT moved its endpoints by about 11 ps, ``clkdelay_3``'s BUFx8 from LVT to RVT by 10.5 ps, a BUFx24 leaf from SLVT to LVT by about 4 ps);
- 10 delay cells in front of trunk 3's subtrees one flavour faster (LVT to SLVT), where the sinks below launch failing paths and capture with room;
- six data cells one flavour slower (``_146894_``, ``hold_5610``, ``eco_hold_6729785``, ``hold_5164``, ``hold_5119`` and the scan flop ``held_header[183]``) for the hold paths that the new skew left short at FF, by up to 5.1 ps, all scan inputs but one path into header SRAM 1.

Leaves above registers next to a port were left alone: a first list slowed seven leaves of port registers, and hold from ``toe_data[236]`` into ``pin_data[236]`` then failed at SS by 6.3 ps, and the spread of the port registers' clocks is limited by the clocks check. The clock cells found above port registers (``clkdelay_167``, ``clkdelay_254``, ``clkdelay_255`` and seven leaves; the search followed each port through at most three buffers) were taken out, which left 37 failing endpoints where the first list had 27. The search missed one: ``clkbuf_leaf_23_clknet_trunk_5_regs`` clocks ``pin_data`` registers of ``toe_data[99]`` to ``[125]``, and it went to RVT, so those ports' arcs in the timing models moved by up to 22.6 ps at SS and 10.1 ps at FF; the figures that doc/integration.rst quotes moved by 0.2 ps at most. The clock gate copies of the SQE and save registers were RVT already (flow/eco_trim.tsv), and their sinks are among the latest of ``core_clk``, so nothing there could be slowed.

With the whole list the sessions read setup in func at SS -20.7 ps on 37 endpoints (TNS -0.26 ns) and hold met in both modes at SS, TT and FF (SS on the list without its last hold cell, which only lengthens a scan path).

Finish and hand-off
-------------------

The eco-skew stage applied the 73 lines (60 clock cells, one of them route-14's leaf, and 13 data cells) in 7 s, and finish and ``make handoff THREADS=10`` took 20 minutes in all, beside the sign-off run of 913a09b. ``make views`` copied the views under views/ (c47cd23); the LEF and both SDCs are unchanged. In the timing models the clock tree paths moved by up to 2.1 ps and the arcs of ``toe_data[99]`` to ``[125]`` by up to 22.6 ps (above). The hand-off clock report:

.. code-block:: text

   clock        sinks      min     mean      max     skew   (SS)        min     max    skew   (FF)
   core_clk     22308    415.2    446.2    488.1     72.9               282.1   352.7    70.5
   div2_clk       310    411.3    421.0    434.0     22.7               281.8   309.8    28.1
   div4_clk      1217    451.3    484.8    517.0     65.8               315.3   374.1    58.9
   scan_clk     23835    401.9    469.9    533.1    131.2               291.9   372.5    80.6

   crossing               SS min    SS max    FF min    FF max
   core_clk -> div2_clk    -63.5     -27.1     -57.3      -7.6
   div2_clk -> core_clk     -0.7      65.2      -7.7      57.3
   core_clk -> div4_clk    -21.0      60.5       0.2      73.3
   div4_clk -> core_clk    -56.3      16.0     -45.0      17.7
   core_clk -> div4 gates  -15.0      49.5      -2.6      46.8

The latest sinks are those of route-14. The slower leaves took the earliest core sinks up by 1.2 ps at SS and 2.9 ps at FF, so the core skew fell to 72.9 and 70.5 ps.

The own checks all passed: ``make utilization`` (58.29%) and ``make slvt-share`` (12.16%, 17,575 of 144,574 cells) on the final database, ``make scan-shift`` (16 chains, 1,625 shift cycles) on the placed database, its default (the chains are stitched at placement; route-16 ran it on the final database), and ``make reset-sim-netlist`` on the final netlist (``reset-sim-netlist-bad`` failed as it must). ``make picture`` drew the same picture as route-14's.

Sign-off
--------

``signoff run signoff/rxe.toml -j 13 --record`` at c47cd23, in a checkout of that commit whose build folder was run W's (about 6,100 s), ended ``SIGNOFF OPEN rxe (not signed off): 26 passed; open: drc, slack, electrical`` and wrote runs/signoff.csv. Against route-14's run at 166d708:

.. code-block:: text

   check / figure            route-14 (166d708)                      route-15 (c47cd23)
   setup func SS             -33.3 ps, 141 endpoints, TNS -1.72 ns   -20.7 ps, 37 endpoints, TNS -0.26 ns
   hold func SS / TT / FF    met / met / -1.0 ps (6 endpoints)       met / met / met
   hold shift SS / TT / FF   met / met / -1.7 ps (6 endpoints)       met / met / met
   slew pins SS / TT / FF    28 / 14 / 9, worst 488 ps               the same pins
   drc                       four V1.S.2 markers                     the same four
   IR drop VDD / VSS         1.09% / 1.75%                           1.09% / 1.75%
   power at TT               109.8 mW                                109.6 mW

The setup and hold figures are those of the analysis sessions to 0.01 ps. The clocks check passed 16 of 16 items, so the port registers below the leaf that the port search missed stay near the clock's mean arrival.

The 37 failing endpoints (an STA session on the final database with the run's own SS parasitics) are the SQE and save registers (10), header SRAM 1's write data (6), the enables of the stage-1 clock gates (3), and pipe and ingress registers (18), launched from ``open_select[3]`` (22), ``fw_hold`` (6), ``save_data[42]`` (5) and ``candidate_conn[17]`` (4). The SQE and save registers sit behind RVT gate copies among the latest core sinks, which the 80 ps skew within ``core_clk`` keeps from coming later, and on the worst path, ``open_select[3]`` to ``sqe_data[444]``, the last net (``place17326``, a BUFx6f with three loads) carries 133 ps of wire at SS to the SQE register.

Not done on this run: a repeater on that net and the others like it, moving the launch registers to earlier leaves, and repeaters at the 28 slew pins, each of which needs new wires and so a reroute round; a reroute of the nets at the four V1.S.2 points; and ``make model-check`` on the routed database.

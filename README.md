# Vivianite-RXE

Vivianite-RXE is the NVMe/TCP receive engine of one 200GbE port of a storage target NIC, implemented in ASAP7 as one flat block, `rxe`. It takes in-order TCP payload for up to 256 connections from the TCP offload engine as 32-byte beats on a 1.0625 GHz core clock, finds the PDU boundaries, checks header and data digests (CRC32C), strips headers and padding, and writes H2CData and in-capsule data byte-exact into page-aligned host buffers as 128-byte lines on a DMA port clocked at a quarter of the core rate. Command capsules go to the command processor, and every PDU ends in an event. Firmware sets up connections, transfer tags and free pages over AXI4-Lite at half the core rate. The block holds 12 SRAMs (seven 256x128, four 64x256, one 256x64) in a 4:1 strip between two neighbours.

![Routed block, flops coloured by unit](doc/layout.png)

The picture shows the routed design of run route-9 (runs/route-9.rst, RTL of dece6cc), 521.6 x 133.7 um: the SRAM bay at the west end in mirrored pairs whose pins face shared channels, with the context SRAM alone at its east end and the capsule SRAM in the north-west corner, the four staging banks under the DMA pins along the north edge, and flops coloured by unit (blue pipeline with the ingress darker, gold rotate-and-merge, orange staging, purple capsules, pink events, green AXI4-Lite). Logic cells, buffers, taps and spare cells are grey.

## Release 1.0

Release 1.0 is the design of route-9, with its hand-off views under views/, released on 2026-12-23 by the commit that adds this note; the sign-off run was made at 2c19866 with the same RTL, constraints and flow. It is not signed off: the sign-off run of route-9 (`signoff run signoff/rxe.toml -D flow=build/runQ -j 11 --record`, started at commit 2c19866, whose flow built the database; the route-9 views were committed as 6d58816 while it ran) gives SIGNOFF FAIL (23 checks pass; routing, drc and rebuilt fail; slack, clocks and electrical are open). Setup misses by 49 ps at SS on 43 endpoints, hold is not repaired on the routed database, 349 pins exceed the slew limit, 15 drawn shapes break width, bend and spacing rules of the kit and the routing check finds 83 rule faults, nearly all on the double-width wires of the clock trunk, and the clock insertion delay is over its targets. Every open item stands in signoff/pending with its figure.

The sign-off run read the stage databases of run Q, built stage by stage from the committed flow (each stage's fingerprint of its input contents matched), not a `make signoff` from a clean checkout, which takes about eight hours on this machine and did not fit the session.

## Targets and results

Figures are from route-9 and its sign-off run unless a row names another run (runs/, signoff/pending).

| target | limit | measured | run |
|---|---|---|---|
| input rate, 4 KiB H2CData on 16 connections | at least 97% | 99.23% | `signoff run`, route-9 |
| last beat to last host write, uncontended | at most 20 core cycles | 19 | same run |
| bench runs | all pass | 16 of 16 items | same run |
| line and branch coverage of the RTL | at least 90% each | pass (7 of 7 items, exclusions with their reasons in signoff/rxe.toml) | same run |
| mutants caught, all / control | 26 of 30, 14 of 20 | pass (28 of 30, 19 of 20 on dece6cc; survivors 16, 24, 104 in signoff/pending) | same run |
| equivalence, RTL match, gate simulation, crossings | pass | pass | same run |
| no control output unknown after reset | pass | pass on the RTL | `make reset-sim` |
| the same on the final gate netlist | pass | fail: `evt_valid` and `evt_data` unknown from cycle 72 (signoff/pending) | `make reset-sim-netlist` on route-9's netlist |
| core_clk setup at SS after extraction | 0 | -49.1 ps (43 of 50,830 endpoints, TNS -0.52 ns), after the ECO stage's swap of 6,281 cells to SLVT; -215.1 ps before it | `signoff run`; ECO stage |
| hold, every mode and corner, extracted | 0 | func SS -17.9 ps (5), TT -19.9 ps (44), FF -38.4 ps (490); shift SS -103.9 ps (1,012), FF -78.4 ps (1,472); output hold in shift -39.0 ps (9 AXI4-Lite outputs) | `signoff run` |
| slew and capacitance | Liberty's and the SDC's limits | 349 slew pins over at SS (worst 0.472 ns against 0.32 ns), 220 at TT, 300 at FF; capacitance met | `signoff run` |
| core_clk insertion delay, skew at SS | 350 ps, 80 ps | 382.0 to 470.2 ps, 88.2 ps | `make clock-report` on the final database (hand-off SPEF) |
| div2_clk, div4_clk insertion delay at SS | 420 ps | 374.2 ps, 498.0 ps | same |
| skew at crossing registers | 80 ps | core to div2 and back within 80 ps; core to div4 83.4 ps, div4 to core -97.6 ps | same |
| clock spread at port registers, clock slew | 47 ps, 60 ps | spread met; clock slew 94.5 ps at TT at 49 of 23,740 clock pins | `signoff run` |
| logic cells | about 50,000 (the requirements' estimate) | 123,287 synthesized (dece6cc), 136,300 in the final database with buffers, hold and tree cells | synth of dece6cc; route-9 |
| starting utilization | 50% | 49.39%, 56.03% placed and routed without fill | `make utilization` on route-9 |
| SLVT share | at most 32% | 7.84% (10,685 of 136,300 cells) | `make slvt-share` on route-9 |
| scan shift through 16 chains | every chain | pass (306 to 1,587 flops, 1,619 shift cycles) | `make scan-shift` on route-9 |
| detailed-route markers | 0 | 82, all on ten double-width clock trunk nets | route-9 |
| DRC (kit deck, windows drawn by the command) | no class beyond a stock block's | fail: 15 markers in 6 rules (M4, M5 and M7 width an even multiple of the minimum, M4 and M5 bends, one M3 corner spacing) | `signoff run` |
| routing check | no marker, open or short | fail: 83 markers (75 Rect Only on M5 and 6 on M4, one M4 spacing, all on trunk nets; one M3 corner spacing at a capsule slot clock) | `signoff run` |
| LVS, grid, placement, macros, parasitics, corners, power, constraints, exceptions, SDC | pass | pass | `signoff run` |
| static IR drop | at most 3% per rail | pass (VDD 0.76%, VSS 2.71%) | `signoff run` |
| hand-off views equal to the rebuilt ones | pass | fail in the whole run, which started before `make handoff` had written them (no file build/runQ/handoff/rxe.lef); pass, 8 of 8, in `signoff run --only rebuilt` on the finished views | `signoff run`; `--only rebuilt` after it |

Closed: the specification, the reference model and its cases, the protocol models, the full RTL at size with its 12 SRAMs, the testbench, coverage and mutants, equivalence, gate simulation, crossings, LVS, the power grid and power checks, the per-unit size table, utilization, SLVT share, scan shift, the built clock trunk with skew within 80 ps in each clock and at every crossing on placement parasitics (cts-9), the paired bay, and the hand-off views of route-9. Open: setup (-49.1 ps on 43 SRAM write-data and register inputs behind the staging bank selects), hold and slew on the routed database (the ECO stage's hold repair routes its changes again, and that route stalled at 2,775 markers on route-9), the trunk's double-width wires, which break the kit's width and bend rules, the routed clock insertion (core_clk 470.2 ps and div4_clk 498.0 ps against 350 and 420 ps) and skew (88.2 ps), the netlist reset simulation, the mutant survivors 16, 24 and 104, and clock-to-output tables in route-9's models whose delay falls with load (runs/route-9.rst, not looked into). signoff/pending lists each item with its figure and cause.

## RTL freeze

The RTL is frozen at commit 4998b0a, with line and branch coverage of 99.85% and 98.88% on the twelve bench runs. A later change to rtl/ needs a reason from a report, a review or a failing test, named in its commit. Since the freeze, commit 989c73a registers the firmware window request in the core domain, for the worst paths of run place-5. The next changes, for the worst paths of run place-6, shorten the staging read side and the tag SRAM's read-modify-write (67bf055: the tag entry is read at edge 4 and its progress written at edge 6, so lookups stand three cycles apart and a header that would complete sooner waits one more pass over its beat), and register the parse start fields and the late connection flags an edge earlier (41162be). Together they took placed core_clk from -108.3 to -50.9 ps (place-8). Commit 4e217fe, for the worst paths of place-8, gives the staging unit its bank, close and next-line flags from pipe registers, registers the CRC state selects one-hot and the firmware and header holds, and gates the parse copy; the event entry now takes the closed-line count one cycle later, with the same value. Placed core_clk went to -7.4 ps (place-9). Commit abd1df2 gives the clock divider a second, inverted copy of its count for its own logic, so that the count flops drive only the clock muxes; timing repair with propagated clocks had crawled and then stopped on the divider output, which was both a clock source and a data net (runs/cts-5.rst). It passes the bench, mutants, coverage and the reset simulation, was placed as place-10 (core_clk -28.8 ps), and taken to GDS as route-7. Commit fdc22bc picks the write-back source of the six ingress SRAMs on one select bit, for route-7's worst path from the firmware request to the header SRAM write data, and resets the stage-4 tag request, for the unknown event port of route-7's netlist in the four-state simulation. It also built each slot header once, on selects that include the late switch decision, and with that every slot header bit failed setup (place-11, route-8). Forming the headers for both move cases again (1070e13) took placement TNS from -113.6 to -19.9 ns (place-11, run E). Commit dece6cc then keeps each context in one of three fixed registers and lets the slot moves exchange register numbers, so that the late decision selects no context data: placed at -53.7 ps (TNS -6.9 ns, run S of place-11), with 123,287 synthesized cells against 126,065. Each of these RTL changes passes the bench (16 of 16, 99.23%, 19 cycles), coverage, mutants (28 of 30, 19 of 20, the same survivors) and the RTL reset simulation. The next change, for route-9, keeps four copies of each staging bank's write-data select flops, one for each 64-bit group (route-9's worst path drove 256 selects from one flop through five buffers in series), and qualifies the stage-3 tag request with the pass valid, so that it no longer carries the unreset beat registers' unknown into the event push select of the gate netlist (the netlist reset simulation failed on evt_valid from cycle 72; the same simulation on the scan-inserted floorplan netlist fails without the qualification and passes with it). It passes the bench (16 of 16, 99.23%, 19 cycles), coverage and mutants (28 of 30, 19 of 20; the survivors are 16, 24 and 105, which is the former 104 on the same line, renumbered by the draw). dece6cc was also run side by side with the RTL before it under the bench's runs and 18 more seeds, comparing every output, every ingress SRAM pin and the context seen by the parse stage at every edge, with no difference (a harness outside the repository).

## Documents

- doc/plan.rst: the specification and plan, with clocks, resets, budgets, floorplan and units.
- doc/interface.rst: ports, registers and the rules seen at them.
- doc/integration.rst: integration notes for the top level (pins, clocks, resets, power, timing models, spare cells, GDS).
- doc/design_review.rst: the design review table.
- doc/models.rst: the Murphi models of the PDU sequence and the context pipeline.
- runs/: the table of runs and a record of each run that decided something.
- signoff/pending: every open sign-off item with its figure.

## Hand-off views

`make handoff` builds the views for the top level from the final database into build/flow/handoff: the GDS, the abstract LEF, the netlist, the SPEF of each corner, a Liberty timing model for each mode (func, shift) at SS and FF, the hand-off SDC of each mode and the clock report. The LEF, the Liberty files, the SDCs and the clock report are also committed under views/, each with a first line that names its generator, and `make views` copies them there. The sign-off run compares them with the views it finds built (`[[rebuilt]]` in signoff/rxe.toml). On a database made elsewhere, `make handoff -o finish` builds the views without running the flow.

The committed views are route-9's (RTL of dece6cc), written by `make views` from its final database (6d58816). write_timing_model relates arcs only to clocks on ports, and `div2_clk` and `div4_clk` are generated inside the block, so the hand-off adds the arcs of the ports on those clocks (the DMA and AXI4-Lite ports, their resets and two scan chains) related to `core_clk`, and the top times them with multicycle paths of two and four `core_clk` cycles. `make model-check` compares the models with flat timing at a small top; it has run on its test database only. doc/integration.rst gives the details.

## Building and testing

The project needs these installed tools: `signoff` (the sign-off command, which judges the design), Yosys with read_slang, OpenROAD with its sta, Verilator, Icarus Verilog and KLayout, the OpenROAD flow scripts' ASAP7 platform under `$FLOW_HOME`, Python 3 with pytest, and, for `make model` only, the Debian package rumur (`make model-tools` installs it as root; the seven model runs take about 17 minutes on two threads).

The test command, run by `.ci/run`, is:

    make ci

It runs the reference-model tests, `signoff run signoff/rxe.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks (`make ci-flow`), `signoff run --early` on the placed database, and the floorplan check with its damaged-floorplan counterpart. CI places without the timing and routability drives (`PLACE_DRIVEN=0`, set by the ci target), which cuts global placement from about 40 minutes to under three at four threads; the constraints, taps, pins and chains that it checks are the same.

It also runs the four-state reset simulation (`make reset-sim`, and `make reset-sim-bad` on a patched copy of the RTL), the scan clock simulation (`make scan-clock-sim`, which checks on the RTL that the three clock trees follow `scan_clk` in scan shift, and `make scan-clock-sim-bad` on a patched copy), the utilization and SLVT checks with their damaged counterparts on the placed database, and the timing-model check on a block of 14 cells (`make model-check-small`, and `make model-check-small-bad` without the top's multicycle paths).

Other targets: `make synth`, `floorplan`, `place-global`, `place`, `cts`, `global-route`, `route`, `eco` and `finish` (each stage saves a database under build/flow and reruns only when the content of its inputs changes; `REPAIR=0` skips timing repair after placement, and `ROUTE_ITERATIONS` is the detailed router's last iteration, counting from 0, 24 by default; `eco` swaps cells on failing setup paths to SLVT on the routed database with its extracted parasitics, and with `ECO_HOLD=1` also repairs hold, slew and capacitance and routes the changes again, which stalled on route-9; it writes its before-and-after table to build/flow/reports/5_2_eco.txt), `make handoff` and `make views` (the hand-off views above; `make` with no target builds the block and its views), `make signoff` (every level from a clean checkout to the GDS and the hand-off views, then the sign-off command and the own checks), the own layout checks `make scan-shift`, `utilization`, `slvt-share` and `clock-report` (each with a `-bad` target that must fail; `CLOCK_SESSIONS=1` runs the clock report's four sessions one after another), `make reset-sim-netlist` and `reset-sim-netlist-bad` (the reset simulation on the gate netlist `NETLIST`, by default the final one, with an opened flop input as the fault), `make handoff-arcs-bad` (the arc check of the timing models on a model with five ports left out), `make model-check` and `model-check-bad` (the functional models against flat timing at a small top, and without its multicycle paths), `make model-check-small` and `model-check-small-bad` (the same for a block of 14 cells), `make model` (Murphi models, outside CI), and `make picture` (the layout picture above).

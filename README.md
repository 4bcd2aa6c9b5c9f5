# Vivianite-RXE

Vivianite-RXE is the NVMe/TCP receive engine of one 200GbE port of a storage target NIC, implemented in ASAP7 as one flat block, `rxe`. It takes in-order TCP payload for up to 256 connections from the TCP offload engine as 32-byte beats on a 1.0625 GHz core clock, finds the PDU boundaries, checks header and data digests (CRC32C), strips headers and padding, and writes H2CData and in-capsule data byte-exact into page-aligned host buffers as 128-byte lines on a DMA port clocked at a quarter of the core rate. Command capsules go to the command processor, and every PDU ends in an event. Firmware sets up connections, transfer tags and free pages over AXI4-Lite at half the core rate. The block holds 12 SRAMs (seven 256x128, four 64x256, one 256x64) in a 4:1 strip between two neighbours.

![Routed block, flops coloured by unit](doc/layout.png)

The picture shows the routed design of run route-7 (runs/route-7.rst, RTL of abd1df2), 521.6 x 133.7 um: the SRAM bay at the west end in mirrored pairs with the capsule SRAM in the north-west corner, the four staging banks under the DMA pins along the north edge, and flops coloured by unit (blue pipeline with the ingress darker, gold rotate-and-merge, orange staging, purple capsules, pink events, green AXI4-Lite). Logic cells, buffers, taps and spare cells are grey.

## Targets and results

The design is not signed off. The last layout taken to GDS with a whole `signoff run` is route-7 (RTL of abd1df2, the paired SRAM bay and the stock clock tree), and most rows below are its figures. The current RTL (dece6cc) has been routed in the paired bay with the built clock trunk as route-9 (run Q): its tree meets 80 ps of skew in every clock and at every crossing on placement parasitics (cts-9), and on the extracted parasitics of the routed database setup at SS reads -215.1 ps before the ECO stage and -49.1 ps after the stage's swap of 6,281 cells to SLVT (runs/route-9.rst). The ECO stage's hold and electrical repair and the sign-off run of route-9 are in progress. Figures name the run that made them (runs/, signoff/pending).

| target | limit | measured | run, commit |
|---|---|---|---|
| input rate, 4 KiB H2CData on 16 connections | at least 97% | 99.23% | `signoff run`, route-7 (44e384e) |
| last beat to last host write, uncontended | at most 20 core cycles | 19 | same run |
| bench runs | all pass | 12 of 12 (16 of 16 items) | same run |
| line and branch coverage of the RTL | at least 90% each | 100%, 100% (1,508 lines and 667 branches, 8 points excluded with their reasons in signoff/rxe.toml) | `make ci-bench` (RTL of abd1df2) |
| mutants caught, all / control | 26 of 30, 14 of 20 | 93%, 95% (28 of 30, 19 of 20; survivors 16, 24, 104, signoff/pending) | `signoff run --only lock,design,bench,mutants`, RTL of fdc22bc |
| no control output unknown after reset | pass | pass | `make reset-sim`, RTL of abd1df2 |
| the same on the final gate netlist | pass | fail: `evt_valid` and `evt_data` unknown from cycle 71, a four-state artefact of the gates that select `event_push` (signoff/pending) | `make reset-sim-netlist` on route-7's netlist |
| scan clock trees follow scan_clk in shift | pass | pass (64 of 64 rises on each tree) | `make scan-clock-sim`, 35475e6 |
| core_clk setup at SS, placed, ideal clocks | within 5% of 941 ps (-47 ps) now, 0 at sign-off | -28.8 ps (TNS -1.30 ns) | place-10, abd1df2 |
| core_clk setup after the clock tree and its repair | 0 at sign-off | -53.5 ps | cts-6 |
| hold at FF after the tree | 0 | 0.0 ps (25 endpoints under 10 ps) | cts-6 |
| core_clk insertion delay, skew at SS | 350 ps, 80 ps | 606 to 797 ps, 191 ps | `make clock-report` on route-7 with the sign-off SPEF |
| div2_clk, div4_clk insertion delay at SS | 420 ps | 788 ps, 656 ps | same |
| the same on the built trunk, placement parasitics | 350 ps, 420 ps, 80 ps | core_clk 374.7 to 436.0 ps (skew 61.3 ps), div2_clk to 408.1 ps, div4_clk to 479.0 ps; crossings 85.7 and -93.0 ps at SS | `make clock-report` on cts-8 (fdc22bc) |
| core_clk setup at SS, global route with the tree | near 0 before detailed routing | -298.3 ps (TNS -470.2 ns), no overflow | route-8 (fdc22bc) |
| logic cells | about 50,000 (the requirements' estimate) | 115,038 synthesized (fdc22bc), per unit in the plan; 121,309 placed and 122,272 after the tree (abd1df2) | synth-3; place-10, cts-6 |
| starting utilization | 50% | 50.17%, 57.44% routed without fill | `make utilization` on route-7 |
| SLVT share | at most 32% | 1.64% | `make slvt-share` on route-7 |
| scan shift through 16 chains | every chain | pass (306 to 1583 flops, 1615 shift cycles) | `make scan-shift` on route-7 |
| detailed-route markers | 0 | 0 | route-7 |
| core_clk setup at SS after extraction | 0 | -333.5 ps (3,855 endpoints, TNS -326.6 ns) | `signoff run`, route-7 |
| hold, every mode and corner, extracted | 0 | func FF -88.9 ps (2,206 endpoints), shift SS -95.7 ps; output hold in shift -54.6 ps at the DMA outputs | `signoff run`, route-7 |
| DRC (kit deck, windows drawn by the command) | no marker | pass | `signoff run`, route-7 |
| LVS (traced, no deck in the kit) | no short or open | pass | `signoff run`, route-7 |
| equivalence, RTL match, gate simulation, crossings, grid, placement, power, corners, macros, parasitics | pass | pass | `signoff run`, route-7 |
| static IR drop | at most 3% per rail | pass | `signoff run`, route-7 |
| slew and capacitance | Liberty's and the SDC's limits | 309 slew pins over at SS, 1 capacitance pin at every corner | `signoff run`, route-7 |
| clock spread at port registers, clock slew | 47 ps, 60 ps | 114 ps at SS (6 of 461 over), 94.6 ps at TT (14 pins) | `signoff run`, route-7 |
| constraints, exceptions, unconstrained paths on the final database | pass | pass | `signoff run`, route-7 |
| routing check | no marker, open or short | pass | `signoff run`, route-7 |

Closed: the specification, the reference model and its cases, the protocol models, the full RTL at size with its 12 SRAMs, the testbench with its twelve runs, coverage and mutants, the per-unit size table (synth-3), the built clock trunk with skew within 80 ps in each clock on placement parasitics (cts-8), and the first whole sign-off run of an earlier RTL (route-7), in which DRC, LVS, the routing check and IR drop pass. Open: setup (best at global route -164.6 ps, route-8 run E; the ingress of dece6cc places at -18.9 ps in the paired bay, run Q, not yet routed), clock insertion (core_clk 436 ps and div4_clk 479 ps at the latest sink against 350 and 420 ps, cts-8), hold, slew and capacitance on routed parasitics (the ECO stage, make eco, has not yet run on a routed database), the port-register spread and clock slew (route-7's figures), the netlist reset simulation of the current RTL, the mutant survivors 16, 24 and 104, and committed views that are still route-7's. signoff/pending lists each item with its figure.

## RTL freeze

The RTL is frozen at commit 4998b0a, with line and branch coverage of 99.85% and 98.88% on the twelve bench runs. A later change to rtl/ needs a reason from a report, a review or a failing test, named in its commit. Since the freeze, commit 989c73a registers the firmware window request in the core domain, for the worst paths of run place-5. The next changes, for the worst paths of run place-6, shorten the staging read side and the tag SRAM's read-modify-write (67bf055: the tag entry is read at edge 4 and its progress written at edge 6, so lookups stand three cycles apart and a header that would complete sooner waits one more pass over its beat), and register the parse start fields and the late connection flags an edge earlier (41162be). Together they took placed core_clk from -108.3 to -50.9 ps (place-8). Commit 4e217fe, for the worst paths of place-8, gives the staging unit its bank, close and next-line flags from pipe registers, registers the CRC state selects one-hot and the firmware and header holds, and gates the parse copy; the event entry now takes the closed-line count one cycle later, with the same value. Placed core_clk went to -7.4 ps (place-9). Commit abd1df2 gives the clock divider a second, inverted copy of its count for its own logic, so that the count flops drive only the clock muxes; timing repair with propagated clocks had crawled and then stopped on the divider output, which was both a clock source and a data net (runs/cts-5.rst). It passes the bench, mutants, coverage and the reset simulation, was placed as place-10 (core_clk -28.8 ps), and taken to GDS as route-7. Commit fdc22bc picks the write-back source of the six ingress SRAMs on one select bit, for route-7's worst path from the firmware request to the header SRAM write data, and resets the stage-4 tag request, for the unknown event port of route-7's netlist in the four-state simulation. It also built each slot header once, on selects that include the late switch decision, and with that every slot header bit failed setup (place-11, route-8). Forming the headers for both move cases again (1070e13) took placement TNS from -113.6 to -19.9 ns (place-11, run E). Commit dece6cc then keeps each context in one of three fixed registers and lets the slot moves exchange register numbers, so that the late decision selects no context data: placed at -53.7 ps (TNS -6.9 ns, run S of place-11), with 123,287 synthesized cells against 126,065. Each of these RTL changes passes the bench (16 of 16, 99.23%, 19 cycles), coverage, mutants (28 of 30, 19 of 20, the same survivors) and the RTL reset simulation. dece6cc was also run side by side with the RTL before it under the bench's runs and 18 more seeds, comparing every output, every ingress SRAM pin and the context seen by the parse stage at every edge, with no difference (a harness outside the repository).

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

The committed views are route-7's (RTL of abd1df2) and will be written again from the database of the later closure runs, by `make views` and a commit, since the sign-off run fails them once the database moves. write_timing_model relates arcs only to clocks on ports, and `div2_clk` and `div4_clk` are generated inside the block, so the hand-off adds the arcs of the ports on those clocks (the DMA and AXI4-Lite ports, their resets and two scan chains) related to `core_clk`, and the top times them with multicycle paths of two and four `core_clk` cycles. The committed functional models are older and lack these arcs until `make views` writes them again. `make model-check` compares the models with flat timing at a small top. doc/integration.rst gives the details.

## Building and testing

The project needs these installed tools: `signoff` (the sign-off command, which judges the design), Yosys with read_slang, OpenROAD with its sta, Verilator, Icarus Verilog and KLayout, the OpenROAD flow scripts' ASAP7 platform under `$FLOW_HOME`, Python 3 with pytest, and, for `make model` only, the Debian package rumur (`make model-tools` installs it as root; the seven model runs take about 17 minutes on two threads).

The test command, run by `.ci/run`, is:

    make ci

It runs the reference-model tests, `signoff run signoff/rxe.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks (`make ci-flow`), `signoff run --early` on the placed database, and the floorplan check with its damaged-floorplan counterpart. CI places without the timing and routability drives (`PLACE_DRIVEN=0`, set by the ci target), which cuts global placement from about 40 minutes to under three at four threads; the constraints, taps, pins and chains that it checks are the same.

It also runs the four-state reset simulation (`make reset-sim`, and `make reset-sim-bad` on a patched copy of the RTL), the scan clock simulation (`make scan-clock-sim`, which checks on the RTL that the three clock trees follow `scan_clk` in scan shift, and `make scan-clock-sim-bad` on a patched copy), the utilization and SLVT checks with their damaged counterparts on the placed database, and the timing-model check on a block of 14 cells (`make model-check-small`, and `make model-check-small-bad` without the top's multicycle paths).

Other targets: `make synth`, `floorplan`, `place-global`, `place`, `cts`, `global-route`, `route`, `eco` and `finish` (each stage saves a database under build/flow and reruns only when the content of its inputs changes; `REPAIR=0` skips timing repair after placement, and `ROUTE_ITERATIONS` is the detailed router's last iteration, counting from 0, 24 by default; `eco` repairs hold, slew and capacitance on the routed database with its extracted parasitics and writes its before-and-after table to build/flow/reports/5_2_eco.txt), `make handoff` and `make views` (the hand-off views above; `make` with no target builds the block and its views), `make signoff` (every level from a clean checkout to the GDS and the hand-off views, then the sign-off command and the own checks), the own layout checks `make scan-shift`, `utilization`, `slvt-share` and `clock-report` (each with a `-bad` target that must fail; `CLOCK_SESSIONS=1` runs the clock report's four sessions one after another), `make reset-sim-netlist` and `reset-sim-netlist-bad` (the reset simulation on the gate netlist `NETLIST`, by default the final one, with an opened flop input as the fault), `make handoff-arcs-bad` (the arc check of the timing models on a model with five ports left out), `make model-check` and `model-check-bad` (the functional models against flat timing at a small top, and without its multicycle paths), `make model-check-small` and `model-check-small-bad` (the same for a block of 14 cells), `make model` (Murphi models, outside CI), and `make picture` (the layout picture above).

# Vivianite-RXE

Vivianite-RXE is the NVMe/TCP receive engine of one 200GbE port of a storage target NIC, implemented in ASAP7 as one flat block, `rxe`. It takes in-order TCP payload for up to 256 connections from the TCP offload engine as 32-byte beats on a 1.0625 GHz core clock, finds the PDU boundaries, checks header and data digests (CRC32C), strips headers and padding, and writes H2CData and in-capsule data byte-exact into page-aligned host buffers as 128-byte lines on a DMA port clocked at a quarter of the core rate. Command capsules go to the command processor, and every PDU ends in an event. Firmware sets up connections, transfer tags and free pages over AXI4-Lite at half the core rate. The block holds 12 SRAMs (seven 256x128, four 64x256, one 256x64) in a 4:1 strip between two neighbours.

![Routed block, flops coloured by unit](doc/layout.png)

The picture shows the routed design of run route-16 (runs/route-16.rst, RTL of a824a56), whose cells lie where route-14's do but for 145 resized cells moved by at most 2.2 um, 521.6 x 133.7 um: the bay of seven 256x128 SRAMs at the west end, mirrored in pairs whose pins face shared channels, the capsule SRAM in the north-west corner, the four staging banks under the DMA pins along the north edge, and flops coloured by unit (blue pipeline with the ingress darker, gold rotate-and-merge, orange staging, purple capsules, pink events, green AXI4-Lite). Logic cells, buffers, taps and spare cells are grey.

## Release

Release 1.6 is the design of route-16 (runs/route-16.rst), with its hand-off views under views/ (dedb80d). It replaces release 1.5 (route-15) and keeps its RTL (a824a56), placement, clock tree and all but 339 of its routed nets. Route-16 runs two stages that the flow of 8c28141 adds after eco-skew on route-15's flow folder (runs/route-15.rst), whose stages up to eco-skew were up to date, and then finish and `make handoff THREADS=10`. The eco-size stage (flow/eco_size.sh) sizes up 145 cells on the failing setup paths with repair_timing on its own extraction, routes their 316 nets again together with 23 nets near route-15's via markers, and checks the result; the eco-size-skew stage gives 21 cells another flavour of the same size (flow/eco_size_skew.tsv): 15 clock cells for useful skew towards the paths that the reroute made fail, and six flops for hold on scan hops. Route-15 and route-14 had taken route-12's routed database (runs/route-12.rst) through clock tree edits (flow/eco_clock.tsv), clock cell flavours (flow/eco_trim.tsv), the SLVT swap with hold repair, two rounds of rerouting at the router's markers and flavour swaps for useful skew (flow/eco_skew.tsv). Against route-15, route-16 meets setup at SS, where route-15 missed it by 20.7 ps on 37 endpoints, keeps hold met at SS, TT and FF in both modes, and keeps the 80 ps skew within `core_clk`, `div2_clk` and `div4_clk` (core 79.7 ps at SS, 70.1 ps at FF). It is not signed off. A sign-off run on run X's build folder (`signoff run signoff/rxe.toml -j 13` at dedb80d) was stopped after its slack check, which found setup and hold met in both modes at SS, TT and FF and failed only on the pending row for setup, which 13315c3 removes; in that run drc and electrical were open with the figures below. A whole run with `--record` at 13315c3 stopped unfinished when the machine that held run X's folder was shut down, and the folder went with it. runs/signoff.csv and the rows below marked as route-15's sign-off run are therefore still route-15's (c47cd23); route-16's power, IR drop and the checks other than slack, electrical and drc wait for a whole run on a folder built again from an empty one (`make handoff THREADS=10`, more than twelve hours of stages on the current machines). Such a rebuild has reproduced the figures of every stage through global route, and the first two iterations of detailed routing (runs/route-16.rst).

## Targets and results

Figures are route-16's unless a row names another run. Rows marked `signoff run, dedb80d` come from route-16's sign-off run that was stopped after its slack check (runs/route-16.rst). Rows marked `signoff run, route-15` come from route-15's whole sign-off run at c47cd23 (runs/signoff.csv, runs/route-15.rst), on the same RTL; the layout checks among them were not run on route-16.

| target | limit | measured | run |
|---|---|---|---|
| input rate, 4 KiB H2CData on 16 connections | at least 97% | 99.23% | `signoff run --only design,bench,mutants,coverage`, a824a56 |
| last beat to last host write, with no line of another PDU on the DMA port, no firmware context or tag access open and no SQE waiting from the end of the PDU's header to its last line, and `toe_ready` 1 from its last beat to its last line | at most 20 core cycles | 17 (five PDUs, each sent alone) | same run |
| bench runs | all pass | 16 of 16 items | same run |
| line and branch coverage of the RTL | at least 90% each | pass (7 of 7 items, exclusions with their reasons in signoff/rxe.toml) | same run |
| mutants caught, all / control | 26 of 30, 14 of 20 | pass (28 of 30, 19 of 20; survivors 16, 26, 105 in signoff/pending) | same run |
| no control output unknown after reset | pass | pass on the RTL and on the final gate netlist | `make reset-sim`, `make reset-sim-netlist` |
| core_clk setup at SS after extraction | 0 | met in func and shift at SS, TT and FF | `signoff run, dedb80d` |
| hold, every mode and corner, extracted | 0 | met at SS, TT and FF in both modes; output hold met | `signoff run, dedb80d` |
| slew and capacitance | Liberty's and the SDC's limits | 27 slew pins over at SS, 14 at TT, 10 at FF (worst 488 ps against 320); capacitance met | `signoff run, dedb80d` |
| core_clk insertion delay, skew | 350 ps, 80 ps | 415.2 to 494.9 ps at SS, skew 79.7 ps (70.1 ps at FF) | clock report of `make handoff` (hand-off SPEF) |
| div2_clk, div4_clk insertion delay at SS | 420 ps | 434.0 ps, 517.2 ps (skew 22.7 and 65.9 ps) | same |
| scan_clk skew | 80 ps | 131.1 ps at SS, 80.5 ps at FF | same |
| skew at crossing registers | 80 ps | every crossing within 80 ps at both corners (at most 73.4 ps) | same |
| clock spread at port registers, clock slew | 47 ps, 60 ps | pass (16 of 16 items of the clocks check) on route-15 | `signoff run, route-15` |
| logic cells | about 50,000 (the requirements' estimate) | 124,378 synthesized, 144,574 in the final database with buffers, hold and tree cells | `make slvt-share` |
| starting utilization | 50% | 49.58%, 58.30% placed and routed without fill | `make utilization` |
| SLVT share | at most 32% | 12.13% (17,535 of 144,574 cells) | `make slvt-share` |
| scan shift through 16 chains | every chain | pass (308 to 1,593 flops, 1,625 shift cycles) | `make scan-shift LAYOUT_DB=build/flow/6_final.odb` |
| detailed-route markers | 0 | 0 after the sixth iteration of the eco-size stage's route | eco-size stage |
| DRC (kit deck, windows drawn by the command) | no class beyond a stock block's | open: four V1.S.2 via corner spacing markers on 149 of 742 windows, each at a V1 of a clock net | `signoff run, dedb80d` |
| LVS, grid, placement, macros, parasitics, corners, crossings, equivalence, RTL match, gate simulation, routing, power, constraints, exceptions, SDC, clocks, hand-off views rebuilt | pass | pass on route-15 (power 109.6 mW at TT on the bench workload, an estimate since the SRAMs' views are typical-only) | `signoff run, route-15` |
| static IR drop | at most 3% per rail | 1.09% on VDD, 1.75% on VSS on route-15 | `signoff run, route-15` |

Closed: the specification, the reference model and its cases, the protocol models, the full RTL at size with its 12 SRAMs, the testbench, coverage and mutants, the power grid, the per-unit size table, utilization, SLVT share, scan shift, the four-state reset simulation on the RTL and the final netlist, the paired bay, a clock trunk that routes clean, the crossings, skew within `core_clk`, `div2_clk` and `div4_clk`, setup, hold, and the hand-off views of route-16. Open: 27 slew pins, clock insertion delay, scan_clk skew, the via spacing markers of the kit's deck, and the mutant survivors 16, 26 and 105. signoff/pending lists each item with its figure and cause.

## RTL freeze

The RTL is frozen at commit 4998b0a, with line and branch coverage of 99.85% and 98.88% on the twelve bench runs. A later change to rtl/ needs a reason from a report, a review or a failing test, named in its commit. Since the freeze, commit 989c73a registers the firmware window request in the core domain, for the worst paths of run place-5. The next changes, for the worst paths of run place-6, shorten the staging read side and the tag SRAM's read-modify-write (67bf055: the tag entry is read at edge 4 and its progress written at edge 6, so lookups stand three cycles apart and a header that would complete sooner waits one more pass over its beat), and register the parse start fields and the late connection flags an edge earlier (41162be). Together they took placed core_clk from -108.3 to -50.9 ps (place-8). Commit 4e217fe, for the worst paths of place-8, gives the staging unit its bank, close and next-line flags from pipe registers, registers the CRC state selects one-hot and the firmware and header holds, and gates the parse copy; the event entry now takes the closed-line count one cycle later, with the same value. Placed core_clk went to -7.4 ps (place-9). Commit abd1df2 gives the clock divider a second, inverted copy of its count for its own logic, so that the count flops drive only the clock muxes; timing repair with propagated clocks had crawled and then stopped on the divider output, which was both a clock source and a data net (runs/cts-5.rst). It passes the bench, mutants, coverage and the reset simulation, was placed as place-10 (core_clk -28.8 ps), and taken to GDS as route-7. Commit fdc22bc picks the write-back source of the six ingress SRAMs on one select bit, for route-7's worst path from the firmware request to the header SRAM write data, and resets the stage-4 tag request, for the unknown event port of route-7's netlist in the four-state simulation. It also built each slot header once, on selects that include the late switch decision, and with that every slot header bit failed setup (place-11, route-8). Forming the headers for both move cases again (1070e13) took placement TNS from -113.6 to -19.9 ns (place-11, run E). Commit dece6cc then keeps each context in one of three fixed registers and lets the slot moves exchange register numbers, so that the late decision selects no context data: placed at -53.7 ps (TNS -6.9 ns, run S of place-11), with 123,287 synthesized cells against 126,065. Each of these RTL changes passes the bench (16 of 16, 99.23%, 19 cycles), coverage, mutants (28 of 30, 19 of 20, the same survivors) and the RTL reset simulation. The next change, for route-9, keeps four copies of each staging bank's write-data select flops, one for each 64-bit group (route-9's worst path drove 256 selects from one flop through five buffers in series), and qualifies the stage-3 tag request with the pass valid, so that it no longer carries the unreset beat registers' unknown into the event push select of the gate netlist (the netlist reset simulation failed on evt_valid from cycle 72; the same simulation on the scan-inserted floorplan netlist fails without the qualification and passes with it). It passes the bench (16 of 16, 99.23%, 19 cycles), coverage and mutants (28 of 30, 19 of 20; the survivors are 16, 24 and 105, which is the former 104 on the same line, renumbered by the draw). dece6cc was also run side by side with the RTL before it under the bench's runs and 18 more seeds, comparing every output, every ingress SRAM pin and the context seen by the parse stage at every edge, with no difference (a harness outside the repository). Three changes follow for failing tests: 0497895 (bench test axil_abandoned_write) acts on an AXI4-Lite write or read at the div2 edge after the handshake, from the pin registers of that edge and only if its valids were high there, so every access is answered one div2_clk cycle later; 18ff1a4 (bench test cut_pdu_flush) closes the connection's open line at every context write and answers the write once the DMA port has accepted every line closed up to it; a824a56 (the netlist reset simulation, toe_ready unknown from cycle 309) picks the input ready by pass_more only while stage 2 holds a beat. With them the bench passes 16 of 16 items, coverage 7 of 7 and mutants 28 of 30 and 19 of 20, with the survivors 16, 26 and 105.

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

The committed views are route-16's (RTL of a824a56, flow of 8c28141), written by `make views` from run X's final database. write_timing_model relates arcs only to clocks on ports, and `div2_clk` and `div4_clk` are generated inside the block, so the hand-off adds the arcs of the ports on those clocks (the DMA and AXI4-Lite ports, their resets and two scan chains) related to `core_clk`, and the top times them with multicycle paths of two and four `core_clk` cycles. `make model-check` compares the models with flat timing at a small top; it has run on its test database only. doc/integration.rst gives the details.

## Building and testing

The project needs these installed tools: `signoff` (the sign-off command, which judges the design), Yosys with read_slang, OpenROAD with its sta, Verilator, Icarus Verilog and KLayout, the OpenROAD flow scripts' ASAP7 platform under `$FLOW_HOME`, Python 3 with pytest, and, for `make model` only, the Debian package rumur (`make model-tools` installs it as root; the seven model runs take about 17 minutes on two threads).

The test command, run by `.ci/run`, is:

    make ci

It runs the reference-model tests, `signoff run signoff/rxe.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks (`make ci-flow`), `signoff run --early` on the placed database, and the floorplan check with its damaged-floorplan counterpart. CI places without the timing and routability drives (`PLACE_DRIVEN=0`, set by the ci target), which cuts global placement from about 40 minutes to under three at four threads; the constraints, taps, pins and chains that it checks are the same.

It also runs the four-state reset simulation (`make reset-sim`, and `make reset-sim-bad` on a patched copy of the RTL), the scan clock simulation (`make scan-clock-sim`, which checks on the RTL that the three clock trees follow `scan_clk` in scan shift, and `make scan-clock-sim-bad` on a patched copy), the utilization and SLVT checks with their damaged counterparts on the placed database, and the timing-model check on a block of 14 cells (`make model-check-small`, and `make model-check-small-bad` without the top's multicycle paths).

Other targets: `make synth`, `floorplan`, `place-global`, `place`, `cts`, `global-route`, `route`, `eco-clock`, `eco`, `eco-fix`, `eco-fix-2`, `eco-skew`, `eco-size`, `eco-size-skew` and `finish` (each stage saves a database under build/flow and reruns only when the content of its inputs changes; `REPAIR=0` skips timing repair after placement, and `ROUTE_ITERATIONS` is the detailed router's last iteration, counting from 0, 24 by default; `eco-clock` makes the clock tree edits of flow/eco_clock.tsv on the routed database and routes the changed nets again; `eco` gives the clock cells of flow/eco_trim.tsv another flavour, swaps cells on failing setup paths to SLVT with the extracted parasitics, repairs hold, slew and capacitance, routes the changes again and swaps the paths that the delay cells made fail, and with `ECO_HOLD=0` stops after the first swap; it writes its table of figures after each step to build/flow/reports/5_2_eco.txt; `eco-fix` unroutes the nets at the router markers that the ECO route left and routes them again, and `eco-fix-2` does the same for the first round's markers together with every net within 0.3 um of them; `eco-skew` gives the cells of flow/eco_skew.tsv another flavour; `eco-size` sizes up cells on the failing setup paths with the extracted parasitics, sizes back those on paths that then fail hold at FF, unroutes the signal nets near the via markers of flow/eco_size_markers.rpt, routes every changed net again and checks the result (the steps are listed in flow/eco_size.sh, the figures in build/flow/reports/5_3_size_*.txt); `eco-size-skew` gives the cells of flow/eco_size_skew.tsv another flavour. The four edit lists name the instances of route-12's routed database, of the ECO stage's database and of the eco-size stage's database, and the marker file holds route-15's sign-off markers; `make` rebuilds them at `THREADS=10`; another routed database needs lists of its own, which scripts/clock_eco/plan.py writes from its sink paths and crossing pairs), `make handoff` and `make views` (the hand-off views above; `make` with no target builds the block and its views), `make signoff` (every level from a clean checkout to the GDS and the hand-off views, then the sign-off command and the own checks), the own layout checks `make scan-shift`, `utilization`, `slvt-share` and `clock-report` (the first three read `LAYOUT_DB`, the placed database by default, and `make signoff` gives them the final one; each with a `-bad` target that must fail; `CLOCK_SESSIONS=1` runs the clock report's four sessions one after another), `make reset-sim-netlist` and `reset-sim-netlist-bad` (the reset simulation on the gate netlist `NETLIST`, by default the final one, with an opened flop input as the fault), `make handoff-arcs-bad` (the arc check of the timing models on a model with five ports left out), `make model-check` and `model-check-bad` (the functional models against flat timing at a small top, and without its multicycle paths), `make model-check-small` and `model-check-small-bad` (the same for a block of 14 cells), `make model` (Murphi models, outside CI), and `make picture` (the layout picture above).

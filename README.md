# Vivianite-RXE

Vivianite-RXE is the NVMe/TCP receive engine of one 200GbE port of a storage target NIC, implemented in ASAP7 as one flat block, `rxe`. It takes in-order TCP payload for up to 256 connections from the TCP offload engine as 32-byte beats on a 1.0625 GHz core clock, finds the PDU boundaries, checks header and data digests (CRC32C), strips headers and padding, and writes H2CData and in-capsule data byte-exact into page-aligned host buffers as 128-byte lines on a DMA port clocked at a quarter of the core rate. Command capsules go to the command processor, and every PDU ends in an event. Firmware sets up connections, transfer tags and free pages over AXI4-Lite at half the core rate. The block holds 12 SRAMs (seven 256x128, four 64x256, one 256x64) in a 4:1 strip between two neighbours.

![Routed block, flops coloured by unit](doc/layout.png)

The picture shows the routed design of run route-7 (runs/route-7.rst, RTL of abd1df2), 523.8 x 134.2 um: the SRAM bay at the west end in mirrored pairs with the capsule SRAM in the north-west corner, the four staging banks under the DMA pins along the north edge, and flops coloured by unit (blue pipeline with the ingress darker, gold rotate-and-merge, orange staging, purple capsules, pink events, green AXI4-Lite). Logic cells, buffers, taps and spare cells are grey.

## Targets and results

The full-size design has been taken once to GDS (route-5, RTL of 48f5735): the tree of cts-4, global route without its timing repair, six detailed-route iterations that leave 9 markers, fill, extraction and the stream, followed by a whole `signoff run`. The RTL has moved on since (4e217fe, place-9). Figures name the run that made them (runs/, signoff/pending).

| target | limit | measured | run, commit |
|---|---|---|---|
| input rate, 4 KiB H2CData on 16 connections | at least 97% | 99.23% | `signoff run --only lock,design,bench,mutants`, 4e217fe |
| last beat to last host write, uncontended | at most 20 core cycles | 19 | same run |
| bench runs | all pass | 12 of 12 | same run |
| line and branch coverage of the RTL | at least 90% each | 99.80%, 99.42% (sign-off); 100% of the coverage script's targets on 4e217fe | `signoff run --only coverage`, 2f7546a; `make coverage`, 4e217fe |
| mutants caught, all / control | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | `signoff run --only lock,design,bench,mutants`, 4e217fe |
| no control output unknown after reset | pass | pass | `make reset-sim`, 4e217fe |
| core_clk setup at SS, placed, ideal clocks | within 5% of 941 ps (-47 ps) now, 0 at sign-off | -7.4 ps (TNS -0.07 ns) | place-9, 4e217fe |
| div4_clk and div2_clk setup at SS, placed | as above | +212.1 ps, +280.6 ps | place-9 |
| hold at SS, placed | 0 | -9.3 ps | place-9 |
| core_clk setup after the clock tree, no repair | 0 at sign-off | -192.8 ps without the scan ports | cts-4, 41162be |
| hold at FF after the tree | 0 | none negative (8 endpoints under 10 ps) | cts-4 |
| core_clk insertion delay, skew at SS | 350 ps, 80 ps | 521 to 587 ps, 66 ps | `make clock-report` on cts-3 |
| div2_clk, div4_clk insertion delay at SS | 420 ps | 564 ps, 562 ps | same |
| logic cells | about 50,000 | 121,028 | place-9 |
| starting utilization | 50% | 50.04%, 56.97% routed without fill | `make utilization` on route-5 |
| SLVT share | at most 32% | 1.02% routed, 1.2% placed | `make slvt-share` on route-5; place-9 |
| scan shift through 16 chains | every chain | pass (306 to 1575 flops, 1607 shift cycles) | `make scan-shift` on route-5 |
| detailed-route markers | 0 | 9 (five M3 and M4 spacings and two end-of-line keep-outs to VSS, one short at a staging SRAM pin) | route-5 |
| core_clk setup at SS after extraction | 0 | -342.8 ps in the flow's report (TNS -918 ns) | route-5 |
| DRC (kit deck, windows drawn by the command) | no marker | pass on 149 of 742 windows | `signoff run`, route-5 |
| equivalence, RTL match, gate simulation, crossings, grid, placement, antenna, power, corners | pass | pass | `signoff run`, route-5 |
| LVS (traced, no deck in the kit) | no short or open | one short, at the router's short marker | `signoff run`, route-5 |
| setup and hold, every mode and corner, extracted | 0 | setup func SS -342.8 ps (7,264 endpoints); hold func FF -123.7 ps, shift SS -157.8 ps | `signoff run`, route-5 |
| slew and capacitance | Liberty's and the SDC's limits | 603 slew and 9 capacitance pins over | `signoff run`, route-5 |
| clock spread at port registers, clock slew | 47 ps, 60 ps | 172 ps (core_clk, SS), 127 ps (TT, 51 pins) | `signoff run`, route-5 |
| constraints, exceptions, unconstrained paths on the final database | pass | pass | `signoff run`, route-5 |
| static IR drop | at most 3% per rail | VSS 5.43% (38 mV), VDD within 3% | `signoff run`, route-5 |
| routing check | no marker, open or short | run not finished when this was written | `signoff run`, route-5 |

Closed: the specification, the reference model and its cases, the protocol models, the full RTL at size with its 12 SRAMs, the testbench with its twelve runs, coverage and mutants, placement of the full design within the -47 ps target (place-9), clock trees with hold repaired at the fast corner, and a first layout to GDS with its sign-off run (route-5). Open: on the current RTL (abd1df2), setup repair after the tree now finishes (cts-6: -194.3 to -53.5 ps), but global route leaves 168 gcells over and -512 ps at the header SRAMs' write data, and its one repair pass gained 13 ps (route-6), so that layout has not been detail-routed; the clock insertion delay (681 ps at the latest sink of cts-6 against 350 and 420); the cell count (about two and a half times the plan); a whole sign-off run on the current RTL; and every sign-off item that signoff/pending lists. signoff/pending lists each item with its figure.

## RTL freeze

The RTL is frozen at commit 4998b0a, with line and branch coverage of 99.85% and 98.88% on the twelve bench runs. A later change to rtl/ needs a reason from a report, a review or a failing test, named in its commit. Since the freeze, commit 989c73a registers the firmware window request in the core domain, for the worst paths of run place-5. The next changes, for the worst paths of run place-6, shorten the staging read side and the tag SRAM's read-modify-write (67bf055: the tag entry is read at edge 4 and its progress written at edge 6, so lookups stand three cycles apart and a header that would complete sooner waits one more pass over its beat), and register the parse start fields and the late connection flags an edge earlier (41162be). Together they took placed core_clk from -108.3 to -50.9 ps (place-8). Commit 4e217fe, for the worst paths of place-8, gives the staging unit its bank, close and next-line flags from pipe registers, registers the CRC state selects one-hot and the firmware and header holds, and gates the parse copy; the event entry now takes the closed-line count one cycle later, with the same value. Placed core_clk went to -7.4 ps (place-9). Commit abd1df2 gives the clock divider a second, inverted copy of its count for its own logic, so that the count flops drive only the clock muxes; timing repair with propagated clocks had crawled and then stopped on the divider output, which was both a clock source and a data net (runs/cts-5.rst). It passes the bench, mutants, coverage and the reset simulation, and was placed as place-10 (core_clk -28.8 ps).

## Documents

- doc/plan.rst: the specification and plan, with clocks, resets, budgets, floorplan and units.
- doc/interface.rst: ports, registers and the rules seen at them.
- doc/design_review.rst: the design review table.
- doc/models.rst: the Murphi models of the PDU sequence and the context pipeline.
- runs/: the table of runs and a record of each run that decided something.
- signoff/pending: every open sign-off item with its figure.

## Building and testing

The project needs these installed tools: `signoff` (the sign-off command, which judges the design), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout, the OpenROAD flow scripts' ASAP7 platform under `$FLOW_HOME`, Python 3 with pytest, and, for `make model` only, the Debian package rumur (`make model-tools` installs it as root; the seven model runs take about 17 minutes on two threads).

The test command, run by `.ci/run`, is:

    make ci

It runs the reference-model tests, `signoff run signoff/rxe.toml --only lock,design,bench,mutants`, the flow through global placement with its checks (`make ci-flow`), `signoff run --early` on the placed database, and the floorplan check with its damaged-floorplan counterpart. CI places without the timing and routability drives (`PLACE_DRIVEN=0`, set by the ci target), which cuts global placement from about 40 minutes to under three at four threads; the constraints, taps, pins and chains that it checks are the same.

It also runs the four-state reset simulation (`make reset-sim`, and `make reset-sim-bad` on a patched copy of the RTL), the scan clock simulation (`make scan-clock-sim`, which checks on the RTL that the three clock trees follow `scan_clk` in scan shift, and `make scan-clock-sim-bad` on a patched copy), the coverage script (`make coverage`), and the utilization and SLVT checks with their damaged counterparts on the placed database.

Other targets: `make synth`, `floorplan`, `place-global`, `place`, `cts`, `global-route`, `route` and `finish` (each stage saves a database under build/flow and reruns only when the content of its inputs changes; `REPAIR=0` skips timing repair after placement, and `ROUTE_ITERATIONS` is the detailed router's last iteration, counting from 0, 24 by default), `make signoff` (every level from a clean checkout to the GDS, then the sign-off command and the own checks), the own layout checks `make scan-shift`, `utilization`, `slvt-share` and `clock-report` (each with a `-bad` target that must fail), `make model` (Murphi models, outside CI), and `make picture` (the layout picture above).

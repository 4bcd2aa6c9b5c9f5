# Vivianite-RXE

Vivianite-RXE is the NVMe/TCP receive engine of one 200GbE port of a storage target NIC, implemented in ASAP7 as one flat block, `rxe`. It takes in-order TCP payload for up to 256 connections from the TCP offload engine as 32-byte beats on a 1.0625 GHz core clock, finds the PDU boundaries, checks header and data digests (CRC32C), strips headers and padding, and writes H2CData and in-capsule data byte-exact into page-aligned host buffers as 128-byte lines on a DMA port clocked at a quarter of the core rate. Command capsules go to the command processor, and every PDU ends in an event. Firmware sets up connections, transfer tags and free pages over AXI4-Lite at half the core rate. The block holds 12 SRAMs (seven 256x128, four 64x256, one 256x64) in a 4:1 strip between two neighbours.

![Placed block, flops coloured by unit](doc/layout.png)

The picture shows the placed design of run place-2 (runs/place-2.rst), 502 x 129 um: the SRAM bay at the west end with the capsule SRAM in the north-west corner, the four staging banks under the DMA pins along the north edge, and flops coloured by unit (blue pipeline, orange staging, purple capsules, pink events, green AXI4-Lite). Logic cells, buffers, taps and spare cells are grey.

## Targets and results

This is a trial implementation: the full-size design is synthesized and placed, not yet clocked, routed or signed off. Figures name the run that made them (runs/, signoff/pending).

| target | limit | measured | run, commit |
|---|---|---|---|
| input rate, 4 KiB H2CData on 16 connections | at least 97% | 99.23% | `signoff run --only lock,design,bench`, a51377f |
| last beat to last host write, uncontended | at most 20 core cycles | 19 | same run |
| bench runs | all pass | 11 of 11 | same run |
| mutants caught, all / control | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | `--only mutants`, work tree between 2622a09 and 286330d with the tests of f097f26 |
| core_clk setup at SS, placed, ideal clocks | within 5% of 941 ps (-47 ps) now, 0 at sign-off | -226.1 ps | place-3, between fba9eed and 2622a09 |
| div4_clk setup at SS, placed | as above | +45.8 ps | place-3 |
| div2_clk setup at SS, placed | as above | +168.1 ps | place-3 |
| hold at SS, placed | 0 | -8.9 ps | place-3 |
| logic cells | about 50,000 | 109,592 | place-3 |
| starting utilization | 50% | 50.2% | place-2 floorplan |
| SLVT share | at most 32% | 3.7% (placed) | place-3 |
| insertion delay, skew, IR drop, routed timing, DRC, LVS, coverage | see the specification | not yet built | |

Closed: the specification, the reference model and its cases, the full RTL at size with its 12 SRAMs, the testbench with its eleven runs passing, and placement of the full design. Open: timing (the long paths in the parse stage and the staging record read are being cut in the RTL, and the cut is not yet measured after placement), the cell count (about twice the plan, runs/synth-1.rst), the CI time (global placement alone takes 40 to 50 minutes), the clock tree, routing and every sign-off check after placement. signoff/pending lists each item with its figure.

## Documents

- doc/plan.rst: the specification and plan, with clocks, resets, budgets, floorplan and units.
- doc/interface.rst: ports, registers and the rules seen at them.
- doc/design_review.rst: the design review table.
- doc/models.rst: the Murphi models of the PDU sequence and the context pipeline.
- runs/: the table of runs and a record of each run that decided something.
- signoff/pending: every open sign-off item with its figure.

## Building and testing

The project needs these installed tools: `signoff` (the sign-off command, which judges the design), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout, the OpenROAD flow scripts' ASAP7 platform under `$FLOW_HOME`, Python 3 with pytest, and, for `make model` only, the Debian package rumur (`make model-tools` installs it as root; the seven model runs take about 18 minutes on two threads).

The test command, run by `.ci/run`, is:

    make ci

It runs the reference-model tests, `signoff run signoff/rxe.toml --only lock,design,bench,mutants`, the flow through global placement with its checks (`make ci-flow`), `signoff run --early` on the placed database, and the floorplan check with its damaged-floorplan counterpart.

Other targets: `make synth`, `floorplan`, `place-global`, `place` (each stage saves a database under build/flow and reruns only when the content of its inputs changes), `make model` (Murphi models, outside CI), and `make picture` (the layout picture above).

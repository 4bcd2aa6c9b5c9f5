First full pass to GDS
======================

The tree of place-8 (cts-4, build/flow10, RTL of 41162be, which equals that of 48f5735) was copied into a folder of its own (build/flow12) and taken through global route, detailed route, extraction and the stream with the scripts and constraints of 48f5735. The stages after the tree were started by hand, because the constraints have changed since the tree was built and make would have rebuilt every stage from the floorplan.

Global route at eight threads took 17 minutes of pin access and 12 minutes of routing, and left 20 gcells over (M4 4, M5 1, M6 15). They lie over the context SRAM (x 159 to 168 um, at y 53 and 108 um), where the tag SRAM's write data and firmware read data cross it on M6 with six tracks a gcell. Repair then found 157 slew and 9 capacitance violations and inserted 264 buffers, but repair_timing, which began at -311.7 ps with 6,015 failing endpoints, ran 35 minutes without finishing a pass. We stopped it and routed the database that the stage saves straight after global route, so this layout has neither the global-route repair nor its buffers. The stage now mends only the worst tenth of the endpoints, and the clock stage repairs setup on placement parasitics first (4c6529f).

Detailed route at twelve threads, with a placement running beside it, took 2 h 17 min after 10 minutes of pin access, with a peak of 47.5 GB and 16 GB of swap:

.. code-block:: text

   iteration   violations   minutes
   0              45,833      43.8
   1               6,596      52.9
   2               4,465      28.5
   3                  90      11.1
   4                  11       0.7
   5                   9       0.1

Nine markers are left: five M3 and M4 spacings and two end-of-line keep-outs between signal wires and VSS vias, and a short with its cut spacing at the pin rdata[42] of staging bank 0 (x 239.5 um, y 69.0 um). The kit has no antenna rules, and check_antennas found nothing. Fill placed 964,450 filler cells, and the stream was merged with the SRAMs left empty.

Extraction gave 153,732 nets. The flow's own report after extraction (both corners in one session, so its hold figures are not the sign-off's):

.. code-block:: text

   stage 6_final
   core_clk   max   worst   -342.8 ps  rst -> u_staging/match[7]
   core_clk   min   worst   -133.3 ps  cap_ready -> cap_valid
   div2_clk   max   worst    -69.1 ps  sweep_busy -> axil_rdata[0]
   div4_clk   max   worst     56.4 ps  u_staging/offer_valid -> bank 0 output gate enable
   setup_tns_ps -918173.3
   cells 153538
   logic_cells 125137
   vt_SL 1570 (1.0%)

The worst setup path starts at the staging reset register, whose net was left without the repair buffers of global route.

Sign-off
--------

A whole ``signoff run signoff/rxe.toml -D flow=build/flow12 -j 8`` was started on this layout, in the work tree of 48f5735. The checks that had ended when this was written:

.. code-block:: text

   PASS  lock, size, design, bench (16 of 16), coverage, mutants
   pass  antenna, equiv, grid, gatesim, crossings, rtl, placement, drc (149 of 742 windows),
         parasitics, corners, power          (failing only on their stale pending rows)
   OPEN  structure   8 constant outputs, 4 unread inputs not yet under [[allow]]
   OPEN  lvs         1 short: net31922 to bank 0 ram_rdata[42], the router's short marker
   OPEN  electrical  slew: 603 pins over 0.32 ns at SS (worst 0.953 ns); capacitance: 9 pins
   OPEN  slack       setup func SS -342.8 ps (7,264 of 49,380 endpoints, -917.9 ns)
                     setup func TT  -95.8 ps
                     hold  func SS  -97.2 ps, TT -114.6 ps, FF -123.7 ps (cap_ready -> cap_valid)
                     hold  shift SS -157.8 ps, TT -129.3 ps, FF -132.2 ps
                     output hold shift -62 to -69 ps at dma_addr
   pass  exceptions, constrained, sdc, macros   (failing only on their stale pending rows)
   OPEN  ir          VSS drop 5.43% (38 mV) at clkbuf_0_clk (255.0, 65.9 um), limit 3%;
                     VDD within it; both fed over their 24 M7 pin shapes
   OPEN  clocks      core_clk port registers 172 ps from their mean arrival at SS (limit 47 ps,
                     263 of 461 over); clock slew 127 ps at TT (limit 60 ps, 51 pins)

The own checks on the final database pass: ``make utilization`` (50.04% at the start, 56.97% routed without fill), ``make slvt-share`` (1.02%) and ``make scan-shift`` (16 chains of 306 to 1,575 flops, 1,607 shift cycles).

The setup and slew misses follow from the missing global-route repair. Hold was repaired on placement parasitics before routing and now misses by up to 158 ps. We have not yet read how much of that comes from the routed clock nets and how much from the data wires, but either way hold needs a repair on routed parasitics too. The 9 markers would most likely have gone with a few more iterations, since the last three took under 12 minutes together: the route stage keeps its default of 24. Rerouting only the marked nets on the routed database (a scripted stage tried after this run) went through the whole design again in its first iteration, at the pace of a full route, so we stopped it and did not keep it.

Probes on the routed database
-----------------------------

Three sessions of our own read route-5's final database after the sign-off run above.

Clock arrival at the port registers. A script (not a check of the project) took the registers on paths from the inputs and to the outputs, and their clock arrival at the slow corner, first with placement parasitics on the tree of cts-4 (the tree that this layout carries), then with the global routes read back from the guides, then with the flow's extracted SPEF:

.. code-block:: text

   parasitics            core_clk mean   spread from the mean     beyond 47 ps
   placement (cts-4)     571.1 ps        -16.1 to  +21.3 ps         0 of 463
   global route guides   428.0 ps        -91.4 to  +45.4 ps       100 of 463
   extracted SPEF        621.1 ps        -69.7 to +175.5 ps       348 of 463

The latest registers after extraction are the capsule port registers (cap_data, +175 ps); on the global routes they are the earliest (-91 ps). The difference lies in a few long tree nets. On the path to cap_data[21] at the fast corner, the net from clkbuf_1_0_0_clk_regs to its four loads (271 um routed, on M4 and M5, 5.9 kOhm and 51 fF extracted) takes 148 ps to clkdelay_229 against 46 ps on placement parasitics, and the net from max_length33539 to clkdelay_1078, 113 um away from the buffer's other eight loads, takes 105 against 57 ps. The extracted resistance per um matches the platform's layer values, so the excess comes from the routed topology, which reaches the far loads over a longer path than the estimate's tree. Balancing on global-route parasitics would therefore not help, and balancing on placement parasitics leaves the port registers 172 ps apart (the sign-off's figure). The port hold misses (cap_ready to cap_valid, -123.7 ps at FF) are on these late registers.

Static drop. OpenROAD's analyze_power_grid on the final database, with the flow's own layer values and default switching activity (not the sign-off's workload), gave VSS 27.7 mV (4.40%) and VDD 31.6 mV (5.02%) worst, against 1.5 mV on average, at a cluster of XOR2x2 cells of the digest logic near (368, 37 um). There the core straps and their via stacks were all present (M2 to M5 stacks of 3, 2 and 2 cuts at every rail crossing, M5 to M6 and M6 to M7 arrays), so the drop is that of concentrated current on the 18 nm rails between M5 straps 5.4 um apart. At the sign-off's worst point, clkbuf_0_clk, four BUFx24 of the tree sit within 6 um of each other between two strap pairs.

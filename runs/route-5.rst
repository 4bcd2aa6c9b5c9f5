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

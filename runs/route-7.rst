Routing of cts-6 without global-route repair
============================================

The machine was replaced before this run, so place-10 and cts-6 were built again from a clean folder (build/flow of /work/main at 0adb77a, RTL of abd1df2). Synthesis took 127 s, global placement 1,412 s and placement 284 s at ten threads, and the clock stage 33 minutes at six threads. Every figure of both stages came out as recorded in place-10.rst and cts-6.rst (core_clk -28.8 ps placed, -53.5 ps after the tree's setup repair, 9,290 and 560 hold cells, 140,771 cells).

Global route now repairs only slew and capacitance (0adb77a). Its setup repair had taken two and a half hours for 13 ps in route-6, and its hold repair, with both corners in the session, chased misses that the fast corner alone does not have.

.. code-block:: text

   Total          8101322       3078890           38.00%             7 /  4 / 168
   repair_design: 488 buffers in 281 nets (281 slew, 16 capacitance violations)

   stage 5_1_grt
   core_clk   max   worst   -413.2 ps  fw_ctx_req -> u_hdr_ram0 wd_in[13]
   div2_clk   max   worst     35.0 ps  u_axil/snapshot[10] -> axil_rdata[10]
   div4_clk   max   worst    -19.7 ps  g_bank[0] line_last[6] -> dma_be[11]
   setup_tns_ps -393265.8
   utilization_pct 57.44

Global route took 1,783 s at eight threads, of which the routing itself was six minutes.

Detailed route and finish
-------------------------

Detailed route at twelve threads took 4,399 s with the stage's pin access and fill, and ended with no marker at iteration 8. Its peak was 47.8 GB with 13 GB of swap, so twelve threads are the most that this machine takes at this size.

.. code-block:: text

   iteration   violations   minutes
   0              46,105      18.5
   1               6,433      25.4
   2               3,906      12.6
   3                  93       4.9
   4                  12       1.0
   5                   9       0.1
   6                   9       0.1
   7                   4       1.2
   8                   0       0.0

The kit has no antenna rules, and check_antennas found nothing. Fill placed 945,336 filler cells. The finish stage (376 s) wrote the database, DEF and netlist, extracted 6_final.spef and streamed the GDS (24 s) with the SRAMs left empty. The flow's own report after extraction, with both corners in one session, so that its hold figures are not the sign-off's:

.. code-block:: text

   stage 6_final
   core_clk   max   worst   -333.5 ps  fw_ctx_req -> u_hdr_ram0 wd_in[13]
   core_clk   min   worst    -88.9 ps  u_pipe/stage3_data[129] -> u_rotate_merge/partial[153]
   div2_clk   max   worst     67.9 ps  u_axil/snapshot[10] -> axil_rdata[10]
   div4_clk   max   worst    -22.4 ps  g_bank[0] line_last[6] -> dma_be[11]
   setup_tns_ps -326620.0
   cells 151139

The own layout checks on 6_final.odb:

.. code-block:: text

   UTILIZATION PASS: starting 50.17% (target 50%), placed 57.44%, core 517.3 x 129.3 um (4.00 to 1)
   SLVT SHARE PASS: 1.64% SLVT (2482 of 151371 cells; LVT 147521, RVT 1368, other 0), limit 32%
   SCAN SHIFT PASS: 16 chains, 0 failed, 1615 shift cycles, every chain of the expected length (306 to 1583 flops) and inversion

A probe session with the slow corner alone on the extracted SPEF found 3,852 setup endpoints under zero: 1,081 SRAM pins, 2,746 register inputs and 25 clock-gate enables. The worst are the header SRAMs' write data and address (-333.5 ps at u_hdr_ram0 wd_in[13], -246.4 ps at u_hdr_ram3 addr_in[4]), then staging_room (-245.4 ps) and the ingress slot header registers (-237.7 ps). div2_clk and div4_clk meet there (+141.4 and +51.4 ps).

Hold on global-route parasitics
-------------------------------

With both corners loaded, the stage reads 3,226 hold misses and -127.0 ps at axil_rdata[23] (-181.5 ps after repair_design). A session with the fast corner alone, on the same global routes before repair_design, reads 1,357 misses with the worst at -57.3 ps, and +20.3 ps at axil_rdata[23]. The divided clocks take the slow corner's latency up to the divider in a two-corner session, as the clock stage's hold session already allows for. The stage's figure is therefore not the sign-off's, and the hold repair is left to a fast-corner session on the routed database.

Setup on global-route parasitics
--------------------------------

Probes on the same databases, without repair:

.. list-table::
   :header-rows: 1

   * - database and parasitics
     - core_clk WNS (ps)
     - TNS (ns)
     - gcells over
   * - place-10, placement estimate, ideal clocks
     - -28.8
     - -1.3
     - 
   * - place-10 routed globally, ideal clocks
     - -161.0
     - -54.9
     - 2
   * - the same with ``global_route -resistance_aware``
     - -153.1
     - -40.0
     - 2
   * - cts-6 routed globally, propagated clocks
     - -351.2
     - -409.6
     - 168

Two causes stand out on the worst paths, which run from the firmware request and the late buffer through the header write-data choice to the header SRAMs in the west bay:

- Long wires. The last net before each SRAM's write-data gate comes a long way from the ingress logic. For u_hdr_ram1 wd_in[12] it carried 71 fF with a 310 ps wire delay and 932 ps of slew at the gate before repair_design, and for u_hdr_ram0 wd_in[13] after it, 52 fF and 366 ps up to the gate's output. On placement parasitics the corresponding net of u_hdr_ram0 wd_in[26] had 36 fF and 92 ps.
- Clock skew. The launching flops' clock arrives at 751 to 757 ps and the header SRAM's at 646 ps, so the SRAM captures about 110 ps early. On placement parasitics the tree was balanced within one buffer delay of the latest sink (681 ps).

Neither was repaired in this run. Buffering long nets at placement, routing them on the upper layers, and delaying the header SRAM clocks (their read paths have the SRAM's 240 ps clock-to-output) are the candidates, and each is to be judged at global route before the next detailed route.

One of these was tried at placement after this run. Placement repeated from place-10's global placement with ``repair_design -max_wire_length 100`` (a probe, not in the flow) buffered 1,994 long wires with 2,521 buffers and placed at -5.3 ps (TNS -0.07 ns, 137,561 cells). Routed globally with ideal clocks it read -293.1 ps (TNS -316 ns, 8 gcells over), against -161.0 ps without the buffering, so the buffering does not carry over. On its worst path to u_hdr_ram0 wd_in[4], each 100 um wire segment carried 32 to 37 fF once routed, and the net from the firmware request's first buffer 49 fF against 32 fF on the placement estimate. The global routes to the header SRAMs are far longer than the placement's Steiner trees. The SRAMs' pins sit on the channel between the two SRAMs of each mirrored pair, so the write data and address of two SRAMs enter one 12 um channel at its ends or from above the macros. That floorplan, and not the buffering, is the next thing to change.

Sign-off
--------

A whole ``signoff run signoff/rxe.toml -j 12 --record`` on this layout (commit 44e384e) passed lock, size, structure, design, bench, equivalence, coverage, mutants, placement, RTL match, gate simulation, crossings, power, DRC, LVS, grid, parasitics, corners, IR drop, macros, exceptions, constrained paths and the SDC checks. The routing check passed its items as well. It left open slack, electrical and clocks, whose figures are in signoff/pending. The verdict was SIGNOFF FAIL only because four pending rows (routing, ir, lvs, record) had nothing left failing under them; they have been removed. The run took 5,569 s and wrote runs/signoff.csv.

.. code-block:: text

   SIGNOFF FAIL rxe (not signed off): 22 passed; failed: routing, ir, lvs, record; open: slack, clocks, electrical

The open items:

.. code-block:: text

   setup/func/SS: -0.33352 ns, fw_ctx_req to u_hdr_ram0 wd_in[13]; 3855 of 49624 endpoints miss, by 326.6 ns in all
   hold/func/FF: -0.088906 ns, u_pipe/stage3_data[129] to u_rotate_merge/partial[153]; 2206 of 49624 endpoints miss
   output_hold/shift/FF: -0.051402 ns, dma_data[636]; 1163 of 1408 endpoints miss
   slew/func/SS: 309 pins over; worst _168064_/B 0.5754 ns (at most 0.32)
   port_skew/func/SS/core_clk: 0.11408 ns (at most 0.047059); 6 of 461 port registers over
   slew/func/TT: 94.578 ps (at most 60); 14 of 23686 pins over

Against route-5, static drop and LVS now pass (the strong clock buffers on the strap pairs, and no short left by the router), the port-register spread fell from 172 to 114 ps with 6 registers over instead of 263, and the slew misses at SS from 603 to 309 pins.

A second whole run with those rows removed (``-j 12 --record``, commit a196548, routing check done at 5,429 s) gave the same figures and the verdict:

.. code-block:: text

   SIGNOFF OPEN rxe (not signed off): 25 passed; open: slack, clocks, electrical


Twelfth route, run T
====================

Run T (RTL of a824a56, flow of 006f49d, clock stage in cts-12) went on from its clock stage in the same ``make handoff THREADS=10``.

Global route
------------

Global route took 3,816 s (route-11: 2,226 s). The final congestion report has 7 overflow on M2, M4 and M6 (route-11: 3 gcells one track over), and the router took the double-spacing rule off two trunk nets to reduce congestion (GRT-0273 on ``clknet_trunk_9`` and ``clknet_trunk_12``). Repair inserted 778 buffers in 398 nets. Timing on global-route parasitics:

.. code-block:: text

   stage 5_1_grt
   core_clk   max   worst   -216.1 ps  u_pipe/u_ingress/fw_hold$_SDFF_PP0_/QN -> u_pipe/u_ingress/u_hdr_ram3/u_ram/wd_in[93]
   core_clk   min   worst    -88.3 ps  u_pipe/u_ingress/held_header[1586]$_DFFE_PP_/QN -> sqe_data[370]$_DFF_P_/D
   setup_tns_ps -75542.3
   utilization_pct 58.25

Route-11 had -128.8 ps (TNS -46.9 ns) here. The worst path launches from ``fw_hold`` at a clock arrival of 652.1 ps and is captured by the header SRAM at 495.0 ps, so 157 ps of the period go to skew between the ingress flops and the SRAM clock pin. The path ends in a functional hold cell (HB2xp67) at the SRAM's write data that takes 161.9 ps at SS behind an input slew of 120 ps. One trunk input (``clktrunk_20/A``) has a slew of 498.6 ps on global-route parasitics, among 74 slew violations. The database went to detailed routing at -216.1 ps, outside the rule of about 50 ps, because a routed database of the repaired RTL was needed within the session.

Detailed route
--------------

Detailed route at ten threads took 5,882 s with pin access and fill, the router 83.0 minutes, with a peak of 47.8 GB (about 6 GB of it in swap):

.. code-block:: text

   iteration   violations
   0              47,761
   1               7,042
   2               4,946
   3                 102
   4                   5
   5                   0

Timing on placement estimates after routing (the stage's own report): core_clk -77.1 ps (TNS -6.3 ns), worst ``stage3_valid`` to the write data of header SRAM 1 (route-11: -65.6 ps).

ECO stage
---------

The ECO stage (ECO_HOLD=0) took 1,099 s. On the extracted parasitics setup at SS was -185.0 ps on 2,130 endpoints (TNS -63.2 ns), and the swap of 9,478 cells to SLVT took it to -38.2 ps on 163 endpoints:

.. code-block:: text

   corner mode   figure                       before      swapped     route-11 swapped
   SS     func   setup WNS                    -185.0        -38.2        -32.1
   SS     func   setup TNS (ns)               -63.23        -2.06        -0.05
   SS     func   setup endpoints                2130          163            2
   SS     func   hold WNS                      -20.8        -20.2        -15.8
   SS     func   slew violations                 105          103           95
   SS     func   capacitance violations            0            0            2
   SS     shift  hold WNS                      -26.9        -27.5        -15.8
   SS     shift  output hold WNS                 0.0          0.0         -2.5
   FF     func   hold WNS                      -43.4        -48.4        -22.6
   FF     func   hold endpoints                  198          228           34
   FF     shift  hold WNS                      -43.4        -48.4        -19.0
   FF     shift  hold endpoints                  298          328           72
   FF     shift  output hold WNS                 0.0          0.0        -17.0
   FF     shift  output hold endpoints              0            0           13
   FF     func   slew violations                  54           54           39

The worst setup path is ``fw_hold`` to the write data of header SRAM 1 (-38.2 ps), and the worst hold path at FF is ``held_header[1586]`` to ``sqe_data[370]`` (-48.4 ps), the same in both modes. Output hold in shift is met (route-11: -17.0 ps on 13 ports), and the capacitance violations are gone. Setup, hold in func and the slew count are worse than route-11's. Both runs use the same flow up to the scan clock balance, so the difference comes from the new netlist's placement (placed at -48.2 against -27.4 ps) and its clock tree, which is 40 to 45 ps later in every clock (cts-12).

Finish took 449 s with the GDS.

Hand-off views and own checks
-----------------------------

The clock report of ``make handoff`` (final database, hand-off SPEF):

.. code-block:: text

   clock        sinks      min     mean      max     skew  max limit skew limit  result
   core_clk     22308    482.0    514.3    584.5    102.5        350         80  FAIL insertion and skew   (SS)
   div2_clk       310    478.6    497.4    512.5     33.9        420         80  FAIL insertion           (SS)
   div4_clk      1217    517.4    529.5    548.3     31.0        420         80  FAIL insertion           (SS)
   core_clk     22308    319.6    347.4    411.5     92.0          -         80  FAIL skew                (FF)
   scan_clk     23835    464.4    536.8    609.5    145.1          -         80  FAIL skew                (SS)
   scan_clk     23835    326.4    361.3    425.8     99.4          -         80  FAIL skew                (FF)

Every crossing is within 80 ps at both corners (route-11: div2_clk to core_clk 92.5 ps at SS). The latest sink of core_clk and of scan_clk is ``sqe_data[437]``, behind the SQE register's clock gate, 34 ps after the next latest at SS, and it sets the core_clk skew that route-11 met (74.1 ps). ``scan_clk`` skew fell from 214.5 to 145.1 ps at SS and from 129.9 to 99.4 ps at FF; the earliest sinks are on the div4 tree (``dma_data``), which the balance at the fast corner leaves ahead at SS (cts-12).

Own checks on the final database: scan shift passes (16 chains, 308 to 1,593 flops, 1,625 shift cycles), utilization 49.58% starting and 58.25% placed, SLVT 11.08% (15,968 of 144,172 cells), and the four-state reset simulation of the final netlist passes in both reset orders (``make reset-sim-netlist``, 64 s), which route-11's failed.

``make clock-report-bad`` on cts-12's 4_cts.odb failed its own expectation: with the planted faults the report fails with 14 misses, but its ``div4_clk`` skew miss names ``dma_addr[35]`` (394.9 ps at SS), a sink of the moved address gate, as the earliest, and the two moved flops arrive at 415.6 and 419.4 ps over the unbuffered root wire, so the case's line naming ``u_staging/accepted$`` is not found.

The moved pins hung on the output of the div4 clock mux, so the mux (AO22x2) drove their unbuffered wire and the whole div4 tree came about 110 ps later at SS (mean 554.3 to 664.3 ps). Unplanted pairs then set three of the four planted misses at SS. The case now hangs the moved pins on a BUFx12f of their own, placed on the mux and fed from its output, which leaves the tree 10 ps later (div4_clk latest 570.1 to 580.2 ps). Which moved instance is the extreme still depends on the tree, because the sinks of the moved address gate come before the two moved flops here. Each line of the case therefore lists every moved instance that can set its miss, and the fault file lists the sinks clocked through the moved gate, which count as the gate.

.. list-table:: Planted misses at SS, before and after the change
   :header-rows: 1

   * - Miss
     - Before
     - After
   * - ``div4_clk`` skew
     - 288.8 ps, ``dma_addr[35]`` to ``dma_data[287]``
     - 259.5 ps, ``dma_addr[35]`` to ``dma_data[287]``
   * - ``core_clk -> div4_clk`` skew
     - 178.3 ps, ``line_first[3]`` to ``dma_be[26]``
     - 200.2 ps, ``offer_host[31]`` to ``dma_addr[38]``
   * - ``div4_clk -> core_clk`` skew
     - 178.5 ps, ``div4_rst`` to ``held_first_groups[0]``
     - 194.3 ps, ``accepted`` to ``lines_accepted[0]``
   * - ``core_clk -> div4_clk gates`` skew
     - 149.5 ps, ``offer_valid`` to a bank output gate
     - 221.0 ps, ``offer_valid`` to ``u_address_gate/u_icg``

``make clock-report-bad`` now passes on 4_cts.odb and on 6_final.odb (14 misses on each, every planted miss found at both corners, 77 s and 100 s). On placement parasitics the two databases give the same clock arrivals to 0.1 ps, so the second run is no test on a different tree. ``dma_valid`` is named by no miss on either, since the gated ``dma_addr`` sinks come earlier, so its fault is checked only through the lines that also list the gate. A copy of the case with a wrong instance on one line failed as it must. ``make clock-report`` gives the same report as before the change.

Sign-off
--------

``signoff run signoff/rxe.toml -j 13 --record`` ran at a10486e on the views of 50afd0f and took 6,724 s. It ended with ``SIGNOFF OPEN rxe (not signed off): 26 passed; open: drc, slack, electrical``, and every open check is one that signoff/pending names. A first run, started at 50afd0f, stopped with the machine's session after 14 checks had passed.

.. list-table:: Route-12 against route-11 in the sign-off runs
   :header-rows: 1

   * - figure
     - route-11
     - route-12
   * - setup func SS
     - -32.1 ps
     - -38.2 ps (163 endpoints, TNS -2.06 ns)
   * - hold func FF / TT / SS
     - -22.6 ps (34) / -14.5 ps (3) / -15.8 ps (3)
     - -48.4 ps (228) / -36.1 ps (72) / -20.2 ps (13)
   * - hold shift FF / TT / SS
     - -19.0 ps (72) / -15.6 ps (9) / -15.8 ps (3), output hold FF -17.0 ps (13)
     - -48.4 ps (328) / -36.1 ps (98) / -27.5 ps (13)
   * - slew pins over SS / TT / FF
     - 95 / 44 / 39, 2 capacitance pins over
     - 103 / 61 / 54, capacitance met
   * - V1.S.2 markers on 149 of 742 windows
     - 4 (verdict FAIL, no pending row then)
     - 4
   * - power at TT, bench workload
     - 110.4 mW
     - 109.8 mW (57.3 mW in the SRAMs)
   * - static IR drop VDD / VSS
     - pass (figure not recorded)
     - 1.09% / 1.76%
   * - wire length
     - 1,620 mm
     - 1,649 mm

The slack check reads the same worst paths as the ECO stage's check: ``fw_hold`` to ``wd_in[45]`` of header SRAM 1 for setup, ``held_header[1586]`` to ``sqe_data[370]`` for hold at FF and TT, and ``scan_in[1]`` to ``u_axil/snapshot[31]`` at SS. The worst slew is 540 ps at ``_192304_/A2``. The DRC markers lie at (230.04, 106.01), (441.39, 13.67), (67.02, 104.59) um and one more. The clock check passed, with a port-register spread of 32.2 ps on ``core_clk`` at SS against 47 ps and a clock slew of 45.4 ps against 60 ps. Gatesim passed 24 of 24 items on the final netlist, crossings 4 of 4, and rebuilt found the eight committed views equal to the built ones.

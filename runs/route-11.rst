Eleventh route, run S
=====================

Run S (RTL of 2939a59, the second clock stage of cts-11 with the flow of 4ec416e) went on from its global route (cts-11) in the same ``make handoff THREADS=10``.

Detailed route
--------------

Detailed route at ten threads took 4,983 s with pin access and fill, the router 69.3 minutes, with a peak of 47.8 GB:

.. code-block:: text

   iteration   violations   minutes
   0              46,140      21.2
   1               6,398      24.7
   2               4,451      15.7
   3                 146       6.6
   4                   4       0.6
   5                   1       0.1
   6                   0       0.3

Timing on placement estimates after routing (the stage's own report): core_clk -65.6 ps (TNS -5.9 ns), worst ``open_select[4]`` to the enable of the ingress save-gate copy ``u_icg_leaf18`` (route-10: -123.3 ps at the context SRAM's write data).

ECO stage
---------

The ECO stage (ECO_HOLD=0) took 1,090 s. On the extracted parasitics setup at SS was -151.3 ps on 2,107 endpoints (TNS -45.4 ns; route-10: -195.5 ps, 3,439, -224.3 ns), and the SLVT swap took it to -32.1 ps:

.. code-block:: text

   before: setup WNS -151.3 ps, TNS -45.4 ns; 6619 of 143536 cells SLVT, budget 33571 swaps
   round 1: 2107 failing endpoints, 9644 cells swapped, setup WNS -45.2 ps, TNS -0.4 ns
   round 6: 3 failing endpoints, 14 cells swapped, setup WNS -32.1 ps, TNS -0.0 ns
   after: 9840 cells swapped, 16459 of 143536 cells SLVT (11.5%)

.. code-block:: text

   corner mode   figure                       before      swapped     route-10 swapped
   SS     func   setup WNS                    -151.3        -32.1        -76.5
   SS     func   setup TNS (ns)               -45.36        -0.05        -1.69
   SS     func   setup endpoints                2107            2           98
   SS     func   hold WNS                       -3.1        -15.8
   SS     func   hold endpoints                    2            3
   SS     func   slew violations                  99           95          408
   SS     func   capacitance violations            2            2
   SS     shift  hold WNS                      -15.2        -15.8        -78.0
   SS     shift  hold endpoints                    2            3          144
   SS     shift  output hold WNS                -2.3         -2.5
   FF     func   hold WNS                      -16.2        -22.6        -28.2
   FF     func   hold endpoints                   17           34          383
   FF     shift  hold WNS                      -17.0        -19.0        -77.8
   FF     shift  hold endpoints                   28           72          845
   FF     shift  output hold WNS               -16.5        -17.0         -2.6
   FF     shift  output hold endpoints            13           13           18

Every figure but the output hold in shift is better than route-10's: setup by 44 ps with 2 failing endpoints against 98, hold in shift from -78 ps on 845 endpoints at FF to -19 ps on 72, and the slew violations at SS from 408 to 95. Finish took 437 s and the GDS 29 s.

Hand-off views and own checks
-----------------------------

``make handoff`` built the views (layout 308 s, four timing models 111 to 123 s each, clock report 186 s), and ``make views`` copied them to views/ (c4bb9ca). The clock report on 6_final.odb with the hand-off SPEF at SS:

.. code-block:: text

   clock        sinks      min     mean      max     skew  max limit skew limit  result
   core_clk     22295    435.4    463.7    509.4     74.1        350         80  FAIL insertion
   div2_clk       308    395.6    413.1    437.3     41.7        420         80  FAIL insertion
   div4_clk      1217    476.7    496.8    531.0     54.4        420         80  FAIL insertion

   div2_clk -> core_clk            1428      18.1      92.5         80  FAIL
   core_clk -> div4_clk            2621      -6.9      80.0         80  ok

Route-10 had core_clk 415.5 to 487.5 ps and the same crossing at 94.5 ps. The bounded gate copies made every clock's latest sink later (cts-11).

The own checks on 6_final.odb and 6_final.v:

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 0 failed, 1624 shift cycles, every chain of the expected length (306 to 1592 flops) and inversion (217 s)
   UTILIZATION PASS: starting 49.49% (target 50%), placed 58.10%, core 517.3 x 129.3 um (4.00 to 1), cells 21897 um2, taps 219 um2, macros 16758 um2, fill 26345 um2
   SLVT SHARE PASS: 11.47% SLVT (16459 of 143536 cells; LVT 126042, RVT 1035, other 0), limit 32%
   RESET SIM FAIL: unknown after reset (output@cycle) in readies_high: toe_ready@309 readies_low: toe_ready@309 (build/flow/6_final.v)

The four-state reset simulation of the RTL of 2939a59 passes (``make reset-sim``), and that of route-10's netlist passed; on this netlist ``toe_ready`` is unknown from cycle 309. Its cause has not been traced when this was written. The new registers of 2939a59 are the cause to look at first: the stage-1 connection copy has no reset, like the connection itself, and selects the context SRAM's write data, so a four-state netlist, which does not resolve an unknown select as the RTL's if does, can write unknown data into the context SRAM on a write-back before the first beat. It is a listed miss of this run.

Sign-off
--------

The whole sign-off run (``signoff run signoff/rxe.toml -j 11 --record``) started at c4bb9ca after the views were committed. Its checks as they ended, with the time from the start:

.. code-block:: text

   PASS  lock, rebuilt, size, structure, design, bench (16 of 16), equiv, placement, coverage, mutants, lvs, gatesim, rtl, grid, crossings, parasitics, corners, macros, power
   FAIL  drc          3 of 4 items passed, 1095 s
         fail rule/V1.S.2: 4 markers, at (74.73, 99.19), (316.61, 54.71), (88.73, 115.73) um and one more
   OPEN  electrical   1 of 13 items passed, 2785 s
         slew/func/SS: 95 pins over; worst u_pipe/read_residue[192]$_DFF_P_/D 0.4797 ns (at most 0.32); TT 44, FF 39
         capacitance: 2 pins over at every corner; worst _143951_/Y 25.17 fF (at most 23.04) at SS
   OPEN  slack        32 of 42 items passed, 2797 s
         setup/func/SS: -0.032063 ns, stage3_valid to u_hdr_ram0 wd_in[120]; 2 of 52058 endpoints
         hold/func SS -15.8 ps (3), TT -14.5 ps (3), FF -22.6 ps (34, offer_host[32] to dma_addr[39])
         hold/shift SS -15.8 ps (3), TT -15.6 ps (9), FF -19.0 ps (72, fw_ctx_wdata[86] to the tag SRAM wd_in[86])
         output_hold/shift SS -2.5 ps (1), TT -11.8 ps (12), FF -17.0 ps (13, axil_rresp[0])

The DRC markers had no pending row when the run started (route-10 had one such marker), so the verdict cannot be better than SIGNOFF FAIL; the drc row was added afterwards. Then clocks passed (16 of 16: clock slew and port-register spread met; route-10 failed its clock slew), sdc, ir, routing and goals passed, and the run ended SIGNOFF FAIL: 26 passed; failed: drc; open: slack, electrical; not applicable: frozen, antenna, levels, faults, record.

Runs
====

One row per run of the flow. runs/signoff.csv holds the figures of the last whole sign-off run and is written by ``signoff run signoff/rxe.toml --record``. WNS and TNS are setup at the slow corner for core_clk (worst of all clocks in brackets where another is worse); hold is the worst hold slack at that corner. Placement runs have ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-1
     - after b9d08cf, two slices
     - synthesis
     -
     -
     -
     -
     -
     - 15,200 (117,663 cells)
     - synth-1.rst
   * - place-1
     - as synth-1
     - detailed placement
     - -650 (div4 -553)
     - -2,706
     - -8
     - not routed
     - not routed
     - 35,913 with macros, 55.4% (132,930 cells)
     - place-1.rst
   * - place-2
     - after 58b15fa, one slice, work tree
     - detailed placement
     - -495.6 (div4 -280.3)
     - -1,471
     - -7.1
     - not routed
     - not routed
     - 55.2% with macros (130,400 cells)
     - place-2.rst
   * - place-3
     - between fba9eed and 2622a09, one slice
     - detailed placement
     - -226.1 (div4 +45.8)
     - -528
     - -8.9
     - not routed
     - not routed
     - 55.1% with macros (130,450 cells)
     - place-3.rst
   * - place-4
     - 3bf3442, one slice
     - detailed placement
     - -96.5 (div4 +49.6)
     - -51
     - -7.5
     - not routed
     - not routed
     - 55.0% with macros (133,929 cells)
     - place-4.rst
   * - cts-1
     - as place-4
     - clock tree, no repair
     - -288.7 (div2 -236.4)
     - -440
     - -310.6
     - not routed
     - not routed
     - 56.8% with macros (137,531 cells)
     - cts-1.rst
   * - route-1
     - as place-4
     - global route; detailed route stopped at 50% of its first iteration
     - -332.5 (div2 -168.7)
     - -733
     - -343.3
     - 0
     - 19,270 at 50% of the first iteration
     - 56.9% with macros (137,788 cells)
     - route-1.rst
   * - place-5
     - 4998b0a, one slice
     - detailed placement
     - -93.5 (div4 +47.0)
     - -67
     - -9.1
     - not routed
     - not routed
     - 54.8% with macros (134,579 cells)
     - place-5.rst
   * - cts-2
     - as place-5
     - clock tree, no repair
     - -204.3 (div4 -117.7)
     - -247
     - -299.4
     - not routed
     - not routed
     - 56.5% with macros (137,911 cells)
     - cts-2.rst
   * - place-6
     - 989c73a, one slice
     - detailed placement
     - -108.3 (div4 +51.5)
     - -103
     - -9.6
     - not routed
     - not routed
     - 55.0% with macros (135,860 cells)
     - place-6.rst
   * - route-2
     - 4998b0a (global route) and 3bf3442 (detailed route)
     - global route of cts-2 with ten rounds; detailed route of route-1 stopped at 50% of its first iteration
     -
     -
     -
     - 7
     - 19,301 at 50% of the first iteration
     -
     - route-2.rst
   * - route-3
     - 989c73a, one slice
     - two trees on place-6: global route of the first stopped by a machine shutdown in its repair; the second built to hold repair
     - -244.1 first tree, no repair; -245.2 second, after hold (div4 -224.6)
     - -411 first; -431 second
     - -328.9 first; none negative at the fast corner alone, second
     - 91 (first tree, after ten rounds)
     - not routed
     -
     - route-3.rst
   * - place-7
     - 989c73a, one slice
     - detailed placement twice (flow8 with the routability drive alone, flow8t with both), and the clock tree on each
     - -511.7 flow8; -108.3 flow8t (after the tree: -573.8; -245.2)
     - -799 flow8; -103 flow8t (after the tree: -1,202; -431)
     - -7.5; -9.6 (after the tree and hold repair: none negative at the fast corner alone)
     - flow8 global route stopped
     - not routed
     - 54.5%, 55.0% (133,499 and 135,860 cells)
     - place-7.rst
   * - place-8
     - 41162be, one slice
     - detailed placement
     - -50.9 (div4 +38.7)
     - -9.6
     - -7.3
     - not routed
     - not routed
     - 54.2% with macros (140,102 cells)
     - place-8.rst
   * - place-9
     - place-9 change on 48f5735, one slice
     - detailed placement
     - -7.4 (div4 +212.1)
     - -0.07
     - -9.3
     - not routed
     - not routed
     - 53.9% with macros (135,617 cells)
     - place-9.rst
   * - cts-4
     - 41162be, one slice
     - clock tree of place-8 with hold repair
     - -192.8 without the scan ports (-259.0 with them)
     - not read
     - none negative at the fast corner alone
     - not routed
     - not routed
     - 144,671 cells after the tree
     - cts-4.rst
   * - route-4
     - 989c73a, one slice
     - clock tree of flow8t (place-7), global route without repair, detailed route stopped in its second iteration
     - -399.2 at global route, no repair
     - -885
     - none negative at the fast corner alone after the tree
     - 65
     - 44,744 after the first iteration; 24,097 at 50% of the second
     - 58.1% with macros (152,113 cells)
     - route-4.rst
   * - cts-5
     - 4e217fe, one slice
     - clock tree of place-9, setup repair stopped unfinished
     - -210.6 after the tree, no repair
     - -30.0
     - not repaired
     - not routed
     - not routed
     - not written
     - cts-5.rst
   * - route-5
     - 48f5735, one slice
     - tree of cts-4, global route (repair stopped), detailed route, fill, extraction, GDS
     - -342.8 after extraction
     - -918
     - -133.3 in the flow's report; see route-5.rst for the sign-off's
     - 20
     - 9 after six iterations
     - 153,538 cells
     - route-5.rst
   * - place-10
     - abd1df2, one slice
     - detailed placement
     - -28.8 (div4 +145.5)
     - -1.30
     - -9.2
     - not routed
     - not routed
     - 54.14% with macros (135,602 cells)
     - place-10.rst
   * - cts-6
     - abd1df2, one slice
     - clock tree of place-10, long tree wires split, setup and hold repaired
     - -53.5 after setup repair
     - -23.3
     - 0.0 after repair
     - not routed
     - not routed
     - 56.15% with macros (140,771 cells)
     - cts-6.rst
   * - route-6
     - abd1df2, one slice
     - global route of cts-6, setup repair one pass
     - -499.4 on global-route parasitics
     - -35.8 (worst tenth)
     - -127.0 before hold repair
     - 168
     - not routed
     - 
     - route-6.rst
   * - route-7
     - abd1df2, one slice
     - GDS: place-10 and cts-6 rebuilt, global route with repair_design only, detailed route, fill, extraction
     - -333.5 extracted (flow report, both corners)
     - -326.6
     - -168.2 (both corners in one session)
     - 168
     - 0 after iteration 8
     - 57.44% without fill (151,139 cells)
     - route-7.rst
   * - synth-2
     - abd1df2, one slice, units kept as modules
     - synthesis
     -
     -
     -
     -
     -
     - 18,626 (137,712 logic cells)
     - synth-2.rst
   * - synth-3
     - fdc22bc, one slice, units kept as modules, and flat
     - synthesis
     -
     -
     -
     -
     -
     - 18,354 (134,507 logic cells); flat 16,232 (115,038 logic cells)
     - synth-3.rst
   * - place-11
     - fdc22bc, one slice
     - detailed placement, bay of one channel per SRAM (run 9; runs C and A in the record)
     - -91.9 (div4 +280.8)
     - -113.6
     - -8.7
     - not routed
     - not routed
     - 53.71% with macros (130,569 cells)
     - place-11.rst
   * - cts-8
     - fdc22bc, one slice
     - built trunk on place-11 run 9, setup and hold repaired
     - -158.4 after setup repair
     - -242.1
     - 0.0 after repair
     - not routed
     - not routed
     - 55.74% with macros (133,383 cells before hold cells)
     - cts-8.rst
   * - route-8
     - fdc22bc, one slice
     - global route of cts-8 with repair_design, not detailed-routed
     - -298.3 on global-route parasitics
     - -470.2
     - -92.2 (both corners in one session)
     - 0
     - not routed
     - 56.38% with macros (139,282 cells)
     - route-8.rst
   * - cts-9
     - dece6cc, one slice
     - built trunk on place-11 run Q (paired bay), setup and hold repaired
     - -53.8 after setup repair
     - -2.1
     - 0.0 after repair (2 endpoints under 10 ps)
     - not routed
     - not routed
     - 55.42% with macros (130,759 cells before hold cells)
     - cts-9.rst
   * - route-9
     - dece6cc, one slice
     - global route of cts-9, detailed route at ten threads, ECO stage with the SLVT swap alone, finish, hand-off views, sign-off run (SIGNOFF FAIL)
     - -209.1 at global route, -215.1 extracted before the ECO, -49.1 after its SLVT swap and at sign-off
     - -42.4 at global route, -0.52 at sign-off
     - func FF -38.4, shift SS -103.9 at sign-off
     - 45 gcells one track over
     - 82 router markers on trunk nets; sign-off DRC 15 markers in 6 rules
     - 56.03% with macros (136,300 cells, 7.84% SLVT)
     - route-9.rst
   * - cts-10
     - fab6eb6, one slice
     - whole flow from an empty folder to the clock stage, trunk at the default width with double spacing, hold repaired in func and in shift
     - -14.1 placed, -38.7 after the tree's setup repair
     - -0.19 placed, -4.5 after the tree
     - 0.0 in func; shift -39.1 at 465 endpoints limited by setup
     - not routed
     - not routed
     - 55.36% with macros (129,908 cells before hold cells)
     - cts-10.rst
   * - route-10
     - fab6eb6, one slice
     - global route of cts-10, detailed route at ten threads, ECO stage with the SLVT swap alone, finish, hand-off views, sign-off run (SIGNOFF FAIL on one DRC marker; slack, clocks, electrical open)
     - -167.0 at global route, -195.5 extracted before the ECO, -76.5 after its SLVT swap
     - -195.5 at global route, -1.69 after the swap
     - ECO check before the swap: func FF -21.8, shift FF -68.3, shift SS -63.6
     - one gcell one track over
     - 0 router markers
     - 56.31% with macros (138,137 cells, 13.70% SLVT)
     - route-10.rst
   * - cts-11
     - 2939a59, one slice
     - whole flow from an empty folder to the clock stage, clock gate copies bounded to 30 um, hold placed upstream with 20 ps margin (a first clock stage discarded at global route)
     - -27.4 placed, -52.6 after the tree's setup repair
     - -0.24 placed, -2.8 after the tree
     - 0.0 in func and shift on placement parasitics
     - not routed
     - not routed
     - 56.67% with macros (131,649 cells before hold cells)
     - cts-11.rst
   * - route-11
     - 2939a59, one slice
     - global route of cts-11 with a 25% slew margin, detailed route at ten threads, ECO stage with the SLVT swap alone, finish, hand-off views
     - -128.8 at global route, -151.3 extracted before the ECO, -32.1 after its SLVT swap
     - -46.9 at global route, -0.05 after the swap
     - ECO check after the swap: func FF -22.6 (34), shift FF -19.0 (72), output hold shift FF -17.0 (13)
     - three gcells one track over
     - 0 router markers
     - 58.10% with macros (143,536 cells, 11.47% SLVT)
     - route-11.rst
   * - cts-12
     - a824a56, one slice
     - run T from an empty folder: placement, clock stage with the scan clock balance in the shift hold session (006f49d)
     - -48.2 placed, -59.7 after the tree
     - -0.57 placed, -2.77 after the tree
     - func and shift sessions leave 14 and 19 endpoints under the margin, none failing
     - not routed
     - not routed
     - 56.86% after the tree (132,927 cells)
     - cts-12.rst
   * - route-12
     - a824a56, one slice
     - global route of cts-12, detailed route at ten threads, ECO stage with the SLVT swap alone, finish, hand-off views, sign-off run (SIGNOFF OPEN: drc, slack, electrical open)
     - -216.1 at global route, -185.0 extracted before the ECO, -38.2 after its SLVT swap
     - -75.5 at global route, -2.06 after the swap
     - ECO check after the swap: func FF -48.4 (228), shift FF -48.4 (328), output hold met
     - 7 overflow at global route
     - 0 router markers
     - 58.25% with macros (144,172 cells, 11.08% SLVT)
     - route-12.rst
   * - route-13
     - a824a56, one slice
     - run U: route-12's routed database through the ECO stage with hold repair (512 cells routed again) and a late SLVT swap (200 cells), finish, hand-off views, sign-off run (drc open and lvs failed: the late swap session wrote its database after extraction, which dropped the router's patches; not the release)
     - -62.4 after the hold repair, -37.9 after the late swap
     - -2.25 after the hold repair, -1.2 after the late swap
     - func and shift SS met, FF -34.8 (11)
     - route-12's
     - 0 router markers after the ECO route, 38,291 V1.M2.EN.2 deck markers
     - 58.30% with macros (144,684 cells, 11.18% SLVT)
     - route-13.rst
   * - route-14
     - a824a56, one slice
     - run V: route-12's routed database with clock edits (42 delay buffers removed, a repeater, eco-clock stage) and clock cell flavours, the ECO stage with hold repair planned per startpoint and a late swap, two eco-fix rounds, one clock leaf in RVT (eco-skew), finish, hand-off views, sign-off run (SIGNOFF OPEN: drc, slack, electrical open); release 1.4
     - -32.9 at the ECO stage's end, -33.3 at sign-off
     - -1.50 at the ECO stage's end, -1.72 at sign-off
     - ECO stage: met at SS and FF; sign-off: met at SS and TT, FF -1.0 (6) in func and -1.7 (6) in shift
     - route-12's
     - 0 router markers after eco-fix-2 (60 after the ECO route, 28 after eco-fix); four V1.S.2 deck markers
     - 58.29% with macros (144,574 cells, 12.17% SLVT)
     - route-14.rst
   * - route-15
     - a824a56, one slice
     - run W: route-14's flow folder with the eco-skew stage again (73 cells in another flavour of the same size: 60 clock cells for useful skew, 13 data cells on hold and setup paths), finish, hand-off views, sign-off run (SIGNOFF OPEN: drc, slack, electrical open); release 1.5
     - -20.7 at sign-off (-31.9 at sign-off of the first eight swaps alone, 913a09b)
     - -0.26 at sign-off
     - sign-off: met at SS, TT and FF in both modes
     - route-12's
     - route-14's wires: four V1.S.2 deck markers
     - 58.29% with macros (144,574 cells, 12.16% SLVT)
     - route-15.rst
   * - route-16
     - a824a56, one slice
     - run X: route-15's flow folder with two new stages: eco-size (145 cells sized up on the failing setup paths, their 316 nets and 23 nets near the via markers routed again) and eco-size-skew (21 cells in another flavour of the same size: 15 clock cells for useful skew, six flops for hold), finish, hand-off views, a sign-off run stopped after its slack check (drc and electrical open; no whole run, and run X's folder lost with its machine); release 1.6
     - met at sign-off, dedb80d (-12.7 at the eco-size stage's check, before eco-size-skew)
     - 0 at sign-off, dedb80d (-0.21 at the eco-size stage's check)
     - sign-off: met at SS, TT and FF in both modes
     - route-12's
     - 0 router markers after the eco-size route; four V1.S.2 deck markers, at V1s of clock nets
     - 58.30% with macros (144,574 cells, 12.13% SLVT)
     - route-16.rst
   * - route-16, rebuild
     - a824a56, one slice
     - run Y: ``make handoff THREADS=10`` at 13315c3 from an empty folder on a new machine; every stage through global route equal to cts-12 and route-12, detailed route running (two iterations equal to route-12's)
     - -216.1 at global route, as route-12
     - -75.5 at global route
     - -98.1 at global route
     - 7, as route-12
     - not finished
     - 58.25% at global route (143,948 cells)
     - route-16.rst

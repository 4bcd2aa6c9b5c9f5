Placement with the routability drive alone
==========================================

Two placements of one netlist (RTL of 989c73a, flow of c3b3f1f, one parse slice), from clean folders. build/flow8 placed with the routability drive alone (PLACE_DRIVEN=routability, eight threads), to reach routing sooner. build/flow8t placed with both drives (four threads), as place-6 did.

.. list-table::
   :header-rows: 1

   * - figure
     - flow8, routability drive
     - flow8t, both drives
   * - global placement (s)
     - 271
     - 2,606
   * - detailed placement with repair (s)
     - 1,248
     - 1,460
   * - HPWL after detailed placement (um)
     - 1,362,284
     - 1,219,349
   * - core_clk WNS at SS (ps)
     - -511.7
     - -108.3
   * - setup TNS (ns)
     - -799.0
     - -103.2
   * - hold (ps)
     - -7.5
     - -9.6
   * - utilization
     - 54.48%
     - 54.95%

The timing drive is worth 400 ps here, and the placement without it is also longer in wire, so the saving of 39 minutes is not worth having for a run that goes on to routing. flow8t repeats place-6 to the tenth of a picosecond (-108.3 ps, -103,204 ps of TNS) at four threads where place-6 ran at eight.

The clock stage on flow8 (1,298 s) moved 1,765 leaf buffers, left 4,192 chain links between leaves and then repaired hold at the fast corner alone from -295.7 ps to no endpoint under zero (7,875 delay cells in front of registers and SRAM pins, 230 in a second pass, 1,581 by repair_timing). make scan-shift passed on its database: 16 chains of 306 to 1,554 flops, each of the expected length and inversion.

Global route of flow8 did not end. After its ten congestion rounds it took the double-spacing rule off one clock net (GRT-0273, clknet_0_clk_regs) and ran ten rounds again, then again for clknet_0_clk; the tree builder had given 463 clock nets such a rule, so we stopped it after 70 minutes. The stage now takes the rule off every clock net before routing, and routing goes on from flow8t.

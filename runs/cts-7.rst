Clock trunk probes on place-10
==============================

cts-6 and route-7 built the clock with the stock builder from the clock muxes, raised every sink to the latest one with delay buffers and split long wires. After routing, core_clk had 606 to 797 ps of insertion at SS, against the 350 ps target. These probes build the new clock stage of flow/cts.tcl (clock gates split to the leaves, a trunk of columns to fixed taps, the stock builder only below the taps) on place-10's placed database, at SS with placement parasitics and the M5 clock wire model. Each probe ran the clock stage up to balancing and reported the sink arrivals, without setup or hold repair. They ran in a probe folder outside the flow, so no database of theirs is kept.

.. list-table::
   :header-rows: 1

   * - probe
     - change from the one before
     - core_clk (ps)
     - div2_clk (ps)
     - div4_clk (ps)
   * - 2
     - ICGx8DC gates, at most 24 sinks a gate copy
     - 48 to 410, mean 360
     - 376 to 420
     - 399 to 472
   * - 3
     - macro clustering of 12
     - mean 368, latest 412
     -
     - latest 488
   * - 4
     - at most 16 sinks a gate copy, macro clustering 6 in 20 um, columns of at least 64 sinks on average
     - mean 364, latest 406
     - 376 to 420
     - 399 to 478

Probe 2 was also balanced with the earlier global target (every clock raised to the latest sink of all three), which put every sink between about 510 and 535 ps. Probe 3 balanced with per-clock targets gave core_clk a mean of 429 ps and a latest of 468 ps, and div4_clk reached 501 ps. Probe 4 made 1,098 gate copies.

Where the delay goes in probe 4 (arrival at the stage's output, core_clk):

.. code-block:: text

   clock mux output (AO22x2)            45
   root buffer and spine                75
   trunk centre                        115
   first level (130 um branches)       170
   second level and tap (INVx13)       210
   tree builder below the tap      290 to 330
   gate copy and its cluster       315 to 406

A cell probe at SS with 20 fF of load read BUFx24_L 35 ps, BUFx24_SL 29, BUFx12f_SL 24, INVx13_SL 15, ICGx4_L 44, ICGx4_SL 37 and ICGx8DC_SL 24, which is why the trunk and the gates use the SLVT cells.

Causes of what is left
----------------------

- The trunk reaches its taps at about 210 ps. Every clock wire is estimated at M5's resistance (19 ohm/um), while the trunk nets carry the double-width rule and route on M6 and M7, so the long trunk wires are likely estimated high. Only the routed and extracted tree decides this.
- Leaf buffers that also drive the SRAM clock pins carry about 87 ps, since the SRAM pins are restored onto register leaves after the tree is built.
- div4_clk pays for the divider flop and a second mux (about 160 ps at its root buffer) and a 120 um spine.

The budget of doc/plan.rst (clock section) is taken from probe 4. It shows that 350 ps for core_clk is not reached on placement parasitics, and 420 ps for div2_clk is met only at its latest sink. The next step is the whole clock stage on a new placement, routed and extracted (place-11 and its route).

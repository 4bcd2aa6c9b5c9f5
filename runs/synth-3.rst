Unit synthesis of the rebuilt ingress
=====================================

Commit fdc22bc builds each ingress slot header once, on one-bit selects, and picks the write-back source on one select bit. We ran the unit synthesis of synth-2 again on that RTL, at commit 977d94a with ``PARSE_SLICES`` = 1. The run used a copy of ``flow/synth.tcl`` in the build folder with ``keep_hierarchy`` set after ``hierarchy`` on the same eleven unit modules, and a ``stat -json`` with the RVT Liberty added so that the wrapper cells count. ``make synth FLOW=build/flat`` ran on the same checkout, and its netlist was counted again with the RVT Liberty for the area. The unit run took 197 s and 1.3 GB on one thread, the flat one 179 s. The same two runs on the RTL of abd1df2 gave exactly synth-2's figures (137,712 logic cells kept, 120,252 flat), so the method repeats.

.. code-block:: text

   flat, reports/synth_stat.txt (LVT cells only in the area)
      126065 1.62E+04 cells
      Chip area for module '\rxe': 16168.286880
   units kept, reports/synth_stat_units.txt (with the RVT wrapper cells)
      Chip area for top module '\rxe': 18354.149640

Logic cells leave out buffers and tie cells, and the flat count of 126,065 includes the 12 SRAMs.

.. list-table::
   :header-rows: 1

   * - figure
     - flat, abd1df2 (route-7's synthesis)
     - flat, fdc22bc (synth-3)
     - units kept, abd1df2 (synth-2)
     - units kept, fdc22bc (synth-3)
   * - logic cells
     - 120,252
     - 115,038
     - 137,712
     - 134,507
   * - flops
     - 23,686
     - 23,686
     - 23,899
     - 23,899
   * - buffers and tie cells
     - 11,028
     - 11,015
     - 12,538
     - 12,438
   * - cell area (um2)
     - 16,591
     - 16,232
     - 18,626
     - 18,354

.. list-table::
   :header-rows: 1

   * - unit
     - logic cells, synth-2
     - logic cells, synth-3
     - area (um2), synth-2
     - area (um2), synth-3
   * - clocks and resets
     - 69
     - 69
     - 11
     - 11
   * - ingress and context
     - 29,685
     - 26,295
     - 3,820
     - 3,530
   * - parse slice
     - 7,772
     - 7,842
     - 760
     - 778
   * - digests
     - 23,786
     - 23,786
     - 2,762
     - 2,762
   * - rotate and merge
     - 6,627
     - 6,599
     - 760
     - 749
   * - tags
     - 1,895
     - 1,895
     - 239
     - 239
   * - pipeline, own logic
     - 5,455
     - 5,466
     - 847
     - 848
   * - staging
     - 44,570
     - 44,703
     - 6,389
     - 6,401
   * - capsules
     - 8,824
     - 8,824
     - 1,515
     - 1,514
   * - events
     - 6,827
     - 6,826
     - 1,196
     - 1,193
   * - AXI4-Lite
     - 2,202
     - 2,202
     - 326
     - 326
   * - total
     - 137,712
     - 134,507
     - 18,626
     - 18,354

The ingress lost 3,390 cells and 290 um2. Synth-2 had put its unexplained cells at about 3,100, and a copy with the headers picked first had given 26,592 cells, so the rebuilt headers account for the excess. The flat netlist lost 5,214 logic cells, more than the kept unit, and has the same flops.

Units whose RTL did not change moved by up to 133 cells (staging). A repeated run gives the same figures, so the moves come from the changed RTL elsewhere, most likely through the names and order of the netlist that ABC receives. The same digest RTL synthesized alone gives 25,859 cells, against 23,786 in the design. A change of less than about 2,000 cells in one unit is therefore within the spread of the mapping, and we read the variants below against each other only where they differ by more.

Digest unit
-----------

The excess is still there, and it is larger than synth-2 estimated. With one slice the pipe never starts a second digest range, so the secondary count and end lane registers (``stage3_secondary_count``, ``stage3_secondary_high``) load 0 on every edge. The flat synthesis removes them, the whole secondary engine and its state register, and the flat netlist holds no ``u_digest/secondary_state`` flop. A kept unit cannot see constant inputs, so the unit synthesis builds the secondary engine in full. In a one-slice build none of it serves the function. Synth-2's figure of about 3,400 compared the secondary engine with the primary engine's data path and so counted only part of it.

We synthesized ``rxe_digest`` alone on copies in the build folder, with the unit script and no kept modules:

.. list-table::
   :header-rows: 1

   * - variant
     - logic cells
     - flops
     - area (um2)
   * - as in the RTL
     - 25,859
     - 96
     - 2,951
   * - secondary count and end lane tied to 0, as the one-slice pipe drives them
     - 14,077
     - 64
     - 1,609
   * - the same, with the state input and ``primary_init`` also tied to 0 (primary data path only)
     - 9,441
     - 32
     - 1,105
   * - secondary engine fed with four count and eight end-lane copies
     - 27,331
     - 96
     - 3,082

The secondary engine takes about 11,800 cells when synthesized alone. The primary engine needs about 14,100, of which about 9,400 are the frame rotation, byte mask and XOR tree of the data, and the rest is the count-selected state matrix. Copies of the secondary count and end lane, which synth-2 named as the likely cause, add cells, so the single copy is not the cause. In a two-slice build the secondary engine comes out about 2,300 cells larger than the primary data path, which is near the spread of the mapping. That build was not pursued.

A change of the same function builds the secondary engine only with two slices. ``rxe_digest`` gets a parameter ``SECONDARY``, set by the pipe to ``PARSE_SLICES > 1``. Without it the secondary data term is 0 and the fold term 0xFFFFFFFF, which is what the engine gives for an empty range from the initial register, and ``secondary_state`` stays a register loaded with that value. On copies in the build folder:

- An equivalence check in Yosys (``equiv_make``, ``equiv_simple``, ``equiv_induct``) of ``rxe_digest`` with the secondary inputs tied to 0 against the changed unit with ``SECONDARY`` = 0 proved all 38,438 ``$equiv`` cells. The same check with the fold constant changed in bit 0 fails on ``secondary_state[0]``.
- The unit synthesis gives the digest 14,486 logic cells, 64 flops and 1,641 um2 (from 23,786, 96 and 2,762), and 124,579 logic cells, 23,867 flops and 17,197 um2 in total. Units with unchanged RTL moved by up to 393 cells (rotate and merge).
- The flat synthesis gives 116,902 logic cells, 23,686 flops, 10,621 buffers and tie cells and 16,284 um2. The generic netlists that reach ABC differ by one inverter (124,948 and 124,949 cells, every other cell type equal), so the 1,864 more logic cells come from the mapping. The same Yosys check on these two generic netlists of the whole block, with the mapped flops read back as flops, proved all 83,555 ``$equiv`` cells left after ``equiv_struct`` (17 minutes on one thread). That check was not run on a bad input.

The change is not in the RTL. The testbench, the reset simulations and the mutants have not been run on it, and neither has the timing of any unit netlist.

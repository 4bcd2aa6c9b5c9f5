Unit synthesis
==============

The flat netlist gives no count per unit, so we synthesized the current RTL once more with each unit kept as a module of its own. The run used ``flow/synth.tcl`` at commit 7b5f3fb (RTL of abd1df2, ``PARSE_SLICES`` = 1) with one line added after ``hierarchy``, which sets ``keep_hierarchy`` on the eleven unit modules (``rxe_clocks``, ``rxe_pipe``, ``rxe_ingress``, ``rxe_parse_slice``, ``rxe_digest``, ``rxe_rotate_merge``, ``rxe_tag``, ``rxe_staging``, ``rxe_capsule``, ``rxe_events`` and ``rxe_axil``). ``synth -flatten`` then flattens only below them, so wrappers, bank slices and CRC engines join their unit. A ``stat -json`` with the RVT Liberty added counts the wrapper cells too. Yosys took 195 s and 592 MB on one thread. The table per unit is in the plan (*Vivianite-RXE plan*, section Size, outline and pins).

A first try with flattening switched off altogether gave 154,066 cells. It kept each CRC engine apart from its digest unit, so the secondary engine's constant state input was never simplified (29,050 cells for the digests against 24,823 here).

.. list-table::
   :header-rows: 1

   * - figure
     - flat (route-7's synthesis)
     - units kept (synth-2)
   * - logic cells (no buffers, ties or hold cells)
     - 120,252
     - 137,712
   * - flops
     - 23,686
     - 23,899
   * - buffers and tie cells
     - 11,028
     - 12,538
   * - cell area (um2)
     - 16,591
     - 18,626

The flops of every unit match the state that the specification requires within 3%, or one flop. Most of the cells are that state and the muxes that write and read it, which the first estimates left out. Two units hold cells that their function does not explain:

- Ingress and context, about 3,100 cells. Each slot's 576-bit header is formed for both move cases (``move_header`` and ``final_header`` indexed by the move case) and ``open_switch`` picks one of them afterwards. A copy of ``rxe_ingress.sv`` that picks the move case on the one-bit selects first, with the same function, gave 26,592 logic cells against 29,685 (3,602 against 3,820 um2). The same pattern on the narrower slot fields was not tried.
- Digests, about 3,400 cells. The cone of the secondary engine's register holds 11,730 cells and that of the primary data term 8,292, though the secondary state input is constant and its fold depends on the count alone. Registering the secondary data and fold terms apart, as the primary does, gave 25,733 cells, so that is not the cause. A likely cause is the single copy of the secondary count and end lane, which drives all 32 lanes where the primary has four and eight register copies. This was not tried.

The cone figures include buffers, and a cell shared by several registers is split between them. The two rewrites were synthesized from copies in the build folder. The RTL is unchanged, and the timing of the unit netlists was not checked.

Leaf buffers moved to their registers, and a tree with scan reordered by leaf
=============================================================================

Two runs on the placement of place-6 (RTL of 989c73a). Neither left a database: the machine that held them was shut down during the first, and both folders were lost with it. The figures below were read from their logs before that.

The first run (build/flow6, eight threads) built the tree with the stage as it stood before the subtree balancing and the fast-corner hold session, plus the new step that moves each leaf buffer and its dummy load to the middle of its registers (1,754 leaf buffers moved). Global routing then passed its first pass, where the earlier tree of this placement had stopped with GRT-0229, and ended its ten congestion rounds with 91 gcells over. The run was in repair_design on global-route parasitics when the machine stopped.

.. code-block:: text

   after the tree, no repair (slow corner, placement parasitics)
   core_clk   max   worst   -244.1 ps
   core_clk   min   worst   -328.9 ps
   div4_clk   max   worst   -119.1 ps
   setup_tns_ps -410500

The second run (build/cts4, four threads) built the whole present stage on the same placement: the leaf move, the first version of the scan reorder, subtree balancing and the fast-corner hold session. The reorder left 4,271 links between leaves in the 16 chains, against about 21,000 before, and removed 66 repair buffers that had served only chain links. That version passed make scan-shift on its own database (16 chains, 306 to 1,554 flops).

.. code-block:: text

   hold at the fast corner alone: 8,145 endpoints under 10 ps (cts-3: 20,052)
   delay cells: 10,101 in front of registers and SRAM pins, 733 by repair_timing
   after repair: 29 endpoints under 10 ps, none negative
   core_clk   max   worst   -245.2 ps  dma_data[25] -> scan_out[15]
   div4_clk   max   worst   -224.6 ps  scan_in[15] -> dma_data[20]/SI
   setup_tns_ps -431000
   latest sink after balancing 635 ps

The worst core_clk path came from the reorder itself, which had moved a chain's last register away from its scan_out port. The stage now keeps the leaf of each chain's last register at the end of the chain. The div4_clk miss is the scan input budget: the scan ports stand on the west edge, and this chain's first register sits in the DMA staging logic at the east end, so the 470 ps input budget of the scan ports in functional mode cannot be met across the die.

Not reached: global routing of the second tree, a clock report on either tree, and any detailed route.

First clock trees
=================

We built the clock trees on the third placement (two trials) and on the fourth (run place-4, RTL of 3bf3442), with the tree builder's H-tree, sink clustering and latency balancing. The divider flops hang on the core root, and the SRAM clock pins are kept from the builder and hung on the nearest register leaf afterwards, as the plan asks.

The builder treats the 278 core clock gates as a tree of their own and the 4,695 ungated core registers as another, then delays the register tree to match the gated branches. On place-3 the path to an ungated register was the clock mux (88 ps, AO22x2 at 149 ps slew), nine delay buffers (190 ps) and nine levels of BUFx12 (310 ps), 644 ps in all. A clock gate sat about 280 ps earlier than its registers, which puts that much on every gate-enable path.

.. list-table::
   :header-rows: 1

   * - tree
     - buffers
     - delay buffers (core)
     - core_clk insertion at SS (ps)
   * - place-3, first trial
     - BUFx4 to BUFx12, BUFx16f root
     - 82
     - 644 (timing report, one register)
   * - place-3, second trial
     - BUFx8 to BUFx24, 100 um apart, clusters of 30 within 50 um
     - 58
     - 656 (make clock-report, latest sink)
   * - place-4
     - as the second trial
     - 62
     - 632 (make clock-report)

The clock report of the place-4 tree (placement parasitics) misses every target: core_clk 499 to 632 ps with 133 ps of skew at SS and 109 ps at FF, div2_clk 490 to 515 ps, div4_clk 572 to 605 ps, against 350 and 420 ps and 80 ps of skew. The crossings from div2_clk to core_clk reach 120 ps, mostly at the header/tail SRAM clock pins, which sit late on their leaves.

.. code-block:: text

   core_clk   max   worst   -288.7 ps  u_ingress/save_open -> u_ingress/u_stage1_gate/u_icg/ENA
   core_clk   min   worst   -310.6 ps  divider flop -> phase_div2
   div2_clk   max   worst   -236.4 ps  rst -> axil_rdata[0]
   div4_clk   max   worst   -117.5 ps  scan_in[15] -> dma_data[41]/SI
   setup_tns_ps -439689.4

Hold repair on the place-3 tree found 19,341 endpoints (worst -397 ps at the phase flags, which the divider flops feed from the root; most others are scan inputs and SRAM data inputs) and printed no progress line in 50 minutes at one thread; on place-4 it ran 90 minutes the same way, and we stopped both. The first routed pass therefore runs with REPAIR=0, without timing repair after placement.

Causes we can act on next: a stronger root at the clock mux, the clock gates reached early by a shallow tree of their own, fewer and larger gates in the staging records (128 gates of 7 and 64 registers), and a trunk on M6 and M7 along the strip as the plan draws it. Not checked: the tree on routed parasitics.

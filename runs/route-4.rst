First global and detailed route of the whole flow
=================================================

The placement flow8t of place-7 (RTL of 989c73a, both placement drives) went through the present clock stage and on to routing. The clock stage (1,735 s at four threads) moved the leaf buffers, reordered the chains by leaf and repaired hold at the fast corner alone: 8,145 endpoints under 10 ps, 10,099 delay cells in front of registers and SRAM pins and 733 more in a second pass, then 29 endpoints under 10 ps and none negative.

Global route was run three times on that tree. The first, with repair, finished its ten rounds with 65 gcells over and then spent over 50 minutes in maze routing for the nets that repair_design had changed (global_route -end_incremental), so we stopped it. The stage now routes a repaired design again in a second full pass. The second, without repair, stopped with EST-0005 after repair_antennas, which found no diode in the kit and left no routing behind; the kit has no antenna rules, so the stage no longer asks for that repair, and it now saves its guides and database as soon as routing ends. The third ran in 9 minutes 37 seconds of routing after 15 minutes of pin access, at eight threads, without repair. The REPAIR setting is part of the clock stage's fingerprint, so global and detailed route were started by hand with REPAIR=0 on the tree that make had built.

.. code-block:: text

   Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
   M2        940599   469138     49.88%      1 / 0 /  2
   M4       1407956   703890     49.99%      3 / 0 / 17
   M6       1282369   491647     38.34%      1 / 0 / 20
   M7       1377266    78878      5.73%      0 / 2 / 23
   Total    8020673  2910361     36.29%      5 / 4 / 65
   Total wirelength: 2003315 um, 152,312 nets

   stage 5_1_grt (slow corner, global-route parasitics, both corners loaded)
   core_clk   max   worst   -399.2 ps  u_ingress/save_data[37] -> u_ingress/slot_header[1374]
   div4_clk   max   worst   -112.7 ps  scan_in[15] -> dma_data[20]/SI
   setup_tns_ps -885480.4
   cells 152113, utilization 58.12%

Detailed route at twelve threads spent 15 minutes on pin access, and its first iteration ended after about 38 minutes with 44,744 violations and 47 GB of memory, the whole of the machine's, with 9 GB more in swap. The second iteration stood at 32,907 violations at 40% after 14 minutes. At about half an hour an iteration, the 24 iterations of the stage could not end within the session, so we stopped it and routed again with ROUTE_ITERATIONS=1, to reach extraction and the sign-off's reports with the violations left in. That value names the last iteration counting from 0, so the router went on into a second iteration, which stood at 24,097 violations at 50% when the session's time ran short, and we stopped it too.

The global-route overflow lies at the SRAM bay's east edge (x 175 to 181 um, y 71 to 108 um), among the tag SRAM's firmware read data, the tag write data and the register tree's root net, where the earlier runs also crowded.

Not reached: a finished detailed route, fill, extraction, the GDS and any sign-off check after placement. The next full pass needs the bay's east channel widened before routing, and an iteration count chosen from the fall of violations per iteration, which these two attempts give only for the first two: 44,744 after the first, and about 24,000 half way through the second.

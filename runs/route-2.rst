Global route of cts-2, and a second detailed-route trial
========================================================

Global route of the frozen RTL's tree (cts-2) with the stage's hundred congestion rounds had not ended after 85 minutes. A diagnostic run of ten rounds, with congestion allowed, ended in 24 minutes at two threads with seven gcells one track over, all at the SRAM bay's east edge (x 156 to 180 um) among the firmware read-data nets:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        934614   461431      49.37%          2
   M6       1276573   424602      33.26%          5
   Total    7991193  2784161      34.84%          7
   Total wirelength: 1905471 um, 138,137 nets

The stage now stops after ten rounds and leaves such a handful to the detailed router.

Detailed routing of route-1's global-route database was started again with six threads and no filler in the database (145,467 instances). It reached the same figures as the first attempt, which had 208,000 fillers in: 50% of the first iteration after 50 minutes with 19,301 violations and 38.3 GB. The memory belongs to the router itself at this size, not to the fillers, so one detailed route runs at a time on this machine, with nothing large beside it. We stopped the trial to give the sixth placement's route the memory.

Not reached: a finished detailed route.

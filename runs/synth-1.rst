First full synthesis
====================

The whole block was synthesized with ``flow/synth.tcl`` (Yosys, LVT cells at the slow corner, area script) from the working tree after commit b9d08cf, with the staging edits of commit ff946ef partly in, once with ``PARSE_SLICES`` = 2 (``build/flow``) and once with 1 (``build/flow-slices1``).

.. list-table::
   :header-rows: 1

   * - PARSE_SLICES
     - mapped cells
     - cell area (um2)
   * - 2
     - 117,663
     - 15,200
   * - 1
     - 107,719
     - 14,100

The planned size is about 50,000 logic cells, so ``PARSE_SLICES`` is set to 1, the value nearer the plan. Both counts are about twice the plan. The two-slice netlist holds 22,132 DFFHQNx1 flops (6,450 um2), and ASAP7's flops have only an inverted output, which adds most of the 10,460 INVx1 cells. A generic-gate count per unit (Yosys ``synth -noabc`` with hierarchy kept, on the earlier tree between commits 89c46a3 and b09cc78, with the five-entry capsule stage) shows where the flops are:

.. list-table::
   :header-rows: 1

   * - unit
     - generic cells
     - plan estimate
   * - staging (four bank slices included)
     - 31,300
     - 10,000
   * - capsules
     - 17,300
     - 2,500
   * - ingress and context
     - 14,700
     - 8,000
   * - digests (two CRC32C engines)
     - 10,100
     - 12,000
   * - events
     - 7,800
     - 1,500
   * - pipe glue, parse slice, rotate and merge, tags
     - 14,200
     - 15,500

The large units hold state that the specification requires in flops: 64 staging line records and the 16-entry open-line table, the 1,217-bit DMA output register and the bank write buffers; 32 capsule slots with connection and page address and the 16-entry page queue; a 32-entry event queue. The capsule unit was rebuilt between the two counts to take the SQE from the pipe's register instead of a five-entry stage (15,655 to 9,580 mapped cells alone). The staging unit later grew by 1,052 flops when each bank's write buffer took a second entry for the held line read.

Not checked here: timing, which needs placement (*First placement*).

Third placement, first long-path fixes (incomplete)
===================================================

The third run synthesized the working tree between commits fba9eed and 2622a09, which held part of the long-path fixes of commit 2622a09, with one parse slice. Synthesis gave 120,393 cells (15,340 um2), 12,700 more than place-2: several fixes form a value for both outcomes of a late decision and pick one at the flop. The floorplan is 512 x 131 um.

Global placement finished after about 55 minutes with scan stitching and spare cells. At the start of timing repair in detailed placement the worst setup slack was:

.. code-block:: text

   Iter | ... |    WNS   |   StTNS    |   EnTNS    | Viol Endpts | Worst
     0* | ... | -417.783 |  -225152.3 | -1283490.9 |        6804 | u_pipe/context_header[29]/D

The worst endpoint is still the header save into the open context, 78 ps better than place-2 before repair (place-2 was -495.6 ps after repair). On this global placement the floorplan check passes, its damaged copy reports every planted fault, and ``signoff run --early`` passes lock, placement (taps), exceptions, constrained and sdc in both modes.

Timing repair had not finished when the run was stopped, so there is no detailed-placement figure. The header-save path needs a structural change (the save must move a stage later or the beat start must be known a stage earlier), not more repair.

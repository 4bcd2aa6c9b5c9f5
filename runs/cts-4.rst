Clock tree of place-8
=====================

The clock stage of the present flow (leaf move, scan reorder by leaf, subtree balancing, hold at the fast corner alone) ran on place-8 (RTL of 41162be, build/flow10) at four threads in 973 s. It moved 1,794 leaf buffers, left 4,236 chain links between leaves and removed 73 repair buffers that served only chain links.

.. code-block:: text

   balancing pass 3: latest sink 583.7 ps, 248 delay buffers added
   pass 1: 6963 endpoints under 10 ps, worst -262.8 ps
   pass 1: 8523 delay cells, 32 endpoints limited by setup
   pass 2: 290 endpoints under 10 ps, worst -13.4 ps
   after repair: 8 endpoints under 10 ps, worst 0.0 ps

Setup after the tree, read in a session of our own with propagated clocks and placement parasitics at the slow corner (3,001 failing endpoints), by group:

.. code-block:: text

   slack ps  endpoints  path group
   -259.0       1  scan_in[15] -> dma_data/SI          (scan port budget, changed since)
   -251.6       1  dma_data -> scan_out[15]             (same)
   -192.8       1  u_clocks/restart_left -> phase_div2
   -172.7       1  evt_ready -> event port clock gate enable
   -160.3     128  u_pipe/beat_start_lane -> u_pipe/beat_lane_type
   -153.4     256  u_pipe/beat_start_lane -> u_pipe/beat_parse_data
   -152.3     627  u_pipe/chunk_load -> u_ingress/slot_header
   -146.7     163  chunk_addr -> staging banks
   -141.0      14  staging reset -> u_staging/match
   -136.7     957  u_pipe/beat_start_lane -> u_ingress/slot_header

Most groups lose about 100 ps against placement, where the clocks were ideal: the stage adds the tree's skew and 8,800 hold delay cells and repairs no setup, which the flow leaves to global route. The scan port groups ran against the functional 470 ps budget, which the constraints no longer give (the ports now have a nominal 50 ps budget in functional mode). The divider restart and the event port's gate enable were not among the placed groups; their paths have not yet been read.

Not run: global and detailed routing of this tree, the clock report.

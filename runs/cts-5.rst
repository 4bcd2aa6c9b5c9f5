Clock tree of place-9, with setup repair after the tree
=======================================================

The clock stage ran on place-9 (build/flow13) at three threads with setup repair added after the tree, on placement parasitics and propagated clocks, ahead of the hold session. The tree itself and its balancing finished, and repair began:

.. code-block:: text

   Found 3172 endpoints with setup violations.
   Iter |  WNS (ps) |  StTNS (ns) |  Viol  | Worst
     0* |  -210.561 |     -30.0   |  3172  | u_pipe/u_ingress/u_stage1_gate/u_icg/ENA

It had not finished its first 3,000 moves after 90 minutes, while the same command on ideal clocks at placement finished 3,409 endpoints in about ten minutes, so we stopped it and took the step out of the stage again. Global route's repair on routed parasitics, also with propagated clocks, behaved the same way (route-5).

The tree costs place-9 about 200 ps, as it cost place-8 (cts-4). The worst endpoint is now the enable of the new stage-1 clock gate: a gate sits high in the tree, so its clock arrives a leaf's depth earlier than the registers that its enable logic starts from. The parse-copy gates and the event port gate are in the same position.

Not written: the tree database and its reports. Next: find what makes each move so slow with propagated clocks, and give the clock gates' enables the early clock they see, either in the RTL or by placing the gates near their registers.

The stage was then run again on place-9 without the setup step (1,062 s at six threads, beside a sign-off run). It moved 1,815 leaf buffers, left 4,509 chain links between leaves, and balanced all three clocks to a latest sink of 609.2 ps with 1,245 delay buffers. Hold at the fast corner alone went from -308.5 ps with 7,294 endpoints under 10 ps to none negative (35 under 10 ps) with 9,394 delay cells. Setup after the tree, before the hold session:

.. code-block:: text

   stage 4_1_tree
   core_clk   max   worst   -210.6 ps  u_ingress/candidate_conn[19] -> u_ingress/u_stage1_gate enable
   div2_clk   max   worst    117.2 ps  sweep_busy -> axil_rdata[0]
   div4_clk   max   worst     46.4 ps  bank 0 line_first[0] -> dma_be[118]
   setup_tns_ps -306342.3
   cells 140191
   logic_cells 122038
   utilization_pct 55.76

Probe of the slow repair
------------------------

A session of our own (one thread) loaded this tree, estimated placement parasitics and ran ``repair_timing -setup -max_iterations 40 -verbose``:

- With propagated clocks (-210.6 ps, 3,434 endpoints), ten moves took about eight minutes, against some 3,000 in ten minutes on ideal clocks at placement. The eleventh stopped with ODB-0373, a connection to the dont_touch net _000125_.
- With ideal clocks on the same tree (-193.5 ps), the first move, on phase_div2, stopped with ODB-0372 on the same net.

_000125_ is the output of the div2 divider flop (u_clocks/u_mux_div2/func_clk). The floorplan marks it dont_touch as a clock source, yet it also feeds the divider's next count and the phase logic, so data paths run through a clock net. That fits the slow moves and the two errors, but we have not yet shown that it causes the slowness. The next step is to give the divider's data fanout a flop of its own, so that no data path touches the divided clocks' source nets, and then time the probe again.

The global route of flow13 (this tree, at six threads) left 99 gcells over (M5 88, M4 5, M6 6, 2,072,216 um of wire), and its repair inserted 456 buffers for 310 slew and 13 capacitance violations. Its timing repair, on the worst tenth of 4,186 failing endpoints from -308.4 ps, had not finished a pass after 45 minutes, so we stopped it. The database saved before repair is kept in that folder. Commit abd1df2 then made the divider change above. It has not yet been placed, so the probe has not been timed on it.

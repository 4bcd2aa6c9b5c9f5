Global route of cts-6
=====================

Global route of cts-6's tree (build/flow of a work tree at 9adeeb1, ten threads) left 168 gcells over, against 20 in route-5. Setup read far worse than on placement parasitics:

.. code-block:: text

   Total          8101322       3078890           38.00%             7 /  4 / 168
   repair_design: 488 buffers in 281 nets (281 slew, 16 capacitance violations)
   repair_timing: 431 of 4313 endpoints, WNS -512.1 ps before, -499.4 ps after one pass
   worst endpoint u_pipe/u_ingress/u_hdr_ram0/u_ram/wd_in[26]
   hold repair: starts at -127.0 ps, axil_rdata[23]

The setup pass on the worst tenth of endpoints finished this time, in about two and a half hours, and gained 13 ps. The worst endpoints are header SRAM write-data pins, which were not among the worst after the tree (-53.5 ps at the clock-gate enable). We have not read these paths, so the cause (the SRAM pins' wires on global-route parasitics, or the routed clock to the header SRAMs) is open. With this miss and the overflow, detailed routing was not started. The stage was still in its hold repair when this record was written.

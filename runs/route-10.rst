Tenth route, run R from a clean folder
======================================

Run R (RTL of fab6eb6, tree of cts-10) went on from the clock stage in the same ``make handoff THREADS=10`` at commit b4f36ff. The global-route stage took 1,538 s: the first global route (5 min 43 s of routing), repair_design on its parasitics, and a second full global route.

.. code-block:: text

   Total          8089943       2821922           34.88%             2 /  1 / 13
   [INFO GRT-0018] Total wirelength: 1932832 um
   [INFO RSZ-0038] Inserted 216 buffers in 109 nets.

   stage 5_1_grt
   core_clk   max   worst   -167.0 ps  u_pipe/u_ingress/late_buffer[0]$_SDFF_PP0_/QN -> u_pipe/u_ingress/u_ctx_ram/u_ram/wd_in[92]
   core_clk   min   worst    -32.1 ps  toe_conn[2] -> u_pipe/u_ingress/candidate_conn[18]$_DFF_P_/D
   div4_clk   min   worst   -104.6 ps  u_staging/offer_host[15]$_DFFE_PP_/QN -> dma_addr[22]$_DFF_P_/D
   setup_tns_ps -195539.9
   setup_wns_ps -167.0
   cells 137915
   utilization_pct 56.31

After the second pass one gcell is one track over (route-9: 45), at (153.3, 98.6) um beside the header SRAMs, and the trunk nets kept their rule (route-9 lost it on the div2 root, GRT-0273).

The staging bank selects are gone from the failing paths. The failing endpoints grouped by start and end register, timed on the same database with placement parasitics (a session outside the flow, so the figures are lower than the stage's global-route ones), are led by the context SRAM's write data:

.. code-block:: text

   endpoints  worst (ps)  path group
        120     -13.4     u_pipe/u_ingress/stage1_conn[*] -> u_pipe/u_ingress/held_header[*]
        111     -23.6     u_pipe/u_ingress/slot_valid[*] -> u_pipe/u_ingress/held_header[*]
        101    -123.3     u_pipe/u_ingress/stage1_conn[*] -> u_pipe/u_ingress/u_ctx_ram/u_ram/wd_in[*]
         37     -21.3     u_pipe/beat_start_lane[*] -> u_pipe/u_ingress/held_offset[*]
         24     -33.9     u_pipe/u_ingress/open_select[*] -> u_pipe/stage3_primary_count[*]
         14     -66.9     u_pipe/stage3_valid -> u_pipe/u_ingress/u_ctx_ram/u_ram/wd_in[*]
         14     -56.3     sqe_valid -> page_head[*]
          9     -48.4     u_pipe/stage4_valid -> u_pipe/u_ingress/u_ctx_ram/u_ram/wd_in[*]
        702     (all)

The worst path is 42 ps better than route-9's at global route, but the total is about 4.6 times larger (-195.5 against -42.4 ns). The global-route parasitics read the ingress far worse than the placement estimate (702 endpoints and -123.3 ps there), as in route-9. Under the flow's rule this database would not go to detailed routing; it did, because a release database was needed within the session and the ECO stage's SLVT swap took route-9 from -215.1 to -49.1 ps.

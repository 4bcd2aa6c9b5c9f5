Eleventh clock tree, run S from a clean folder
==============================================

Run S is the whole flow of the RTL of 2939a59 (the write-back select copies and the stage-1 connection copy of the ingress) with the flow of 6c3ab53 (clock gate copies bounded in extent, hold delay placed upstream with new margins, a slew margin at global route), built from an empty folder (build/flow) by ``make handoff THREADS=10``. Route-10's folder was kept aside for comparison. Its first clock stage and global route showed a fault in the hold placement (below), and the run went on again from the clock stage with the flow of 4ec416e.

Synthesis and placement
-----------------------

Synthesis took 152 s and gave 16,070 um2 of cells (route-10's RTL: 16,061 um2). The kept copies are in the netlist: 14 ``late_buffer_copy`` flops (seven copies of two bits; the original flops merged into one of them) and 16 flops for the stage-1 connection and its copies (``stage1_conn`` and ``stage1_conn_copy``, eight each; synthesis merged one copy into the original). The floorplan took 27 s, global placement 1,721 s and detailed placement with repair 222 s:

.. code-block:: text

   stage 3_place
   core_clk   max   worst    -27.4 ps  u_pipe/u_ingress/open_select[4]$_DFF_P_/QN -> u_pipe/beat_valid$_SDFFE_PP0P_/D
   core_clk   min   worst     -9.7 ps  u_staging/g_bank[0].u_bank/held_data[81]$_DFF_P_/QN -> u_staging/g_bank[0].u_bank/u_ram/u_ram/wd_in[81]
   setup_tns_ps -239.7
   cells 127624
   logic_cells 113558
   utilization_pct 53.40

Cts-10 placed at -14.1 ps (TNS -0.19 ns) with the same worst start point, ``open_select[4]``.

First clock stage
-----------------

The clock gate copies are now halved until a part has at most 16 registers and a half-perimeter of at most 30 um. The stage took 1,224 s:

.. code-block:: text

   gates: 231 clock gates, 2186 copies added
   trunk: 25 nodes
   balancing pass 1: latest sinks 477.8 483.0 559.1 ps, targets 519.1 483.0 559.1 ps, 384 delay buffers added
   balancing pass 3: latest sinks 543.6 489.4 562.7 ps, targets 519.1 483.0 559.1 ps, 13 delay buffers added
   supply: 855 of 876 strong clock buffers span a strap pair after legalization
   repair_timing: WNS -198.1 ps before, -52.6 ps after (1,227 failing endpoints, 219 after; 2,237 resized, 2,200 of them to SLVT, 61 buffers)

   stage 4_1_tree
   core_clk   max   worst    -52.6 ps  u_pipe/stage3_primary_high[6]$_DFF_P_/QN -> u_pipe/u_digest/primary_data_held[17]$_DFF_P_/D
   setup_tns_ps -2822.5
   utilization_pct 56.67

On 4_cts.odb (the experiment script that measured cts-10's copies, a session outside the flow) 30 of 2,417 gates drive a net over 30 um, none over 31.3 um, against 609 of 1,329 over 30 um and up to 135 um in cts-10. The extra 1,088 gates cost 1.3 points of utilization before the hold cells.

The clock report with placement parasitics (``make clock-report CLOCK_DB=build/flow/4_cts.odb``) is later than cts-10's in every clock, and the spread of div2_clk grew:

.. code-block:: text

   clock        sinks      min     mean      max     skew  max limit skew limit  result
   core_clk     22295    450.5    476.8    506.8     56.3        350         80  FAIL insertion
   div2_clk       308    424.7    445.4    459.7     35.0        420         80  FAIL insertion
   div4_clk      1217    497.1    509.5    527.4     30.3        420         80  FAIL insertion

   core_clk -> div2_clk             141     -30.3      -5.2         80  ok
   div2_clk -> core_clk            1428       5.2      73.9         80  ok
   core_clk -> div4_clk            2621       8.1      61.6         80  ok
   div4_clk -> core_clk             237     -53.5     -16.9         80  ok

(cts-10: core_clk 448.0 to 492.4 ps, div2_clk 415.7 to 427.8 ps, div4_clk 478.5 to 512.7 ps, div2_clk to core_clk at most 58.5 ps.) Twice the gates are twice the sinks of the tree builder below the core taps, so its trees are a level deeper or more loaded, and the balancing raises the other clocks to the later core sinks.

Hold, first clock stage
-----------------------

Both sessions now put the delay upstream along the fast corner's shortest path where the endpoint's setup room does not allow it, at the input nearest the endpoint whose room does; failing output ports get delay in front of their buffer; the margin is 20 ps at register and SRAM inputs and 10 ps at scan inputs and ports; and the functional session writes the setup room of every cell input (305,717 of 334,700 have a functional path) for the shift session's search:

.. code-block:: text

   mode func
   pass 1: 6148 endpoints under the margin (20 ps, 10 ps at scan inputs), worst -56.8 ps
   pass 1: 8469 delay cells at 6148 pins, 41 endpoints served upstream, 0 endpoints limited by setup
   pass 2: 185 endpoints under the margin (20 ps, 10 ps at scan inputs), worst 0.0 ps
   after repair: 26 endpoints under the margin (20 ps, 10 ps at scan inputs), worst 0.0 ps
   mode shift
   pass 1: 1490 endpoints under the margin (20 ps, 10 ps at scan inputs), worst -29.7 ps
   pass 1: 2320 delay cells at 1490 pins, 103 endpoints served upstream, 0 endpoints limited by setup
   pass 2: 97 endpoints under the margin (20 ps, 10 ps at scan inputs), worst 0.0 ps
   after repair: 1 endpoints under the margin (20 ps, 10 ps at scan inputs), worst 0.0 ps
   scan_clk   min   worst     10.0 ps  u_events/entry_data[1107]$_DFF_P_/QN -> u_events/entry_data[639]$_DFF_P_/SI

Cts-10's shift session left 465 endpoints limited by setup, at -39.1 ps (the context SRAM's write data from ``fw_ctx_wdata``); none is left now. A first version of the margin (20 ps at every endpoint, tried on cts-10's 4_1_tree.odb outside the flow) asked for 24,440 delay cells in func, four fifths of them at scan inputs, and the repair after it stopped with RSZ-0060; scan inputs and ports keep 10 ps for that reason.

First global route
------------------

The global route of that tree (2,891 s: the first pass, repair_design with the new 25% slew margin, which inserted 574 buffers in 298 nets, and the second pass) read:

.. code-block:: text

   stage 5_1_grt
   core_clk   max   worst   -188.9 ps  u_pipe/stage3_valid$_SDFF_PP0_/QN -> u_pipe/u_ingress/u_ctx_ram/u_ram/wd_in[114]
   core_clk   min   worst    -29.8 ps  page_head[60]$_DFF_P_/QN -> u_pipe/read_residue[137]$_DFF_P_/SI
   setup_tns_ps -61390.8
   cells 143294

The total is less than a third of route-10's at the same stage (-195.5 ns), and the late_buffer and stage1_conn paths are gone from the report, but the four worst paths all end at the context SRAM's write data through two or three delay cells that the functional hold session put at the endpoint:

.. code-block:: text

     1   11.0  109.3   76.4 1197.3 v _132725_/Y (AO32x1_ASAP7_75t_L)
     1    2.6   23.3   66.6 1263.9 v _132726_/Y (OA21x2_ASAP7_75t_L)
     1    7.4   45.5   38.4 1302.3 v _132727_/Y (OA21x2_ASAP7_75t_L)
     1    1.0   31.5   94.5 1396.8 v hold_735/Y (HB4xp67_ASAP7_75t_L)
     1    0.7   27.7   82.2 1479.0 v hold_736/Y (HB4xp67_ASAP7_75t_L)
     1    5.6   77.2   60.3 1539.3 v hold_737/Y (HB1xp67_ASAP7_75t_L)
                57.9    0.8 1540.0 v u_pipe/u_ingress/u_ctx_ram/u_ram/wd_in[114] (fakeram_256x128)
                            1540.0   data arrival time
   ...
                            -188.9   slack (VIOLATED)

The session had planned about 70 ps at the fast corner for those cells (30 ps an HB4xp67), and counted their setup cost with the 1.84 ratio of the kit's slow to fast delays at equal slew; at the slow corner they took 236 ps, with the larger slews of that corner. Without them the path has +47 ps. On this database 127 of the context SRAM's 128 write-data pins are driven by a delay cell. The room is now counted at 3 ps of slow-corner setup for each ps of delay cell and with a guard of 40 ps, and the delay goes to the endpoint only when that room allows; otherwise to the input with the most room along the short path (4ec416e). The same functional session on cts-10's tree, outside the flow, then left 26 of the 128 pins with a delay cell and served 125 endpoints upstream, with every endpoint repaired in three passes. Detailed routing of this database was stopped after four minutes.

Second clock stage
------------------

The clock stage ran again on the same placement with the flow of 4ec416e, in 1,312 s. The tree part repeats the first exactly (the same balancing figures, and -52.6 ps after the setup repair); the hold sessions read:

.. code-block:: text

   mode func
   pass 1: 6148 endpoints under the margin (20 ps, 10 ps at scan inputs), worst -56.8 ps
   pass 1: 8469 delay cells at 6148 pins, 126 endpoints served upstream, 0 endpoints limited by setup
   pass 2: 200 endpoints under the margin (20 ps, 10 ps at scan inputs), worst 0.0 ps
   pass 3: 1 endpoints under the margin (20 ps, 10 ps at scan inputs), worst 0.0 ps
   after repair: 25 endpoints under the margin (20 ps, 10 ps at scan inputs), worst 0.0 ps
   mode shift
   pass 1: 1489 endpoints under the margin (20 ps, 10 ps at scan inputs), worst -29.7 ps
   pass 1: 2324 delay cells at 1489 pins, 147 endpoints served upstream, 0 endpoints limited by setup
   pass 2: 136 endpoints under the margin (20 ps, 10 ps at scan inputs), worst 0.0 ps
   pass 3: 0 endpoints under the margin (20 ps, 10 ps at scan inputs), worst 0.0 ps
   after repair: 0 endpoints under the margin (20 ps, 10 ps at scan inputs), worst 0.0 ps

After the functional session 31 of the context SRAM's 128 write-data pins are driven by a delay cell (127 in the first stage).

Second global route
-------------------

The global-route stage took 2,226 s. Its first pass ended with no overflow (route-10: two gcells), repair_design with the 25% slew margin inserted 535 buffers in 281 nets (route-10, with no margin: 216 in 109), and the second pass left three gcells one track over, beside the header and tag SRAMs (147.1, 16.5), (158.5, 94.1) and (157.3, 53.0) um:

.. code-block:: text

   stage 5_1_grt
   core_clk   max   worst   -128.8 ps  sweep_busy$_SDFF_PP1_/QN -> u_pipe/u_tag/u_tag_ram/u_ram/wd_in[119]
   core_clk   min   worst    -12.2 ps  page_head[60]$_DFF_P_/QN -> u_pipe/read_residue[137]$_DFF_P_/SI
   setup_tns_ps -46864.2
   setup_wns_ps -128.8
   cells 143314
   utilization_pct 58.10

Against route-10 at the same stage (-167.0 ps, TNS -195.5 ns) the worst path is 38 ps better and the total a quarter. The worst path still ends in three delay cells, now at the tag SRAM's write data: two from the functional session and one from the shift session, 335 ps at the slow corner, the first taking 157 ps from an input slew of 187 ps. The sweep flag reaches it through four buffers in series (sweep_busy drives the write-data clear of several SRAMs). Next worst is ``open_select[4]`` to the enable of two ingress save-gate copies (-123.9 ps). The hold figure is that of both corners in one session, which overstates the divided-clock crossings (route-10 notes). The database went to detailed routing at -128.8 ps, outside the rule of about 50 ps, because a routed database was needed within the session.

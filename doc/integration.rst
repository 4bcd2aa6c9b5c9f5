Vivianite-RXE integration notes
===============================

Vivianite-RXE (``rxe``) is a hard block of 521.64 x 133.65 um that sits in the channel between the TCP offload engine (TOE) on its south edge and the DMA engine on its north edge, with AXI4-Lite, capsules, events, test and resets on its west edge. It takes ``core_clk`` from the chip and makes ``div2_clk`` and ``div4_clk`` inside. What is seen at the ports is specified in *Vivianite-RXE interface*, and the structure in *Vivianite-RXE plan*.

The pins, clocks, timing models and spare cells below are those of route-16 (run X, RTL of a824a56, flow of 8c28141), read from its hand-off views, final database and final netlist. Route-16 is route-12's routed database taken through clock tree edits, the ECO stage's hold repair and SLVT swaps, two rounds of rerouting at the router's markers (route-14), flavour swaps of 73 cells of the same size for useful skew and hold (route-15), the sizing of 145 cells on setup paths with their nets routed again, flavour swaps of 21 more cells, and finish. The power and IR drop come from route-15's sign-off run (at c47cd23), since no whole sign-off run has been made on route-16, and the wire length per layer from the detailed router's last report. Some checks of the views were made on route-7's views (RTL of abd1df2) and are marked so below. The tests of the models ran on their own test database (RTL of 977d94a).

Views
-----

``make handoff`` builds every view from the final database into build/flow/handoff. The views that the top reads as text are also committed under views/, and the sign-off run checks that they equal the ones it finds built.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - file
     - where
     - contents
   * - ``rxe.gds``
     - build
     - the stream of the block (see GDS below)
   * - ``rxe.lef``
     - views, build
     - abstract: outline, pins with their layers, obstructions, supply pins
   * - ``rxe.v``
     - build
     - final netlist, without supply pins
   * - ``parasitics/SS.spef``, ``parasitics/FF.spef``
     - build
     - extracted parasitics for the slow and the fast corner
   * - ``rxe_func_SS.lib``, ``rxe_func_FF.lib``
     - views, build
     - timing models of the functional mode
   * - ``rxe_shift_SS.lib``, ``rxe_shift_FF.lib``
     - views, build
     - timing models of scan shift
   * - ``rxe_func.sdc``, ``rxe_shift.sdc``
     - views, build
     - the block's constraints of each mode, standing alone
   * - ``rxe_clock_report.txt``
     - views, build
     - insertion delay and skew of every clock at SS and FF

The kit has one extraction model, so the two SPEF files hold the same parasitics. On route-15 they equalled the ones that its sign-off run extracted, apart from the date line; route-16's have not been compared with a sign-off extraction.

Pins
----

Every signal pin lies on the outline, 0.2 um deep, on a routing track with one free track between two pins of a layer. Within a group the pins alternate between the two layers of their edge, starting on the lower one. The positions below are pin centres along the edge, from the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - edge
     - layers (pins)
     - pins
     - order along the edge
   * - south
     - M5 (137), M7 (138)
     - 275
     - TOE control from x = 182.3 to 189.3 um (``toe_valid``, ``toe_ready``, ``toe_conn[0]`` to ``[7]``, ``toe_bytes[0]`` to ``[5]``), then ``toe_data[0]`` to ``toe_data[255]`` in byte-lane order from 190.6 to 518.9 um. ``div_sync`` (M5, 259.0 um), ``core_clk`` (M7, 260.0 um) and ``scan_clk`` (M7, 261.0 um) stand among the data bits of lane 6.
   * - north
     - M5 (610), M7 (609)
     - 1,219
     - bytes 0 to 31 from x = 190.6 to 271.8 um, bytes 32 to 63 from 273.0 to 350.1 um, then ``dma_valid``, ``dma_ready``, ``phase_div4`` and ``dma_addr[0]`` to ``[63]`` from 350.8 to 358.7 um, bytes 64 to 95 from 359.4 to 436.5 um and bytes 96 to 127 from 437.8 to 518.9 um. Byte i is ``dma_data[8i]`` to ``dma_data[8i+7]`` followed by ``dma_be[i]``, each quarter above its staging bank.
   * - west
     - M4 (148), M6 (145)
     - 293
     - from y = 1.2 um upwards: ``test_mode``, ``scan_en``, ``core_rst_n``, ``div2_rst_n``, ``div4_rst_n``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]`` (to 11.8 um); AXI4-Lite in the order AW, W, B, AR, R (12.1 to 45.4 um) and ``phase_div2`` (45.7 um); events (46.0 to 65.2 um); capsules (65.5 to 87.3 um). The capsule SRAM fills the edge above.
   * - top
     - M7 (48)
     - 2
     - ``VDD`` and ``VSS`` (see Power)

The TOE and DMA groups follow the order of those engines' own pins, so their wires can run straight across the abutment.

Clocks
------

``core_clk`` and ``scan_clk`` enter on M7 at the middle of the south edge, beside the centre of the sinks. The tree root is there, and the divider flops of ``div2_clk`` and ``div4_clk`` hang on it next to the entry. The divided trees start at their clock muxes. In scan shift all three trees run from ``scan_clk``.

Insertion delay is counted from the block's clock pin to the register and SRAM clock pins, taken midway between early and late arrival. The figures are route-16's, from the clock report that ``make handoff`` wrote from its final database with the hand-off SPEF (views/rxe_clock_report.txt). The mean is taken over the sinks of each clock.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest (ps)
     - mean (ps)
     - latest (ps)
     - skew (ps)
   * - ``core_clk``
     - SS
     - 415.2
     - 446.5
     - 494.9
     - 79.7
   * - ``div2_clk``
     - SS
     - 411.3
     - 420.9
     - 434.0
     - 22.7
   * - ``div4_clk``
     - SS
     - 451.3
     - 484.8
     - 517.2
     - 65.9
   * - ``core_clk``
     - FF
     - 282.2
     - 307.7
     - 352.2
     - 70.1
   * - ``div2_clk``
     - FF
     - 281.7
     - 292.8
     - 309.8
     - 28.0
   * - ``div4_clk``
     - FF
     - 315.3
     - 344.2
     - 374.2
     - 59.0
   * - ``scan_clk``
     - SS
     - 401.9
     - 470.2
     - 533.1
     - 131.1
   * - ``scan_clk``
     - FF
     - 291.9
     - 322.4
     - 372.5
     - 80.5

The targets are 350 ps for ``core_clk``, 420 ps for the divided clocks and 80 ps of skew. In route-16 ``core_clk``, ``div2_clk`` and ``div4_clk`` keep their skew within 80 ps at both corners, ``core_clk`` by 0.3 ps at SS. ``scan_clk`` is over it by 51.1 ps at SS and 0.5 ps at FF. In shift the divided trees take ``scan_clk`` at their clock muxes, without the divider flop that leads to them in func. A chain of buffers in front of each divided mux's scan input makes up for it, sized at the fast corner. The div4 tree still leads the core sinks (the earliest ``scan_clk`` sink is the byte enable register ``dma_be[93]`` at SS and the div4 reset register ``div4_rst`` at FF), and the latest ``scan_clk`` sink is the AXI4-Lite register ``u_axil/aw_address[11]`` on the div2 tree at both corners. The latest ``core_clk`` sink is the header register ``held_header[1056]`` at SS, below a leaf that was made slower for useful skew, and ``sqe_data[437]``, behind the SQE register's clock gate, at FF. Every clock misses its insertion delay at SS: ``core_clk`` by 144.9 ps, ``div2_clk`` by 14.0 ps and ``div4_clk`` by 97.2 ps. Every crossing is within 80 ps at both corners. The largest is ``core_clk`` to ``div4_clk`` at FF (73.4 ps, from ``line_first[4]`` of staging bank 0 to ``dma_be[44]``). The insertion_delay and scan_clk_skew entries of signoff/pending cover these misses.

The 12 SRAM clock pins are among the sinks, and their arrivals rest on the SRAMs' typical-only Liberty views, so they are estimates. None of them is the earliest or the latest sink of a clock in the table.

The top must balance its own registers that meet the block's ports against these arrivals, and not against the clock pin:

- The block's ``core_clk`` pin is a sink with about 446 ps of insertion at SS and 308 ps at FF. The TOE, capsule and event registers at the top should see their clock edge about that much after the block's pin does, so the top delivers ``core_clk`` to the block early. The hold arcs of the TOE inputs (224 to 348 ps at SS) show what is needed otherwise: with the clock reaching the TOE's registers and the block's pin together, every input would need that much data delay.
- The DMA engine's ``div4_clk`` registers should be balanced to the block's ``div4_clk`` sinks (mean 485 ps at SS and 344 ps at FF from the ``core_clk`` pin), and the firmware's ``div2_clk`` registers to its ``div2_clk`` sinks (421 ps at SS, 293 ps at FF).
- The Liberty clock-tree arcs of ``core_clk`` span 36 to 499 ps at SS and 19 to 363 ps at FF, from the earliest clock pin, next to the root, to the latest register. Their minimum is no port register, so they are no balancing target.

``div_sync`` and the phases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``div_sync`` is registered at the pin on ``core_clk``. Both divided clocks rise together five core edges after the edge at which that register captures 1, and a divider that is already in phase is not disturbed. The top must time the pulse so that the block's divided clocks rise on the same core edges as those of the neighbours that divide ``core_clk`` themselves. It must pulse ``div_sync`` at least once after power-up, because the dividers have no reset.

``phase_div2`` (west edge) and ``phase_div4`` (north edge, among the DMA control pins) are ``core_clk`` outputs that are 1 in the core cycle ending on a rising edge of ``div2_clk`` and ``div4_clk``. A neighbour on ``core_clk`` uses them to sample the AXI4-Lite and DMA ports on the right edge.

Resets
------

``core_rst_n``, ``div2_rst_n`` and ``div4_rst_n`` are active low and asynchronous at the pins. Each enters its own synchronizer, so the top needs no synchronizer of its own, but the domain's clock must run for a reset to take effect: assertion and release both act on clock edges of the domain, with the counts that *Vivianite-RXE interface* gives in section Resets. At power-up all three are asserted together, with ``div_sync`` pulsed while or after they are. The block bounds the wire from each reset pin to its synchronizer to one core period.

A reset of one domain alone does this at the ports:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - at the ports
   * - ``core_rst_n``
     - ``toe_ready`` is 0 during the reset and during the sweep of the context and tag entries after it, which STATUS bit 0 shows. A capsule or event already on its port is finished when the port accepts it, and the port then stays idle until the reset ends. Up to two lines closed before the reset can still be written on the DMA port after it, each once. Window accesses wait until the sweep ends, AXI4-Lite register accesses are served at once unless a window access waits ahead of them, and a PAGE_HI write answers SLVERR.
   * - ``div2_rst_n``
     - The AXI4-Lite transaction in flight is abandoned and gets no response. ``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid`` and ``axil_rvalid`` are 0 during the reset. The other ports go on.
   * - ``div4_rst_n``
     - ``dma_valid`` is 0 during the reset, and the line that was waiting is sent again after it. While the port is held, staging fills and ``toe_ready`` falls.

An access in the first cycle after a reset ends is served normally. In scan shift the tester holds the three resets inactive.

Power
-----

The block's supply pins are its M7 straps: 24 pairs of ``VDD`` and ``VSS``, each 0.544 um wide, 0.16 um apart within a pair, on a 21.6 um pitch, running north to south from y = 2.15 to 131.50 um. Below them the grid has M5 and M6 straps on a 5.4 um pitch, M1 and M2 rails, and M5 straps on a 2.7 um pitch over the SRAMs. The top feeds the block from M8 straps that cross every M7 strap, with V7 vias at each crossing.

The block is signed off against a static drop of 3% per rail at its own pins. Route-15's sign-off run, with the supplies ideal at all 24 strap pins of each net, 0.7 V and 109.6 mW of the bench workload at TT, gives:

.. list-table::
   :header-rows: 1

   * - rail
     - drop (mV)
     - drop
     - limit
     - worst at
   * - ``VDD``
     - 7.6
     - 1.09% (estimate)
     - 3%
     - clkbuf_leaf_3_clknet_trunk_5 (319.5, 87.8 um)
   * - ``VSS``
     - 12.3
     - 1.75% (estimate)
     - 3%
     - wire29558 (335.5, 65.9 um)

Both figures are estimates, because the SRAMs' power (57.3 mW of the total) is only what their typical-only Liberty views and the specification's figure for each SRAM state. Of the total, 33.2 mW is clock power and 2.2 mW leakage at TT. The block takes 3% of the chip's static budget on each rail, of which route-15 uses 1.09% on VDD and 1.75% on VSS. The drop of the chip's grid down to the M7 straps adds to the block's, so the chip keeps it within the rest of its budget.

Routing over the block
----------------------

Inside the block signals route on M2 to M7 (route-16's detailed router: 243 mm of M2, 431 mm of M3, 436 mm of M4, 227 mm of M5, 266 mm of M6, 46 mm of M7), and M1 carries only cell pins and rails. The abstract therefore blocks M1 to M7 from x = 0 to 519.48 um over the full height, and the top routes over the block on M8 and M9 only. The strip from x = 519.48 um to the east edge holds no shape of the block and is left open in the abstract. The block asks for no placement keep-out around it. Its pins are reached only from outside the outline, so the top keeps routing room on M4 to M7 in front of each pin group, or abuts an engine whose pins face them.

Timing models
-------------

Each Liberty file is written by write_timing_model in a session with one corner and one mode, from the final database, the extracted parasitics and the hand-off SDC of that mode. The same session then adds the arcs that the tool leaves out (see Ports on the divided clocks below). The top uses the models as follows:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - mode
     - setup
     - hold
     - clock of the arcs
   * - func
     - ``rxe_func_SS.lib``
     - ``rxe_func_FF.lib``
     - ``core_clk``
   * - shift
     - ``rxe_shift_SS.lib``
     - ``rxe_shift_FF.lib``
     - ``scan_clk``

The arcs run from the block's clock pin and include its clock tree, so the top must time the block with propagated clocks. With ideal clocks OpenSTA takes the clock-tree arcs out of the checks again (the minimum from setup, the maximum into hold), as a small test of a two-flop model showed. The worst arcs of the ``core_clk`` interfaces in route-16's functional models are given below. Clock-to-output is read at 5.76 fF, the largest value at SS and the smallest at FF, where the output arcs hold the earliest arrival. The SS table of ``toe_ready`` starts at 11.52 fF, which is below the 13.13 fF of its port net, so its value there stands for every smaller load.

.. list-table::
   :header-rows: 1

   * - ports
     - arc
     - SS (ps)
     - FF (ps)
   * - TOE inputs, ``div_sync``
     - setup
     - -144.7
     - -151.6
   * - TOE inputs, ``div_sync``
     - hold
     - 347.5
     - 241.3
   * - ``cap_ready``, ``evt_ready``
     - setup, hold
     - -86.5, 266.4
     - -88.9, 203.3
   * - ``toe_ready``
     - clock to output
     - 712.4
     - 421.8
   * - capsule and event outputs
     - clock to output
     - 705.2
     - 340.8
   * - ``phase_div2``, ``phase_div4``
     - clock to output
     - 771.8
     - 408.2

The models have these further limits, which the top must allow for:

- The arcs carry no derate and no clock uncertainty. In the same small test, write_timing_model wrote the same model with and without a derate of 0.5 and 1.5, and with and without uncertainty. The block's 5% OCV is therefore not in the arcs. On the block's own clock tree that is 22 ps at SS (5% of the 446 ps mean), which the top keeps as margin, and the top applies its own uncertainty.
- The SS models serve setup only and the FF models hold only, because each output arc holds one arrival (see below).
- A load that the top sets on an output changes nothing while it is below the capacitance of the block's own port net, and above it the load replaces that net, wire resistance included. Above the port net's capacitance the model therefore leaves out the block's own wire to the pin, which makes setup at the top optimistic by that wire's delay. On route-14's final database at FF this is 14.00 ps on ``toe_ready``, whose port net route-16 keeps (13.13 fF of wire, read again on route-16's final database), whose driver sees 17.13 fF (13.13 fF of it wire) for every load up to 11.52 fF, and the load alone with no wire delay at 23.04 fF. Where write_timing_model's load sweep crosses that point, the clock-to-output delay falls as the load rises (209 tables at SS and 391 at FF in route-16's functional models, counting a fall of more than 0.01 ps).
- In scan shift the models hold ``scan_en`` at 1 at the scan flops and not at the port, because OpenSTA passes no clock edge through a clock gate whose test enable is held at 1. The shift models therefore time every chain and every output, and ``scan_en`` has arcs to the clock gates.
- ``test_mode``, ``evt_data[3]`` and ``dma_addr[6:0]`` (constant) and ``axil_awaddr[1:0]`` and ``axil_araddr[1:0]`` (unread) have no arcs in any model. In func neither have ``scan_en`` and ``scan_clk``, and in shift neither has ``core_clk``.

Ports on the divided clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

write_timing_model relates an arc only to a clock that is defined on a port. ``div2_clk`` and ``div4_clk`` are generated inside the block on their clock muxes, so the tool writes no arc for a port whose registers run on them. ``make handoff`` adds these arcs in the same session once the tool has written the model, and relates them to ``core_clk``:

- An output gets a ``rising_edge`` arc. Its tables give the arrival and the transition at seven loads from 2.88 to 184.32 fF, counted from the ``core_clk`` edge at the pin through the divider flop, the clock mux, the divided tree and the port register.
- An input gets ``setup_rising`` and ``hold_rising`` arcs with its margins at the divided registers, counted from the same edge. ``div2_rst_n`` and ``div4_rst_n`` get the setup arc alone, which is the recovery margin at their synchronizers, as write_timing_model gives ``core_rst_n``.

The values are reckoned as write_timing_model reckons its own, without derate, uncertainty or port delay and with the hand-off driving cell on the inputs. Applied to the ``core_clk`` ports of the test database below, with the latest arrival for the outputs, the same reckoning gave the tool's own values within 0.002 ps at SS and at FF, for the 155 outputs at every load, the 288 inputs and ``core_rst_n``.

write_timing_model puts the latest arrival of an output into both models. That hides hold misses at the top wherever an output's earliest arrival is less, and on the divided clocks it is several picoseconds less even on the small block below. An output therefore takes its latest arrival in the SS model and its earliest in the FF model, and in the FF models the arcs of the ``core_clk`` outputs (``scan_clk`` in shift) are written again in the same way. On the test database, which has no clock tree, the tool's own arc of ``toe_ready`` read hold at FF 984.0 ps better than flat timing, and the arc written again 0.7 ps worse. The price is setup at FF, which the FF models read better than flat timing by the same spread, 999.2 ps through ``dma_valid`` on that database.

In the functional models these ports now have arcs from ``core_clk``:

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - clock
     - core_clk cycles
     - inputs
     - outputs
   * - ``div2_clk``
     - 2
     - AXI4-Lite (69, all but ``axil_awaddr[1:0]`` and ``axil_araddr[1:0]``), ``div2_rst_n``, ``scan_in[14]``
     - AXI4-Lite (41), ``scan_out[14]``
   * - ``div4_clk``
     - 4
     - ``dma_ready``, ``div4_rst_n``, ``scan_in[15]``
     - ``dma_data``, ``dma_be``, ``dma_valid`` and ``dma_addr[63:7]`` (1,210), ``scan_out[15]``

The scan ports follow the stitching, which puts chain 14 on ``div2_clk`` and chain 15 on ``div4_clk``. The log of each functional model lists the groups on its ``divided arcs`` lines. ``make handoff`` stops when a port with a timed path has no arc in a model, in either mode.

The functional models committed under views/ are route-16's, written by ``make views``, and equal the ones that ``make handoff`` built. ``rxe_func_SS.lib`` and ``rxe_func_FF.lib`` have arcs related to ``core_clk`` on every ``dma_`` and ``axil_`` port of the table above: setup and hold on ``dma_ready`` and on the 69 AXI4-Lite inputs, and ``rising_edge`` on the 1,210 DMA outputs and the 41 AXI4-Lite outputs. The log of each of route-16's four models reports 1,771 timed ports, every one with arcs. Its ``divided arcs`` lines give 113 ports on ``div2_clk`` and 1,214 on ``div4_clk``, and the FF models write again 155 outputs in func and 1,408 in shift.

What the top must do
~~~~~~~~~~~~~~~~~~~~

An arc from ``core_clk`` stands for every ``core_clk`` edge, but the block launches and captures on these ports only at the edges on which their divided clock rises. The top therefore gives every path through them a multicycle of the clock's ratio in ``core_clk`` cycles, and moves hold back to the edge that launched the data. For an instance ``u_rxe``:

.. code-block:: tcl

   set rxe u_rxe
   foreach {ratio ports} {2 {axil_* div2_rst_n scan_in[14] scan_out[14]}
                          4 {dma_* div4_rst_n scan_in[15] scan_out[15]}} {
     set pins [get_pins -quiet [lmap port $ports {string cat $rxe/ $port}]]
     set inputs [get_pins -quiet $pins -filter "direction == input"]
     set outputs [get_pins -quiet $pins -filter "direction == output"]
     set_multicycle_path -setup $ratio -end -to $inputs
     set_multicycle_path -hold [expr {$ratio - 1}] -end -to $inputs
     set_multicycle_path -setup $ratio -start -through $outputs
     set_multicycle_path -hold [expr {$ratio - 1}] -start -through $outputs
   }

- The inputs are named with ``-to`` and the outputs with ``-through``, because OpenSTA merges two multicycle paths that differ only in ``-start`` and ``-end`` and keeps the choice of the first. With ``-through`` for both, the outputs of the small test took four periods of the top's ``div4_clk`` (capture at 15,058.8 ps).
- OpenSTA warns that the four unread address pins are no endpoints (Warning 1551). They have no arcs, so nothing is lost.
- The multicycles are sound only while the top's registers on these ports change and sample on the ``core_clk`` edges on which the block's divided clocks rise. That holds for a ``div2_clk`` or ``div4_clk`` of the top kept in phase by ``div_sync``, and for ``core_clk`` registers enabled by ``phase_div2`` or ``phase_div4``.
- Without the multicycles, setup through these ports is checked in one ``core_clk`` period, which is pessimistic, and hold is unchanged.

What was tried
~~~~~~~~~~~~~~

Before writing the arcs ourselves, we looked for a form of the constraints in which write_timing_model writes them, and for a model that names the divided clocks:

- write_timing_model on the test database with the divided clocks defined with ``-master_clock core_clk``, with ``-edges {1 3 5}`` and ``{1 5 9}``, and on the divider flops' outputs. The same 1,344 pins had no arcs each time. Defined on the ``core_clk`` port with ``-add``, the divided clocks reach no divided register, every ``core_clk`` arc came out three times and the clock-tree arcs of ``core_clk`` were lost. On a block of eight cells with ``div4_clk`` alone, a generated clock on the port register's clock pin gave no arc either, ``-combinational`` is refused with ``-divide_by 4`` (Error 382), and a ``-combinational`` clock with the divider output as its source had not finished after 29 minutes, when it was stopped.
- A Liberty ``generated_clock`` group in the cell of that eight-cell block (``master_pin : core_clk``, ``divided_by : 4``) on an internal pin, with arcs related to that pin whose values were taken from report_checks. OpenSTA reads the group without a message and makes no clock of it, so a top with three buffers in front of the block's pin found no path through the ports. A generated clock that the top declares on the internal pin has no source path (Warning 1062) and ideal latency, so the top's tree in front of the block's pin is lost, and hold through ``dma_ready`` read +35.98 ps where flat timing gave -11.97 ps. A zero-delay arc from ``core_clk`` to the internal pin keeps the latency, and then the slacks equal those of the same arcs related to ``core_clk``, with setup three core periods later. That model still needs a clock that the top declares on a pin known only to this model, and nothing through the ports is timed when the clock is left out.
- Two ``rising_edge`` arcs from ``core_clk`` on one output of the small block below, one with the latest and one with the earliest arrival. OpenSTA took the same arc for both checks, so each model keeps one arc an output.

We chose the arcs from ``core_clk``. They are of the kinds that write_timing_model itself writes, on ports only, and a top that leaves out the multicycles errs on the safe side.

Tests of the models
~~~~~~~~~~~~~~~~~~~

``make model-check`` times a small top (``rxe_top`` in tests/cases/divided_arcs) with three buffers in front of the block's clock pin, a divider of its own, and a register on ``toe_ready``, ``toe_valid``, ``axil_rvalid``, ``axil_arvalid``, ``dma_valid``, ``dma_data[0]``, ``dma_ready``, ``div4_rst_n``, ``scan_out[15]`` and ``scan_in[15]``. It is timed once with the functional models and the multicycles above, and once flat with ``rxe.v``, the SPEF of each corner and the block's generated clocks. Setup comes from SS and hold from FF, and the check fails when a slack differs from flat timing by more than 10 ps. ``make model-check-small`` does the same for a block of 14 cells in the same folder, with a two-flop divider, the two clock muxes, the hand-off driving cell on its inputs and one register at the ports on each clock, whose models it writes through the same hand-off script. ``make model-check-bad`` and ``make model-check-small-bad`` leave out the multicycles and must fail. The small pair needs no database and runs in ``make ci``, the others in ``make signoff``.

The test database is the RTL of 977d94a placed globally without the timing and routability drives (``make place-global PLACE_DRIVEN=0``), with no clock tree and timed without parasitics, since only the structure of the arcs was in question. Its clock latency is about 12 ns at SS, so only the differences between the model and flat timing mean anything there. The differences, model less flat, were:

.. list-table::
   :header-rows: 1

   * - pins
     - setup at SS (ps)
     - hold at FF (ps)
   * - small block, ``core_clk`` (``toe_ready``, ``toe_valid``)
     - +4.02, -1.98
     - -0.66, +1.96
   * - small block, ``div2_clk`` (``axil_awready``, ``axil_awvalid``)
     - +3.41, -3.95
     - -0.66, +2.15
   * - small block, ``div4_clk`` (``dma_valid``, ``dma_ready``)
     - +3.38, -3.96
     - -0.66, +2.15
   * - test database, ``core_clk`` (``toe_ready``, ``toe_valid``)
     - +3.08, -1.35
     - -0.70, +0.75
   * - test database, ``div2_clk`` (``axil_rvalid``, ``axil_arvalid``)
     - +3.09, -4.62
     - -0.69, +2.09
   * - test database, ``div4_clk`` outputs (``dma_valid``, ``dma_data[0]``, ``scan_out[15]``)
     - +3.08
     - -0.69
   * - test database, ``div4_clk`` inputs (``dma_ready``, ``div4_rst_n``, ``scan_in[15]``)
     - -4.62, -4.62, -1.40
     - +2.09, no hold check, +1.02

Every output reads setup 3 to 4 ps better than flat timing, the tool's own arcs as much as the added ones. The arcs count from an ideal edge at the clock pin, and the top's buffers give that edge a slope. With the small block's clock pin on the top's port instead, the difference fell to 0.00 ps on ``toe_ready`` and 0.54 ps on the divided outputs. Without the multicycles, ``make model-check-bad`` failed on the test database with setup through the eight divided pins one or three core periods worse than flat timing, and hold unchanged, and ``make model-check-small-bad`` failed on the four divided pins of the small block.

The hand-off SDCs are the block's mode constraints with the shared file read in. Each difference carries its reason in the file:

- The clock ports have no driving cell, because write_timing_model would add its delay to every arc, and the top drives them from its own tree.
- Port delays count from the clock edge at the pin, not from the mean arrival at the port registers.
- The clocks are always propagated.
- In shift, ``scan_en`` is held at the scan flops.

Spare cells
-----------

The block holds 143 groups of spare cells for metal-only changes, 1,144 gates in all (about 0.8% of the 144,574 cells other than fill, tap and decap cells). The counts are route-16's, read from the instance names ``spare_N_`` in its final netlist, and the groups' places from its final DEF: 44 groups in the bay top and 99 in the datapath. Each group has one NAND2x1, NOR2x1, INVx2, BUFx4, AOI21x1, OAI21x1, XOR2x1 and AND2x2 (LVT) with their inputs tied low by a TIELOx1 of its own, and is dont_touch. The groups lie on a grid over two areas: the bay top (x = 30 to 190 um, y = 88 to 129 um) and the datapath (x = 192 to 517 um, y = 4 to 50 um). There are no spare flops, because a dont_touch flop stops the tree builder.

GDS
---

``rxe.gds`` is streamed from the final database with the kit's standard cells merged in. It has a pin shape (datatype 251) and a text label (datatype 2) on M4 to M7 for every port, and on M7 for ``VDD`` and ``VSS``.

The kit's SRAMs (fakeram) have abstracts and timing views but no layout. Each of the 12 SRAMs is therefore a reference by name to a cell of its master (``fakeram_256x128`` seven times, ``fakeram7_64x256`` four times, ``fakeram_256x64`` once), at its place and orientation. The stream does not define those three cells. The wires and vias that reach the SRAM pins on M4 and the M5 supply straps over the SRAMs are in ``rxe``'s own cell. A chip stream must supply those cells or accept them undefined, and a DRC or LVS of the chip sees no SRAM content in them, as the block's own DRC and LVS saw none.

Checks of the views
-------------------

On route-7's views:

- The LEF was read in OpenROAD after the kit's technology LEF: a BLOCK of 521.64 x 133.65 um with 1,787 signal pins (M4 148, M5 747, M6 145, M7 747), 24 ``VDD`` and 24 ``VSS`` shapes on M7, and obstructions on M1 to M7. A top that instantiates ``rxe`` linked against it and ``rxe_func_SS.lib``.
- Each Liberty file was read in OpenSTA under a top that instantiates ``rxe``, with its clock at the top propagated. Paths from ``toe_valid``, ``evt_ready`` and ``scan_in[0]`` and to ``toe_ready``, ``evt_valid`` and ``scan_out[0]`` were timed in both modes, and from ``dma_ready`` and to ``dma_valid`` in shift only. With no port delay at the top, the hold slack of ``toe_valid`` was -536.2 ps at SS and -342.4 ps at FF in the functional models, which is the block's insertion delay showing.
- ``make handoff-arcs-bad`` plants five gaps in the functional SS model and passes only when the arc check names each of them. On the test database of Tests of the models above it stopped with "5 timed ports without arcs: axil_rdata[7], axil_wvalid, div4_rst_n, dma_valid, scan_in[15]" and wrote no view.
- ``signoff run --only rebuilt`` found the eight committed views equal to the built ones, and a second build of ``rxe_func_FF.lib`` came out byte-equal to the first.
- The netlist, the DEF behind the stream and the SPEF came out equal to those of the flow's finishing stage.

On route-16's views only the following was done, by reading and comparing the files, and in two OpenROAD sessions on the final database:

- The eight files under views/ are byte-equal to the ones that ``make handoff`` wrote into build/flow/handoff.
- ``rxe.lef`` and both hand-off SDCs are byte-equal to route-15's, route-14's, route-12's and route-7's, so the outline, pins, layers and obstructions above are unchanged.
- ``rxe.v`` and ``rxe.def`` are byte-equal to the finishing stage's netlist and DEF. ``SS.spef`` equals the finishing stage's extraction apart from its date line, and ``FF.spef`` equals ``SS.spef``. ``rxe.gds`` equals the finishing stage's stream record for record, apart from the dates in its library header and its 189 structure headers.
- The records of ``rxe.gds`` were read for the SRAM references (seven ``fakeram_256x128``, four ``fakeram7_64x256`` and one ``fakeram_256x64`` in the top structure), the pin shapes and the labels given under GDS (148, 747, 145 and 749 labels on M4 to M7).
- The four Liberty files were read by a short script for the ports without arcs, the divided arcs, the clock-tree arcs, the worst ``core_clk`` interface arcs and the clock-to-output tables given under Timing models. The same script, run on route-15's committed models, gave route-15's figures again. Against route-15's models every table moved by 1 ps or less except the clock tree's latest path (up to 15.3 ps at SS), the SS hold arc of ``evt_ready`` (12.3 ps, since a register behind it lies below a leaf made slower), the setup arc of ``scan_en`` in shift (up to 4.0 ps), the clock to output of ``axil_rdata[28]`` (up to 2.4 ps) and the arcs of ``dma_ready`` (up to 2.0 ps).
- The clock report, the hand-off logs and the ``spare_N_`` instances of the final netlist (143 groups, 1,144 gates besides their ties) were read for Clocks, Ports on the divided clocks and Spare cells. Their places in route-16's DEF are line for line those in route-15's and route-14's, where the groups' places were read. The cell count was taken from the final database (``make slvt-share``).
- The port net of ``toe_ready`` under Timing models and the dont_touch of the 1,287 spare instances were read in the two OpenROAD sessions on route-16's final database.

No sign-off run has made its rebuilt check on route-16's views; route-15's whole run found route-15's eight views equal to the ones built from its final database.

Not checked: a chip-level DRC or LVS with the stream, the reading of route-16's Liberty files under a top, power at the top, and the models against flat timing on a routed database (``make model-check`` has run on the test database only, and covers the ten pins of its top).

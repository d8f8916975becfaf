Flageolet-PCC integration notes
===============================

Flageolet-PCC is delivered to the chip as one hard block, ``pcc_top``, placed once. The shipped database is that of release 1.5: both levels laid out anew by one ``make signoff`` in a fresh clone of commit 8620681, whose top sign-off failed only its crossings check, and the top's sign-off run again on the same build at 3e15552 after a crossing entry for ``rst_n`` in ``shift`` was added (``runs/release_1_5.rst``). Both levels read SIGNOFF PASS, and ``make signoff SIGNOFF_FLAGS=--release`` ran on the same build at 093d10b. Every figure below comes from that build unless it names another.

The block already contains its four clusters (``pcc_cluster``, placed as ``u_cluster0`` to ``u_cluster3``) and its two parameter-store SRAMs, so the chip sees a single abstract, a single timing model per corner and a single layout. The cluster views are delivered beside the top's for the top's own netlist and for checks that descend into the block. The ports, registers and protocols are given in the interface document and the clocking and reset rules in the specification. This document gives what the chip needs to place, power, route, clock, constrain and test the block.

Outline and pins
----------------

The block is a rectangle of 362.016 x 248.400 um (1.46:1, class ``BLOCK``), with its origin at the lower left corner. It is designed to be placed unrotated (R0): the host interfaces face west toward the fabric, and the through bus enters on the north edge and leaves on the south edge. The plain channel between the north and south clusters is 11.88 um in both columns (``make check-floorplan-top``).

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 24 18

   * - ports
     - edge
     - layer
     - pin centres along the edge
     - pins
   * - ``s_axi_*``, ``apb_*``, ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``irq``, ``scan_*``, ``test_mode``
     - west
     - M4
     - y = 94.24 to 154.14 um
     - 476
   * - ``cam_in_data[263:0]``, ``cam_in_valid``
     - north
     - M5 (152), M7 (113)
     - x = 149.92 to 164.41 um
     - 265
   * - ``cam_out_data[263:0]``, ``cam_out_valid``
     - south
     - M5 (200), M7 (65)
     - x = 149.92 to 169.02 um
     - 265
   * - ``VDD``, ``VSS``
     - over the block
     - M9
     - full height, see below
     - 57 and 58 shapes

The west pins are centred on the die's horizontal centre line (124.20 um), level with the channel between the west clusters through which their wires run to the spine. The through-bus pins lie inside the spine, above and below the two through-bus stages. Pins stand at least two routing tracks apart. Their order was chosen by the pin placer to shorten the wires inside the block, so the bits of a bus are not in index order along the edge (the abstract gives every position). The chip must route to the pins where they are and must not move them, because the port budgets below were met with these positions.

Power and bumps
---------------

The block takes its supply from bumps over it on M9. The top carries 1.6 um M8 and M9 straps that alternate VSS and VDD every 3.125 um, a period that divides the 50 um bump pitch, joined through M7 to the clusters' M6 supply pins and down to the rails. The abstract offers these M9 straps as the ``VDD`` and ``VSS`` pins (57 VDD and 58 VSS straps, each running the height of the block). The routed database and the DEF have no supply terminals. The hand-off script makes the pins from the straps, so they appear only in the abstract and the physical netlist.

The IR check assumes bumps on a 50 um grid centred on the die (181.008, 124.200 um), VDD and VSS in a checkerboard with VDD on the centre bump, each with a 16 um pad: 35 bumps, fed through the 68 VDD and 72 VSS crossings of a net's own M8 and M9 straps that lie wholly under its pads (``flow/pcc_top/bumps.tcl``). The chip's bump map must place a bump of the same net on each of these sites. Another pattern voids the IR figures below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - source
   * - static drop at full load, top
     - 1.077% (VDD), 1.104% (VSS)
     - sign-off ``ir``, ``make power-loads``
   * - static drop at full load, cluster
     - 0.252% (VDD), 0.161% (VSS)
     - sign-off ``ir``, ``make power-loads``
   * - drop through both levels at 1.25 times the workload power
     - 1.661% (VDD), 1.581% (VSS), specification limit 3%
     - ``make power-loads``
   * - power at full load, TT
     - 118.27 mW for the top with its four clusters, 26.11 mW per cluster
     - sign-off ``power``

The drop and power figures use the SRAM's single typical timing and power model at every corner, and the specified SRAM access power added to it, so they are estimates.

Blockages
---------

The abstract obstructs M1 to M9 and the threshold-voltage layers over the whole outline, so the chip routes nothing across the block and places nothing inside it. The only signal layers open to the chip at the pins are M4 on the west edge and M5 and M7 on the north and south edges. The soft placement blockages inside the top (the 10 um west margin and the west channel) concern the block's own placement only.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 46

   * - clock
     - ``func``
     - ``shift``
     - insertion delay from the pin, rising edge (hand-off views)
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - SS 222.0 to 732.7 ps, TT 167.1 to 523.7 ps, FF 134.3 to 403.4 ps
   * - ``pclk``
     - 10 ns
     - 10 ns
     - SS 265.7 to 317.1 ps, TT 197.0 to 232.9 ps, FF 156.3 to 184.0 ps

``clk`` and ``pclk`` are asynchronous to each other. ``clk`` feeds one tree inside the block from a root near the die centre to the four cluster clock pins and the top's own registers. The earliest sinks in the table are the clusters' clock pins, behind which each cluster adds 299.8 to 389.8 ps at SS (213.8 to 279.5 ps at TT, 163.4 to 215.8 ps at FF) of its own, so the spread in the table is not skew between launching and capturing registers. The figures have no driver on the clock pins. The project's clock check (``make check-clock``) reads a latency of at most 802.5 ps at SS and 434.8 ps at FF on the top's final database and its extraction, and every one of the top's 4,169 and the cluster's 3,093 clock pins within 60 ps at TT (worst 49.80 ps at ``clkbuf_leaf_13_clk/A`` and 47.24 ps at ``clkbuf_leaf_2_clk/A``). The timing models carry the insertion delay as their clock-tree arcs, and their setup, hold and clock-to-output arcs count from the ``clk`` and ``pclk`` pins. The chip balances its tree at these pins with the models.

The port budgets count from the arrival of the clock at the register of the block nearest the mean arrival of the top's own registers, which the hand-off SDC names with ``-reference_pin`` in ``func``: ``u_fanout.buffer[1][56]`` for ``clk`` and ``u_apb_regs.apb_prdata[30]`` for ``pclk``. That register is found on the extracted parasitics, as the flow's ECO rounds and sign-off find it, so the hand-off SDC reads the same worst slack as sign-off. The repair and final stages read the SDC before the parasitics and take the register on estimates, so they read less slack on the same database (``runs/release_1_2.rst``).

Port-register skew of ``clk`` at sign-off:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - TT
     - FF
   * - largest distance of a port register from the mean (limit 62.5 ps)
     - 57.9 ps
     - 42.9 ps
     - 33.8 ps

The earliest port register at every corner is ``u_axi_slave.next_data[93]``. By the project's report (``make port-skew``) the 1,064 port registers stand +50.1 / -52.6 ps about a mean of 722.5 ps at SS, the latest ``u_axi_slave.s_axi_rdata[36]``; the report reads its own mean on the final database, so its figures differ from sign-off's.

Timing budgets
--------------

The budgets below are the time outside the block, each side, as input and output delays of the hand-off SDC. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output carries 4 fF. The limits are 250 ps of transition and a fanout of 32. On-chip variation is 5% on cells and nets and 10% on the SRAMs. The uncertainty is 35 ps for setup and 8 ps for hold.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - ports
     - clock
     - ``func`` in and out
     - ``shift`` in and out
     - note
   * - ``s_axi_*``, ``irq``
     - ``clk``
     - 560 ps
     - 560 ps
     -
   * - ``cam_in_*``, ``cam_out_*``
     - ``clk``
     - 650 ps
     - 650 ps
     -
   * - ``apb_*``, ``presetn``
     - ``pclk``
     - 4.5 ns
     - 4.5 ns
     -
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 750 ps
     - 6 ns
     - 60% of the period
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - 6 ns
     - 6 ns
     - 60% of the period
   * - ``scan_en``
     - ``clk``
     - none, held at 0
     - 6 ns in
     - 60% of the period; setup a 10 ns bound from the pin that includes the 6 ns, no hold check in the APB domain
   * - ``test_mode``
     - none
     - none, held at 0
     - none, held at 1
     - static
   * - ``rst_n``
     - ``clk``
     - 560 ps in, at most 1.25 ns inside
     - 560 ps in, at most 4 ns inside
     - maximum delay from the pin, no hold check

Crossings between ``clk`` and ``pclk`` inside the block are bounded at 1.25 ns with clock latency ignored and have no hold check, because each one ends in a two-flop synchronizer or is qualified by one.

Both test controls are held at 0 in ``func`` and have no budget there. ``test_mode`` is held at 1 in ``shift`` and is static: the chip sets it before the first shift clock and keeps it until the last capture. ``scan_en`` is not held in ``shift``. Its input delay is given against ``clk``, and it is timed from the pin to the ``SE`` pin of every scan flop and the test enable of every clock gate, with the functional paths timed at the shift rate beside it. Its setup is a bound of 10 ns from the pin, the 6 ns outside included and clock latency ignored, because its 70 pins in the APB domain (the 68 flops of chain 8 and two clock gates) would otherwise fall under the crossings' bound of 1.25 ns. Hold is checked against ``clk`` at the core-domain pins, and the APB domain's have none. This assumes that the tester gives ``clk`` and ``pclk`` their shift edges together and moves ``scan_en`` only between them.

The timing models are written in ``func``. In ``shift`` the chip times the block with the netlist, the SPEF and the ``shift`` SDC.

Margins on the worst paths:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - margin
     - source
   * - setup at SS, ``func``
     - +5.2 ps (``u_axi_slave.burst_write`` to ``u_axi_slave.w_strb[5]``)
     - sign-off, hand-off read-back
   * - hold at FF, ``func``
     - +5.4 ps (``u_param_store.double_count[10]`` to the ``SI`` of ``u_core_regs.ctl_waiting_previous[3]``)
     - sign-off, hand-off read-back
   * - output setup at SS, ``func``
     - +54.1 ps (to ``scan_out[7]``); every other output has more
     - sign-off
   * - setup at SS and hold at FF, ``shift``
     - +1,013.7 ps, +5.4 ps
     - sign-off, hand-off read-back
   * - flat timing across both levels, ``func`` setup at SS and hold at FF
     - +5.3 ps, +5.4 ps
     - ``make check-flat``
   * - flat timing across both levels, ``shift`` setup at SS and hold at FF
     - +1,013.7 ps, +5.4 ps
     - ``make check-flat``
   * - the cluster alone, ``func`` setup at SS and hold at FF
     - +29.2 ps, +14.5 ps
     - sign-off of ``pcc_cluster``

``scan_en`` margins in ``shift``, from its pin to every scan flop's ``SE`` and every clock gate's test enable (``make scan-enable`` at each level, ``make check-flat`` through both):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - level
     - setup at SS, scan flops / gates
     - hold at FF, scan flops / gates
     - pins
   * - cluster
     - +3,189.1 ps / +3,107.0 ps
     - +17.0 ps / +103.7 ps
     - 2,447 flops, 61 gates, all with hold
   * - top, its own flops and gates
     - +2,347.5 ps / +2,445.2 ps
     - +95.2 ps / +177.1 ps
     - 3,132 flops, 77 gates; hold on 3,064 and 75
   * - flat, both levels
     - +1,969.4 ps / +2,023.5 ps
     - +95.3 ps / +177.1 ps
     - 12,920 flops, 321 gates; hold on 12,852 and 319

The pins without a hold check are the 70 in the APB domain.

Resets
------

``rst_n`` is the core-domain reset and also the AXI interface reset. It asserts asynchronously at a two-flop synchronizer, is released on ``clk``, and is registered once more for each cluster. The chip must hold ``rst_n`` low for at least three ``clk`` cycles, the shortest core reset that the bench applies. ``presetn`` is the APB-domain reset, synchronous to ``pclk``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - reset
     - effect
   * - ``rst_n`` alone
     - Empties the clusters, the AXI slave, the store's pipeline and the fan-out, clears every owner flag and counter, and leaves the memories' contents as they were. AXI ready outputs, ``bvalid``, ``rvalid`` and ``cam_out_valid`` are 0 while it lasts, and bursts in flight are abandoned without a response. ``cam_out_valid`` stays 0 for two cycles after it. APB accesses to core-domain registers end with ``apb_pslverr``, including one waiting when the reset reaches the APB domain (within three ``pclk`` edges), while the APB-domain registers still answer. The first AXI address handshake after it is accepted normally.
   * - ``presetn`` alone
     - Resets the APB domain and leaves the core running. A request that the core has already seen rising is performed. After it the APB side starts a core access only once it sees the acknowledge low.
   * - both
     - The power-on reset. After ``rst_n`` rises the core side takes a new APB request only once it has seen the request low.

``test_mode`` bypasses the reset synchronizers, so during scan the tester drives ``rst_n`` directly.

Interrupt
---------

``irq`` is registered on ``clk`` and equals ``|(IRQ_STATUS & IRQ_ENABLE)``. ``IRQ_STATUS[3]`` and ``[4]`` are set when the done or waiting bit of any cluster rises, with their enables ``IRQ_ENABLE[4:3]``, so that software can sleep through a scoring run instead of polling ``CLUSTER_STATUS``; release 1.2 reads bits 4:3 of both registers as 0. The interface document (Interrupts) gives the cycles from a rise or a clear to ``irq``.

Scan
----

Full scan uses mux-D flops. The block has nine chains. ``make check-scan`` flushed them through the final netlist with the cluster's: 9 chains, 12,920 scan flops, the longest 1,607, with none of the 30 SRAMs enabled or changed. The split of each chain into cluster and top segments comes from the floorplan and scan check at each level (``make check-floorplan-top``, ``make check-floorplan-cluster``), which names each segment's ends. ``make scan-segments`` traces the same split through the hand-off netlists, and was not run on this build.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - chain
     - clock
     - path and length
   * - ``scan_in[k]`` to ``scan_out[k]``, k = 0 to 7
     - ``clk``
     - one top flop beside ``u_cluster0``'s scan input, chain k of ``u_cluster0``, ``u_cluster1``, ``u_cluster2``, ``u_cluster3`` (306 flops each, 305 for k = 7), then a top segment of 382 flops, in all 1,607 flops for k = 0 to 6 and 1,603 for k = 7
   * - ``scan_in[8]`` to ``scan_out[8]``
     - ``pclk``
     - the APB domain, 68 flops

During scan both clocks run at 10 ns, ``test_mode`` is 1 and the reset synchronizers are bypassed. While ``scan_en`` is 1 the chains shift, every clock gate passes its clock and every SRAM chip enable is held low. The ``shift`` constraints time capture at the same rate, with ``scan_en`` at 0 for the capture edge. ``test_mode`` and ``scan_en`` must be 0 in functional use. The three asynchronous synchronizer flops, the per-cluster reset register and the SRAM wrappers' reset flops stay off the chains.

Through bus
-----------

The camera-to-display bus crosses the block from north to south in exactly two ``clk`` cycles. Stage 1 stands near the north edge behind ``cam_in_*`` and stage 2 near the south edge in front of ``cam_out_*``, and the bus between them runs down the spine. Each data stage loads only when its valid bit is 1, so ``cam_out_data`` holds the last valid word while ``cam_out_valid`` is 0, and is unknown until the first valid word has passed. The chip has 650 ps on each side (see the budgets).

Views
-----

``make handoff`` writes every view of both levels from the final databases and then reads each one back. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - view
     - file (LEVEL is ``pcc_top`` or ``pcc_cluster``)
     - written by
   * - layout with fill cells
     - ``build/handoff/LEVEL/LEVEL.gds``
     - copied from the flow's GDS, the top's containing the cluster's
   * - abstract
     - ``build/handoff/LEVEL/LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - timing models
     - ``build/handoff/LEVEL/LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``write_timing_model``, one corner a session, ``func``, extracted parasitics
   * - netlist, logic only
     - ``build/handoff/LEVEL/LEVEL.v``
     - ``write_verilog`` without fill and tap cells
   * - netlist for LVS
     - ``build/handoff/LEVEL/LEVEL.phys.v``
     - ``write_verilog -include_pwr_gnd`` with fill and tap cells
   * - parasitics
     - ``build/handoff/LEVEL/LEVEL.spef``
     - the flow's extraction (one RC corner)
   * - constraints
     - ``build/handoff/LEVEL/LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``write_sdc`` after reading the mode's constraints on the final database

The kit's extraction rules hold one RC corner, so one SPEF serves every timing corner. The written SDC has every port budget resolved to its reference register and no longer needs the sign-off tool's helper that the project's constraints source. The read-back passes for the GDS, the logic netlist and the LVS netlist at both levels, with the margins given under the timing budgets; with each mode's written SDC no endpoint is unconstrained.

Limitations
-----------

- Hold at FF is +5.4 ps at the top and in flat timing, and setup at SS +5.2 ps, so a chip that times the block flat inherits small margins.
- The SRAMs are the kit's abstract macros. Their cells are empty in the GDS, their single Liberty view is typical and is used at every corner with a 10% derate, so every timing and power figure through them is an estimate. Their Liberty has no supply pins, and linking the LVS netlist reports the SRAMs' ``VDD`` and ``VSS`` connections as unknown ports.
- DRC at sign-off judged 185 of the top's 925 windows and left 313,757 markers unjudged in 18 rules that stock blocks of the kit also break; it found no judged violation. The kit has no LVS deck: sign-off traced the GDS's metal and vias to the cells' pins and extracted no device.
- The supply pins of the top exist only in the abstract and the LVS netlist, as described under power. The timing models have no ``pg_pin`` groups. The cluster's lists ``VDD`` and ``VSS`` as plain inputs without arcs, and the top's has no supply pins.
- The timing models are written in ``func`` only, where ``scan_en`` is held at 0, so the cluster's view carries no check at its ``scan_en`` and ``scan_in`` pins. The top's own timing checks ``scan_en`` at the top's flops and gates only, the cluster's checks it from the cluster pin with 6 ns outside, and only flat timing follows it through both levels. The 70 ``scan_en`` pins in the APB domain have no hold check, which assumes that the tester gives ``clk`` and ``pclk`` their shift edges together.
- In ``shift`` the crossings check takes ``rst_n`` to 327 core-domain registers, through the bypassed synchronizers, on the reason given in the sign-off configuration alone, and does not verify its structure.
- The kit has no metal fill rules, so the GDS holds fill cells but no metal fill.

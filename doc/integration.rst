Flageolet-PCC integration notes
===============================

Flageolet-PCC is delivered to the chip as one hard block, ``pcc_top``, placed once. The block already contains its four clusters (``pcc_cluster``, placed as ``u_cluster0`` to ``u_cluster3``) and its two parameter-store SRAMs, so the chip sees a single abstract, a single timing model per corner and a single layout. The cluster views are delivered beside the top's for the top's own netlist and for checks that descend into the block. The ports, registers and protocols are given in the interface document and the clocking and reset rules in the specification. This document gives what the chip needs to place, power, route, clock, constrain and test the block.

Every figure in this document comes from the release build of commit b695225, release 1.2 (``runs/release_1_2.rst``), one ``make signoff`` in a clean clone: figures marked "hand-off" from ``make handoff`` on its final databases (``runs/handoff.rst``), sign-off figures from ``signoff run`` on it, and flow figures from its final stage and the project's own checks. The one exception is named under Scan.

Outline and pins
----------------

The block is a rectangle of 362.016 x 248.940 um (1.45:1, class ``BLOCK``), with its origin at the lower left corner. It is designed to be placed unrotated (R0): the host interfaces face west toward the fabric, and the through bus enters on the north edge and leaves on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 24 18

   * - ports
     - edge
     - layer
     - span along the edge
     - pins
   * - ``s_axi_*``, ``apb_*``, ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``irq``, ``scan_*``, ``test_mode``
     - west
     - M4
     - y = 94.51 to 154.44 um
     - 476
   * - ``cam_in_data[263:0]``, ``cam_in_valid``
     - north
     - M5 (152), M7 (113)
     - x = 149.90 to 164.42 um
     - 265
   * - ``cam_out_data[263:0]``, ``cam_out_valid``
     - south
     - M5 (200), M7 (65)
     - x = 149.90 to 169.03 um
     - 265
   * - ``VDD``, ``VSS``
     - over the block
     - M9
     - full height, see below
     - 57 and 58 shapes

The west pins are centred on the die's horizontal centre line (124.47 um), level with the channel between the west clusters through which their wires run to the spine. The through-bus pins lie inside the spine, above and below the two through-bus stages. Pins stand at least two routing tracks apart. Their order was chosen by the pin placer to shorten the wires inside the block, so the bits of a bus are not in index order along the edge (the abstract gives every position). The chip must route to the pins where they are and must not move them, because the port budgets below were met with these positions.

Power and bumps
---------------

The block takes its supply from bumps over it on M9. The top carries 1.6 um M8 and M9 straps that alternate VSS and VDD every 3.125 um, a period that divides the 50 um bump pitch, joined through M7 to the clusters' M6 supply pins and down to the rails. The abstract offers these M9 straps as the ``VDD`` and ``VSS`` pins (57 VDD and 58 VSS straps, each running the height of the block). The routed database and the DEF have no supply terminals. The hand-off script makes the pins from the straps, so they appear only in the abstract and the physical netlist.

The IR check assumed bumps on a 50 um grid centred on the die (181.008, 124.470 um), VDD and VSS in a checkerboard with VDD on the centre bump, each with a 16 um pad: 35 bumps, fed through the 68 VDD and 72 VSS crossings of a net's own M8 and M9 straps that lie wholly under its pads. The chip's bump map must place a bump of the same net on each of these sites. Another pattern voids the IR figures below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - source
   * - static drop at full load, top
     - 1.08% (VDD), 1.09% (VSS)
     - sign-off ``ir``
   * - static drop at full load, cluster
     - 0.202% (VDD), 0.219% (VSS)
     - sign-off ``ir``
   * - drop through both levels
     - about 1.3% (specification limit 3% at 1.25 times the workload power)
     - sum of the two
   * - power at full load, TT
     - 118.5 mW for the block, 26.2 mW per cluster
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
     - insertion delay from the pin, rising edge (hand-off)
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - SS 238.4 to 810.2 ps, TT 182.5 to 585.7 ps, FF 149.4 to 457.7 ps
   * - ``pclk``
     - 10 ns
     - 10 ns
     - SS 237.7 to 278.1 ps, TT 179.2 to 209.2 ps, FF 144.1 to 167.9 ps

``clk`` and ``pclk`` are asynchronous to each other. ``clk`` feeds one tree inside the block from a root near the die centre to the four cluster clock pins and the top's own registers. The earliest sinks in the table are the clusters' clock pins, behind which each cluster adds 247.7 to 381.5 ps at SS (182.3 to 273.5 ps at TT, 143.2 to 209.9 ps at FF) of its own, so the spread in the table is not skew between launching and capturing registers. The figures have no driver on the clock pins. The project's clock check (``make check-clock``) read 256.6 to 831.1 ps at SS and at most 465.7 ps at FF on the final database and its extraction. The timing models carry the insertion delay as their clock-tree arcs, and their setup, hold and clock-to-output arcs count from the ``clk`` and ``pclk`` pins. The chip balances its tree at these pins with the models.

The port budgets count from the arrival of the clock at the register of the block nearest the mean arrival of the top's own registers, which the hand-off SDC names with ``-reference_pin`` in ``func`` (``u_thru_pipe.stage1_valid`` for ``clk`` and ``u_apb_regs.apb_prdata[8]`` for ``pclk``). That register is found on the extracted parasitics, as the flow's ECO rounds and sign-off find it, so the hand-off SDC and sign-off both read +8.0 ps at SS and +8.5 ps of hold at FF on the worst paths. The flow's repair and final stages read the SDC before the parasitics, take the register on estimates, and read +5.7 ps on the same database. At sign-off the port registers of ``clk`` stood at most 46.7 ps from their mean arrival at SS (31.1 ps at TT, 22.3 ps at FF), within the specification's 62.5 ps; the latest are the AXI address registers at +21.4 ps and the earliest the AXI next-beat registers at -20.2 ps by the project's report (``make port-skew``).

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
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - ``clk``
     - 750 ps
     - 6 ns
     - 60% of the period
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - 6 ns
     - 6 ns
     - 60% of the period
   * - ``rst_n``
     - ``clk``
     - 560 ps in, at most 1.25 ns inside
     - 560 ps in, at most 4 ns inside
     - maximum delay from the pin, no hold check

Crossings between ``clk`` and ``pclk`` inside the block are bounded at 1.25 ns with clock latency ignored and have no hold check, because each one ends in a two-flop synchronizer or is qualified by one. ``scan_en`` is held at 0 in ``func`` and ``scan_en`` and ``test_mode`` at 1 in ``shift``.

The timing models are written in ``func``. In ``shift`` the chip times the block with the netlist, the SPEF and the ``shift`` SDC.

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

Scan
----

Full scan uses mux-D flops. The block has nine chains. On the release build the chains were flushed through the final netlists of both levels (``make check-scan``): 9 chains, 12,534 scan flops, 1,559 flops on chains 0 to 6, 1,553 on chain 7 and 68 on chain 8, with none of the 30 SRAMs enabled or changed. Those totals are the ones below. The split of each chain into cluster and top segments was traced through the hand-off netlists (``make scan-segments``, which also names the first and last flop of each segment) of a later ``make signoff`` at b695225, whose hand-off read-back gave exactly this build's figures. Its sums equal this build's totals.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - chain
     - clock
     - path and length
   * - ``scan_in[k]`` to ``scan_out[k]``, k = 0 to 7
     - ``clk``
     - one top flop beside ``u_cluster0``'s scan input, chain k of ``u_cluster0``, ``u_cluster1``, ``u_cluster2``, ``u_cluster3`` (306 flops each, 305 for k = 7), then a top segment of 334 flops (332 for k = 7); 1,559 flops for k = 0 to 6 and 1,553 for k = 7
   * - ``scan_in[8]`` to ``scan_out[8]``
     - ``pclk``
     - the APB domain, 68 flops

In ``shift`` both clocks run at 10 ns, ``scan_en`` and ``test_mode`` are 1, every clock gate passes its clock, the reset synchronizers are bypassed and every SRAM chip enable is held low. ``test_mode`` must be 0 and ``scan_en`` 0 in functional use. The three asynchronous synchronizer flops, the per-cluster reset register and the SRAM wrappers' reset flops stay off the chains.

Through bus
-----------

The camera-to-display bus crosses the block from north to south in exactly two ``clk`` cycles. Stage 1 stands near the north edge behind ``cam_in_*`` and stage 2 near the south edge in front of ``cam_out_*``, and the bus between them runs down the spine. Each data stage loads only when its valid bit is 1, so ``cam_out_data`` holds the last valid word while ``cam_out_valid`` is 0, and is unknown until the first valid word has passed. The chip has 650 ps on each side (see the budgets).

Views
-----

``make handoff`` writes every view from the final databases and then reads each one back. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - view
     - file (LEVEL is ``pcc_top`` or ``pcc_cluster``)
     - written by
   * - layout with fill cells
     - ``build/handoff/LEVEL/LEVEL.gds``
     - copied from the flow's GDS; the top's contains the cluster's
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

The kit's extraction rules hold one RC corner, so one SPEF serves every timing corner. The written SDC has every port budget resolved to its reference register and no longer needs the sign-off tool's helper that the project's constraints source.

The ECO'd top (release 1.3)
---------------------------

Release 1.3 is the release 1.2 top with the completion interrupts (``IRQ_STATUS[4:3]``, ``IRQ_ENABLE[4:3]``) added as an ECO on its routed database (``make eco-irq``, ``runs/eco_irq.rst``). Ports, pins, outline, the cluster and every placed cell of release 1.2 stay; the figures in this section come from the ECO's build on the rebuild of release 1.2 in ``runs/eco_irq.rst``, and the views are written by ``make eco-irq-handoff`` into ``build/eco_irq/handoff/pcc_top``, timed on the released cluster's views. The rest of these notes holds for both releases.

- The hand-off read-back passes on both netlists. In ``func`` the read-back gives setup +5.2 ps at SS and hold +5.6 ps at FF (release 1.2: +8.0 ps and +8.5 ps), TT +159.4 ps and +8.3 ps. In ``shift`` it gives setup +1,071.3 ps at SS and hold +25.4 ps at FF.
- Scan: 9 chains of 12,546 flops, flushed through the ECO's netlist. The 12 new flops sit in the top segment of chain 5, ahead of ``u_core_regs.irq_status[1]``, so chain 5 has 1,571 flops and its top segment 346 (traced with ``make scan-segments`` on the ECO's hand-off netlists); every other segment is as in the chain table below.
- Sign-off: setup +5.2 ps at SS and hold +5.6 ps at FF, register clock-pin slew 58.0 ps at TT (``irq_enable[4:0]`` behind the new gate), port-register skew 47.0 ps at SS; flat timing +1.6 ps setup and +2.7 ps hold.
- Clocks: the new flops hang on a leaf buffer of their own beside ``clkbuf_3_0__f_clk_regs``, and the new clock gate on that buffer's parent net. No port register moves to another leaf.

Limitations
-----------

Both levels sign off on the release build of commit b695225 (``runs/release_1_2.rst``), and nothing is pending.

Further limits of the views:

- Flat timing across both levels (``make check-flat``) passes: setup +8.0 ps at SS and hold +8.5 ps at FF in ``func``. The top's own hold at FF is the same +8.5 ps, a small margin for a chip that times the block flat. The scan flush passes on all 9 chains.
- The SRAMs are the kit's abstract macros. Their cells are empty in the GDS, their single Liberty view is typical and is used at every corner with a 10% derate, so every timing and power figure through them is an estimate. Their Liberty has no supply pins, and linking the LVS netlist reports the SRAMs' ``VDD`` and ``VSS`` connections as unknown ports (14 warnings in the cluster, 4 at the top).
- DRC at sign-off judged 185 of 925 windows of the top and left 316,214 markers in 17 rules that stock blocks of the kit also break unjudged.
- The supply pins of the top exist only in the abstract and the LVS netlist, as described under power. The timing models have no ``pg_pin`` groups: the cluster's lists ``VDD`` and ``VSS`` as plain inputs without arcs, and the top's has no supply pins.
- The timing models are written in ``func`` only. On the netlists with the ``shift`` SDC the read-back finds 4,361 endpoints of the top and 4,159 of the cluster without a timing check. Of these, 2,645 at the top and 2,361 in the cluster are scan-flop ``SI`` pins, whose setup and hold checks the kit's Liberty conditions on ``D`` and ``SE``. Their clocks were traced on the release build's final databases (``make shift-untimed``, ``runs/handoff.rst``): 2,581 of the top's and 2,320 of the cluster's sit behind a clock gate whose test enable the ``shift`` SDC holds at 1, and OpenSTA passes no rising edge through an ICG whose ``SE`` is held at 1, so an OpenSTA session leaves those flops untimed in ``shift``; sign-off's ``shift`` runs time them. The other 64 at the top (50 whose clock path is more than 20 cells deep and was not followed to its end, 14 on ungated clocks) and 41 in the cluster (on ungated clocks) are not traced. The shift timing of the chains is therefore shown by sign-off's ``shift`` runs, not by these views.
- Four clock gates of the top's AXI slave (``_15144_``, ``_15145_``, ``_15168_``, ``_15171_``), which the tree step moved earlier onto the net of a delay buffer 50 to 58 um away, read 66.7 to 68.2 ps of slew at their clock pins at TT (read on the final SPEF in a session of the project's own). Sign-off's clock-pin slew limit of 60 ps counts registers' pins, which read at most 28.8 ps.
- The kit has no metal fill rules, so the GDS holds fill cells but no metal fill.

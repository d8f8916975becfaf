Release 1.2 builds
==================

Release build of b695225
------------------------

Release 1.2 is the build of commit ``b695225`` made by one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone under ``/var/cache``, with an empty build folder, an empty ``HOME``, no specification folder beside the clone and 8 threads, on a machine with nothing else running until the cluster's release run started during the top's ECO. Nothing was done by hand to its inputs between the command and its exit, and the clone stayed at ``b695225``. It ran from 11:21:38 to 15:28:29 (4 h 6 min 51 s) and ``make`` exited with status 0: ``pcc_cluster`` and ``pcc_top`` both read SIGNOFF PASS, every own check passed on the final databases, and the three power loads were built and judged. The same command at the same commit had run once before on another machine, which was replaced before its records landed; that run gave the same figure at every stage listed below (its make took 4 h 19 min on a busier machine), and this record names only the second run.

Beside the build, after the stage each needed: the cluster's release run (from 14:20, during the top's ECO), the top's release run (from 15:15, once the top's sign-off had written the clone's ``runs/signoff.csv``), and ``make port-skew handoff shift-untimed`` and ``make shift-untimed LEVEL=pcc_cluster`` in the clone from 15:16 (``make -n`` listed no flow stage first).

Wall time
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - cluster, synthesis to routed views and GDS
     - 42 min (11:21 to 12:03), of which routing 34 min
   * - cluster sign-off, beside the top's floorplan
     - 7 min (12:03 to 12:10)
   * - top, synthesis (beside the cluster)
     - under 1 min
   * - top, floorplan, grid, scan and placement
     - 3 min (12:03 to 12:06)
   * - top, tree
     - 2 min (12:06 to 12:08)
   * - top, global route
     - 5 min (12:08 to 12:13)
   * - top, detailed route
     - 51 min (12:13 to 13:04)
   * - top, extraction and ECO rounds
     - 1 h 52 min (13:04 to 14:55): extraction 1 min; round 1 39 min; round 2 44 min, its first attempt stopped 11 min in on ``u_param_store.rdata[56]`` ``SE`` (a pin without access point), which the list then kept; round 3 28 min, in its first attempt
   * - top, repair, final and GDS
     - 1.5 min (14:55 to 14:57)
   * - top sign-off
     - 15 min (14:57 to 15:12)
   * - own checks and the three power loads at both levels
     - 17 min (15:12 to 15:28)

On the build of 36de8eb (below) the ECO took 2 h 41 min: its pin list restarted in each round and gained one pin an attempt, so round 3 stopped twice and routed every net again. With the list kept over the rounds (commit ``b695225``), round 3 here ran in its first attempt.

Top figures by stage
~~~~~~~~~~~~~~~~~~~~

Slack at SS in ``func`` as the flow reads it; hold at FF. From ``make.log`` of the clone and the stage logs.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold
     - other
   * - placement
     - +0.3 ps
     - 0
     - -
     - utilization 80.2%
   * - tree
     - -18.5 ps
     - -248.5 ps
     - +10.0 ps
     - 38 registers moved to a nearer leaf; added leaves ``clkport_0`` to ``clkport_8`` for ungated port registers
   * - global route
     - -58.0 ps
     - -1,230.9 ps
     - +2.9 ps
     - 0 overflow
   * - detailed route, extracted (ECO read)
     - -55.5 ps
     - -2,736.1 ps
     - -1.3 ps
     - 0 violations
   * - ECO round 1
     - -16.1 ps
     - -332.0 ps
     - +8.4 ps
     - +6.7 ps (hold +8.3 ps) by its own count; 93 cells new, moved or resized, 1,047 neighbours, 2,089 nets routed again
   * - ECO round 2
     - -7.5 ps
     - -107.4 ps
     - +8.5 ps
     - +5.6 ps by its own count; 11 cells, 383 nets; second attempt
   * - ECO round 3 (ECO result)
     - +1.7 ps
     - 0
     - +8.5 ps
     - +6.0 ps by its own count; 8 cells, 220 nets; met, so the rounds stopped
   * - repair
     - +5.7 ps
     - 0
     - +8.5 ps
     - read -5.4 ps before its 4 threshold swaps, with the SDC read before the SPEF
   * - final
     - +5.7 ps
     - 0
     - +8.5 ps
     - 0 router violations, utilization 80.9%
   * - sign-off
     - +8.0 ps
     - 0
     - +8.5 ps
     - SIGNOFF PASS, 28 checks

The gap between an ECO round's own count and the extraction after it narrowed from round to round (22.8, 13.1 and 4.3 ps) but did not close: the ECO times the nets it changes on placement estimates, which read optimistic on the long nets of the AXI and store paths.

AXI write path
~~~~~~~~~~~~~~

On the rebuild of release 1.1 the worst path at the top's global route ran from ``u_axi_slave.burst_write`` to ``u_axi_slave.w_data[109]`` (-135.0 ps), about 25 cells that formed the beat's end from the byte lanes, the strobes, the halves still to send and the target's ready, as the load enable of 290 write-data flops (``rebuild_1_1.rst``). The logic depth was the cause, so the RTL was changed: the beat's end is written with the target's ready as its only late input (D9 of the design review record, commit ``dca7872``). In this build:

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.1 rebuild
     - this build
   * - global route
     - -135.0 ps, ``burst_write`` to ``w_data[109]``
     - no path from ``burst_write`` and no path to ``w_data`` or ``w_strb`` among the ten worst of ``clk`` (the tenth reads -29.6 ps); the worst, -58.0 ps, runs from ``u_axi_slave.page[0]`` to the enable of clock gate ``_15122_``
   * - detailed route, extracted
     - -66.5 ps after the ECO, ``w_strb[3]``
     - -47.2 ps before the ECO, ``to_store`` to ``w_data[106]``; the worst, -55.5 ps, is ``page[0]`` to ``u_param_store.macro_wdata[0][38]``
   * - after ECO round 1
     - -
     - -16.1 ps, ``page[0]`` to ``u_host_arb2.host_wdata[3]``
   * - sign-off
     - repair stage stopped
     - +8.0 ps at SS, ``to_store`` to ``w_strb[13]`` (the top's worst path)

The worst class at global route is now the AXI page register into the store's write data and into a clock gate's enable. Its data path is 893 ps (a ``NOR2``, an ``AND5``, an ``OR3``, a fan-out of 36 through three buffers, an ``AND2``, an ``AO221``, three more buffers, an ``OR4``, an ``AND3`` and an ``OR2``), and it loses 344 ps to the tree: ``page[0]`` is clocked at 857.6 ps, behind nine delay buffers, leaf ``clkbuf_leaf_2_clk``, one more delay buffer and gate ``_15149_``, while gate ``_15122_`` is clocked at 513.4 ps behind six delay buffers of another branch. The aim of a global route within about 25 ps of the period was not met (-58.0 ps), so the ECO still does more than touch up; it closed the class in three rounds, and the write path ends the top's worst path at sign-off with +8.0 ps.

Port-register skew
~~~~~~~~~~~~~~~~~~

On this build's final database and SPEF (``make port-skew``, ``reports/port_skew.txt``) the 1,050 port registers of ``clk`` read a mean arrival of 700.5 ps at SS, the latest +21.4 ps and the earliest -20.2 ps (slow with early derates 609.4 ps, +29.1 / -18.4 ps; FF 391.2 ps, +21.7 / -11.1 ps; TT 504.6 ps, +22.0 / -14.3 ps).

- The late side is the AXI address registers (``u_axi_slave.ar_addr[5]`` +21.4 ps, ``ar_addr``, ``ar_id``, ``aw_len``, ``aw_addr``, ``aw_size``), on the leaves of gates ``_15144_`` and ``_15145_``, 16 clock cells from the pin, and the added leaf ``clkport_0`` (``u_thru_pipe.stage1_valid``, +21.1 ps). The two gates are the ones the tree step moved earlier, onto the net of delay buffer ``delaybuf_28_clk``.
- The early side is the AXI next-beat and read-data registers (``u_axi_slave.next_data[99]`` -20.2 ps, ``next_data``, ``s_axi_rdata``), on the leaves of gates ``_15161_`` and ``_15167_``, 15 clock cells from the pin.

Sign-off reads 46.7 ps at SS: ``u_axi_slave.next_data[99]`` at 635.7 ps against a mean of 682.4 ps, the same register as the report's earliest (31.1 ps at TT, 22.3 ps at FF). Its figure is the largest distance of one register from the mean, and its arrivals differ from the report's, which names the derates it applies; how sign-off sets its arrivals was not read.

Against release 1.1 (61.2 ps): there the early side came from clock gates moved earlier once for each late leaf (the AXI response registers, -36.5 ps routed) and the late side from the added leaves (+46.9 ps). Gates now move once (commit ``36de8eb``), so the response registers no longer stand out, and the late side is now set by the moved gates' registers and the added leaves together at about +21 ps. The added leaves still land later than the tree step estimates (the step judged ``clkport_0`` 10 ps from the mean).

Sign-off
~~~~~~~~

Both runs came from ``make signoff`` with ``--record``, so ``record`` wrote the figures to ``runs/signoff.csv`` of the clone without comparing them, and ``lock`` was not applicable because the clone has no specification folder beside it::

  SIGNOFF PASS pcc_cluster: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pcc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``pcc_cluster``
     - ``pcc_top``
   * - setup at SS, ``func`` / ``shift``
     - +10.3 ps / +3,518.3 ps
     - +8.0 ps / +970.8 ps
   * - setup at TT and FF, ``func``
     - +156.8 ps, +228.2 ps
     - +164.9 ps, +233.4 ps
   * - hold at FF, ``func`` / ``shift``
     - +10.3 ps / +10.3 ps
     - +8.5 ps / +8.5 ps
   * - hold at SS and TT, ``func``
     - +39.1 ps, +21.2 ps
     - +26.2 ps, +19.8 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 45.5 ps
     - 28.8 ps (``u_apb_regs.reg_access``), 0 of 2,750 pins over
   * - port-register skew at SS (limit 62.5 ps)
     - 38.4 ps
     - 46.7 ps (31.1 ps at TT, 22.3 ps at FF)
   * - power at TT on the workload
     - 26.20 mW
     - 118.51 mW with each cluster at its own run's figure
   * - static drop at full load, VDD / VSS
     - 0.202% / 0.219%
     - 1.081% / 1.092%
   * - DRC
     - 0 judged violations, 22,533 markers in stock-broken rules
     - 0 judged violations on 185 of 925 windows, 316,214 markers in 17 stock-broken rules
   * - cells by sign-off's count, buffers and ties aside
     - 24,127
     - 9,374
   * - utilization
     - 56.5%
     - 80.9%
   * - mutants
     - pass
     - pass; one control survivor (``rtl/pcc_apb_regs.sv`` line 146, the APB start condition stuck at 1)
   * - coverage
     - pass
     - pass, 98.5% of lines

The cluster's figures equal release 1.1's.

Release runs
~~~~~~~~~~~~

``signoff run --release`` ran at each level from a second checkout of ``b695225`` whose build folder is a link to the clone's, with the specification folder beside it so that ``lock`` ran, and with the clone's ``runs/signoff.csv`` (the figures this build recorded) in place of the committed one, so that ``record`` compared this build::

  SIGNOFF PASS pcc_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` passed 21 of 21 figures at the cluster and 23 of 23 at the top. That ``runs/signoff.csv`` is the one committed with this record.

Own checks
~~~~~~~~~~

``make signoff`` ran the own checks with ``CHECK_STAGE=final`` after the top's sign-off run, so each read only the final databases of both levels:

.. list-table::
   :header-rows: 1

   * - check
     - read
     - result
   * - ``check-xprop``
     - RTL, synthesized and final netlists of the top
     - PASS, 13 of 13 control outputs known over 300 cycles on each
   * - ``check-gating``
     - ``final.v`` of both levels
     - PASS, 96.8% of 12,542 flops gated (12,137), 0 of 138,855 cells SLVT
   * - ``check-util``
     - ``final.odb`` of both levels
     - PASS, cluster 56.5% (36.2% cell density), top 80.9% (15.1% cell density outside macros)
   * - ``check-clock``
     - ``final.odb`` and ``final.spef`` of both levels
     - PASS, top latency 256.6 to 831.1 ps at SS (465.7 ps at most at FF), cluster at most 424.0 ps at SS
   * - ``check-scan``
     - final netlists of both levels
     - PASS, 9 chains, 12,534 scan flops, longest 1,559 (chains 0 to 6 1,559, chain 7 1,553, chain 8 68), none of the 30 SRAMs touched
   * - ``check-flat``
     - final netlists and SPEFs of both levels
     - PASS, ``func`` setup +8.0 ps at SS and hold +8.5 ps at FF (+234.8 ps and +26.2 ps at the other corners), ``shift`` +1,071.5 ps and +21.2 ps
   * - ``check-power``
     - sign-off's power and drop runs of the three loads at both levels
     - PASS, idle 10.0% and one cluster 29.2% of full load (31.38 mW of standard cells at TT)

Flat hold at FF (+8.5 ps) reads the same as the top alone.

Weaknesses of this build
~~~~~~~~~~~~~~~~~~~~~~~~

- The four clock gates that the tree step moved earlier (``_15144_``, ``_15145_``, ``_15168_``, ``_15171_``) read 66.7 to 68.2 ps of slew at their clock pins at TT, and the leaf inputs ``clkbuf_leaf_1_clk`` and ``clkbuf_leaf_2_clk`` beside them 66.8 and 67.2 ps (read on the first run of this build in a session of its own on the final SPEF; 4 of 2,819 clock pins over 60 ps, none of them a register's). All sit on the net of ``delaybuf_28_clk``, a ``BUFx12`` at (208.7, 165.2) um, 50 to 58 um east of the gates. Sign-off's clock-pin slew counts registers' pins and passes (28.8 ps), but those registers' edges come from a slow input.
- The repair and final stages read the SDC before the SPEF and so take the port budgets' reference register on estimates: the repair read -5.4 ps where the last ECO round's extraction read +1.7 ps, and made 4 threshold swaps that the round's reading did not need.
- The top's global route reads -58.0 ps against an aim of about -25 ps; the class is the AXI page register into the store's write data, with 344 ps lost to the tree.

The top's layout after the final stage is ``doc/images/pcc_top_final.png``.


Build of 36de8eb
----------------

This earlier clean build was one ``make signoff SIGNOFF_FLAGS=--record`` at commit ``36de8eb`` in a fresh clone under ``/var/cache``, with an empty build folder, an empty ``HOME``, no specification folder beside the clone and 8 threads. Nothing was done by hand to its inputs between the command and its exit, and the clone stayed at ``36de8eb``. It built both levels to GDS by itself, and the cluster signed off, but the top failed sign-off on the clock-pin slew of two registers, so release 1.2 is not built. A first start of the same command at ``9d2cb69`` was stopped about 15 minutes in, while its cluster was routing, once the port-register report below showed that its top would fail sign-off's port-register skew. The clone was then made again at the fixed commit.

Other runs beside the build: a trial of the same top on 7 threads until about 00:10, when the machine's out-of-memory killer ended the trial's detailed route (the build's own processes were not touched); the cluster's two release runs from 00:04 to 00:24, during the top's global and detailed route; and ``make port-skew``, ``make handoff`` and ``make shift-untimed`` in the clone from 03:40 to 03:51, on the final databases, while the top's sign-off ran (``make -n`` listed no flow stage first).

Port-register skew
~~~~~~~~~~~~~~~~~~

Sign-off holds the clock arrival at every register on a port path within 62.5 ps of those registers' mean, at each corner. Release 1.1 read 61.2 ps at SS, up from 48.8 ps on release 1.0. The new report ``flow/pcc_top/port_skew.tcl`` (``make port-skew``) lists the top's port registers of ``clk`` with their arrival, offset from the mean, leaf, clock gate and clock path. It was run on the trial top that rebuilt release 1.1's RTL on the routed cluster's views. That trial's extraction after detailed routing read exactly the release build's ECO input (WNS -45.7 ps, hold -5.8 ps), so its tree is the release's.

.. list-table::
   :header-rows: 1

   * - side
     - tree, estimates
     - routed, extracted
     - registers
     - leaf and gate
   * - latest
     - +42.9 ps
     - +46.9 ps
     - ``u_axi_slave.state``, ``r_valid``, ``ar_full``, ``aw_full`` (6)
     - ``clkport_1``, a leaf added by the tree step and fed from ``clknet_0_clk_regs``
   * - earliest
     - -50.5 ps
     - -36.5 ps
     - ``u_axi_slave.s_axi_bresp``, ``s_axi_bid`` (6)
     - under gate ``_15474_``, moved earlier twice (65 and 39 ps)
   * - next earliest
     - -48.4 ps
     - -34.4 ps
     - ``u_axi_slave.s_axi_rresp``, ``s_axi_rid``, ``s_axi_rlast`` (7)
     - under gate ``_15472_``, moved earlier twice (47 and 35 ps)

Two faults of the tree step that moves late port registers (``flow/pcc_top/clock_ports.tcl``) set both ends. First, a clock gate with several late leaves was moved earlier once for each leaf. Each leaf was judged on the arrivals read before any move, so a gate already moved for its first leaf was moved again by about the same amount, and the AXI response registers behind ``_15474_`` and ``_15472_`` came 35 to 50 ps early. Second, the leaves that the step adds for ungated registers (``clkport_*``) were judged 0 to 8 ps from the mean when placed (``clock: 6 port registers of clkbuf_3_4__f_clk_regs on clkport_1, fed from clknet_0_clk_regs (6 ps from the mean)``) and read +43 to +47 ps. The estimate leaves out the wire from the tap to the new buffer and the load that the buffer adds to the tap. The final database of release 1.1 is not kept, so the ECO's part in the last 14 ps (46.9 to 61.2 ps) was not traced, nor the change from release 1.0, whose databases are not kept either.

On the rewritten AXI slave the first fault grew. The write-address gate ``_15144_`` had four late leaves and was moved four times (46, 64, 44 and 67 ps), and gate ``_15145_`` four times as well. The write-address registers then came 206 ps before the mean at the tree and 211 ps on the routed database of the last ECO trial (``u_axi_slave.aw_addr[4]``), so that top would have failed sign-off's ``clocks`` check. The step now times each leaf's registers again before it judges them, and estimates the parasitics again after each move, so each gate moves once (commit ``36de8eb``). On the same placement:

.. list-table::
   :header-rows: 1

   * - at the tree, SS, estimates
     - gates moved for each late leaf
     - gates moved once
   * - gate moves, new leaves
     - 12, 5
     - 4, 5
   * - port registers' mean
     - 711.7 ps
     - 703.1 ps
   * - latest
     - +44.0 ps (``u_thru_pipe.out_data[66]``)
     - +39.1 ps (``u_thru_pipe.stage1_valid``, on ``clkport_0``)
   * - earliest
     - -206.0 ps (``u_axi_slave.aw_addr[6]``)
     - -20.9 ps (``u_axi_slave.next_data[99]``)
   * - setup at the tree
     - -78.3 ps
     - -18.2 ps

The second fault is not fixed, and the added leaves still set the late side.

On this build's final database and SPEF (``make port-skew``) the port registers of ``clk`` read a mean arrival of 689.5 ps at SS, the latest +29.6 ps (``u_axi_slave.aw_full`` on ``clkport_0``) and the earliest -22.2 ps (``u_axi_slave.next_data[99]``). At FF the spread is +23.4 / -14.3 ps and at TT +24.6 / -17.6 ps.

Wall time
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - cluster, synthesis to routed views and GDS
     - 43 min (23:05 to 23:48)
   * - cluster sign-off, beside the top's floorplan
     - 8 min (23:48 to 23:56)
   * - top, synthesis (beside the cluster)
     - under 1 min
   * - top, floorplan, grid, scan and placement
     - 4 min (23:48 to 23:52)
   * - top, tree
     - 2 min (23:52 to 23:54)
   * - top, global route
     - 7 min (23:54 to 00:01)
   * - top, detailed route
     - 53 min (00:01 to 00:54)
   * - top, ECO rounds
     - 2 h 41 min (00:54 to 03:35): round 1 42 min; round 2 43 min, its first attempt stopped 11 min in on a pin without access point; round 3 75 min, two attempts stopped on such pins after 13 min each, the third routed every signal net again (48 min)
   * - top, repair, final and GDS
     - 2 min (03:35 to 03:37)
   * - top sign-off
     - 17 min (03:37 to 03:53)
   * - own checks and the three power loads at both levels
     - 15 min (03:53 to 04:08)

``make`` exited with status 2 at 04:08, 5 h 3 min after it started, because the top's sign-off failed. Every own check and the power loads passed.

Top figures by stage
~~~~~~~~~~~~~~~~~~~~

Slack at SS in ``func`` as the flow reads it; hold at FF.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold
     - other
   * - placement
     - +0.3 ps
     - 0
     - -
     - utilization 80.2%
   * - tree
     - -18.2 ps
     - -248.3 ps
     - +10.0 ps
     - 4 gate moves, 5 added leaves
   * - global route
     - -61.0 ps
     - -1,207.4 ps
     - -4.0 ps
     - 0 overflow
   * - detailed route, extracted (ECO input)
     - -56.2 ps
     - -2,435.3 ps
     - -15.7 ps
     - 0 violations
   * - ECO round 1
     - -23.1 ps
     - -497.1 ps
     - +9.0 ps
     - +5.8 ps by its own count; 107 cells, 2,112 nets routed again
   * - ECO round 2
     - -5.9 ps
     - -37.6 ps
     - +9.1 ps
     - +6.1 ps by its own count; 14 cells, 364 nets; second attempt
   * - ECO round 3
     - +9.1 ps
     - 0
     - +9.9 ps
     - +7.9 ps by its own count; 7 cells; every signal net routed again (third attempt); extracted with the SPEF read before the SDC
   * - repair
     - +5.2 ps
     - 0
     - +9.9 ps
     - read -10.7 ps before its 2 threshold swaps, with the SDC read before the SPEF
   * - final
     - +5.2 ps
     - 0
     - +9.9 ps
     - 0 router violations
   * - sign-off
     - +9.1 ps
     - 0
     - +9.9 ps
     - SIGNOFF FAIL on clock-pin slew (66.1 ps at TT, 2 pins); shift +971.4 ps

The ECO rounds judge each round on an extraction that reads the SPEF before the SDC, so that the port budgets count from the register nearest the mean arrival on extracted parasitics, as sign-off does. The repair and final stages read the SDC first and take their reference register on placement estimates, so on the same database they read -10.7 ps where the round's check read +9.1 ps, and the repair made two threshold swaps that the round's reading did not need.

Each round closed the gap between its own count and the extraction after it only in part: +5.8 ps by its own count and -23.1 ps extracted in round 1, +6.1 and -5.9 ps in round 2. The ECO's estimate of a changed net is still optimistic by 20 to 30 ps on the write-data paths, whose nets cross the spine.

The pin list that routes the nets of pins without access point again is started afresh from the committed list in each round, and each attempt adds only the first such pin of its stop. Round 3 therefore stopped on the pin that round 2 had found (``u_param_store.rdata[56]`` ``SE``) and on a new one, and its last attempt routed every net again. This cost about 26 minutes and is not fixed.

AXI write path
~~~~~~~~~~~~~~

On the rebuild of release 1.1 the worst path at the top's global route ran from ``u_axi_slave.burst_write`` to ``u_axi_slave.w_data[109]`` (-135.0 ps). The beat's end, made from the byte lanes, the strobes, the halves still to send and the target's ready, was the load enable of 290 write-data flops through about 25 cells (``rebuild_1_1.rst``). The beat's end is now written so that the target's ready is its only late input (D9 of the design review record). In this build no path from ``burst_write`` is among the ten worst paths reported at any stage. The write-data registers still end the worst paths, now from the target select:

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.1 rebuild
     - this build
   * - global route
     - -135.0 ps, ``burst_write`` to ``w_data[109]``
     - -32.4 ps, ``cluster[1]`` to ``w_data[7]`` (the worst path, -61.0 ps, is the reset synchronizer to ``s_axi_rvalid``)
   * - detailed route, extracted
     - -66.5 ps after the ECO, ``w_strb[3]``
     - -56.2 ps before the ECO, ``to_store`` to ``w_strb[13]``
   * - after the ECO rounds
     - repair stage stopped
     - +9.1 ps on the rounds' extraction, +5.2 ps in the final stage

The path from ``to_store`` has 1,045 ps of data: its fan-out to the strobe and data multiplexers through four buffers, an ``OR5``, a ``MAJ`` and two ``AO21``. It also loses 222 ps to the tree. Its launch passes ten delay buffers, a leaf and gate ``_15149_`` and arrives at 802.7 ps, while ``w_strb[13]`` is clocked at 580.0 ps behind gate ``_15160_``. The ECO closed it in three rounds. The aim of a global route within 25 ps of the period was not met (-61.0 ps), so the ECO still does more than touch up.

Clock-pin slew
~~~~~~~~~~~~~~

Sign-off of the top failed ``clocks`` on two pins::

  fail slew/func/TT: 66.136 ps (at most 60), u_fanout.buffer[5][34]$_DFFE_PP_/CLK; 2 of 2750 pins over

Leaf ``clkbuf_3_4_0__08075_`` of a fan-out buffer's gated tree drives four registers beside it at x = 161 um and ``u_fanout.buffer[5][33]`` and ``[34]`` 47 um east, across the store SRAMs. The tree step moved the leaf to the centre of its sinks (x = 184.6 um), which lies over the SRAMs, and detailed placement put it back at x = 162.4 um. The step that hands a far register to a nearer leaf of the same tree skipped every leaf right under a gate's first buffer, because it matched trees by the leaf's grandparent, which is the gate and not a tree buffer. A sibling leaf of the same buffer, ``clkbuf_3_5_0__08075_``, stood 4 um from both registers. The pins read 67.5 ps after detailed routing and 71.8 ps after ECO round 2, so the fault came from the tree and no later stage repairs clock nets.

Commit ``0e0b94a`` lets such leaves trade registers with the other leaves of their own first buffer, so that no register changes gate. The tree stage on the same placement then moved 38 registers (14 before), and the leaves that kept a register more than 30 um away fell from nine (eight of them ``clkbuf_3_4_0`` leaves of gated trees, 49 to 53 um) to one (``clkbuf_leaf_5_clk`` to gate ``_15118_``, 49.8 um, unchanged). Setup at the tree read -18.5 ps (-18.2 before), hold +10.0 ps, and the port registers' spread +39.1 / -20.9 ps as before. It was then taken through detailed routing in a folder of its own (under Not done below). No clean build has made it, so release 1.2 needs another clean build at that commit or later.

Sign-off
~~~~~~~~

Both runs came from ``make signoff`` with ``--record``, so ``record`` wrote the figures to ``runs/signoff.csv`` of the clone without comparing them, and ``lock`` was not applicable because the clone has no specification folder beside it::

  SIGNOFF PASS pcc_cluster: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL pcc_top (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``pcc_cluster``
     - ``pcc_top``
   * - setup at SS, ``func`` / ``shift``
     - +10.3 ps / +3,518.3 ps
     - +9.1 ps / +971.4 ps
   * - setup at TT and FF, ``func``
     - +156.8 ps, +228.2 ps
     - +161.5 ps, +233.3 ps
   * - hold at FF, ``func`` / ``shift``
     - +10.3 ps / +10.3 ps
     - +9.9 ps / +9.9 ps
   * - hold at SS and TT, ``func``
     - +39.1 ps, +21.2 ps
     - +23.8 ps, +19.0 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 45.5 ps
     - 66.1 ps, 2 of 2,750 pins over (fail)
   * - port-register skew (limit 62.5 ps)
     - 38.4 ps
     - 52.9 ps
   * - power at TT on the workload
     - 26.20 mW
     - 118.53 mW with each cluster at its own run's figure
   * - static drop at full load
     - 0.219%
     - 1.092%
   * - DRC
     - 0 judged violations, 22,533 markers in stock-broken rules
     - 0 judged violations on 185 of 925 windows, 314,783 markers in 17 stock-broken rules
   * - cells by sign-off's count, buffers and ties aside
     - 24,127
     - 9,374
   * - top sign-off wall time
     - 8 min
     - 17 min

The cluster's figures equal release 1.1's. Sign-off's port-register skew at the top (52.9 ps) is larger than the report's largest offset from the mean at any corner (+36.6 ps late at SS with early derates), and close to its full spread at SS (+29.6 to -22.2 ps, 51.8 ps). How sign-off forms the figure was not read, so the two are not compared further.

Release runs
~~~~~~~~~~~~

``signoff run --release`` ran twice on this build's cluster databases, beside the top's routing. From the clone, without a specification folder beside it::

  SIGNOFF PASS pcc_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and from a second checkout of ``36de8eb`` whose build folder is a link to the clone's, with the specification folder beside it, so that ``lock`` ran::

  SIGNOFF PASS pcc_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` passing against ``runs/signoff.csv`` (21 of 21 figures). The top's release run was not made, since its sign-off failed.

Own checks
~~~~~~~~~~

``make signoff`` ran the own checks with ``CHECK_STAGE=final`` after the top's sign-off run, so each read only the final databases of both levels:

.. list-table::
   :header-rows: 1

   * - check
     - read
     - result
   * - ``check-xprop``
     - RTL, synthesized and final netlists of the top
     - PASS, 13 of 13 control outputs known over 300 cycles on each
   * - ``check-gating``
     - ``final.v`` of both levels
     - PASS, 96.8% of 12,542 flops gated, 0 of 138,818 cells SLVT
   * - ``check-util``
     - ``final.odb`` of both levels
     - PASS, cluster 56.5%, top 80.9% (15.1% cell density outside macros)
   * - ``check-clock``
     - ``final.odb`` and ``final.spef`` of both levels
     - PASS, top latency 253.6 to 821.7 ps at SS
   * - ``check-scan``
     - final netlists of both levels
     - PASS, 9 chains, 12,534 scan flops, longest 1,559, none of the 30 SRAMs touched
   * - ``check-flat``
     - final netlists and SPEFs of both levels
     - PASS, ``func`` setup +9.1 ps at SS and hold +7.6 ps at FF, ``shift`` +1,068.4 ps and +21.2 ps
   * - ``check-power``
     - sign-off's power and drop runs of the three loads at both levels
     - PASS, idle 10.0% and one cluster 29.2% of full load (31.39 mW of standard cells at TT); drop at 1.25 times full load 1.604% (VDD) and 1.639% (VSS) through both levels, estimates

Flat hold at FF (+7.6 ps) reads 2.3 ps worse than the top alone (+9.9 ps).

Not done
~~~~~~~~

- The top is not signed off, so there is no top release run, no tag ``v1.2``, and ``runs/signoff.csv``, the README's table and the integration notes stay those of release 1.1. The clone's ``runs/signoff.csv`` holds this build's figures but is not committed.
- The clock-slew fix (``0e0b94a``) was run through detailed routing only, on the same placement and 8 threads, in a folder of its own. Global route: -58.0 ps, TNS -1,230.9 ps, hold +2.9 ps, no overflow, against -61.0, -1,207.4 and -4.0 ps in this build. Detailed route, extracted: -55.5 ps, TNS -2,736.1 ps, hold -1.3 ps, against -56.2, -2,435.3 and -15.7 ps. Read in a session of its own at TT, no register's clock pin is over 60 ps there (this build's routed database had the two fan-out registers at 67.5 ps), while the four moved clock gates read 76.1 to 77.6 ps (65.0 to 66.8 ps in this build). Its ECO, sign-off and own checks have not run.
- The late side of the port-register spread is still set by the leaves that the tree step adds, and the flow's estimate for them is about 40 ps short.
- The ECO's pin list is started afresh in each round and gains one pin an attempt.
- The four clock gates that the tree step moved earlier (``_15144_``, ``_15145_``, ``_15168_``, ``_15171_``), now fed from the net of delay buffer ``delaybuf_28_clk``, read 64.8 to 66.7 ps of slew at their clock pins at TT on the final database (read in a session of its own on the final SPEF). Sign-off's clock-pin slew counts the registers' pins (2 of 2,750 over) and did not fail on the gates, but their registers' edges come from a slow input.

The top's layout after the final stage of that build is ``doc/images/pcc_top_final_36de8eb.png``.

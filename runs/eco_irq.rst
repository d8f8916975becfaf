Completion interrupts as an ECO on the release 1.2 top
=====================================================

``IRQ_STATUS[3]`` and ``[4]`` (a cluster's done or waiting bit rose) and their enables ``IRQ_ENABLE[4:3]`` were added to the routed release 1.2 top as a functional ECO. The frozen design's RTL, bench and flow are unchanged, and ``make signoff`` still rebuilds release 1.2 into the same folders and the same rows of ``runs/signoff.csv``. The change is the patch ``eco/irq/rtl.patch`` of ``rtl/pcc_core_regs.sv`` and the bench patch ``eco/irq/tb.patch`` (run ``irq``); ``make eco-irq`` applies both to a copy, resynthesizes the top from it with the frozen synthesis script, and builds the ECO from the released ``final.odb`` into ``build/eco_irq/``.

The released database
---------------------

The build folder was empty, so the released database came from one ``make signoff SIGNOFF_FLAGS=--record`` at ``b695225`` in a fresh clone under ``/var/cache``, with an empty ``HOME``, no specification folder beside the clone and 8 threads. It ran from 19:44:45 to 00:00:07 (4 h 15 min 22 s) and ``make`` exited with status 0. The ECO's own trial runs shared the machine from 21:37, which slowed the top's detailed route (56 min against 51).

Every figure it wrote equals release 1.2's record: the ``runs/signoff.csv`` that it wrote is identical to the one committed with release 1.2 (``diff`` reports nothing). The stage logs give the same figure at every stage as the release build.

.. list-table::
   :header-rows: 1

   * - level and stage
     - this build
     - release 1.2 record
   * - cluster placement
     - WNS +28.4 ps, utilization 54.9%
     - not recorded
   * - cluster tree
     - WNS +12.6 ps, TNS 0, hold +7.6 ps, utilization 56.1%
     - not recorded
   * - cluster global route
     - WNS +12.7 ps, hold +12.7 ps, 0 overflow
     - not recorded
   * - cluster routed, repair and final
     - WNS +10.3 ps, hold +10.3 ps, 0 threshold swaps, 0 DRC markers
     - not recorded
   * - cluster sign-off
     - SIGNOFF PASS, 27 checks; setup +10.297 ps, hold +10.256 ps, 26.203 mW
     - the same
   * - top placement
     - WNS +0.3 ps, utilization 80.2%
     - the same
   * - top tree
     - WNS -18.5 ps, TNS -248.5 ps, hold +10.0 ps
     - the same
   * - top global route
     - WNS -58.0 ps, TNS -1,230.9 ps, hold +2.9 ps, 0 overflow
     - the same
   * - top detailed route, extracted
     - WNS -55.5 ps, TNS -2,736.1 ps, hold -1.3 ps
     - the same
   * - top ECO rounds 1 to 3
     - -16.1 / -7.5 / +1.7 ps; 93, 11 and 8 cells; 2,089, 383 and 220 nets; round 2's first attempt stopped on ``u_param_store.rdata[56]`` ``SE``
     - the same
   * - top repair and final
     - read -5.4 ps, 4 threshold swaps, +5.7 ps, hold +8.5 ps, 0 DRC markers
     - the same
   * - top sign-off
     - SIGNOFF PASS, 28 checks; setup +7.976 ps, hold +8.497 ps, 118.513 mW
     - the same
   * - own checks
     - gating 96.8%, utilization 56.5% / 80.9%, flat +8.0 / +8.5 ps, scan 9 chains of 12,534 flops, power 10.0% / 29.2%
     - the same

Wall time: cluster to its routed views and GDS 42 min, cluster sign-off 8 min, top floorplan to global route 11 min, detailed route 56 min, extraction and the three ECO rounds 1 h 54 min (round 2's first attempt stopped 12 min in, as on the release build), repair, final and GDS 1.5 min, top sign-off 17 min, own checks and power loads 13.5 min.

The cone and the ECO's own bounds
---------------------------------

``flow/common/eco_cones.py`` compares the next state of every register of the resynthesized top with the frozen synthesis netlist on 16,384 random vectors over shared leaves (register outputs by name, ports, partition and SRAM pins). A structural comparison flagged 1,234 registers, because ABC restructures unchanged logic; the functional one finds exactly what the patch changes:

.. code-block:: text

   eco cones: 12 new registers, 6 with a new data cone, 3 re-clocked, 1 clock gates, 134 cone cells, 76 boundary nets
   data: u_apb_regs.response_rdata[3] u_apb_regs.response_rdata[4] u_core_regs.irq u_core_regs.irq_enable[0] u_core_regs.irq_enable[1] u_core_regs.irq_enable[2]
   clocked: u_core_regs.irq_enable[0] u_core_regs.irq_enable[1] u_core_regs.irq_enable[2]

The new registers are ``ctl_done_previous[3:0]``, ``ctl_waiting_previous[3:0]``, ``irq_status[4:3]`` and ``irq_enable[4:3]``. Synthesis gates ``irq_enable[4:0]`` behind one new clock gate (``_15288_`` of the resynthesized netlist), so ``irq_enable[2:0]`` move from their leaves onto it. The read data of ``IRQ_STATUS`` and ``IRQ_ENABLE`` reach ``response_rdata[4:3]`` of the APB crossing. The goals of ``signoff/pcc_top_eco_irq.toml`` were set from this cone before the ECO ran: at most 400 cells added (148 cells of 62.4 um, 40 repair buffers and fill), 750 removed (the replaced cones and the fill under the new cells), none moved, and 3,000 nets routed again (the release's rounds routed about 20 nets per changed cell). Sign-off counts no fill, so the two cell bounds turned out loose.

The ECO stage
-------------

``flow/pcc_top/eco_irq.tcl`` reads the released ``final.odb`` and its extraction and, with every start cell locked:

- creates the 12 flops as scan flops (``SDFHx1``) under their synthesized names, and the 134 cone cells under ``eco_irq`` names; each boundary net takes the copy of its signal, through buffers, nearest the changed registers;
- reconnects the data inputs of the 6 changed registers and sweeps the 39 cells of the old cones that then drive nothing (``reports/eco_irq_swept.txt``);
- hangs the new flops on a new leaf buffer and the new gate on that leaf's parent net (below);
- stitches the 12 flops, nearest first, into the ``clk`` chain that runs through ``u_core_regs.irq_status[1]``, between it and the hold buffer ahead of it (``reports/eco_irq_scan.txt``); no chain head or tail and no ``pclk`` flop is touched, and the chain count stays 9;
- repairs slew, setup and hold of the new logic in two passes on placement estimates with the start's extraction read back before each step, then puts hold buffers before the new and changed registers whose hold the extraction with the new nets estimated shows short, and legalizes;
- restores the released fill except under the new cells (585 fillers dropped), and routes again every net whose pins changed and the signal nets of the 870 cells beside a new one (1,482 nets). Clock nets are routed again only where their own pins changed (the parent net, the new leaf, the new gate's output and the two leaves that lost ``irq_enable[2:0]``).

.. code-block:: text

   [INFO FLW-0110] eco irq: released top read, WNS 8.0 ps, hold 8.5 ps
   [INFO FLW-0115] eco irq: 2678 clk registers on leaf buffers, mean arrival 729.0 ps at SS
   [INFO FLW-0117] eco irq: new sinks on leaf buffer eco_irq_clkbuf beside clkbuf_3_0__f_clk_regs, leaf clknet_3_0__leaf_clk_regs
   [INFO FLW-0118] eco irq: 148 cells added, 39 swept
   [INFO FLW-0120] eco irq: 12 flops stitched ahead of u_core_regs.irq_status\[1\]$_SDFF_PN0_
   [INFO FLW-0121] eco irq: repair pass 1, WNS 8.0 ps, hold 8.3 ps, new nets on estimates
   [INFO FLW-0121] eco irq: repair pass 2, WNS 8.0 ps, hold 7.3 ps, new nets on estimates
   [INFO FLW-0133] eco irq: HB2xp67_ASAP7_75t_R before u_apb_regs.response_rdata[3]$_SDFFCE_PN0P_/D, hold -4.2 ps
   [INFO FLW-0133] eco irq: HB1xp67_ASAP7_75t_R before u_apb_regs.response_rdata[4]$_SDFFCE_PN0P_/D, hold 5.7 ps
   [INFO FLW-0128] eco irq: legal places, WNS 8.0 ps, hold 8.5 ps, new nets on estimates
   [INFO FLW-0123] eco irq: 461169 fillers back in place, 585 under new cells
   [INFO FLW-0124] eco irq: 156 cells new, 870 beside them, 1482 nets to route

Detailed routing converged in its first attempt, with no stop on a pin without access point: 2,362, 329, 289, 2, 1, 1 and 0 violations over seven iterations. The extraction then read -0.4 ps (TNS -0.4 ps) and hold +5.6 ps, 0 DRC markers. The repair stage (``flow/pcc_top/eco_irq_repair.tcl``, threshold swaps only, the SDC read on the extraction) made 4 swaps:

.. code-block:: text

   [INFO FLW-0134] eco irq repair: routed, WNS -0.4 ps, hold 5.6 ps
   [INFO FLW-0136] eco irq repair: 4 threshold swaps, WNS 5.2 ps, hold 5.6 ps
   [INFO FLW-0130] eco irq final: WNS 5.2 ps, TNS 0.0 ps, hold 5.6 ps, 0 DRC markers

The first sign-off run of that database failed on slew alone: 21 pins of the net of ``u_apb_regs.reg_addr[3]`` read 251.6 ps at SS against 250 ps. The ECO had given that start net new loads, and its estimates missed the new branch. The repair stage now also gives the driver of a net over the slew limit the low-threshold flavour of its own master; it swapped ``u_apb_regs.reg_addr[3]`` to ``SDFHx1_ASAP7_75t_L`` and no net was left over:

.. code-block:: text

   [INFO FLW-0138] eco irq repair: slew driver u_apb_regs.reg_addr[3]$_DFFE_PP_ from SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L
   [INFO FLW-0139] eco irq repair: 1 slew drivers swapped, 0 drivers still over the slew limit
   [INFO FLW-0136] eco irq repair: 5 threshold swaps, WNS 5.2 ps, hold 5.6 ps
   [INFO FLW-0130] eco irq final: WNS 5.2 ps, TNS 0.0 ps, hold 5.6 ps, 0 DRC markers

Run time on 8 threads, beside the release build's sign-off and own checks: resynthesis, cone and edits 5 min, detailed routing 40 min, final and GDS 1.5 min; the repair stage, final and GDS, run again after each of the two fixes above, take 2 min 10 s. A run from the start takes about 49 min.

The ECO stage ran once from the released database, and the repair, final and GDS stages then ran again after each of the two fixes; their scripts are those of commit 992570d. One ``make signoff`` from a clean checkout through the ECO has not been run end to end.

Two trial runs on the release build's routed database before its ECO rounds (``route.odb``, the same netlist) decided the clocking. Behind the new leaf buffer the gated enable flops were clocked 30 ps after the registers that feed them, and hold missed by 14.6 ps after routing, so the gate now takes the parent net. And ahead of a register on a gated leaf the chain's last link missed hold by 48 ps, so the new flops now go ahead of a flop of the leaf beside theirs.

.. image:: ../doc/images/pcc_top_eco_irq.png
   :width: 600

The clock leaf
--------------

The new flops need a free-running leaf, since synthesis gives them no enable. Of the leaves within 60 um of the changed registers (``reports/eco_irq_leaves.txt``, 130 leaves), the free-running ones without port registers are the four ``clk_regs`` leaves, +22.6 to +32.0 ps from the tree's mean of 729.0 ps at SS; every leaf nearer the mean is behind a clock gate, and the leaves of the AXI port registers (-35.9 to -44.1 ps) are excluded. ``clknet_3_0__leaf_clk_regs`` (+22.6 ps, 4.4 um away) was chosen by arrival and then distance. Its 9 sinks include ``irq_status[2:0]``. Hung on that leaf, the 10 new flops and the gate's clock pin would have doubled its load and made its existing pins slower, so the new sinks get a leaf buffer of their own, ``eco_irq_clkbuf``, of the same master as the leaf's (``BUFx12``) and on the same parent net. The new gate takes its clock from the parent net itself, as a leaf buffer does.

Clock-pin slew
--------------

``make eco-irq-clock-slew`` reads every clock gate's and every register's clock-pin slew at TT on the released database and on the ECO's, each with its own extraction (``reports/clock_slew.txt``). On the released database the four clock gates that the tree step moved earlier read 66.73, 66.86, 68.20 and 68.25 ps (``_15144_``, ``_15145_``, ``_15168_``, ``_15171_``), so the figure that release 1.2's README gave from a run whose records were lost holds on the rebuilt database. Every other clock gate reads at most 49.0 ps, and the registers at most 28.78 ps.

.. list-table::
   :header-rows: 1

   * - clock pins at TT
     - release 1.2
     - ECO
   * - the four moved gates
     - 66.73 to 68.25 ps
     - 75.04 to 76.57 ps
   * - every other gate of release 1.2
     - 9.67 to 49.02 ps
     - 9.68 to 49.12 ps
   * - the new gate ``eco_irq_15288_``
     - -
     - 29.58 ps
   * - registers, worst
     - 28.78 ps (2,750 pins)
     - 57.99 ps (2,762 pins)
   * - the 10 new free-running flops
     - -
     - 17.38 to 18.57 ps
   * - ``irq_enable[4:0]`` behind the new gate
     - -
     - 57.95 to 57.99 ps

No clock pin that the ECO adds or re-clocks is over 60 ps. But 225 existing clock pins got worse by more than 0.05 ps, so the ECO misses the aim that no existing clock pin gets worse. Most moved by 0.1 to 0.3 ps. The four moved gates moved by 8.3 ps, because the net of ``delaybuf_28_clk`` that drives them runs 50 to 58 um through the area where the ECO routed signal nets again: its extracted load rose from 29.07 to 32.54 fF, its slew at SS from 50.9 to 56.3 ps, and the leaf ``clkbuf_leaf_2_clk`` behind it came 5.4 ps later. The ECO keeps clock nets out of the neighbours' reroute, but not the signal wires beside a clock net. The five flops behind the new gate read 58.0 ps, 2 ps under the limit, because the gate (``ICGx1``, as synthesis chose it) drives ``irq_enable[2:0]`` where they stood and ``irq_enable[4:3]`` beside the new flops.

Sign-off
--------

``signoff run signoff/pcc_top_eco_irq.toml --record`` read SIGNOFF PASS, 30 checks, with ``frozen`` passing (7 of 7: ports, pins, pin order, outline, placement with the 39 swept cells excepted, clock tree with the 17 new or re-clocked cells excepted) and ``goals`` passing: 156 cells added, 39 removed, 0 moved, 0 resized, 1,482 nets routed again (``build/signoff/pcc_top_eco_irq/report.json``). ``equiv`` compares the final netlist with the resynthesized netlist of the patched RTL, ``rtl`` with the patched RTL, and the bench, ``gatesim``, coverage and mutants run on the patched copy (16 bench items, run ``irq`` included; mutants 2 of 2, the one survivor the same control mutant at ``pcc_apb_regs.sv`` line 146 as release 1.2). The released cluster views and the cluster's sign-off report are read unchanged.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - release 1.2
     - ECO
   * - setup, ``func``, SS
     - +7.976 ps (``to_store`` to ``w_strb[13]``)
     - +5.192 ps (``page[0]`` to gate ``_15150_``)
   * - output setup, ``func``, SS
     - +20.4 ps (reset to ``s_axi_arready``)
     - +6.0 ps (reset to ``s_axi_awready``)
   * - setup, ``func``, TT and FF
     - +216.5 ps and +273.3 ps
     - +215.7 ps and +272.9 ps
   * - hold, ``func``, FF, SS and TT
     - +8.497 ps, +26.2 ps, +19.8 ps
     - +5.642 ps, +13.3 ps, +8.3 ps (``reg_wdata[4]`` to ``irq_enable[4]``)
   * - setup, ``shift``, SS
     - +970.8 ps
     - +970.6 ps
   * - hold, ``shift``, FF
     - +8.497 ps
     - +5.642 ps (the same path)
   * - clock-pin slew of registers, TT
     - 28.8 ps
     - 58.0 ps (``irq_enable[4]``)
   * - port-register skew, ``clk``, SS / TT / FF
     - 46.7 / 31.1 / 22.3 ps
     - 47.0 / 31.4 / 22.5 ps
   * - power at full load
     - 118.51 mW
     - 118.54 mW
   * - cells by sign-off's count
     - 10,222 synthesized
     - 10,296 synthesized

``signoff run signoff/pcc_top_eco_irq.toml --release`` then read SIGNOFF PASS, 31 checks, ``record`` 23 of 23 against the rows that the ``--record`` run wrote to ``runs/signoff.csv``; the rows of ``pcc_cluster`` and ``pcc_top`` there equal release 1.2's.

Three margins fall below release 1.2's, each with its cause:

- Setup at SS falls from +8.0 to +5.2 ps on the enable of gate ``_15150_`` (+18.6 ps on release 1.2). Its launch, ``u_axi_slave.page[0]``, is clocked through ``delaybuf_28_clk``, whose net gained 3.5 fF of coupling from the signal nets that the ECO routed again beside it, so the launch comes 8.2 ps later; two data nets along the path gained 2.5 fF the same way (5.2 ps). The output path from the reset synchronizer to the AXI ready outputs falls from +20.4 to +6.0 ps for the same reason: its reset buffers sit among the new cells.
- Hold at FF falls from +8.5 to +5.6 ps on the new path from ``reg_wdata[4]`` to ``irq_enable[4]``: the ECO's hold check on estimates read +9.7 ps there, and extraction reads 4 ps less.
- The worst register clock pin rises from 28.8 to 58.0 ps at ``irq_enable[4:0]``, 2 ps under the limit (see above).

Own checks and hand-off
-----------------------

``make eco-irq-checks`` ran every own check on the ECO's database, with the released cluster (logs in ``build/eco_irq/checks``):

.. code-block:: text

   XCHECK PASS rtl: known_outputs=13/13 unknown_cycles=0 cycles=300
   XCHECK PASS synth: known_outputs=13/13 unknown_cycles=0 cycles=300
   XCHECK PASS final: known_outputs=13/13 unknown_cycles=0 cycles=300
   GATING PASS: chip gated_flops_pct=96.7 (min 90, 12142 of 12554) slvt_cells_pct=0.0 (max 28, 0 of 138972)
   UTILIZATION PASS: pcc_cluster_utilization_pct=56.5 pcc_cluster_density_pct=36.2 pcc_top_utilization_pct=81.0 pcc_top_density_pct=15.1
   CLOCK PASS: ... pcc_top_slow_skew_ps=588.2 pcc_top_slow_latency_ps=837.1 pcc_top_fast_skew_ps=327.8 pcc_top_fast_latency_ps=471.4
   SCAN FLUSH PASS pcc_top: chains=9/9 flops=12546/12546 longest=1571 srams_touched=0/30
   FLAT TIMING PASS: slow_func_setup_ps=1.6 slow_func_hold_ps=9.1 slow_shift_setup_ps=1071.3 slow_shift_hold_ps=62.1 fast_func_setup_ps=232.4 fast_func_hold_ps=2.7 fast_shift_setup_ps=1164.5 fast_shift_hold_ps=21.2

The reset run covers the patched RTL, its synthesized top and the ECO's netlist. Flat timing passes, but with less margin than release 1.2's +8.0 / +8.5 ps: +1.6 ps setup at SS on the enable of gate ``_15150_`` and +2.7 ps hold at FF on ``reg_wdata[4]`` to ``irq_enable[4]``, the two paths above, each about 3 ps worse flat than the top alone.

``make eco-irq-handoff`` wrote the top's views into ``build/eco_irq/handoff/pcc_top``, timed on the released cluster's views, and read them back: HANDOFF PASS for the GDS, the logic netlist and the LVS netlist, with setup +5.2 ps at SS and hold +5.6 ps at FF in ``func``, and +1,071.3 / +25.4 ps in ``shift``. ``make handoff`` on the rebuilt release 1.2 and ``make scan-segments`` on both sets of views traced the chain split:

.. code-block:: text

   release 1.2: SCAN SEGMENTS PASS: chains=9/9 flops=12534 longest=1559 top_flops=2746/2746 cluster_chains=32/32 cluster_flops=2447/2447
   ECO:         SCAN SEGMENTS PASS: chains=9/9 flops=12546 longest=1571 top_flops=2758/2758 cluster_chains=32/32 cluster_flops=2447/2447
   ECO:         chain 5 (clk): scan_in[5] to scan_out[5], 1571 flops: top 1, u_cluster0 306, u_cluster1 306, u_cluster2 306, u_cluster3 306, top 346

The 12 new flops are in the top segment of chain 5, which grows from 334 to 346 flops; every other segment is as on release 1.2.

Port-register skew
------------------

``make eco-irq-port-skew`` reads the spread of the ``clk`` port registers about their mean at SS. On release 1.2 (``make port-skew``, rebuilt database) it is +21.4 / -20.2 ps about 700.5 ps. On the ECO's placement, on estimates, it reads +39.1 / -20.9 ps about 703.1 ps (the late end ``u_thru_pipe.stage1_valid`` on estimates only), and on the ECO's extraction +25.1 / -19.6 ps about 703.3 ps, late end ``u_axi_slave.ar_addr[5]`` behind the moved gates ``_15144_`` and ``_15145_``, early end ``next_data[99]``. The late side moved by 3.7 ps through the coupling on ``delaybuf_28_clk``'s net. No port register changed leaf, and sign-off's figure moves from 46.7 to 47.0 ps against 62.5 ps.

Checks of the ECO's own scripts
-------------------------------

Each was seen to fail on a bad input. ``eco_cones.py`` with the two netlists swapped, so that the change removes registers, exits 1 (``FAIL: registers removed by the change: u_core_regs.ctl_done_previous[0] ...``); on its first run it also failed on the three unnamed registers of a recoded state machine, which it now pairs in synthesis order. ``eco_clock_slew.py`` fails on the real ECO (``clock pin slew FAIL``, 225 existing pins worse), listed below. The ECO's route script stops after a second stop on a pin without access point; neither attempt stopped here, so that branch did not run.

What failed, and what is open
-----------------------------

- The aim that no existing clock pin gets worse is missed: 225 pins got worse by more than 0.05 ps, the four moved gates by 8.3 ps (to 76.6 ps at TT, which sign-off's register count does not judge).
- Setup at SS, output setup, hold at FF and flat timing fall below release 1.2's margins, for the causes above; all pass.
- The ECO's hold check is made on estimates for the new nets, 4 ps optimistic at ``irq_enable[4]``.
- The two cell bounds of the goals include fill, which sign-off does not count, so they are loose.
- A first sign-off run failed on slew (``reg_addr[3]``, 251.6 ps); it stays in this record and the repair stage now covers it.

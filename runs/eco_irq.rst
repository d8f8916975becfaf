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

Run time on 8 threads, beside the release build's sign-off and own checks: resynthesis, cone and edits 5 min, detailed routing 40 min, final and GDS 1.5 min, then the repair stage, final and GDS again 2.5 min (the repair stage was added after the first final read -0.4 ps; a run from the start takes about 49 min).

Two trial runs on the release build's routed database before its ECO rounds (``route.odb``, the same netlist) decided the clocking. Behind the new leaf buffer the gated enable flops were clocked 30 ps after the registers that feed them, and hold missed by 14.6 ps after routing, so the gate now takes the parent net. And ahead of a register on a gated leaf the chain's last link missed hold by 48 ps, so the new flops now go ahead of a flop of the leaf beside theirs.

The clock leaf
--------------

The new flops need a free-running leaf, since synthesis gives them no enable. Of the leaves within 60 um of the changed registers (``reports/eco_irq_leaves.txt``, 130 leaves), the free-running ones without port registers are the four ``clk_regs`` leaves, +22.6 to +32.0 ps from the tree's mean of 729.0 ps at SS; every leaf nearer the mean is behind a clock gate, and the leaves of the AXI port registers (-35.9 to -44.1 ps) are excluded. ``clknet_3_0__leaf_clk_regs`` (+22.6 ps, 4.4 um away) was chosen by arrival and then distance. Its 9 sinks include ``irq_status[2:0]``. Hung on that leaf, the 10 new flops and the gate's clock pin would have doubled its load and made its existing pins slower, so the new sinks get a leaf buffer of their own, ``eco_irq_clkbuf``, of the same master as the leaf's (``BUFx12``) and on the same parent net. The new gate takes its clock from the parent net itself, as a leaf buffer does.

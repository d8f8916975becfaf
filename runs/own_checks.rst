Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input and gave its failure line. The bad inputs are made by an option of the check or by a damaged copy under ``build/``, never in the committed design.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - check
     - bad input
     - result
   * - ``model/selftest.py``
     - ``--bad``: one FMA input perturbed, SEC-DED words corrupted, x = 33 in the worked example, one feature changed after the reference
     - exit 1 with 20 failures
   * - ``scripts/xcheck.sh``
     - ``--selftest-bad``: reset never asserted
     - ``XCHECK FAIL rtl: known_outputs=3/13 unknown_cycles=300``
   * - ``scripts/gating.py``
     - ``--selftest-bad``: the cluster's clock gates replaced by AND gates in a copy
     - ``GATING FAIL: chip gated_flops_pct=19.8``
   * - ``scripts/utilization.tcl``
     - ``UTIL_SELFTEST_BAD=1``: a copy of the placed cluster with 100 cells unplaced; and the tool made to exit at once
     - FAIL; ``util FAIL: exited with status 1, no verdict``
   * - ``scripts/clock_report.tcl``
     - ``CLOCK_SELFTEST_BAD=1``: the placed cluster, which has no tree
     - FAIL, no clock tree in ``place.odb`` (141 loads on the root)
   * - ``scripts/power_loads.py``
     - a copy of the load runs' reports with ``macro_power_mw`` taken out of the top's idle report; and the top's idle run made with the cluster's full-load report
     - ``POWER FAIL: ... top_idle/report.json: no figure macro_power_mw``; ``POWER FAIL: top run idle carries 25.03 mW a cluster``
   * - ``scripts/scan_flush.py``
     - ``--selftest-bad``: one scan input pin cut in a copy of the netlist
     - ``SCAN FLUSH FAIL pcc_cluster: chains=7/8``
   * - ``scripts/flat_timing.tcl``
     - no routed data
     - FAIL, no routed data yet
   * - ``scripts/scan_segments.py``
     - ``--selftest-bad``: one top scan flop's ``SI`` tied to 0 as read; and a copy of the top's hand-off netlist with the same pin cut
     - ``SCAN SEGMENTS FAIL: chains=8/9 flops=10975``, naming chain 6 and the 335 top flops and 4 cluster chains left off it
   * - ``flow/check_floorplan.tcl``
     - the microcode SRAM turned to R0 in a copy of ``place.odb``
     - exit 1: pins facing west, not into the core; the SRAM within 5 um of its neighbour's pin edge; 3,607 cells in a macro halo
   * - ``flow/check_floorplan.tcl``, plain flops
     - the level's list of plain flops emptied, on the cluster placement of the frozen RTL
     - exit 1: ``flop u_local_mem.g_wide\[1\].u_sram.out_of_reset$_DFF_P_ is not a scan flop``
   * - ``flow/common/ci_checks.tcl``
     - an SDC copy naming ``get_ports scan_enable``
     - exit 1: ``get_ports scan_enable`` matches nothing, and unconstrained endpoints

Figures from the passing runs (placed netlists of commit 880721f): four-state reset run 13 of 13 control outputs known over 300 cycles on the RTL, synthesized and placed netlists; 96.8% of 12,780 flops behind clock gates and no SLVT cell; cluster utilization 55.2%; nine top chains flushed (longest 1,591 flops, ``pclk`` chain 68 flops) with no SRAM enabled or changed. Power on the synthesized netlists at TT (an estimate, on the typical-only SRAM model): standard cells 1.24 mW idle, 3.33 mW with one cluster and 12.64 mW at full load, so idle is 9.8% and one cluster 26.3% of full load; SRAM power from Liberty 3.87, 6.30 and 16.49 mW, and from the specified access power 0, 2.75 and 14.30 mW.

Final netlists
--------------

On the final layouts of both levels on the frozen RTL (``runs/backend_third.rst``), run one at a time on 4 threads at most, except that the power check ran beside the others:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - ``make check-xprop XCHECK_VIEWS="rtl synth final"``
     - PASS
     - 13 of 13 control outputs known over 300 cycles on the RTL, synthesized and final netlists
   * - ``make check-gating GATING_STAGE=final``
     - PASS
     - 96.8% of 12,784 flops behind clock gates, no SLVT cell among 138,862
   * - ``make check-util``
     - PASS
     - cluster 57.1% of its core (37.0% outside the SRAMs), top 80.7% with the partitions and SRAMs (13.9% cell density outside them)
   * - ``make check-clock``
     - PASS
     - cluster insertion 278.7 to 397.2 ps (slow) and 150.3 to 210.3 ps (fast), setup skew 232.7 and 134.6 ps with the uncertainty; top insertion 253.8 to 802.7 ps (slow) and 153.5 to 471.8 ps (fast), where the earliest sinks are the clusters' clock pins
   * - ``make check-scan``
     - PASS
     - 9 top chains, 12,776 scan flops, longest 1,590, flushed; none of the 30 SRAMs enabled or changed. The five reset flops that stay off the chains (one a level) are not scanned
   * - ``make check-power POWER_STAGE=final``
     - PASS
     - standard cells at TT 2.258 mW idle, 4.695 mW with one cluster and 16.639 mW at full load, so idle is 13.6% (at most 15%) and one cluster 28.2% (at most 38%); SRAMs from Liberty 3.867, 6.295 and 16.487 mW, and from the specified access power 0, 2.745 and 14.301 mW (an estimate on the typical-only model); 99.8% of pins annotated; the clock tree takes 1.894 of the 2.258 mW at idle
   * - ``make check-flat``
     - FAIL
     - slow func: setup -18.5 ps (TNS -67.8 ps), hold +16.7 ps; slow shift: setup +1,072.7 ps, hold +9.0 ps; fast func: setup +180.8 ps, hold -17.1 ps; fast shift: setup +1,165.8 ps, hold -22.4 ps

The clock report sets no bound of its own, so its PASS says only that every level and corner gave parsed figures. Its top figures compare the clusters' clock pins, which the tree reaches early because each cluster adds 279 to 397 ps inside, with the top's own flops; the skew across the boundary is what flat timing measures.

Flat timing first ran with the port budgets counted from the clock source, because the script read the SDC without marking the tree as built; every port path then carried the whole insertion delay (slow func setup -698.9 ps, hold -615.4 ps). The script now marks the tree as built for final netlists, as the flow does. On the frozen design its setup misses are output paths (``u_core_regs.inject_check[0]`` to ``scan_out[4]`` at -18.5 ps, ``scan_out[5]``, ``s_axi_bvalid`` and ``s_axi_wready``), which the top's own sign-off run meets by 0.2 ps or more; the difference is not yet traced. Its hold misses are the top's own (``u_thru_pipe.stage1_data[150]`` to ``u_core_regs.flags_pulse[0]`` scan input, and ``cam_in_valid`` to ``u_thru_pipe.stage1_valid``), read across both levels. The clusters' SPEF is the one extraction that sign-off writes for both corners of ASAP7.

Clean build
-----------

``make signoff`` ran the own checks on the clean build of ``runs/backend_fourth.rst`` (commit 08cd9f2). The four-state run covered the RTL and synthesized netlists only, because the target did not name the final view; ``make check-xprop XCHECK_VIEWS=final`` then ran on the same build, and ``make signoff`` now names all three views.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - ``make check-xprop`` (rtl, synth, then final)
     - PASS
     - 13 of 13 control outputs known over 300 cycles on each view
   * - ``make check-gating``
     - PASS
     - 96.8% of 12,784 flops behind clock gates, no SLVT cell among 138,954
   * - ``make check-util``
     - PASS
     - cluster 57.1% (37.0% outside the SRAMs), top 80.7% (13.9% cell density outside the partitions and SRAMs)
   * - ``make check-clock``
     - PASS
     - cluster insertion 278.7 to 397.2 ps (slow) and 150.3 to 210.3 ps (fast); top 284.7 to 781.1 ps (slow) and 160.3 to 440.4 ps (fast)
   * - ``make check-scan``
     - PASS
     - 9 top chains, 12,776 scan flops, longest 1,590, flushed; none of the 30 SRAMs enabled or changed
   * - ``make check-power``
     - PASS
     - standard cells at TT 2.267 mW idle, 4.704 mW with one cluster and 16.651 mW at full load: idle 13.6%, one cluster 28.3%; SRAMs from Liberty 3.867, 6.295 and 16.487 mW (an estimate on the typical-only model)
   * - ``make check-flat``
     - FAIL
     - slow func: setup -9.1 ps on one endpoint, hold +12.7 ps; slow shift: +1,072.6 ps, +64.4 ps; fast func: setup +198.6 ps, hold -3.5 ps; fast shift: +1,165.7 ps, +22.7 ps

Flat timing now takes its port budgets from the register of the top level nearest the mean arrival of the top's own registers, leaving out the clusters' registers and the SRAMs, as the top's sign-off does with its timing views (``u_fanout.buffer[3][41]`` at SS here). Over the whole chip the mean had been 18 ps earlier, and that alone made the earlier output-port misses. The one setup miss left is ``scan_in[6]`` to the first scan flop of cluster 0 (``u_host_if.queue[0][31]``) in the functional mode, which the top's run on the cluster's timing view meets. On the frozen top the same kind of path read +29.2 ps at the top and -17.0 ps flat; the cluster's scan input there saw 155 ps of slew from a long top wire, which the view's arcs underrate. The hold misses are the top's own (``u_axi_slave.w_data[113]`` to ``u_fanout.buffer[1][31]``), read across both levels.

``make check-flat`` was seen to fail on a bad input before (no routed data). The run also showed that ``clock_report.tcl`` and ``flat_timing.tcl`` wrote their sessions' error output to a file named ``&1`` in the working folder (a shell redirection in Tcl's ``exec``); both now send it to the session's log.

The power figures above came from ``scripts/power.py``, which read no parasitics and spread each window's activity over the whole simulated time. ``make check-power`` now reads sign-off's runs of the three loads, and ``power_loads.rst`` gives their figures and the comparison.

Second clean build
------------------

The own checks ran on the second clean build (``backend_fifth.rst``, flow of commit d3c0efc) as the last part of ``make signoff``'s recipe, three at a time beside the three power loads (``make -k -j3 power-runs check-xprop check-gating check-util check-clock check-scan check-flat XCHECK_VIEWS="rtl synth final"``, then ``make check-power``). They were started by hand with that command, because the first ``make signoff`` stopped when the top's sign-off run failed; the target now runs them after a failed sign-off run too.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - ``make check-xprop`` (rtl, synth, final)
     - PASS
     - 13 of 13 control outputs known over 300 cycles on each view
   * - ``make check-gating``
     - PASS
     - 96.8% of 12,542 flops behind clock gates, no SLVT cell among 140,017
   * - ``make check-util``
     - PASS
     - cluster 56.5% (36.2% outside the SRAMs), top 81.0% (15.4% cell density outside the partitions and SRAMs)
   * - ``make check-clock``
     - PASS
     - cluster skew 267.4 ps and latency 424.0 ps (slow), 152.6 and 224.6 ps (fast); top 543.9 and 775.1 ps (slow), 305.2 and 425.3 ps (fast), the clusters' clock pins included
   * - ``make check-scan``
     - PASS
     - 9 top chains, 12,534 scan flops, longest 1,559, flushed; none of the 30 SRAMs enabled or changed
   * - ``make check-power``
     - PASS
     - idle 9.9% and one cluster 29.1% of 31.462 mW of chip cells at full load; drop at 1.25 times full load 1.604% (VDD) and 1.639% (VSS), estimates (``power_loads.rst``)
   * - ``make check-flat``
     - FAIL
     - slow func: setup -70.9 ps (TNS -390.3 ps), hold +19.8 ps; slow shift: +1,066.8 ps, +62.1 ps; fast func: +156.2 ps, +7.2 ps; fast shift: +1,163.2 ps, +21.2 ps

The flat setup misses are the scan inputs of cluster 0 that the top's own run misses (``scan_in[7]`` to ``u_cluster0/u_regfile.registers[486]``, through 170 ps of the cluster's own wire from its pin). The hold misses of the earlier build are gone with the top's ECO.

Third clean build
-----------------

The own checks ran on the third clean build (``backend_sixth.rst``, commit 0f1026e) as the last part of ``make signoff``'s recipe, three at a time beside the three power loads.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - ``make check-xprop`` (rtl, synth, final)
     - PASS
     - 13 of 13 control outputs known over 300 cycles on each view
   * - ``make check-gating``
     - PASS
     - 96.8% of 12,542 flops behind clock gates, no SLVT cell among 138,654
   * - ``make check-util``
     - PASS
     - cluster 56.5% (36.2% outside the SRAMs), top 80.9% (15.0% cell density outside the partitions and SRAMs)
   * - ``make check-clock``
     - PASS
     - cluster skew 267.4 ps and latency 424.0 ps (slow), 152.6 and 224.6 ps (fast); top 547.4 and 806.4 ps (slow), 305.1 and 440.5 ps (fast), the clusters' clock pins included
   * - ``make check-scan``
     - PASS
     - 9 top chains, 12,534 scan flops, longest 1,559, flushed; none of the 30 SRAMs enabled or changed
   * - ``make check-power``
     - PASS
     - idle 10.0% and one cluster 29.1% of 31.467 mW of chip cells at full load; drop at 1.25 times full load 1.604% (VDD) and 1.639% (VSS), estimates (``power_loads.rst``)
   * - ``make check-flat``
     - PASS
     - slow func: setup +10.3 ps (TNS 0), hold +26.0 ps; slow shift: +1,067.3 ps, +62.1 ps; fast func: +229.5 ps, +2.7 ps; fast shift: +1,163.4 ps, +21.2 ps

The scan inputs of cluster 0, which flat timing missed by 70.9 ps on the earlier build, now come from the top flop that heads each chain. Flat hold at the fast corner (+2.7 ps) equals the top's own sign-off figure.

Final databases only
--------------------

On the rebuild of release 1.1 (``rebuild_1_1.rst``) the top's final database was missing, and the gating, utilization and scan checks judged its placement while the clock report read its routed database on placement estimates, all printing PASS. Under ``make signoff`` every own check is now given ``CHECK_STAGE=final``: it reads only ``final.odb``, ``final.v`` and the final SPEF of each level, and fails when one is missing or empty (a developer's ``make check-gating`` still takes the latest stage). Each was run once in a checkout without final databases, first with no build folder, then with empty ``final.odb`` and ``final.v`` beside non-empty placed and routed databases at both levels, and the clock report also with an empty ``final.spef``. Every run exited with status 2:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - result
   * - ``make check-gating CHECK_STAGE=final``
     - ``GATING FAIL: missing or empty build/flow/pcc_cluster/final.v or build/flow/pcc_cluster/final.odb``
   * - ``make check-util CHECK_STAGE=final``
     - ``pcc_cluster: no final database under build/flow/pcc_cluster``, the same for ``pcc_top``, ``UTILIZATION FAIL``
   * - ``make check-clock CHECK_STAGE=final``
     - ``pcc_cluster: build/flow/pcc_cluster/final.odb missing or empty``, the same for ``pcc_top``, ``CLOCK FAIL: no clock tree figures``; with an empty ``final.spef``: ``pcc_top slow: no final SPEF under build/flow/pcc_top`` and the same for each level and corner
   * - ``make check-scan CHECK_STAGE=final``
     - ``SCAN FLUSH FAIL pcc_top: build/flow/pcc_top/final.v missing or empty``
   * - ``make check-xprop XCHECK_VIEWS=final``
     - ``XCHECK FAIL final: build/flow/pcc_top/final.v missing``
   * - ``make check-flat``
     - ``FLAT TIMING FAIL: no routed data yet (missing pcc_top final netlist, pcc_top slow SPEF, ...)``

The clock report's guard inside a session, which refuses placement estimates in the final stage, has not been seen to fail, because the check before the sessions start stops first on a missing SPEF.

Folders as arguments
--------------------

Each check reads every level from a folder that it is given, ``build/flow/pcc_top`` and ``build/flow/pcc_cluster`` by default, and keeps its work files under ``build/checks`` unless given another folder. ``gating.py``, ``scan_flush.py`` and ``xcheck.sh`` take ``--top-build``, ``--cluster-build`` and ``--checks-dir``, and ``xcheck.sh`` also the design file whose sources it simulates (``--design``). The Tcl scripts take ``CHECK_TOP_BUILD``, ``CHECK_CLUSTER_BUILD`` and ``CHECK_DIR``, and flat timing also each level's sign-off folder (``CHECK_TOP_SIGNOFF``, ``CHECK_CLUSTER_SIGNOFF``, default ``build/signoff/LEVEL``). When neither sign-off's files nor a corner's own SPEF are there, flat timing now reads the flow's ``final.spef``. The targets ``check-*`` pass none of these, and ``make -n signoff`` lists the same command lines for them as before.

``make eco-irq-checks`` gives the checks ``build/eco_irq/flow`` for the top, ``build/flow/pcc_cluster`` for the cluster and ``build/eco_irq/checks`` for logs and work files. The four-state run takes the patched design file and ``build/eco_irq/synth``, and flat timing gets no sign-off folder for the top, so it reads the ECO's ``final.v`` and ``final.spef``.

The checks ran with their defaults in a clone of their own, on copies of the final databases, SPEFs, sign-off export and cluster views of a later ``make signoff`` at ``b695225`` in a fresh clone (exit status 0), three at a time in 9 min 27 s. Each log equals byte for byte the log that this build's own ``make signoff`` wrote with the scripts of ``b695225``, and the figures are those of the release build (``release_1_2.rst``):

.. list-table::
   :header-rows: 1

   * - check
     - figures
   * - ``check-xprop`` (rtl, synth, final)
     - 13 of 13 control outputs known over 300 cycles on each
   * - ``check-gating``
     - 96.8% of 12,542 flops gated (12,137), 0 of 138,855 cells SLVT
   * - ``check-util``
     - cluster 56.5% (36.2% cell density), top 80.9% (15.1%)
   * - ``check-clock``
     - top latency 256.6 to 831.1 ps at SS and at most 465.7 ps at FF, cluster at most 424.0 ps at SS
   * - ``check-scan``
     - 9 chains, 12,534 scan flops, longest 1,559, none of the 30 SRAMs touched
   * - ``check-flat``
     - ``func`` setup +8.0 ps at SS and hold +8.5 ps at FF, ``shift`` +1,071.5 ps and +21.2 ps

Before the ECO's database existed, ``make eco-irq-checks`` ran on a stand-in: the same copies of the released top's ``final.odb``, ``final.v``, ``final.spef``, ``final.def`` and ``final.gds`` in ``build/eco_irq/flow``, its ``synth.v`` in ``build/eco_irq/synth``, and the patched RTL of ``make eco-irq-src``. Every check passed with the figures of the table, read from the ECO's folder (flat timing on the flow's ``final.spef`` of the top), so the run shows that the folders are followed and says nothing of the ECO itself. With the same folders each self-test still failed:

.. code-block:: text

   GATING FAIL: chip gated_flops_pct=21.2 (min 90, 2661 of 12542) slvt_cells_pct=0.0 (max 28, 0 of 138855)
   XCHECK FAIL rtl: known_outputs=3/13 unknown_cycles=300 first_cycle=0 cycles=300
   XCHECK FAIL final: known_outputs=2/13 unknown_cycles=300 first_cycle=0 cycles=300
   UTILIZATION FAIL: pcc_cluster_utilization_pct=56.5 pcc_cluster_density_pct=36.2 pcc_top_utilization_pct=80.9 pcc_top_density_pct=15.1
   CLOCK FAIL: pcc_top_slow_skew_ps=583.8 pcc_top_slow_latency_ps=831.1 pcc_top_fast_skew_ps=325.7 pcc_top_fast_latency_ps=465.7
   SCAN FLUSH FAIL pcc_top: chains=8/9 flops=10975/12534 longest=1559 srams_touched=0/30

The utilization run had 100 of the cluster's cells unplaced, the clock report found no tree in the placed cluster (140 loads on the root), and the cut cluster chain left top chain 3 without its pattern. With an empty ``build/eco_irq/flow`` every check target failed on its missing files (the four-state run passed its RTL view), flat timing with ``FLAT TIMING FAIL: no routed data yet``.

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
   * - ``scripts/power.py``
     - ``--selftest-bad``: the workload's activity taken as the idle run's
     - ``POWER FAIL: idle/full=100.0%``
   * - ``scripts/scan_flush.py``
     - ``--selftest-bad``: one scan input pin cut in a copy of the netlist
     - ``SCAN FLUSH FAIL pcc_cluster: chains=7/8``
   * - ``scripts/flat_timing.tcl``
     - no routed data
     - FAIL, no routed data yet
   * - ``flow/check_floorplan.tcl``
     - the microcode SRAM turned to R0 in a copy of ``place.odb``
     - exit 1: pins facing west, not into the core; the SRAM within 5 um of its neighbour's pin edge; 3,607 cells in a macro halo
   * - ``flow/common/ci_checks.tcl``
     - an SDC copy naming ``get_ports scan_enable``
     - exit 1: ``get_ports scan_enable`` matches nothing, and unconstrained endpoints

Figures from the passing runs (placed netlists of commit 880721f): four-state reset run 13 of 13 control outputs known over 300 cycles on the RTL, synthesized and placed netlists; 96.8% of 12,780 flops behind clock gates and no SLVT cell; cluster utilization 55.2%; nine top chains flushed (longest 1,591 flops, ``pclk`` chain 68 flops) with no SRAM enabled or changed. Power on the synthesized netlists at TT (an estimate, on the typical-only SRAM model): standard cells 1.24 mW idle, 3.33 mW with one cluster and 12.64 mW at full load, so idle is 9.8% and one cluster 26.3% of full load; SRAM power from Liberty 3.87, 6.30 and 16.49 mW, and from the specified access power 0, 2.75 and 14.30 mW.

Final netlists
--------------

On the final layouts of both levels (``runs/backend_second.rst``), run one at a time on 4 threads at most:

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
     - 96.8% of 12,780 flops behind clock gates (cluster 96.9%, top 96.6%), no SLVT cell
   * - ``make check-util``
     - PASS
     - cluster 57.2% of its core (37.1% outside the SRAMs), top 80.6% with the partitions and SRAMs (13.5% cell density outside them)
   * - ``make check-clock``
     - PASS
     - cluster insertion 282.1 to 416.6 ps (slow) and 152.5 to 218.7 ps (fast), setup skew 232.1 and 135.2 ps with the uncertainty; top insertion 272.2 to 785.6 ps (slow) and 166.8 to 440.1 ps (fast), where the earliest sinks are the clusters' clock pins
   * - ``make check-scan``
     - PASS
     - 9 top chains, 12,777 flops, longest 1,591, and the cluster's 8 chains (longest 318) flushed; none of the 30 SRAMs enabled or changed
   * - ``make check-power POWER_STAGE=final``
     - PASS
     - standard cells at TT 2.305 mW idle, 4.781 mW with one cluster and 16.799 mW at full load, so idle is 13.7% (at most 15%) and one cluster 28.5% (at most 38%); SRAMs from Liberty 3.867, 6.295 and 16.487 mW, and from the specified access power 0, 2.745 and 14.301 mW (an estimate on the typical-only model); 99.8% of pins annotated; the full-load run scores at 39.28 cycles, as the model does. The clock tree takes 1.944 of the 2.305 mW at idle, so idle rose from 9.8% on the synthesized netlists
   * - ``make check-flat``
     - FAIL
     - slow func: setup -72.0 ps (TNS -438.2 ps), hold +18.8 ps; slow shift: setup -694.4 ps, hold +47.9 ps; fast func: setup +173.4 ps, hold -7.3 ps; fast shift: setup -398.7 ps, hold +3.6 ps

The clock report sets no bound of its own, so its PASS says only that every level and corner gave parsed figures. Its top figures compare the clusters' clock pins, which the tree reaches early because each cluster adds 282 to 417 ps inside, with the top's own flops; the skew across the boundary is what flat timing measures.

Flat timing first ran with the port budgets counted from the clock source, because the script read the SDC without marking the tree as built; every port path then carried the whole insertion delay (slow func setup -698.9 ps, hold -615.4 ps). The script now marks the tree as built for final netlists, as the flow does. Its remaining misses are those of the top's own sign-off run (the clock-gate enable, the reset-to-output path in shift mode and the fast-corner hold), read across both levels; the worst register-to-register path into a cluster meets setup by 6.7 ps. The clusters' SPEF is the one extraction that sign-off writes for both corners of ASAP7.

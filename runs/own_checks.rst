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

Not run yet: the clock report and flat timing, which need routed databases and parasitics, and power on the final netlists.

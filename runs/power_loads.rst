Power and static drop at three loads
====================================

The idle, one-cluster and full-load runs of the main bench (``+test=idle``, ``+test=one_cluster`` and ``+test=workload``) were signed off at both levels for ``power`` and ``ir`` on the final databases of the clean build (``backend_fourth.rst``). Each run is a variant of the level's configuration, and each top run carries the cluster's run of the same load. ``make power-runs`` gives the six runs and ``scripts/power_loads.py`` reads their reports. It is now ``make check-power``, in place of ``scripts/power.py``.

Results
-------

Standard-cell power is at TT on the final netlists with sign-off's extracted parasitics, over each run's power window (17,103 to 22,102 ns idle, 17,103 to 37,534 ns with one cluster, 21,675 to 73,397 ns at full load). The chip's cells are the top's own plus four clusters. In the one-cluster load that is cluster 0 from its own run and three idle clusters. SRAM power and every drop rest on the typical-only SRAM model and on the specified access power, which sign-off adds to every SRAM at every load, so they are estimates.

.. list-table::
   :header-rows: 1

   * - load
     - top cells (mW)
     - cluster cells (mW)
     - chip cells (mW)
     - SRAM, top / cluster / chip (mW, estimate)
     - drop VDD, top + cluster (%, estimate)
     - drop VSS, top + cluster (%, estimate)
   * - full load
     - 5.311
     - 5.813
     - 28.562
     - 8.258 / 19.215 / 85.119
     - 1.033 + 0.121 = 1.154
     - 1.044 + 0.175 = 1.218
   * - idle
     - 0.954
     - 0.494
     - 2.932
     - 8.258 / 14.902 / 67.867
     - 0.637 + 0.086 = 0.723
     - 0.643 + 0.168 = 0.811
   * - one cluster
     - 1.061
     - 6.049 (cluster 0)
     - 8.594
     - 8.258 / 19.414 / 72.379
     - 1.050 + 0.123 = 1.173 (upper bound)
     - 1.060 + 0.174 = 1.235 (upper bound)

.. code-block:: text

   full load at 1.25 times its power (drop scales with current, both levels added):
     VDD: 1.25 x (1.033 + 0.121) = 1.442% (at most 3%) PASS (estimate)
     VSS: 1.25 x (1.044 + 0.175) = 1.523% (at most 3%) PASS (estimate)
     idle/full: 2.932 / 28.562 mW = 10.3% (at most 15%) PASS
     one_cluster/full: 8.594 / 28.562 mW = 30.1% (at most 38%) PASS
   POWER PASS: idle/full=10.3% one/full=30.1% full_cells_mw=28.562

Static drop is linear in the current drawn, so the drop at 1.25 times the full-load power is 1.25 times the drop that sign-off reports at that power. The factor is applied to each level's worst drop, and the two are added because the cluster's drop is measured from its own M6 pins, which sit at the top's drop. The worst points of the two levels are at different places (``u_cluster3`` at the top, a leaf clock buffer in the cluster), so the sum is an upper bound.

The full-load runs give the same figures as the clean build's own sign-off (cluster 25.028 mW, top 113.681 mW, drops 0.12057%, 0.17457%, 1.0331% and 1.0437%). The cluster's idle run reports:

.. code-block:: text

   PASS  power        3 of 3 items passed, 310 s
           note: activity is counted from 17103 to 22102 ns of the run's 22657.1
   PASS  ir           2 of 2 items passed, 398 s
   figures: power_mw=15.397

and the top's idle run carries it:

.. code-block:: text

   PASS  power        4 of 4 items passed, 186 s
           note: each pcc_cluster counts with the 15.4 mW of its own run
   PASS  ir           2 of 2 items passed, 459 s

Second clean build
------------------

``make power-runs`` and ``make check-power`` ran on the second clean build (``backend_fifth.rst``, flow of commit d3c0efc), with the power windows of ``bench_second.rst`` (16,591 to 62,806 ns at full load, 12,010 to 17,009 ns idle, 12,010 to 31,129 ns with one cluster) and the changed host loop. The three loads ran side by side, each on 4 threads::

   load          top_mW  clus_mW  chip_mW  topSRAM*  clusSRAM*  chipSRAM*        VDD top/clus/sum %*        VSS top/clus/sum %*
   workload       5.531    6.483   31.462     8.258     19.720     87.137     1.081   0.202   1.283       1.092   0.219   1.311
   idle           1.021    0.527    3.129     8.258     14.902     67.867     0.638   0.086   0.724       0.645   0.086   0.731
   one_cluster    1.110    6.462    9.153     8.258     19.685     72.650     1.078   0.202   1.280       1.089   0.219   1.307
   full load at 1.25 times its power (drop scales with current, both levels added):
     VDD: 1.25 x (1.081 + 0.202) = 1.604% (at most 3%) PASS (estimate)
     VSS: 1.25 x (1.092 + 0.219) = 1.639% (at most 3%) PASS (estimate)
     idle/full: 3.129 / 31.462 mW = 9.9% (at most 15%) PASS
     one_cluster/full: 9.153 / 31.462 mW = 29.1% (at most 38%) PASS
   POWER PASS: idle/full=9.9% one/full=29.1% full_cells_mw=31.462

Full-load cell power rose from 28.56 to 31.46 mW. The window now holds only scoring clusters, the top has 8,265 hold buffers where it had 5,515, and the AXI slave's second write beat adds 145 flops. The ratios fell, because the idle and one-cluster windows changed less than the full-load one.

Cause of the earlier figure
---------------------------

``scripts/power.py`` gave 16.651 mW of standard cells for the whole chip at full load, and sign-off gives 5.311 mW for the top and 5.813 mW for each cluster, 28.562 mW in all. Both read the TT Liberty, the same final cells with the built clock tree, and the same power window. Two things make most of the difference. The script read no parasitics, so only pin capacitance switched. Its activity file also understated every toggle rate. The harness starts dumping at the window's start, but the file's ``DURATION`` is the whole simulated time up to the window's end, and OpenSTA divides toggle counts by it:

.. code-block:: text

   workload.saif  (DURATION 73396875)
       (clk (T0 47536250) (T1 25860625) (TZ 0) (TX 0) (TB 0) (TC 82755))

The 82,755 clock edges belong to the 51.7 us window, but were spread over 73.4 us. Data activity was therefore read at 0.705 of its rate at full load, 0.544 with one cluster and 0.226 at idle. Clock pins kept their rate, because the SDC's clocks set it, so idle, which is almost all clock tree, lost little.

The script's activity files were read again in OpenSTA with each change in turn, with cluster 0's activity standing for every cluster:

.. list-table::
   :header-rows: 1

   * - full load, standard cells
     - top (mW)
     - cluster (mW)
     - top + 4 clusters (mW)
   * - the script's basis
     - 2.780
     - 3.322
     - 16.068
   * - with sign-off's TT parasitics
     - 4.028
     - 4.075
     - 20.328
   * - and ``DURATION`` set to the window
     - 5.311
     - 5.593
     - 27.683
   * - and the SRAM Liberty as sign-off reads it
     - 5.311
     - 5.813
     - 28.563

Sign-off rewrites the SRAMs' clocked arcs as combinational before it reads their Liberty, so that activity passes through them. That moves 0.220 mW of the cluster's figure into the clock and combinational groups, and the last row then matches sign-off's instance table exactly (internal 7.509 mW, switching 2.609 mW in the cluster). Reading only the ports' loads in place of the whole SDC changed no total. The script's own figure (16.651 mW) is 0.583 mW above the first row's 16.068 mW because it took each cluster's own activity.

The earlier ratios moved as follows:

.. list-table::
   :header-rows: 1

   * - basis
     - idle (mW)
     - one cluster (mW)
     - full load (mW)
     - idle / full
     - one / full
   * - ``scripts/power.py``
     - 2.267
     - 4.704
     - 16.651
     - 13.6%
     - 28.3%
   * - sign-off, three loads
     - 2.932
     - 8.594
     - 28.562
     - 10.3%
     - 30.1%

Fix
---

Both configurations take ``[vars] load`` (default ``workload``) in ``[power] workload``, and the top takes ``cluster_run`` (default ``build/signoff/pcc_cluster``) in the cluster's ``report``. A variant keeps the configuration's name, so rows of ``signoff/pending`` under ``pcc_top`` and ``pcc_cluster`` cover it too. Its reports go to its default folder unless ``--out`` is given, and a variant run without ``--out`` would replace the full-load report that the top's ``levels`` check reads. ``make power-runs`` therefore gives each run its own folder under ``POWER_OUT``.

The top takes a block's power only from a report whose inputs include the GDS that it placed. A cluster run limited to ``power`` and ``ir`` does not read the GDS, so ``make power-runs`` adds ``lvs`` (68 s) to the cluster runs. Without it the top would count the cluster instances with the abstract's Liberty power alone.

``signoff run signoff/pcc_top.toml -D load=idle`` alone still takes the cluster's full-load report, because ``cluster_run`` keeps its default. That run was made to show it. The top then reports that each cluster counts with 25.03 mW, and gives 109.32 mW with drops of 1.032% and 1.042%, where the idle clusters' own run gives 70.80 mW with 0.637% and 0.643%. ``scripts/power_loads.py`` compares the figure that each top run carries with the cluster run of the same load and fails when they differ. It also fails when a report, a check, a figure or a rail's drop is missing, when a run's power comes from another bench run, or when the runs of one level were made on different databases.

In the one-cluster load the top's run carries cluster 0's 25.46 mW on all four instances, because the command gives every copy of a block one figure. Its drop (1.050% and 1.060%) is therefore an upper bound, and its total (111.17 mW) is 30.2 mW above the chip's, which the script sums from the levels instead.

Runs
----

All runs used 4 cores, one at a time, on the clean build's databases, which were left unchanged:

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - time
   * - cluster, idle
     - power, ir, lvs
     - 401 s
   * - cluster, full load
     - power, ir, lvs
     - 489 s
   * - cluster, one cluster
     - power, ir, lvs
     - 436 s
   * - top, idle
     - power, ir
     - 460 s
   * - top, full load
     - power, ir
     - 430 s
   * - top, one cluster
     - power, ir
     - 413 s
   * - top, idle, default ``cluster_run``
     - power, ir
     - 443 s

``scripts/power_loads.py`` was run once on a copy of the reports with ``macro_power_mw`` taken out of the top's idle report:

.. code-block:: text

   POWER FAIL: /var/cache/pcc-power/bad_figure/top_idle/report.json: no figure macro_power_mw

and once with the top's idle run replaced by the one made with the default ``cluster_run``:

.. code-block:: text

   POWER FAIL: top run idle carries 25.03 mW a cluster, the cluster's run idle gives 15.4 mW

Not checked
-----------

- The cluster's power is that of ``u_cluster0``, the instance that the cluster's bench names. The other clusters are taken to draw the same. On the script's basis clusters 1 to 3 drew 0.583 mW more in all at full load, so the chip figure may be low by about 3.6%.
- The three waiting clusters of the one-cluster load are taken from the idle run, in which they wait in the same way.
- Activity comes from runs without cell delays, so glitch power is not counted. Power is at TT only.
- SRAM power is the specified access power at full rate plus the typical-only Liberty at every load, so the idle SRAM figure (67.9 mW for the chip) is far above what gated SRAMs draw. The access-rate estimate of ``scripts/power.py`` (0, 2.745 and 14.301 mW) is not repeated.
- ``make power-loads`` and ``make check-power`` were not run through make here, because both write under ``build/``, which held the earlier build read-only. The six commands of ``make power-runs`` were run as the target writes them, with ``POWER_OUT=/var/cache/pcc-power``, and the script directly.

Third clean build
-----------------

``make signoff`` ran ``make power-runs`` and ``make check-power`` on the third clean build (``backend_sixth.rst``, commit 0f1026e):

.. code-block:: text

   load          top_mW  clus_mW  chip_mW  topSRAM*  clusSRAM*  chipSRAM*        VDD top/clus/sum %*        VSS top/clus/sum %*
   workload       5.536    6.483   31.467     8.258     19.720     87.137     1.081   0.202   1.283       1.092   0.219   1.311
   idle           1.036    0.527    3.144     8.258     14.902     67.867     0.638   0.086   0.724       0.645   0.086   0.731
   one_cluster    1.124    6.462    9.167     8.258     19.685     72.650     1.078   0.202   1.280       1.089   0.219   1.307
     VDD: 1.25 x (1.081 + 0.202) = 1.604% (at most 3%) PASS (estimate)
     VSS: 1.25 x (1.092 + 0.219) = 1.639% (at most 3%) PASS (estimate)
     idle/full: 3.144 / 31.467 mW = 10.0% (at most 15%) PASS
     one_cluster/full: 9.167 / 31.467 mW = 29.1% (at most 38%) PASS
   POWER PASS: idle/full=10.0% one/full=29.1% full_cells_mw=31.467

The top's cells draw 5.54 mW at full load against 5.53 mW on the earlier build: the 47 and 36 long-net buffers and the head flops changed little. What is not checked is as above.

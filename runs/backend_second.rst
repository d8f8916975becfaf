Second clock tree and routing
=============================

Cluster placement and routing
-----------------------------

The first detailed route of the cluster had not converged after three passes (``backend_first.rst``). The logic takes about 32% of the core outside the SRAMs (3,391 um2 of cells in 10,503 um2), but a target density of 0.6 packed it at 50 to 70% in 10 um bins. Placement now runs at a target density of 0.5, routability-driven, with one free site either side of every cell in every legalization. Slack held:

.. list-table::
   :header-rows: 1

   * - stage
     - density 0.6, no padding
     - density 0.5, one site padding
   * - placement WNS
     - +6.6 ps
     - +1.3 ps
   * - utilization after placement
     - 55.2%
     - 55.4%
   * - clock tree WNS, hold
     - +10.5 ps, +6.6 ps
     - +8.6 ps, +5.1 ps
   * - global route WNS, hold, overflow
     - +1.7 ps, +10.0 ps, 0
     - +6.6 ps, +9.5 ps, 0
   * - detailed route violations by pass
     - 15,080, 4,376, 3,912 (stopped)
     - 13,705, 3,567, 2,975, 64, 6, 5, 5, 0

The spread placement routed clean in eight passes and 51 minutes on 8 threads (peak 15.8 GB). The first three passes look alike in both runs, and the end-of-line keep-out faults on M2 (4,833 after the first pass) all cleared from the fourth pass on, so the first run was stopped too early as well as packed too tight. A trial with the same placement on the netlist written before the bus ports were kept whole routed to 0 violations along the same path (13,622, 3,348, 2,581, 84, 7, 5, 5, 0).

Fill first failed (DPL-0050: no fillers for the LVT implant), because only the RVT fillers were named. Fill now names both flavors, and runs in a stage of its own (``final.tcl``) after the routed database is saved.

Repair on the routed database
-----------------------------

On the trial database, extraction gave WNS -4.3 ps, TNS -6.5 ps and hold -0.2 ps, against +7.0 ps at global route. The repair stage (``repair.tcl``) extracts the routed block and makes threshold swaps only, which keep every cell's outline and pins: two swaps gave +9.8 ps. Three ways of doing it were tried:

- buffering and resizing with an incremental global and detailed route ripped up most of the block (910,701 violations at 60% of the first pass) and was stopped;
- threshold swaps with an incremental global route ended around them left four nets open and eight M2 patches missing from the GDS (sign-off ``lvs`` and ``parasitics`` failed);
- the same swaps written to a list by the extracting session and applied to the routed database by the final stage passed ``lvs`` and ``parasitics``. Extraction drops the router's patches from the database in memory, which was the cause of the opens.

The same trial showed 14 pins over the 250 ps slew limit by up to 5 ps and a hold miss of 0.2 ps on a scan path (``u_fma0.stage1_significand_a[10]`` to ``u_lsu.access_data[62]/SI``) at the fast corner.

Cluster sign-off
----------------

The first routing of the final netlist (global-route repair with 10% slew margin and 10 ps of hold margin) lost 7 ps of setup and 13 ps of hold between global route and extraction. One threshold swap mended setup, but ``signoff run`` found a hold miss of 3.0 ps into the microcode SRAM's data input (``u_host_if.queue[0][61]`` to ``u_ucode.u_macro/wd_in[106]``, against the macro's 50 ps hold time) and six pins up to 1.3 ps over the slew limit. The second routing starts from the same clock tree database (byte for byte) and repairs at global route with 20% slew and capacitance margin, 10 ps of setup margin and 20 ps of hold margin. The top's global-route repair keeps the same margins, with 15 ps for setup.

.. list-table::
   :header-rows: 1

   * - figure
     - first routing
     - routing margins
   * - global route WNS, hold
     - +6.6 ps, +9.5 ps
     - +14.6 ps, +13.8 ps
   * - detailed route passes to 0 violations, time on 8 threads
     - 8, 51 min
     - 7, 53 min
   * - extracted WNS, hold (flow)
     - -0.8 ps, -3.0 ps
     - +6.7 ps, +4.6 ps
   * - threshold swaps
     - 1
     - 0
   * - sign-off setup, hold (worst mode and corner)
     - +16.4 ps, -3.0 ps
     - +6.7 ps, +4.6 ps
   * - sign-off slew misses
     - 6
     - 0

``signoff run signoff/pcc_cluster.toml --record`` on the second routing passed 25 checks and failed two, both listed in ``signoff/pending``:

- ``gatesim``: the final netlist fails ``test=resets`` from every start. After the bench shifts random data through the chains and then zeros, one byte of cluster 1's parameter space has changed (``127f0`` reads ``8e``, expected ``e3``). The RTL and synthesized netlists pass, because they have no chains. The probable cause, not yet traced in a waveform, is that the SRAM wrappers hold the chip enable off only while ``scan_en`` is 1, so at the first edge after the shift the macros act on the random state while the synchronous reset is being taken. The fix is an RTL change.
- ``clocks``: the clock-pin slew at the typical corner reaches 71.3 ps (at most 60) on 17 of 2,541 pins, at leaves of 15 flops behind ``u_host_if`` clock gates. Clusters of at most 10 sinks within 40 um were tried and gave a byte-identical tree.

Among the passes: setup +6.7 ps and hold +4.6 ps in both modes at both corners, static drop 0.175% on VDD and 0.172% on VSS (at most 0.4%), 25.13 mW on the workload at the typical corner, DRC clean on 36 of 168 windows (the 21,807 markers of the 14 rules that stock blocks also break are not judged), LVS and routing clean, bench 14 of 14, coverage and mutants met (survivors 28 and 113, both in ``pcc_host_if``).

The top was placed and routed on the first routing's abstract. The second routing has the same outline, pins and clock tree, and its obstructions lie inside the first's (from 0.175 um rather than 0.103 um above the bottom edge), so the top's wires keep clear of it. Its timing views and GDS are the ones that the top's sign-off reads.

Top floorplan and scan order
----------------------------

The top's global route overflowed over the west clusters in the first pass. The west margin is now 10 um, soft blockages keep logic out of the margin and the west channel, and global placement leaves the pins out of its wire length. With hard blockages the placer still drew the AXI flops into the channel toward their pins, and legalization failed (DPL-0036, 1,253 cells); with the pins left out and soft blockages only the port buffers and repeaters stand there. Placement then gave WNS +4.2 ps at 80.1% utilization, with the die at 362.02 x 248.94 um.

Each top scan segment now follows the clusters' chains and ends on the flop nearest its ``scan_out`` pin; before, the south-east cluster drove each ``scan_out`` pin across the die (-117 ps at the first clock tree). The first version of this stitching left the old port net on the cluster's chain output under the port's name, so that each ``scan_out`` net had two drivers after the port buffers went in; the sign-off ``structure`` check found it on the placed database, and the old net is now renamed.

With the cluster's routed views, the top's first clock tree missed setup only on the core reset: its input delay counted from the tree's mean arrival (728 ps at the slow corner), and the 1,250 ps bound from ``rst_n`` to the synchronizers could not hold (-175.9 ps). The reset is asynchronous, so its input delay now counts from the clock's source. A step that moved the tree's root beside the west store SRAM after the tree was built left the wires from the root to the first branches unbalanced, and was dropped. The builder's own root stands at (206.5, 140.1) um, 30 um from the die centre, east of the store SRAMs that cover the centre.

Top routing
-----------

The top was placed on the first routed cluster's abstract and routed through to GDS. The west margin and channel now carry the AXI4 and APB wires: global routing found no overflow, where the first pass had 19,929.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold
     - other
   * - placement
     - +4.2 ps
     - 0
     - -
     - 80.1% utilization with the partitions and SRAMs
   * - clock tree
     - -21.8 ps
     - -77.6 ps
     - -7.7 ps
     - root at (206.5, 140.1) um
   * - global route, after repair
     - -53.0 ps
     - -107.4 ps
     - -13.6 ps
     - 0 overflow, 1,817 hold buffers
   * - detailed route
     - -
     - -
     - -
     - 6,608, 1,259, 901, 38, 16, 16, 0 violations by pass, 55 minutes on 8 threads
   * - extracted, after 17 threshold swaps
     - -71.9 ps
     - -79.1 ps
     - -11.4 ps
     - 0 DRC markers

Hold repair on global-route parasitics had not finished its first pass after 20 minutes (1,807 endpoints), so the top repairs hold on placement estimates, legalizes and routes globally again from scratch; the incremental global route after that repair crashed in legalization (GRT dirty-net callback, signal 11). The threshold-swap move once picked a wider cell (``BUFx3_ASAP7_75t_L`` for ``BUFx2_ASAP7_75t_L``), which overlapped its neighbour after fill, so the repair stage now takes back any swap that changes a cell's width.

The setup misses are the clock-gate enable of ``_14612_`` (from ``u_param_store.stage3_rmw[0]`` and ``u_axi_slave.burst_write``, through 17 levels of logic, against a gate that the tree clocks about 270 ps before the launching flops), and the AXI ready and valid outputs from the reset synchronizer's last stage. The top's registers sit 500 to 760 ps down the tree, because the builder delays them to match the clusters' clock pins plus their internal latency (about 250 ps); the gated register groups add another 100 to 270 ps, so the enable paths and the output ports lose that skew. The hold misses are scan and data paths from the AXI slave into the fan-out buffer.

Top sign-off
------------

The first full top run found the clusters' outputs taken as asynchronous (576 unlisted crossings) and no feed for the top's grid. The cluster's Liberty views had nested bus groups: once synthesis kept bus ports whole, ``write_timing_model`` wrote its own bus groups, and the script that groups bus bits wrapped them again, so the outputs lost their timing arcs. The script now leaves existing bus groups alone, and the views were written again. The bump source points that the floorplan writes are now committed with the configuration (``signoff/pcc_top.sources.toml``), and the floorplan stage fails if they differ.

``signoff run signoff/pcc_top.toml --record`` then passed 24 checks, among them crossings, equivalence, ``rtl``, gate-level simulation (22 of 22), bench, coverage, mutants, routing, LVS and DRC (185 of 925 windows; 120,551 markers in the 19 rules that stock blocks also break are not judged). Power at full load is 114 mW at the typical corner, with each cluster at its own 25.13 mW. It failed ``slack``, ``electrical``, ``clocks`` and ``ir``, which are now in ``signoff/pending`` with their figures, and ``levels`` is open while the cluster is open:

- setup -71.9 ps (3 endpoints) on the clock-gate enable above, hold -10.3 ps at the fast corner (21 endpoints, ``u_param_store.rmw_data`` to ``macro_wdata``), and in shift mode -694 ps from ``rst_n`` through 824 ps of reset gating to ``s_axi_arready`` and five other AXI outputs, against the 1.25 ns reset bound after both 560 ps port budgets;
- 21 pins up to 287.9 ps of slew (at most 250);
- 31 clock pins up to 114.3 ps of slew at the typical corner (at most 60), worst at ``u_thru_pipe.stage1_valid``;
- static drop 4.69% on VDD and 3.26% on VSS (at most 2.0%), worst at the supply pins of ``u_cluster2`` and ``u_cluster3``, now that the top's grid carries all four clusters' current (finding D4).

Not done in this pass: a second top run with these rows listed, and ``make signoff`` end to end from a clean checkout. The results were built stage by stage, and some stages were restarted from saved databases after a script changed without changing what they had built; each such step is described above.

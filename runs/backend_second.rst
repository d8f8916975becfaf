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

The same trial showed 14 pins over the 250 ps slew limit by up to 5 ps and a hold miss of 0.2 ps on a scan path (``u_fma0.stage1_significand_a[10]`` to ``u_lsu.access_data[62]/SI``) at the fast corner. The top's global-route repair now keeps 20% slew and capacitance margin, 15 ps of setup margin and 20 ps of hold margin.

Top floorplan and scan order
----------------------------

The top's global route overflowed over the west clusters in the first pass. The west margin is now 10 um, soft blockages keep logic out of the margin and the west channel, and global placement leaves the pins out of its wire length. With hard blockages the placer still drew the AXI flops into the channel toward their pins, and legalization failed (DPL-0036, 1,253 cells); with the pins left out and soft blockages only the port buffers and repeaters stand there. Placement then gave WNS +4.2 ps at 80.1% utilization, with the die at 362.02 x 248.94 um.

Each top scan segment now follows the clusters' chains and ends on the flop nearest its ``scan_out`` pin; before, the south-east cluster drove each ``scan_out`` pin across the die (-117 ps at the first clock tree). The first version of this stitching left the old port net on the cluster's chain output under the port's name, so that each ``scan_out`` net had two drivers after the port buffers went in; the sign-off ``structure`` check found it on the placed database, and the old net is now renamed.

With the cluster's routed views, the top's first clock tree missed setup only on the core reset: its input delay counted from the tree's mean arrival (728 ps at the slow corner), and the 1,250 ps bound from ``rst_n`` to the synchronizers could not hold (-175.9 ps). The reset is asynchronous, so its input delay now counts from the clock's source. Moving the tree's root beside the store SRAMs after the tree was built added latency and skew, and was dropped; the builder's own root stands 28 um from the die centre, east of the store SRAMs.

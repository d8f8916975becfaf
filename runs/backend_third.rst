RTL freeze pass
===============

SRAM access after a scan shift
------------------------------

Sign-off's gate-level run of ``test=resets`` on the second routed cluster read byte 127f0 of cluster 1's parameter space as 8e instead of e3 after the bench's scan shift. The bench shifts random data, flushes zeros, asserts ``rst_n`` with ``scan_en`` and ``test_mode`` still high, and only then ends shift mode, so that no flop left by the shift may start an access. Two things let one through at the first capture edge:

- the per-cluster reset register at the top was a scan flop, so it still held shift data when shift ended, and the cluster saw its reset released;
- the SRAM wrappers gated chip enable with ``scan_en`` alone, so the chip enable that the shift left in the request flops reached the macro at that edge.

The register and the wrappers' new reset flop (chip enable is held low in the cycle after an edge that saw the reset) are plain flops kept off the chains by name, so that they follow ``rst_n`` through the ``test_mode`` bypass during shift. Synthesis merges each level's copies into one flop (``u_local_mem.g_wide[1].u_sram.out_of_reset`` in the cluster, ``u_param_store.g_bank[0].u_sram.out_of_reset`` at the top, which also serves as the cluster reset register). In functional use the request flops leave reset at the same edge as that flop, so no access is lost.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - result
   * - ``signoff run --only lock,design,bench``
     - RTL
     - cluster 14 of 14, top 15 of 15 items
   * - ``signoff run --only gatesim`` on the clock-tree database
     - cluster after the tree
     - 22 of 22 items, ``test=resets`` included
   * - ``signoff run`` (full)
     - final cluster
     - ``gatesim`` 23 of 23 items; the pending row was removed

The floorplan check (``check_floorplan.tcl``) now allows a plain flop only where its name matches the level's list. With the list emptied it fails on the cluster placement: ``flop u_local_mem.g_wide\[1\].u_sram.out_of_reset$_DFF_P_ is not a scan flop``.

Shift-mode reset timing
-----------------------

In shift mode ``test_mode`` bypasses the reset synchronizers, so ``rst_n`` reaches the AXI ready and valid outputs through the reset gating. The constraint bounded every path from ``rst_n`` at 1.25 ns, as in the functional mode, which left 130 ps for 824 ps of logic and wire after both 560 ps port budgets. A first change kept the bound only at the synchronizers' asynchronous pins and timed the rest against the shift period, but sign-off's ``constrained`` check then failed in CI (``rst_n`` timed for setup with hold cut). In shift mode the tester drives ``rst_n`` beside the scan inputs, which keep 60% of the period outside, so ``rst_n`` is now bounded at the other 40% (4 ns) to every endpoint, with hold cut as before. On the last routed top (OpenSTA, slow corner, extracted):

.. list-table::
   :header-rows: 1

   * - path
     - 1.25 ns bound
     - 4 ns bound
   * - ``rst_n`` to ``s_axi_arready``
     - -694 ps
     - +2,056 ps
   * - ``rst_n`` to ``u_reset_sync.reset_caught`` SETN
     - +464 ps
     - +3,214 ps

``signoff run --early`` on the top's synthesized netlist passes ``constrained``, ``exceptions`` and ``sdc`` with this constraint.

Cluster routing on the frozen RTL
---------------------------------

The third routing of the cluster (the frozen RTL, otherwise the second routing's flow) signed off on everything but ``clocks``: 11 clock pins read up to 68.1 ps of slew at the typical corner (at most 60), all of them ``u_host_if.staged_data`` registers. Their BUFx12 leaf stood at (63.5, 71.6) um beside the unit clock gate, and its 11 registers at about (20, 90) um, 62 um away. The tree builder put it there itself (the same place before legalization), as one of the level-balancing buffers of that gate's tree. Smaller sink clusters had left the tree unchanged before, and repeaters on every clock wire over 40 um (``repair_clock_nets``) cut the estimated slew but not this placement. The flow now moves every leaf buffer that stands more than 15 um from the centre of its sinks to that centre, with its dummy loads (``flow/common/clock_leaves.tcl``): ten in the cluster. On the placement estimates the skew and slack did not change (setup skew 230.6 ps, worst slack +95.6 ps and -49.5 ps before repair, in both runs).

.. list-table::
   :header-rows: 1

   * - figure
     - third routing
     - fourth routing, leaves at their sinks
   * - placement WNS, utilization
     - +23.8 ps, 55.4%
     - same database
   * - clock tree WNS, hold
     - +2.6 ps, +8.9 ps
     - +2.7 ps, +8.9 ps
   * - global route WNS, hold, overflow
     - -6.7 ps, +14.7 ps, 0
     - +11.3 ps, +16.9 ps, 0
   * - detailed route passes to 0 violations, time on 8 threads
     - 6 (11,073 after the first), 45 min
     - 5 (10,895, 3,053, 2,714, 100, 0), 41 min
   * - extracted WNS, hold before sign-off (flow)
     - +9.2 ps, +7.5 ps, no swaps
     - +14.1 ps, +3.7 ps, no swaps
   * - sign-off setup, hold
     - +2.6 ps, +7.8 ps
     - +10.1 ps, +3.7 ps
   * - sign-off clock-pin slew at TT
     - 68.1 ps, 11 pins over 60
     - 38.6 ps
   * - sign-off result
     - FAIL (``drc`` and ``lvs`` found no GDS, because ``make abstract-routed-cluster`` does not build it; ``gatesim`` found the pending row stale)
     - PASS, 27 checks

The fourth routing's sign-off (``signoff run signoff/pcc_cluster.toml --record``) reads 0.121% drop on VDD and 0.175% on VSS, 25.03 mW at TT on the workload, DRC clean on 36 of 168 windows (21,095 markers in 13 rules that stock blocks also break, not judged) and LVS clean. ``mutants`` passes its bar with two survivors in ``pcc_host_if`` (``fill_index[2]`` stuck at 0, line 127, and ``~word[0]`` stuck at 1 in ``low_half_staged``, line 232), which are listed as weaknesses of the bench.

Top power grid
--------------

The first grid had a 1.6 um VDD-VSS pair of M8 and M9 straps every 25 um, and the IR check fed each bump through points 4 um apart along one strap under its pad. A static analysis with the sign-off load model (the four clusters at 25.13 mW each as instance power, the top cells as signed off, the same layer resistances) reproduced the sign-off figures on that grid, and then took one cause at a time:

.. list-table::
   :header-rows: 1

   * - grid
     - source points
     - VDD
     - VSS
   * - M8 and M9 pairs every 25 um
     - along one strap a pad, as signed off
     - 4.69%
     - 3.26%
   * - same
     - moved onto the nearest M8-M9 via
     - 3.12%
     - 3.26%
   * - same
     - one on every own-net crossing
     - 3.29%
     - 3.45%
   * - a pair every 6.25 um
     - every own-net crossing under the pad
     - 1.16%
     - 1.04%
   * - and M7 every 2.7 um over the partitions
     - same
     - 0.79%
     - 0.90%
   * - same (the flow's grid)
     - only crossings wholly under the pad
     - 1.04%
     - 1.05%

The sparse M8 and M9 mesh was the main cause: each bump fed about 10 mA into one crossing of a mesh that acts as about 6.3 ohm per square. Many of the old points covered no via and were dropped by the solver, and pdngen measures a strap pair's offset to the VSS strap's centre, which left the pairs 0.8 um off the bump lines. The grid now alternates VSS and VDD straps every 3.125 um on M8 and M9, so that each pad covers two or three straps of its own net each way, adds M7 straps every 2.7 um over the partitions with an M7-M8 connection, and feeds each rail at the crossings under its pads (68 VDD and 72 VSS points on 35 bumps). The analysis ran on the routed database with the grid rebuilt; the top's routing and DRC on the new grid are judged by the sign-off run below.

Top clock tree
--------------

The first top reached 114.3 ps of clock-pin slew at TT, on third-level tree buffers that drive sparse spine registers over 60 um. Three remedies were judged on placement estimates or at global route:

.. list-table::
   :header-rows: 1

   * - remedy
     - worst estimated clock-pin slew (SS)
     - effect
   * - none (first tree)
     - 125 ps, 146 pins over 50
     -
   * - repeaters on clock wires over 70 um (13 buffers)
     - 62 ps, 103 pins over 50
     - with 40 um (42 buffers) the latencies spread from 248 to 296 ps; at 70 um the clock-tree stage ended at -43.2 ps setup and -16.7 ps hold, and a 35 ps hold margin at global route ran out of buffers (RSZ-0060 at 4,406)
   * - leaves at their sinks, spread leaves split in two
     - 74 ps, 24 pins over 50
     - a split buffer stood 47 ps of wire from one of its sinks, and global route read -29.6 ps of hold and -111.9 ps of setup
   * - leaves at their sinks only (the flow), legalized before repair
     - see the sign-off run
     - clock-tree stage +2.2 ps setup and +8.2 ps hold

Top routing on the frozen cluster
---------------------------------

The top was placed again on the frozen RTL with the synthesis buffers removed before placement (five BUFx2 in series, each of fanout ten, had cost 440 ps ahead of a store clock gate), and its tree built with the leaves at their sinks and legalized before repair. Hold repair on placement estimates alone left -45.4 ps at global route: the estimates missed up to 57 ps of wire between a spread leaf buffer and a register (``clkbuf_3_5__f_clk_regs`` to ``u_axi_slave.w_open``). A second hold repair on global-route parasitics, followed by a fresh global route, found 89 endpoints and took 159 buffers in seconds, where a hold repair on global-route parasitics from the start had not left its first pass in 20 minutes in the first pass. The route with the second repair was made in a second checkout of the same script and copied in before the repair and final stages.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (``backend_second.rst``)
     - frozen RTL
   * - clock tree WNS, hold
     - -21.8 ps, -7.7 ps
     - +2.2 ps, +8.2 ps
   * - global route WNS, TNS, hold, overflow
     - -53.0 ps, -107.4 ps, -13.6 ps, 0
     - -31.2 ps, -303.2 ps, -1.1 ps, 0
   * - detailed route passes to 0 violations, time on 8 threads
     - 7, 55 min
     - 7 (5,058, 1,165, 824, 36, 4, 4, 0), 53 min
   * - extracted WNS, hold (flow), threshold swaps
     - see ``backend_second.rst``
     - -53.3 ps to +1.3 ps with 23 swaps; hold -16.4 ps
   * - sign-off setup (worst of modes and corners)
     - -71.9 ps
     - +0.2 ps (``scan_out[4]`` output at SS), +6.6 ps register to clock gate
   * - sign-off hold
     - -10.3 ps at FF, 21 endpoints
     - -14.0 ps at FF, 10 endpoints; -1.3 ps at TT, 1 endpoint
   * - clock-pin slew at TT, port-register skew at SS
     - 114.3 ps (31 pins), passed
     - 133.1 ps (8 pins), 130.5 ps (17 registers)
   * - pins over the 250 ps slew limit at SS
     - 21, worst 287.9 ps
     - 11, worst 390.9 ps
   * - static drop VDD, VSS
     - 4.69%, 3.26%
     - 1.03%, 1.04%
   * - power at TT on the workload
     - 114 mW
     - 113.68 mW
   * - DRC
     - clean on 185 of 925 windows
     - clean on 185 of 925 windows (312,795 markers in 17 rules that stock blocks also break, not judged)

The first sign-off run (``signoff run signoff/pcc_top.toml --record``) read SIGNOFF FAIL with 25 checks passed: ``ir`` and the setup row of ``slack`` failed only because their pending rows had nothing left under them, and ``clocks`` failed on port-register skew, which was not listed. With the rows brought up to date, the second run (``--out build/signoff_runs/top_rerun``) read SIGNOFF OPEN with 27 checks passed and ``slack``, ``clocks`` and ``electrical`` open; ``levels`` passes, since the cluster signs off, and ``record`` finds the recorded figures unchanged.

The remaining misses have two causes. Seven sparse spine registers (``u_axi_slave.w_open`` and ``state[3]``, ``u_core_regs.flags_pulse[0]``, ``u_host_arb0.host_req``, ``u_thru_pipe.stage1_valid`` and ``stage2_valid``) share one BUFx12 leaf spread over 60 x 33 um, which gives the clock-pin slew, the port-register skew and most of the hold misses. Splitting such leaves after the tree added skew that the repairs did not recover, so a better remedy is to keep these registers together in placement or to give them a local leaf of their own before the tree is balanced. The 11 slew pins come after detailed routing, where nothing repairs slew: the worst is ``u_param_store.rdata[47]``, an SDFHx1 whose output drives an inverter 53 um away across the store SRAMs.

Not run
-------

``make signoff`` from a clean checkout has not been run end to end in this pass; every stage was built by ``make`` in this checkout, except the top's detailed route as described above. The two top trials (repeaters and splitting) were judged at the clock-tree stage or at global route and not routed to the end.

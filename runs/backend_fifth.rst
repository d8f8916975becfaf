Top closure by class, and the rebuild after the host credit change
==================================================================

The starting point is the clean build of commit 8365545 (``backend_fourth.rst``): ``pcc_cluster`` SIGNOFF PASS, ``pcc_top`` SIGNOFF OPEN on ``slack``, ``clocks`` and ``electrical``, and flat timing failing. Each class below names the cause, the change, and the trials that decided it. The trials rebuilt the top's tree and stopped after global route on the earlier cluster's views (``STOP_AFTER_GLOBAL_ROUTE=1``, 4 threads), in folders of their own. The clean build that follows them is described at the end.

Post-route slew and scan hops
-----------------------------

The worst of the 14 pins over 250 ps at SS were scan inputs and SDFHx1 outputs on long wires (``_11445_/A1`` at 385.1 ps behind ``u_axi_slave.ar_addr[2]``, ``u_thru_pipe.out_data[257]/SI`` at 379.7 ps). The top's chains were cut from one serpentine walk over horizontal bands of the whole die, so every band hopped from the west strip of the spine to the east strip and back, over the 42 um of the SRAMs. ``scan_order`` now takes a number of sides: with two, the walk covers the west half of the die first and then the east half in the opposite direction, so that only the one hop between the halves and the hops to the west scan pins cross the middle. The top's eight clk segments use two sides; the cluster's chains are unchanged. In the rebuilt top no scan-flop input is among the pins over the limit; the eight that remain are six repeater inputs, one gate output and one cluster scan pin 2 ps over the view's 60 ps, and the two worst are on nets across the store SRAMs.

The repair on global-route estimates still underrates long SDFHx1 wires, so the slew that remains is repaired on extracted parasitics in the post-route ECO stage (below), which is now part of the chain. The estimated parasitics were not recalibrated against extraction: no per-layer factor was fitted, and this stays open.

Clock-pin slew and port-register skew
-------------------------------------

Both misses were on port registers whose clock came late. At the tree stage, with the flow's placement estimates at SS, the 906 port registers of ``clk`` had a mean arrival of 663 ps. Two groups stood out:

- ungated registers in the spine (``u_axi_slave.w_open``, ``state``, ``b_valid``, ``u_core_regs.irq``) on the leaves of ``clk_regs`` that ``clock_spread.tcl`` feeds through a repeater, 94 to 97 ps after the mean;
- small gated groups of AXI response registers (``s_axi_rid``, ``s_axi_bid``, ``s_axi_rresp``, ``s_axi_rlast``) behind their gate's chain of tree delay buffers (``delaybuf_24_clk`` to ``delaybuf_32_clk``), 87 to 90 ps after it.

Packing the 369 AXI port registers in rows at the mouth of the west channel, where the AXI wires enter the spine (14.6 x 16.7 um at 55%), was tried first. An exclusive region of their own made the global placer diverge (GPL-0307, twice, at 17.6 x 28 um and 17.6 x 14 um); an inclusive region was ignored by the placer; packing them by script after global placement and legalizing gave a placement that global routing had not cleared after 27 extra iterations, against 10 to 14 without it, and both trials were stopped. The registers are therefore left where the placer puts them.

``flow/pcc_top/clock_ports.tcl`` runs after the tree's repairs instead. For each leaf whose port registers arrive 35 ps or more after the mean, it finds the level of their branch whose arrival brings them nearest the mean, and either gives them a leaf of their own fed from that level or, where the branch above the leaf is a clock gate's, feeds the gate from an earlier level of its own branch. The tree's own buffers and its delay buffers are the levels; a gate's output takes no new load, since feeding 120 gated registers from their gates' outputs slowed those trees and hold repair then ran out of buffers (RSZ-0060 at 3,956 buffers). A second hold repair follows. In the trial on the final flow::

  [INFO FLW-0080] clock: 906 port registers, mean arrival 663.0 ps
  [INFO FLW-0081] clock: 2 port registers of clkbuf_3_5__f_clk_regs on clkport_0, fed from clknet_0_clk_regs (8 ps from the mean)
  [INFO FLW-0083] clock: gate _14505_ of 4 late port registers fed from delaynet_25_clk, 93 ps earlier
  [INFO FLW-0082] clock: 8 leaves added for late port registers

After global route the latest port register stood 64 ps after the mean by the flow's estimate, where it had stood 90 ps after it.

Hold at the fast corner
-----------------------

The 19 misses were all ``cam_in_data`` into ``u_thru_pipe.stage1_data``. Those inputs have a minimum delay of 0 against the tree's mean arrival, while the first-stage registers are clocked later, so every bit needs several hold buffers; the route stage repairs them on placement and global-route estimates, and routing left 19 of them up to 5.8 ps short. The post-route ECO stage repairs hold on extracted parasitics with a margin of 8 ps and a setup margin of 0, so the bus's setup budget is not moved.

Post-route ECO and DRT-1231
---------------------------

On the earlier clean build the ECO's detailed route stopped in its second pass::

  [INFO DRT-0195] Start 2nd optimization iteration.
  [ERROR DRT-1231] Pin u_thru_pipe.stage1_data\[7\]$_DFFE_PP_/D does not have access point

The flop sits at (156.438, 183.870) um in the densest rows of the top: within 2.5 um to either side and two rows above and below, the routed database holds 49 other cells, 33 of them hold buffers of the ``cam_in_data`` inputs. The ECO adds hold buffers to exactly these inputs and legalizes them into the few gaps around the first-stage registers, and its own net (``net4790``) was not among those it routed again. The run was repeated this session on the same routed database with the same result (attempt 1 below).

The new cells are legalized into the gaps between locked cells, and a neighbour's old wires, laid for its pins' earlier access points, can then leave one of its pins with none. The ECO therefore routes again the nets of every cell that abuts a changed one or stands within 0.5 um of it, as well as the changed nets. On the earlier routed database, a trial with a reach of 1.5 um (5,435 neighbours, 7,695 nets routed again, against 281 before) passed the start of the second pass, where the plain ECO had stopped, and was 30% through that pass without a stop when it was ended to free the machine for the clean build::

  [INFO FLW-0095] eco: 5435 cells beside the changed ones have their nets routed again
  [INFO FLW-0091] eco: 279 cells new, moved or resized; 7695 nets to route again
  [INFO DRT-0195] Start 2nd optimization iteration.
      Completing 30% with 893 violations.

The flow uses 0.5 um, which takes in the abutting cells and the rows directly above and below, to keep the detailed route short; that reach was not tried on the earlier database.

The stage runs through ``flow/common/eco_attempts.sh``: when the router stops with DRT-1231, the pin goes on a list and the next attempt routes that pin's net again as well; the third attempt routes every signal net again on its guides. ``make signoff`` builds ``eco.odb`` between ``route.odb`` and the repair and final stages.

The clean build
---------------

Commits ``f7847a9`` to ``d3c0efc`` were built by ``make`` in a fresh clone with an empty build folder: first ``make -j2 final-cluster abstract-routed-cluster`` at ``344c667`` (8 threads), with the top's synthesis and placement run beside it at ``91f0d3b`` after the AXI slave change, then ``make signoff SIGNOFF_FLAGS=--record`` at ``d3c0efc``. The clone was advanced between those steps only over commits that changed files which no finished stage had read. The cluster took 1 hour 16 minutes from synthesis to its routed views, on a machine shared with the trials and CI; the top's floorplan, grid and placement ran again because the routed cluster's abstract differed from the placed one, and the top then took 2 hours 12 minutes from its tree to its GDS (detailed route 58 minutes, ECO 38 minutes).

``pcc_cluster`` reads SIGNOFF PASS, 28 checks, the first run on the three-entry queue and the fixed outline:

.. list-table::
   :header-rows: 1

   * - figure
     - before (8365545)
     - after (d3c0efc)
   * - setup at SS, func / shift
     - +10.1 / +3,510 ps
     - +10.3 / +3,518 ps
   * - hold at FF, both modes
     - +3.7 ps
     - +10.3 ps
   * - static drop VDD / VSS
     - 0.121% / 0.175%
     - 0.202% / 0.219%
   * - power at TT, workload
     - 25.03 mW
     - 26.20 mW (new power window)
   * - clock-pin slew at TT
     - 38.6 ps
     - 45.5 ps
   * - mutants, all / control
     - 29 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - coverage, lines / branches
     - 99.5% / 99.6%
     - 100% / 100%
   * - detailed route
     - 0 violations after 5 passes
     - 0 violations after 5 passes

The top's first pass (``d3c0efc``) read at global route::

  [INFO FLW-0070] global route: WNS -88.8 ps, TNS -658.6 ps, hold -12.8 ps, 0 overflow markers

Detailed routing ended with 0 violations. The ECO stage then read the routed top at -50.3 ps of setup and -7.5 ps of hold, changed 52 cells, routed 1,092 nets again (521 neighbour cells among them) and finished with 0 violations in its first attempt, without a stop on a pin. Three threshold swaps in the repair stage left the flow's own count at -6.0 ps of setup and +7.2 ps of hold. Sign-off then read:

.. list-table::
   :header-rows: 1

   * - class
     - before (8365545)
     - first pass (d3c0efc)
   * - setup at SS, func
     - +7.0 ps
     - -38.4 ps on 7 endpoints, ``scan_in[7]`` to ``u_cluster0/scan_in[7]``
   * - hold at FF, both modes
     - -5.8 ps on 19 endpoints
     - +7.2 ps
   * - clock-pin slew at TT
     - 71.0 ps on 1 pin
     - 35.6 ps, 0 pins over 60
   * - port-register skew at SS
     - 68.6 ps on 15 registers
     - 48.8 ps, 0 of 1,050 over 62.5
   * - slew over 250 ps at SS
     - 14 pins, worst 385.1 ps
     - 8 pins, worst 400.6 ps (``wire2353/A``)
   * - DRC, LVS, routing
     - clean
     - clean (316,143 markers in rules that stock blocks break, not judged)
   * - static drop VDD / VSS
     - 1.03% / 1.04%
     - 1.08% / 1.09%

The setup miss came from the order in which the ECO read its inputs. The SDC's port budgets count from the register nearest the mean clock arrival, and the ECO read the SDC before the extracted parasitics, so it counted from ``u_thru_pipe.stage1_data[102]`` at 665.5 ps where sign-off counts from ``u_axi_slave.page[3]`` at 697.9 ps. Its repair therefore stopped at -1.7 ps on paths that sign-off reads 32 ps worse. The remaining slew misses are nets across the store SRAMs (``wire2353`` is driven by an INVx3 75 um away on the other side); the ECO repaired slew with a 10% margin before its detailed route lengthened some of them.

Second ECO pass (d576c06, stopped)
----------------------------------

The ECO was changed to read the SDC on the extracted parasitics, and then the SPEF again, and to repair slew with a 25% margin ahead of its detailed route; ``make signoff`` in the same clone then ran the ECO again on the same routed top. With the port budgets counted as sign-off counts them, its repair started from sign-off's picture and stopped well short of closing the scan inputs::

  [INFO FLW-0090] eco: routed WNS -76.7 ps, hold -7.5 ps
  [INFO RSZ-0034] Found 110 slew violations.
        0* | ... |  -76.670 | ... |     83 | u_cluster0/scan_in[2]
     final | ... |  -34.878 | ... |      4 | u_cluster0/scan_in[2]
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO FLW-0091] eco: 172 cells new, moved or resized; 3017 nets to route again

Its detailed route had not finished its first pass after 13 minutes, and the run was stopped so that the own checks and the release runs could be made on the first pass within the session; the first pass's databases and reports were put back from a copy taken before the second pass started. The figures of this record, the README and ``runs/signoff.csv`` are those of the first pass (flow at ``d3c0efc``); the committed ECO is the second pass's.

Both passes show the cause of the setup miss. The scan inputs have 60% of the period outside the top in the functional mode, counted from the register nearest the mean clock arrival (698 ps at SS), while cluster 0's clock pin sees its edge at 247 ps and its view accepts a scan input at most 100 to 150 ps after that edge. What is left for the top's wire, from the scan pins on the west edge through the west channel and round to cluster 0's pins on the spine side, is about 150 ps, and the repeated wire takes 190 ps. No repair closes that. The next step is in the floorplan: the scan pins of the clusters' chains go to the north and south edges beside the spine, nearer the clusters' own scan pins, which takes the west channel (about 140 um) out of those wires.

Flat timing saw the same paths on the earlier build (``own_checks.rst``). The estimated parasitics were compared with extraction on the routed top of the earlier build: the extracted wire capacitance of the signal nets was 8.5% above the layer figures times the routed lengths at the top (59.0 pF against 54.4 pF), and 5 to 7% above in the cluster. No factor was applied to the flow's estimates.

Power, own checks and release
-----------------------------

The three power loads and the own checks ran on the first pass's databases (``power_loads.rst``, ``own_checks.rst``): idle 9.9% and one cluster 29.1% of 31.46 mW of chip cells, the drop at 1.25 times full load 1.60% and 1.64% (estimates); every own check passes except flat timing, which misses by 70.9 ps on the same scan inputs. ``make handoff`` built and read back the views of this pass (``handoff.rst``).

``signoff run --release`` on the same databases:

.. code-block:: text

   SIGNOFF PASS pcc_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL pcc_top (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

At a release nothing may stay open, so the top's two pending classes fail there. Run again on the same databases with the renewed ``signoff/pending`` (``--out`` of its own), the top reads::

  SIGNOFF OPEN pcc_top (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

with its ``record`` check passing against ``runs/signoff.csv``. The cluster's release run caught 30 of 30 mutants over all modules and 20 of 20 in control logic, and its ``record`` check found every figure within 2% of ``runs/signoff.csv``.

Top closure by class, and the rebuild after the host credit change
==================================================================

The starting point is the clean build of commit 8365545 (``backend_fourth.rst``): ``pcc_cluster`` SIGNOFF PASS, ``pcc_top`` SIGNOFF OPEN on ``slack``, ``clocks`` and ``electrical``, and flat timing failing. Each class below names the cause, the change, and the trials that decided it. The trials rebuilt the top's tree and stopped after global route on the earlier cluster's views (``STOP_AFTER_GLOBAL_ROUTE=1``, 4 threads), in folders of their own. The clean build that follows them is described at the end.

Post-route slew and scan hops
-----------------------------

Of the 14 pins over 250 ps at SS, eight were scan inputs or SDFHx1 outputs whose net crossed the store SRAMs. The top's chains were cut from one serpentine walk over horizontal bands of the whole die, so every band hopped from the west strip of the spine to the east strip and back, over the 42 um of the SRAMs (``u_thru_pipe.out_data[257]/SI`` at 379.7 ps). ``scan_order`` now takes a number of sides: with two, the walk covers the west half of the die first and then the east half in the opposite direction, so that only the one hop between the halves and the hops to the west scan pins cross the middle. The top's eight clk segments use two sides; the cluster's chains are unchanged.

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

Top clock leaves and post-route repair
======================================

Cause
-----

The frozen top's sign-off misses in ``clocks`` and half of those in ``slack`` sat on one leaf of the ungated register tree, ``clknet_3_5__leaf_clk_regs``. The tree builder had grouped five spine registers at about (152, 165) um with two AXI slave registers at (209, 147) um, next to the leaf's parent. Once the leaf buffer moved to the centre of its sinks (``clock_leaves.tcl``), its input wire ran 70 um from the parent and its output wire 47 um to the AXI registers. On the routed top at SS, with sign-off's extraction:

.. code-block:: text

   clkbuf_2_2_0_clk_regs/Y    31.6 fF   slew  52.3   639.2 ps
   clkbuf_3_5__f_clk_regs/A             slew 133.2   681.2 ps
   clkbuf_3_5__f_clk_regs/Y   29.3 fF   slew  48.1   757.8 ps
   u_axi_slave.w_open/CLK               slew 141.8   802.7 ps

The other leaves of that tree reach their registers at 680 to 700 ps. A second pattern showed in the store's gated trees: the first buffer after the clock gate stayed beside the gate, and two of its eight leaves stood 55 um away, which it reached 45 ps late (``clkbuf_3_6_0__07679_`` at 704 ps against 654 to 664 ps). The remaining electrical misses were outputs that took a hold buffer after the last slew repair, so that nothing checked their slew again before routing.

Fix
---

The top's clock stage now sources ``flow/pcc_top/clock_spread.tcl`` in place of the shared leaf step. After the leaves move to their sinks:

- a register more than 25 um from its leaf joins another leaf of the same tree and level that stands within a third of that distance and 20 um (10 registers, among them ``u_axi_slave.w_open`` and ``state[3]``);
- the first buffer after a clock gate moves to the centre of its leaves, with its dummy loads (9 buffers);
- a leaf buffer still more than 40 um from its parent is fed from the parent's driver through a repeater half way, so that it keeps its number of stages (14 leaves).

Leaves that drive a cluster's clock pin are left as balanced; feeding two of them through a repeater had moved cluster 0's clock and cost 45 ps of setup on the scan inputs. The route stage repairs slew again before its last hold repair, and a new ECO stage (``flow/pcc_top/eco.tcl``) reads the routed top with parasitics extracted in a session of their own, repairs slew, setup and hold with every existing cell locked, and routes the changed nets again with the detailed router.

Trials
------

Each trial built the tree from the same placement and stopped after global route (8 threads for the tree, 4 to 6 for global route):

.. list-table::
   :header-rows: 1

   * - trial
     - global route WNS
     - TNS
     - hold
   * - frozen top (``backend_third.rst``)
     - -31.2 ps
     - -303.2 ps
     - -1.1 ps
   * - registers moved and leaves fed, cluster leaves included; slew repaired after the last hold repair
     - -45.0 ps
     - -136.4 ps
     - -17.4 ps
   * - cluster leaves left out; slew repaired before the last hold repair
     - -32.5 ps
     - -94.4 ps
     - -49.8 ps
   * - every parent of leaves centred on its leaves instead of feeding
     - -46.5 ps
     - -170.6 ps
     - -0.2 ps
   * - only the first buffer after a gate centred, the rest fed (the flow)
     - -36.4 ps
     - -78.8 ps
     - -5.1 ps

The second trial's hold misses were all on the store's gated trees (``u_fanout.buffer[0]`` registers captured 110 ps after their launch). Centring every parent fixed them, but lengthened the root net of the register tree, whose registers then launched 15 to 20 ps later into the AXI outputs (-46.5 ps on ``s_axi_awready``). The flow centres only the first buffer after a gate, where no repeater can be fed from above.

The ECO stage was first tried on the frozen top's routed database (3 threads): 11 slew buffers, 30 hold buffers and one resize, and the detailed router reached 0 violations after 11 passes (1,981, 516, 425, 16, 4, 4, 1, 1, 1, 1, 0). Hold went from -16.4 ps to +2.4 ps on extracted parasitics, and the repair stage's threshold swaps then took setup from -42.7 ps to +1.1 ps. In that trial and the first clean build, the ECO stage unlocked the cells before legalization by mistake, so that 1,260 cells moved by up to 23 um and 2,114 nets went back to the router; the stage was stopped and run again with the cells locked through legalization.

Clean build
-----------

``make signoff`` ran in a fresh clone of the repository with ``build/`` linked to an empty folder, on 8 threads for the back end and 4 for synthesis and placement. Make was started four times in that clone, because the top's scripts changed while the cluster was being built; before each start the clone was advanced to the commit named, and each change touched only files that no finished stage had read.

.. list-table::
   :header-rows: 1

   * - commit
     - make
     - stages built
   * - f9ab0b6
     - ``make -j2 final-cluster abstract-routed-cluster place-top`` (20:02 to 20:58)
     - both syntheses; the cluster's floorplan, placement, tree, route (41 minutes, 5 passes), repair, fill, GDS and views; the top's floorplan and placement
   * - e52ecdd
     - ``make signoff`` (20:58 to 22:30, stopped)
     - the top's floorplan and placement again on the routed cluster's outline, tree, route (64 minutes, detailed route 56 minutes over 8 passes: 6,891, 1,305, 900, 23, 6, 3, 3, 0); stopped in the ECO stage, which had unlocked the cells before legalization
   * - b735973
     - ``make signoff`` (22:30 to 23:01, failed)
     - the ECO stage with the cells locked: 12 slew buffers and 131 hold buffers, 156 cells and 180 nets; its detailed route stopped with DRT-1231 on ``u_thru_pipe.stage1_data[7]/D`` in the third pass
   * - 08cd9f2
     - ``make signoff`` (23:21 onward)
     - the ECO stage out of the chain; repair (14 threshold swaps), fill and GDS of the top, ``signoff run`` at both levels, the own checks

The cluster's routed database came out identical to the one of the earlier stage-by-stage build (the same DEF), and the top's clock stage and global route equal the trial above. The top's results:

.. list-table::
   :header-rows: 1

   * - figure
     - frozen top (``backend_third.rst``)
     - clean build
   * - clock tree WNS, hold
     - +2.2 ps, +8.2 ps
     - +0.5 ps, +9.5 ps
   * - global route WNS, TNS, hold, overflow
     - -31.2 ps, -303.2 ps, -1.1 ps, 0
     - -36.4 ps, -78.8 ps, -5.1 ps, 0
   * - routed, before and after threshold swaps (flow)
     - -
     - -54.3 ps, then +7.0 ps; hold -7.7 ps
   * - sign-off setup, hold (fast corner)
     - +0.2 ps, -14.0 ps on 10 endpoints
     - +7.0 ps, -5.8 ps on 19 endpoints (36.9 ps in all)
   * - sign-off hold at TT
     - -1.3 ps
     - +2.5 ps
   * - clock-pin slew at TT
     - 133.1 ps on 8 pins
     - 71.0 ps on 1 pin (``u_axi_slave.ar_addr[2]``)
   * - port-register skew at SS
     - 130.5 ps on 17 registers
     - 68.6 ps on 15 registers (``u_axi_slave.collect_low[58]`` at 721 ps, mean 652 ps)
   * - pins over 250 ps of slew at SS
     - 11, worst 390.9 ps
     - 14, worst 385.1 ps (``_11445_/A1``, driven by ``u_axi_slave.ar_addr[2]``)
   * - static drop VDD, VSS
     - 1.03%, 1.04%
     - 1.03%, 1.04%
   * - power at TT
     - 113.68 mW
     - 113.68 mW
   * - sign-off result
     - OPEN: slack, clocks, electrical
     - OPEN: slack, clocks, electrical (27 checks pass, DRC on 185 of 925 windows and LVS among them)

``pcc_cluster`` read SIGNOFF PASS with 28 checks (setup +10.1 ps, hold +3.7 ps, clock-pin slew 38.6 ps, drop 0.121% and 0.175%, 25.03 mW). The top's remaining misses are the three that the ECO stage repaired in its trial on the frozen top; on this build its first detailed route stopped at DRT-1231, on a pin whose net the repair had not touched. Routing that pin's net again as well did not help: a second ECO run on a copy of the routed top, with the net's wire destroyed, stopped at the same pin in the same pass. Padding the 156 new and resized cells by one site on each side before legalization did not help either: the router stopped at the same pin in the same pass (run on a copy, 6 threads, 46 minutes). The cause is not yet found. The repair before detailed routing still works on global-route estimates, which missed up to 135 ps of slew on SDFHx1 outputs driving long wires.

From the top's sign-off run on the clean build (``signoff run signoff/pcc_top.toml``):

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
         fail slew/func/SS: 14 pins over; worst _11445_/A1 0.3851 ns (at most 0.25)
   OPEN  slack        37 of 39 items passed
         fail hold/func/FF: -0.00578 ns (at least 0), cam_in_data[41] to u_thru_pipe.stage1_data[41]$_DFFE_PP_/D; 19 of 5811 endpoints miss
   OPEN  clocks       13 of 16 items passed
         fail port_skew/func/SS/clk: 0.068592 ns (at most 0.0625), u_axi_slave.collect_low[58]$_DFFE_PP_/CLK at 0.721, mean 0.6524
         fail slew/func/TT: 71.01 ps (at most 60), u_axi_slave.ar_addr[2]$_DFFE_PP_/CLK; 1 of 2616 pins over
   PASS  drc          3 of 3 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF OPEN pcc_top (not signed off): 27 passed; open: slack, clocks, electrical

The figures in ``runs/signoff.csv`` were renewed from this build by ``signoff run signoff/pcc_top.toml --only slack,routing,placement,size --record``. The layout picture is ``doc/images/pcc_top_final.png``.

First clock tree and routing
============================

Cluster
-------

The SRAM clock pins stay on the tree below their wrappers' clock gates. Disconnecting them before the tree is built, as tried first, left each wrapper gate with no load below it, and the tree builder delayed those gates by about 400 ps with chains of delay buffers: the microcode SRAM's clock arrived at 868 ps against about 300 ps at the registers, with a pre-repair TNS of -2,436 ps. Kept connected, with the seven wrapper gates sized up from ``ICGx1`` (a 400 ps edge into a 25 fF clock pin) to ``ICGx4``, the SRAM clocks arrive at 373 to 432 ps and the pre-repair TNS was -1,569 ps. The unit clock gates sit on the tree's first level. Latency at the registers is 305 to 417 ps at the slow corner (112 ps skew) and 163 to 221 ps at the fast corner (58 ps).

The cluster's clock tree (``make cts-cluster``) kept setup and hold positive after repair, with 914 hold buffers::

  [INFO FLW-0020] cts: WNS 10.5 ps, TNS 0.0 ps (setup, slow corner)
  [INFO FLW-0021] cts: utilization 56.4%
  [INFO FLW-0060] cts: hold 6.6 ps (worst of the corners)

Global routing found no overflow, with M2 and M3 the busiest layers (36.7% and 34.7% of their resources)::

  Total          1459351        388459           26.62%             0 /  0 /  0
  [INFO FLW-0070] global route: WNS 1.7 ps, TNS 0.0 ps, hold 10.0 ps, 0 overflow markers

Detailed routing did not converge. Each iteration took about 28 minutes on 8 threads, and the violations fell only from 15,080 to 4,376 and then 3,912::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  EOL                  0    214      0    103      0     71      0      7      0      0
  Metal Spacing      193     72      0    715      0     72      0     10      0      3
  Short                0    216      8    172      0     99      0     10      0      1
  eolKeepOut           0   1002      0    336      0    322      0     33      0      0

Most of them are end-of-line keep-out faults on M2, spacing on M3 and shorts on M2 and M3, and the M1 spacing faults rose from 145 to 193 between passes. Global routing has room on every layer, but the placement packs the logic at 50 to 70% in 10 um bins while the area around the SRAMs stays empty, so the faults sit where the cells are densest. The next run spreads the placement (a lower target density beside the SRAM-free core) before routing again. The run was stopped after the third pass, and no marker map was written.

Top
---

The top's clock tree ran on interim cluster views written from the cluster's global-route database. The tree builder put the root at (105.8, 118.3) um, in the west logic strip on the centre line, because the die centre (178.2, 124.5) lies under the store SRAMs. The cluster clock pins arrive at 269 ps and the top's registers at up to 791 ps, about 250 ps of skew. It missed timing (WNS -60.7 ps, TNS -547.3 ps at the slow corner, hold -27.2 ps at the worst corner after 2,745 hold buffers). The worst paths are ``scan_out[0]`` to ``scan_out[7]`` from ``u_cluster3`` (-117 ps, a 705 ps arc inside the cluster), the AXI ready and valid outputs and ``cam_out_valid``; hold fails at the store SRAM of bank 1.

Global routing then reported 19,929 overflow (M3 12,079, M2 5,148), and was stopped after 25 minutes of extra iterations. 13,139 of the 13,624 overflow markers lie at x below 60 um, over the west clusters, where routing cells have no capacity: the AXI and APB pins span 30 um either side of the 12 um west channel, and the placer put logic in the 5 um west margin, so their wires must cross the partitions. The pin window has to shrink to the channel, or the channel widen, before the next run.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - WNS
     - hold
     - overflow
     - DRC
   * - cluster
     - clock tree
     - +10.5 ps
     - +6.6 ps
     - -
     - -
   * - cluster
     - global route
     - +1.7 ps
     - +10.0 ps
     - 0
     - -
   * - cluster
     - detailed route, third iteration
     - -
     - -
     - -
     - 3,912
   * - top
     - clock tree
     - -60.7 ps
     - -27.2 ps
     - -
     - -
   * - top
     - global route
     - -
     - -
     - 19,929
     - -

Not run: GDS, the routed cluster's abstract and every sign-off check that needs a routed database.

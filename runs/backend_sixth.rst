The top's last two classes: scan inputs of cluster 0, and long nets across the store SRAMs
========================================================================================

The starting point is the clean build of the flow of commit ``d3c0efc`` (``backend_fifth.rst``): ``pcc_cluster`` SIGNOFF PASS, ``pcc_top`` SIGNOFF OPEN on ``slack`` (setup -38.4 ps at SS in ``func`` on 7 endpoints, ``scan_in[k]`` to ``u_cluster0/scan_in[k]``) and ``electrical`` (8 pins over their slew limit, worst ``wire2353/A`` at 400.6 ps), and flat timing failing on the same scan inputs (-70.9 ps). Each class below names the cause read from that build's databases and reports, the change, and its result. One trial of the changed top ran on that build's cluster views, from placement to sign-off (7 threads, folder of its own); the clean build that followed is described at the end.

Setup at cluster 0's scan inputs
--------------------------------

Sign-off's worst path at SS in ``func``, read from its ``setup.rpt``::

  u_axi_slave.page[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)      0.6979   (register nearest the mean arrival)
                              0.7500    1.4479 v input external delay
     1    0.8636    0.0155    0.0018    1.4497 v scan_in[7] (in)
     ...  input527 (BUFx3), wire3273 (BUFx6f), wire7454, wire10861 (BUFx12f), wire12491 (BUFx2)
                    0.0489    0.0057    1.6399 v u_cluster0/scan_in[7] (pcc_cluster)
                    0.0446    0.0034    1.4970 ^ u_cluster0/clk (pcc_cluster)
                             -0.0350    1.4620   clock uncertainty
                              0.1394    1.6014   library setup time
                                       -0.0385   slack (VIOLATED)

The scan ports have 60% of the period outside the top in ``func`` (the configuration's port budget), counted from the register nearest the mean clock arrival (698 ps). Cluster 0's clock pin sees its edge at 247 ps, and the cluster's view gives its scan input a setup time of -139 ps: the first flop of each of its chains is clocked about 120 ps before the top's mean and sits behind 170 ps of the cluster's own wire. That leaves about 150 ps for the top's wire from the west pins through the west channel to cluster 0's spine-side pins, a distance of about 140 um that took 192 ps in five repeaters. Moving the scan pins to the north edge of the spine, the step named in the earlier record, would still leave about 120 um of wire from the edge to those pins, so the path itself was changed.

Each of the eight ``clk`` chains now starts on one top flop, the ``clk`` flop nearest cluster 0's scan input of that chain after global placement (``flow/pcc_top/place.tcl``), then runs through the four clusters' chains and the top segment as before. The path from ``scan_in[k]`` ends at a top flop clocked near the mean, with a full period less 60% to cross the die, and the path into cluster 0 starts from a register 3 to 6 um from its pin::

  [INFO FLW-0043] scan: chain 0 starts on u_axi_slave.ar_addr\[1\]$_DFFE_PP_, 3.3 um from u_cluster0/scan_in[0]
  ...
  [INFO FLW-0043] scan: chain 7 starts on u_axi_slave.lanes\[14\]$_DFFE_PP_, 5.5 um from u_cluster0/scan_in[7]
  [INFO FLW-0040] scan: top segments of 335, 335, 335, 335, 335, 335, 335, 333, 68 flops

The chain lengths are unchanged (the head flop comes out of the segment). The specification and the integration notes name the head flop.

Long nets across the store SRAMs
--------------------------------

The eight pins over 250 ps at SS were, but for one cluster scan pin 2 ps over its view's 60 ps, loads of nets between the west and east logic strips of the spine, across the two store SRAMs. The worst, ``net542``, is driven by an INVx3 at (225.4, 131.2) um in the east strip and loads a BUFx10 at (150.7, 128.5) um, 75 um away. Its route in the final DEF is 163 um long: 47 um on M3, 46 um on M6, 40 um on M7, 16 um on M5, 13 um on M4, 3 um on M2, climbing north to y = 199.5 um to cross on M6 where the tracks level with the west channel are taken by the host buses. The extracted net is 36 fF. ``repair_design`` sizes and buffers a net on its Steiner tree, which for ``net542`` is the straight 75 um, and no buffer may stand over the SRAMs, so neither the repair before routing nor the ECO's repair with a 10% or 25% slew margin changed its driver. The ECO of the earlier build read it at 401 ps before and sign-off at 400.6 ps after.

``flow/pcc_top/long_nets.tcl`` gives such nets a strong driver by the slew that the parasitics of the stage show, not by the Steiner estimate: every load pin more than 40 um from its net's driver whose slew exceeds a fraction of the 250 ps limit gets a BUFx12f at the driver's place, which takes the whole net (drivers that are already BUFx12 or larger are reported and left). The route stage applies it on global-route parasitics after its second slew repair with a fraction of 0.7; the ECO applies it on the extracted parasitics before its slew repair with 0.8. Counted on the earlier build's final database and SPEF, 40 nets had a load over 200 ps and 120 over 175 ps.

Trial on the earlier cluster views
----------------------------------

The changed top was built from placement to GDS in the earlier clean build's folder, on its cluster views and synthesized top, with 7 threads::

  [INFO FLW-0070] global route: WNS -28.7 ps, TNS -703.3 ps, hold -23.2 ps, 0 overflow markers

against -88.8 ps, -658.6 ps and -12.8 ps before; the scan inputs are gone from the worst paths, which are now AXI write-data registers (``u_axi_slave.page[2]`` to ``u_axi_slave.w_data[116]``, -27.1 ps) and ``s_axi_bvalid`` (-28.7 ps). The route stage gave 47 nets a BUFx12f (two more were already driven by a BUFx12 or BUFx16f). Routed and extracted, the ECO read -45.7 ps of setup (the same write-data registers) and -5.8 ps of hold, gave 36 nets a BUFx12f, repaired 59 slew violations with 48 buffers and 10 resized cells, setup to +5.7 ps by its own count, and 51 hold endpoints with 63 buffers, and routed 3,497 nets again (1,890 neighbour cells).

The trial's routed top read the same at every stage as the clean build below (the same global-route, ECO and repair figures), and its sign-off run, stopped after 14 minutes, had passed ``slack`` and ``electrical`` but for the two pending rows that nothing failed under any more, and failed ``equiv`` (below).

ECO and DRT-1231
----------------

The trial's first ECO attempt stopped 49 minutes in, in the router's second pass::

  [ERROR DRT-1231] Pin u_thru_pipe.out_data\[113\]$_DFFE_PP_/SI does not have access point

and its second attempt, which routed that pin's net (``net8160``) again as well, finished with 0 violations. The attempts now start from a list of such pins committed beside the ECO script (``flow/pcc_top/eco_access_pins.txt``); with it, the clean build's ECO finished in its first attempt.

Equivalence with the rewired scan inputs
----------------------------------------

With the head flops, ``u_cluster0/scan_in[k]`` is driven by a functional register's output in the final netlist and by the port ``scan_in[k]`` in the synthesized one, and sign-off's ``equiv`` failed on those 8 of 582 partition inputs. A partition pin cannot be listed under ``[[inserted]] ports`` (``u_cluster0/scan_in* matches no port of the final netlist``), so the configuration holds them at 0 for the comparison, as it holds ``scan_en`` and ``test_mode``. The cluster reads its scan inputs only at its scan flops' ``SI``, which ``scan_en = 0`` deselects, and the cluster's own ``equiv`` proves its function with its scan inputs free and ``scan_en = 0``. A run of ``equiv`` alone on the trial's databases then passed.

The clean build
---------------

Commits up to ``0f1026e`` were built by ``make`` in a fresh clone with an empty build folder: ``make -j2 final-cluster abstract-routed-cluster`` at ``5fe6d8d`` (8 threads), the top's synthesis and a first floorplan and placement beside it, then ``make signoff SIGNOFF_FLAGS="--record -j 6"``. The clone advanced to ``0de6d4a`` (the ECO's pin list) before the top's ECO started and to ``cb40ad4`` while the top's sign-off ran; commits between changed no file that a finished stage had read. The routed cluster's abstract differed from the placed one, so the top's floorplan, grid and placement ran again. Times, on 8 threads with the trial beside the build until the top's ECO:

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - cluster, synthesis to routed views
     - 1 h 10 min (07:17 to 08:27)
   * - top, floorplan to placement (second time)
     - 12 min
   * - top, tree
     - 4 min
   * - top, global and detailed route
     - 1 h 15 min (detailed route 58 min)
   * - top, extraction and ECO (one attempt)
     - 1 h 16 min
   * - top, repair, final and GDS
     - 3 min
   * - sign-off of the top (second run, below), with the power loads, the own checks, the hand-off views and the cluster's release run beside it
     - 50 min

In total about 5 h from the cluster's synthesis to the top's verdict.

``make signoff`` ran the cluster's sign-off beside the top's build (SIGNOFF PASS, 28 checks, record N/A). Its top sign-off run was stopped 10 minutes in, once its ``equiv`` had failed on the rewired scan inputs (above), and the same command was run by hand on the same databases after the configuration was corrected (``cb40ad4``, ``0f1026e``); make went on to the power loads and the own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - before (d3c0efc)
     - after (0f1026e)
   * - top setup at SS, func / shift
     - -38.4 ps on 7 endpoints / +1,020 ps
     - +6.8 ps / +1,018.5 ps
   * - top hold at FF, both modes
     - +7.2 ps
     - +2.7 ps
   * - top setup at TT and FF, func
     - +100.6 ps, +177.4 ps
     - +164.8 ps, +231.7 ps
   * - top slew over 250 ps at SS
     - 8 pins, worst 400.6 ps
     - none
   * - flat timing, slow func setup / fast func hold
     - -70.9 ps / +7.2 ps
     - +10.3 ps / +2.7 ps
   * - global route (flow's figures)
     - -88.8 ps, TNS -658.6 ps, hold -12.8 ps
     - -28.7 ps, TNS -703.3 ps, hold -23.2 ps
   * - ECO (flow's figures)
     - read -50.3 ps / -7.5 ps, 52 cells, 1,092 nets
     - read -45.7 ps / -5.8 ps, 175 cells, 3,498 nets
   * - repair stage (flow's figures)
     - -6.0 ps, hold +7.2 ps
     - +6.8 ps, hold +2.7 ps
   * - clock-pin slew at TT / port-register skew at SS
     - 35.6 ps / 48.8 ps
     - 29.5 ps / 61.2 ps (limit 62.5)
   * - DRC, LVS, routing
     - clean (316,143 stock-rule markers not judged)
     - clean (314,996 stock-rule markers not judged, 185 of 925 windows)
   * - static drop VDD / VSS
     - 1.081% / 1.092%
     - 1.081% / 1.092%
   * - power at TT, workload
     - 118.60 mW
     - 118.60 mW
   * - mutants all / control; coverage lines / branches
     - 30 of 30 / 19 of 20; 98.5% / 98.9%
     - 30 of 30 / 19 of 20; 98.5% / 98.9%

The verdicts of the build::

  SIGNOFF PASS pcc_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pcc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs were made with ``--record``, which writes ``runs/signoff.csv`` and leaves the ``record`` check not applicable. The cluster's figures equal those of the earlier build to the last digit (setup +10.3 ps, hold +10.3 ps, drop 0.202% and 0.219%, 26.20 mW). ``signoff/pending`` is removed, since nothing is pending.

The port-register skew at the top rose from 48.8 to 61.2 ps, 1.3 ps under its limit. The cause was not traced (the eight head flops are AXI port registers, and the ECO changed 175 cells against 52 before, but neither was read against the registers' arrivals). It passes with little to spare and is the first figure to watch on a later change at the top. The top's hold at FF, +2.7 ps, is also small; flat timing reads the same figure.

Release runs
------------

``signoff run --release`` on the cluster's databases of this build, beside the top's sign-off run::

  SIGNOFF PASS pcc_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with its ``record`` check passing against ``runs/signoff.csv`` (21 of 21 figures). The top's release run on the same databases, started after its sign-off run::

  SIGNOFF PASS pcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with its ``record`` check passing (23 of 23 figures). The records commit is tagged ``v1.1``.

Runs
====

Each row is one run that reached a stage. Slack is at the slow corner (SS) with 5% OCV and 35 ps setup uncertainty; placement figures use ideal clocks. Hold is at the fast corner. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 10 10 10 8 10 12

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - utilization
     - record
   * - cluster, first RTL
     - placement
     - -137.5
     - -1,895.8
     - -
     - -
     - -
     - 54.9%
     - ``place_cluster.rst``
   * - cluster, full RTL
     - placement
     - +6.6
     - 0
     - -7.7 (ideal clocks)
     - -
     - -
     - 55.2%
     - ``place_cluster.rst``
   * - top, scan enable tree left unrepaired
     - placement
     - -3,985.1
     - -13,629.8
     - -
     - -
     - -
     - 81.0%
     - ``place_top.rst``
   * - top, one repair before legalization
     - placement
     - -44.9
     - -68.7
     - -
     - -
     - -
     - 81.1%
     - ``place_top.rst``
   * - top, second repair on the legal placement
     - placement
     - +6.9
     - 0
     - -
     - -
     - -
     - 81.1%
     - ``place_top.rst``
   * - cluster clock tree
     - clock tree
     - +10.5
     - 0
     - +6.6
     - -
     - -
     - 56.4%
     - ``backend_first.rst``
   * - cluster routing
     - detailed route, stopped after three passes
     - +1.7 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - 3,912
     - 56%
     - ``backend_first.rst``
   * - top clock tree and routing
     - global route, stopped
     - -60.7 (clock tree)
     - -547.3
     - -27.2
     - 19,929
     - -
     - 81.5%
     - ``backend_first.rst``
   * - cluster, spread placement, split bus ports (trial)
     - routed, repaired, GDS
     - +9.8 (extracted, after swaps)
     - 0
     - -0.2
     - 0
     - 0
     - 56.6%
     - ``backend_second.rst``
   * - cluster, spread placement, first routing
     - sign-off
     - +16.4 (sign-off)
     - 0
     - -3.0 (sign-off)
     - 0
     - 0
     - 56.6%
     - ``backend_second.rst``
   * - cluster, routing margins
     - sign-off
     - +6.7 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0
     - 56.6%
     - ``backend_second.rst``
   * - top, west margin and channel kept free, on the routed cluster
     - sign-off
     - -71.9 (sign-off)
     - -88.8
     - -10.3 (sign-off)
     - 0
     - 0
     - 80.6%
     - ``backend_second.rst``
   * - cluster, frozen RTL
     - sign-off
     - +2.6 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - 0
     - 56.6%
     - ``backend_third.rst``
   * - cluster, frozen RTL, leaf buffers at their sinks
     - sign-off (PASS)
     - +10.1 (sign-off)
     - 0
     - +3.7 (sign-off)
     - 0
     - 0
     - 57.1%
     - ``backend_third.rst``
   * - top, frozen RTL, repeaters on long clock wires, hold margin 35 ps
     - global route (stopped, RSZ-0060)
     - -43.2 (clock tree)
     - -127.5
     - -16.7 (clock tree)
     - -
     - -
     - 80.4%
     - ``backend_third.rst``
   * - top, leaves at their sinks and spread leaves split
     - global route (trial)
     - -111.9
     - -269.1
     - -29.6
     - 0
     - -
     - 80.4%
     - ``backend_third.rst``
   * - top, leaves at their sinks, hold on placement estimates only
     - global route (stopped)
     - -63.0
     - -574.3
     - -45.4
     - 0
     - -
     - 80.4%
     - ``backend_third.rst``
   * - top, frozen RTL, hold repaired again on global-route parasitics
     - sign-off
     - +0.2 (sign-off)
     - 0
     - -14.0 (sign-off)
     - 0
     - 0
     - 80.7%
     - ``backend_third.rst``
   * - bench on RTL, first full set
     - bench
     - -
     - -
     - -
     - -
     - -
     - -
     - ``bench_first.rst``
   * - mutants, first draw
     - mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - ``mutants_first.rst``
   * - top, registers moved and leaves fed, cluster leaves included
     - global route (trial)
     - -45.0
     - -136.4
     - -17.4
     - 0
     - -
     - 80.4%
     - ``backend_fourth.rst``
   * - top, cluster leaves left out, slew before the last hold repair
     - global route (trial)
     - -32.5
     - -94.4
     - -49.8
     - 0
     - -
     - 80.4%
     - ``backend_fourth.rst``
   * - top, every parent of leaves centred
     - global route (trial)
     - -46.5
     - -170.6
     - -0.2
     - 0
     - -
     - 80.4%
     - ``backend_fourth.rst``
   * - top, first buffer after a gate centred, far leaves fed (the flow)
     - global route (trial)
     - -36.4
     - -78.8
     - -5.1
     - 0
     - -
     - 80.4%
     - ``backend_fourth.rst``
   * - top ECO on the frozen top's routed database
     - repair (trial)
     - +1.1 (flow)
     - 0
     - +2.4 (flow)
     - -
     - 0
     - -
     - ``backend_fourth.rst``
   * - clean build, cluster
     - sign-off
     - +10.1 (sign-off)
     - 0
     - +3.7 (sign-off)
     - 0
     - 0
     - 57.1%
     - ``backend_fourth.rst``
   * - clean build, top
     - sign-off
     - +7.0 (sign-off)
     - 0
     - -5.8 (sign-off)
     - 0
     - 0
     - 80.7%
     - ``backend_fourth.rst``
   * - clean build, top ECO stage
     - detailed route (stopped, DRT-1231)
     - -54.3 before
     - -
     - -7.7 before
     - -
     - -
     - -
     - ``backend_fourth.rst``
   * - mutants, survivors answered
     - mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - ``mutants_second.rst``
   * - clean build with the top ECO stage, hand-off views read back
     - hand-off
     - -37.7 (hand-off SDC)
     - -180.6
     - +7.2 (hand-off SDC)
     - -
     - -
     - -
     - ``handoff.rst``
   * - top trial: cluster views with a 60 ps input limit
     - global route
     - -24.0
     - -126.5
     - +9.7
     - 0
     - -
     - 80.0%
     - ``backend_fifth.rst``
   * - top trial: AXI port registers in a fence
     - global placement (GPL-0307)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``backend_fifth.rst``
   * - top trial: AXI port registers packed at the west channel
     - global route (stopped, not converging)
     - -
     - -
     - -
     - -
     - -
     - 80.1%
     - ``backend_fifth.rst``
   * - top trial: scan halves, late port registers fed earlier before repair
     - global route
     - -98.7
     - -253.0
     - -16.8
     - 0
     - -
     - 80.1%
     - ``backend_fifth.rst``
   * - top trial: late port registers fed earlier after repair, gates fed earlier
     - global route
     - -64.5
     - -247.4
     - -0.2
     - 0
     - -
     - 80.1%
     - ``backend_fifth.rst``
   * - top ECO trial, neighbours routed again (earlier routed top)
     - detailed route (stopped in pass 2, no DRT-1231)
     - -54.3 before
     - -
     - -7.7 before
     - -
     - -
     - -
     - ``backend_fifth.rst``
   * - second clean build, cluster
     - sign-off
     - +10.3 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 56.5%
     - ``backend_fifth.rst``
   * - second clean build, top, global route
     - global route
     - -88.8
     - -658.6
     - -12.8
     - 0
     - -
     - -
     - ``backend_fifth.rst``
   * - second clean build, top, ECO and repair
     - sign-off
     - -38.4 (sign-off)
     - -185.5
     - +7.2 (sign-off)
     - 0
     - 0
     - 81.0%
     - ``backend_fifth.rst``
   * - second clean build, top, second ECO pass
     - ECO repair (stopped in detailed route)
     - -34.9 (flow)
     - -
     - +8.3 (flow)
     - -
     - -
     - -
     - ``backend_fifth.rst``
   * - top trial: head flop at cluster 0's scan inputs, long nets given a strong driver (earlier cluster views)
     - sign-off (stopped after ``slack``, ``electrical`` and ``equiv``)
     - +6.8 (flow)
     - 0
     - +2.7 (flow)
     - 0
     - 0 (router)
     - -
     - ``backend_sixth.rst``
   * - third clean build, cluster
     - sign-off
     - +10.3 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 56.5%
     - ``backend_sixth.rst``
   * - third clean build, top, global route
     - global route
     - -28.7
     - -703.3
     - -23.2
     - 0
     - -
     - -
     - ``backend_sixth.rst``
   * - third clean build, top, ECO and repair
     - sign-off
     - +6.8 (sign-off)
     - 0
     - +2.7 (sign-off)
     - 0
     - 0
     - 80.9%
     - ``backend_sixth.rst``

   * - rebuild of release 1.1, top, global route
     - global route
     - -135.0
     - -5,443.2
     - +9.4
     - 0
     - -
     - -
     - ``rebuild_1_1.rst``
   * - rebuild of release 1.1, top, ECO and repair
     - repair (stopped)
     - -66.5 (extracted)
     - -
     - -1.4
     - 0
     - -
     - -
     - ``rebuild_1_1.rst``
   * - first clean build with the fixes (abd42e9), top
     - global route (stopped)
     - -293.8
     - -3,799.6
     - -177.5
     - 3
     - -
     - 80.2% (placed)
     - ``rebuild_1_1.rst``
   * - top, AXI slave of release 1.1, routed cluster views first
     - global route
     - -28.7
     - -703.3
     - -23.2
     - 0
     - -
     - 80.1% (placed)
     - ``rebuild_1_1.rst``
   * - top, AXI slave's beat end rewritten
     - global route
     - -54.7
     - -181.9
     - -8.4
     - 0
     - -
     - 80.2% (placed)
     - ``rebuild_1_1.rst``
   * - top, AXI slave's beat end rewritten, ECO rounds
     - ECO round 2 (extracted)
     - -7.5
     - -12.1
     - +8.1
     - 0
     - 0
     - -
     - ``rebuild_1_1.rst``
   * - build of 36de8eb, cluster
     - sign-off
     - +10.3
     - 0
     - +10.3
     - 0
     - 0
     - 56.5%
     - ``release_1_2.rst``
   * - build of 36de8eb, top
     - tree
     - -18.2
     - -248.3
     - +10.0
     - -
     - -
     - 80.6%
     - ``release_1_2.rst``
   * - build of 36de8eb, top
     - global route
     - -61.0
     - -1,207.4
     - -4.0
     - 0
     - -
     - -
     - ``release_1_2.rst``
   * - build of 36de8eb, top
     - detailed route (extracted)
     - -56.2
     - -2,435.3
     - -15.7
     - 0
     - 0
     - -
     - ``release_1_2.rst``
   * - build of 36de8eb, top
     - ECO round 1 (extracted)
     - -23.1
     - -497.1
     - +9.0
     - 0
     - 0
     - -
     - ``release_1_2.rst``
   * - build of 36de8eb, top
     - ECO round 2 (extracted)
     - -5.9
     - -37.6
     - +9.1
     - 0
     - 0
     - -
     - ``release_1_2.rst``
   * - build of 36de8eb, top
     - ECO round 3 (extracted)
     - +9.1
     - 0
     - +9.9
     - 0
     - 0
     - -
     - ``release_1_2.rst``
   * - build of 36de8eb, top
     - final
     - +5.2
     - 0
     - +9.9
     - 0
     - 0
     - -
     - ``release_1_2.rst``
   * - build of 36de8eb, top
     - sign-off (FAIL, clock-pin slew)
     - +9.1
     - 0
     - +9.9
     - 0
     - 0
     - -
     - ``release_1_2.rst``
   * - build of 36de8eb's placement, leaves under a gate's first buffer re-homed (0e0b94a)
     - tree
     - -18.5
     - -248.5
     - +10.0
     - -
     - -
     - -
     - ``release_1_2.rst``
   * - release 1.2 build (b695225), cluster
     - sign-off
     - +10.3
     - 0
     - +10.3
     - 0
     - 0
     - 56.5%
     - ``release_1_2.rst``
   * - release 1.2 build, top
     - placement
     - +0.3
     - 0
     - -
     - -
     - -
     - 80.2%
     - ``release_1_2.rst``
   * - release 1.2 build, top
     - tree
     - -18.5
     - -248.5
     - +10.0
     - -
     - -
     - 80.6%
     - ``release_1_2.rst``
   * - release 1.2 build, top
     - global route
     - -58.0
     - -1,230.9
     - +2.9
     - 0
     - -
     - -
     - ``release_1_2.rst``
   * - release 1.2 build, top
     - detailed route (extracted, ECO read)
     - -55.5
     - -2,736.1
     - -1.3
     - 0
     - 0
     - -
     - ``release_1_2.rst``
   * - release 1.2 build, top
     - ECO round 1 (extracted)
     - -16.1
     - -332.0
     - +8.4
     - 0
     - 0
     - -
     - ``release_1_2.rst``
   * - release 1.2 build, top
     - ECO round 2 (extracted)
     - -7.5
     - -107.4
     - +8.5
     - 0
     - 0
     - -
     - ``release_1_2.rst``
   * - release 1.2 build, top
     - ECO round 3 (extracted, ECO result)
     - +1.7
     - 0
     - +8.5
     - 0
     - 0
     - -
     - ``release_1_2.rst``
   * - release 1.2 build, top
     - final
     - +5.7
     - 0
     - +8.5
     - 0
     - 0
     - 80.9%
     - ``release_1_2.rst``
   * - release 1.2 build, top
     - sign-off (PASS)
     - +8.0
     - 0
     - +8.5
     - 0
     - 0
     - 80.9%
     - ``release_1_2.rst``

The project's own checks and how each was seen to fail are in ``own_checks.rst``.

The top's utilization counts the four partitions and the two store SRAMs; its standard cells fill 10.8% of the core that those leave free.
   * - release 1.2 rebuilt for the ECO (b695225), cluster and top
     - sign-off
     - +10.3 / +8.0
     - 0 / 0
     - +10.3 / +8.5
     - 0
     - 0
     - 56.5% / 80.9%
     - ``eco_irq.rst``
   * - interrupt ECO on the rebuilt top
     - ECO placement (estimates for the new nets)
     - +8.0
     - 0
     - +8.5
     - -
     - -
     - 81.0%
     - ``eco_irq.rst``
   * - interrupt ECO on the rebuilt top
     - ECO detailed route, extracted
     - -0.4
     - -0.4
     - +5.6
     - 0
     - 0
     - 81.0%
     - ``eco_irq.rst``
   * - interrupt ECO on the rebuilt top
     - repair (5 threshold swaps), final
     - +5.2
     - 0
     - +5.6
     - 0
     - 0
     - 81.0%
     - ``eco_irq.rst``
   * - clock ECO on rebuilt release 1.3 top, wide wires (d80be94)
     - ECO detailed route, not converged (110 markers after 13 iterations)
     - -
     - -
     - -
     - 0
     - 110
     - 81.0%
     - ``eco_clock.rst``
   * - clock ECO on rebuilt release 1.3 top (899b9eb)
     - ECO detailed route, extracted
     - -8.5
     - -
     - +10.8
     - 0
     - 0
     - 81.0%
     - ``eco_clock.rst``
   * - clock ECO, repair without route (899b9eb)
     - final (21 nets open, sign-off FAIL)
     - +14.3
     - 0
     - +10.8
     - 0
     - 0
     - 81.0%
     - ``eco_clock.rst``
   * - clock ECO, repair routed (5b75223)
     - final, sign-off (PASS), the shipped top
     - +3.3
     - 0
     - +10.8
     - 0
     - 0
     - 81.0%
     - ``eco_clock.rst``
   * - top, shipped floorplan (channel 12.41 um), placed cluster's abstract
     - placement, floorplan check FAIL
     - +0.2
     - 0
     - -
     - 0 (no tree)
     - -
     - 80.1%
     - ``channel.rst``
   * - top, die 248.40 um (channel 11.88 um), placed cluster's abstract
     - placement, floorplan check PASS
     - 0.0
     - 0
     - -
     - 0 (no tree)
     - -
     - 80.3%
     - ``channel.rst``
   * - cluster, ``scan_en`` held in every stage, on the development build's floorplan
     - clock tree
     - +12.6
     - 0
     - +7.6
     - -
     - -
     - 56.1%
     - ``scan_enable.rst``
   * - cluster, the same with ``scan_en`` timed in every stage (flow of 63b0728)
     - clock tree
     - -5.9
     - -118.1
     - +2.6
     - -
     - -
     - 55.9%
     - ``scan_enable.rst``
   * - cluster, development build (RTL of 4e795db, flow of b1fa8c1), clock-slew step
     - final, routed and repaired
     - +6.7
     - 0
     - +7.3
     - 0
     - 0
     - 56.1% at the tree
     - ``release_1_5.rst``
   * - top, development build (RTL of 2c2a8a0, channel 11.88 um), clock-slew step
     - clock tree
     - -25.7
     - -585.5
     - +9.9
     - -
     - -
     - 81.1%
     - ``release_1_5.rst``
   * - the same, 25% of every layer kept back
     - first global route
     - -
     - -
     - -
     - 48
     - -
     - 81.1%
     - ``release_1_5.rst``
   * - the same, ``scan_en`` timed in every stage
     - global-route repair, stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release_1_5.rst``
   * - the same, M4 and M6 at 15%
     - global route
     - -94.0
     - -4,065.6
     - +11.9
     - 0
     - -
     - -
     - ``release_1_5.rst``
   * - cluster, clean build of 64b2959
     - final, sign-off (PASS)
     - +29.2
     - 0
     - +14.5
     - 0
     - 0
     - 56.3% at the tree
     - ``release_1_5.rst``
   * - cluster, clean build of d749a57
     - final, sign-off (slack FAIL, stopped)
     - +28.7
     - 0
     - +12.2
     - 0
     - 0
     - 56.3% at the tree
     - ``release_1_5.rst``
   * - top, clean build of 64b2959
     - post-route ECO round 2 (stopped in round 3)
     - -61.7
     - -1,714.4
     - +8.3
     - 0
     - 0 after detailed route
     - 81.0% at the tree
     - ``release_1_5.rst``
   * - top, development build of 62f0cd5
     - global route (stage failed on overflow)
     - -315.0
     - -29,074.2
     - -68.6
     - 7
     - -
     - 81.1% at the tree
     - ``release_1_5.rst``
   * - top, development build of 62f0cd5, route stage with a 15 ps hold margin (12ea055)
     - global route
     - +1.4
     - 0
     - +1.4
     - 0
     - -
     - 81.1% at the tree
     - ``release_1_5.rst``
   * - the same with a 10 ps hold margin (not kept)
     - global route
     - -6.5
     - -6.5
     - -2.8
     - 0
     - -
     - 81.1% at the tree
     - ``release_1_5.rst``
   * - cluster, clean build of 8620681
     - signed off
     - +29.2
     - 0
     - +14.5
     - 0
     - 0
     - -
     - ``release_1_5.rst``
   * - top, clean build of 8620681 (ended by the machine's replacement in detailed route)
     - global route
     - +1.4
     - -
     - +1.4
     - 0
     - -
     - 81.1% at the tree
     - ``release_1_5.rst``
   * - top, clean build of 8620681 on the new machine, extraction of the route
     - detailed route
     - -13.5
     - -15.5
     - -0.6
     - 0
     - 0
     - -
     - ``release_1_5.rst``
   * - the same after one post-route ECO round, repair and final; sign-off at 3e15552
     - signed off
     - +5.2
     - 0
     - +5.4
     - 0
     - 0
     - 81.3%
     - ``release_1_5.rst``

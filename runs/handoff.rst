Hand-off views on the clean build
=================================

``make handoff`` ran once on the clean build of commit d3c0efc (``Top ECO: the nets of cells beside the new and changed ones are routed again as well``), after ``make signoff`` had written both final databases and both GDS files and while it ran sign-off on the top. ``make -n handoff`` listed no flow stage beforehand, so the run wrote only ``build/handoff``. In this build the top's final database comes from the post-route ECO stage, which routed its changes in the first attempt::

  [INFO FLW-0090] eco: routed WNS -50.3 ps, hold -7.5 ps
  [INFO FLW-0091] eco: 52 cells new, moved or resized; 1092 nets to route again
  [INFO FLW-0081] routed, after 3 threshold swaps: WNS -6.0 ps, hold 7.2 ps
  [INFO FLW-0072] route: WNS -6.0 ps, TNS -10.8 ps, hold 7.2 ps, 0 DRC markers

The run took 11 minutes 25 seconds on 4 threads on a shared machine: ten OpenROAD sessions for the views (three corners and two modes at each level), four read-back sessions and two GDS reads in KLayout. All six verdict lines were ``HANDOFF PASS``.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - view
     - ``pcc_cluster``
     - ``pcc_top``
     - made by
   * - GDS with fill cells
     - 60.9 MB
     - 127.9 MB
     - copy of the flow's GDS
   * - abstract LEF
     - 35.6 kB
     - 166.3 kB
     - ``write_abstract_lef``
   * - Liberty, SS, TT and FF
     - 166 to 167 kB each
     - 805 to 809 kB each
     - ``write_timing_model``
   * - netlist, logic only
     - 3.4 MB
     - 2.3 MB
     - ``write_verilog -remove_cells``
   * - netlist for LVS
     - 17.2 MB
     - 32.6 MB
     - ``write_verilog -include_pwr_gnd``
   * - SPEF (one RC corner)
     - 64.5 MB
     - 46.4 MB
     - copy of the flow's extraction
   * - SDC, ``func`` and ``shift``
     - 89 and 86 kB
     - 427 and 441 kB
     - ``write_sdc``

The cluster's abstract and its three timing models are byte for byte the flow's views of the routed cluster, which the top was built on. As before, the view session gives the top ``VDD`` and ``VSS`` pins from its M9 straps before it writes the abstract and the LVS netlist, and does not write the database back.

Read-back
---------

Each level's abstract and timing models were read into OpenROAD with the kit's LEF and Liberty, and its netlist was linked against them. The top's netlists were linked against the cluster's hand-off views. The logic netlist was timed with the SPEF and the ``func`` SDC, the LVS netlist with the SPEF and the ``shift`` SDC. KLayout read each GDS.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - view
     - ``pcc_cluster``
     - ``pcc_top``
   * - abstract
     - 133.056 x 117.720 um, 206 signal pins on the east edge on M4, VDD and VSS with 22 M6 shapes each
     - 362.016 x 248.940 um, 1,006 signal pins (476 west on M4, 265 north and 265 south on M5 and M7), VDD and VSS with 57 and 58 M9 shapes
   * - Liberty, each corner
     - 206 signal pins as in the abstract, 110 setup, 110 hold, 89 clock-to-output and 2 clock-tree arcs
     - 1,006 signal pins as in the abstract, 529 setup, 527 hold, 455 clock-to-output and 4 clock-tree arcs
   * - logic netlist
     - 29,304 instances of 112 masters, all with timing views, ports as the abstract
     - 22,835 instances of 140 masters, the four clusters on the hand-off views, ports as the abstract
   * - LVS netlist
     - 232,893 instances, 203,589 of them fill and tap cells, VDD and VSS ports
     - 487,851 instances, 465,016 of them fill and tap cells, VDD and VSS ports
   * - SPEF
     - 0 loaded drivers without parasitics (220 drivers without load)
     - 0 loaded drivers without parasitics (268 drivers without load)
   * - SDC
     - ``func``: 0 unconstrained endpoints; ``shift``: 4,159
     - ``func``: 0 unconstrained endpoints; ``shift``: 4,361
   * - GDS
     - one top cell, extent equal to the abstract, 133 cells, the three SRAM cells empty
     - one top cell, extent equal to the abstract, 181 cells, the four SRAM cells empty

.. code-block:: text

   sta pcc_cluster func slow: setup 10.3 ps, hold 39.1 ps
   sta pcc_cluster func fast: setup 229.2 ps, hold 10.3 ps
   sta pcc_top func slow: setup -37.7 ps, hold 19.8 ps
   sta pcc_top func fast: setup 176.9 ps, hold 7.2 ps
   sta pcc_top shift slow: setup 1066.8 ps, hold 76.5 ps
   HANDOFF PASS pcc_top logic

Linking the LVS netlists again gave 14 warnings in the cluster and 4 at the top (STA-0201, ``port VDD not found``) on the SRAMs, whose Liberty has no supply pins.

Findings
--------

The top misses setup at SS on the hand-off SDC by 37.7 ps, 180.6 ps in all, on seven endpoints: ``scan_in[k]`` to cluster 0's ``scan_in[k]`` in ``func`` for k = 0 to 4, 6 and 7. The read-back prints slack but does not judge it, so it passed. The worst path, read in a session of its own on the same views::

  697.2  697.2   clock network delay (propagated)
  750.0 1447.2 v input external delay
         1639.1   data arrival time
  247.0 1497.0   clock network delay (propagated)
  139.4 1601.4   library setup time
  -37.7   slack (VIOLATED)

The input budget counts from the clock arrival at ``u_axi_slave.refused`` (697.2 ps), which the hand-off session finds on the extracted parasitics. The final stage reads its SDC before the parasitics, takes ``u_thru_pipe.stage1_data[102]`` instead, 31.7 ps earlier, and so reported -6.0 ps. Read in the final stage's order on the same database, the constraints give the final stage's figures:

.. list-table::
   :header-rows: 1

   * - SDC read
     - ``clk`` reference register
     - setup (SS)
     - TNS (SS)
     - hold (FF)
   * - before the SPEF (final stage)
     - ``u_thru_pipe.stage1_data[102]``
     - -6.0 ps
     - -10.8 ps
     - +7.2 ps
   * - after the SPEF (hand-off)
     - ``u_axi_slave.refused``
     - -37.7 ps
     - -180.6 ps
     - +7.2 ps

Sign-off of the top on its own extraction failed ``slack`` on the same path (``setup/func/SS: -0.038442 ns``, ``scan_in[7] to u_cluster0/scan_in[7]; 7 of 6108 endpoints miss, by 0.1855 ns in all``), so the hand-off SDC agrees with sign-off and the final stage's figure is optimistic. The verdict was ``SIGNOFF FAIL pcc_top (not signed off): 26 passed; failed: slack, clocks; open: electrical``, where ``clocks`` failed only on pending rows under which nothing fails any more (clock-pin slew and port-register skew). In this build the ECO stage read its SDC in the final stage's order, and its setup repair ended at -1.7 ps on ``u_cluster0/scan_in[2]``. Hold no longer misses: the ECO stage repaired the through-bus inputs on extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - earlier clean build (08cd9f2)
     - this build (d3c0efc)
   * - top setup at SS, hand-off SDC
     - +3.6 ps
     - -37.7 ps (7 endpoints)
   * - top hold at FF, hand-off SDC
     - -4.6 ps
     - +7.2 ps
   * - top setup and hold, final stage
     - +7.0 ps, -7.7 ps
     - -6.0 ps, +7.2 ps
   * - top logic netlist
     - 19,496 instances
     - 22,835 instances
   * - top ``clk`` chains
     - 1,590 and 1,578 flops
     - 1,559 and 1,553 flops
   * - cluster setup and hold, hand-off SDC
     - +10.4 ps, +3.7 ps
     - +10.3 ps, +10.3 ps
   * - untimed ``SI`` pins in ``shift``
     - cluster 2,454 of 4,252, top not counted
     - cluster 2,361 of 4,159, top 2,652 of 4,361

The chain lengths were traced from ``scan_out[k]`` back to ``scan_in[k]`` through the hand-off logic netlists, with each cluster counted by its own traced chain: 306 flops on chains 0 to 6 and 305 on chain 7 in each cluster, and top segments of 335 (333 on chain 7) and 68 on the ``pclk`` chain. The untimed ``SI`` pins were counted in a session of their own on the LVS netlists with the ``shift`` SDC. Their cause is still not traced.

The checks were seen to fail once on the earlier clean build (an abstract without the ``irq`` pin, and the cluster's GDS read as ``pcc_top``), and that was not repeated here.

Not checked: the slack of the read-back against any limit, the GDS against the netlists (sign-off LVS covers the flow's GDS), the timing models against flat timing of the netlists, the SDC in any tool other than OpenROAD, and the scan flush through this build's netlists (``make check-scan``).

Third clean build
-----------------

``make handoff`` built the views of both levels from the final databases of the build of commit 0f1026e (``backend_sixth.rst``) and read them back; all six read-backs pass:

.. code-block:: text

   HANDOFF PASS pcc_cluster gds
   sdc pcc_cluster.func.sdc: 0 unconstrained endpoints
   sta pcc_cluster func slow: setup 10.3 ps, hold 39.1 ps
   sta pcc_cluster func fast: setup 229.2 ps, hold 10.3 ps
   HANDOFF PASS pcc_cluster logic
   sdc pcc_cluster.shift.sdc: 4159 unconstrained endpoints
   HANDOFF PASS pcc_cluster physical
   HANDOFF PASS pcc_top gds
   sdc pcc_top.func.sdc: 0 unconstrained endpoints
   sta pcc_top func slow: setup 6.8 ps, hold 28.4 ps
   sta pcc_top func fast: setup 230.0 ps, hold 2.7 ps
   HANDOFF PASS pcc_top logic
   sdc pcc_top.shift.sdc: 4361 unconstrained endpoints
   sta pcc_top shift slow: setup 1067.3 ps, hold 72.4 ps
   sta pcc_top shift fast: setup 1163.4 ps, hold 28.5 ps
   HANDOFF PASS pcc_top physical

The hand-off SDC now agrees with sign-off at the top (+6.8 ps at SS, +2.7 ps at FF). The untimed ``SI`` pins of ``shift`` were traced on the same databases (``make shift-untimed``):

.. code-block:: text

   shift-untimed pcc_cluster: 2361 SI pins and 1798 other endpoints without a check; SI by clock source: port 41 icg 2320
   shift-untimed pcc_top: 2644 SI pins and 1717 other endpoints without a check; SI by clock source: deep 54 icg 2571 port 19

Behind a gate (``icg``) the flops are left untimed by OpenSTA, which passes no rising edge through an ICG whose ``SE`` the ``shift`` SDC holds at 1; sign-off's ``shift`` runs time them. ``deep`` means a clock path of more than 20 cells that was not followed to its end, ``port`` an ungated clock; those 73 and 41 pins are not traced further. The chain lengths and clock arrivals of this build's views were not traced again; the tables of ``doc/integration.rst`` hold the release 1.0 build's.

Build of 36de8eb
----------------

``make handoff`` ran in the clean clone of the build of commit ``36de8eb`` (``release_1_2.rst``) once its top had its final database and GDS, beside the top's sign-off run. ``make -n`` listed no flow stage beforehand. All six read-backs pass, and the hand-off SDC reads the same setup and hold at the top as sign-off (+9.1 ps at SS, +9.9 ps at FF):

.. code-block:: text

   HANDOFF PASS pcc_cluster gds
   sdc pcc_cluster.func.sdc: 0 unconstrained endpoints
   sta pcc_cluster func slow: setup 10.3 ps, hold 39.1 ps
   sta pcc_cluster func fast: setup 229.2 ps, hold 10.3 ps
   sta pcc_cluster func typical: setup 157.3 ps, hold 21.2 ps
   HANDOFF PASS pcc_cluster logic
   sdc pcc_cluster.shift.sdc: 4159 unconstrained endpoints
   sta pcc_cluster shift slow: setup 3495.2 ps, hold 62.1 ps
   sta pcc_cluster shift fast: setup 3723.0 ps, hold 21.2 ps
   sta pcc_cluster shift typical: setup 3643.8 ps, hold 37.1 ps
   HANDOFF PASS pcc_cluster physical
   HANDOFF PASS pcc_top gds
   sdc pcc_top.func.sdc: 0 unconstrained endpoints
   sta pcc_top func slow: setup 9.1 ps, hold 23.8 ps
   sta pcc_top func fast: setup 228.9 ps, hold 9.9 ps
   sta pcc_top func typical: setup 159.1 ps, hold 19.0 ps
   HANDOFF PASS pcc_top logic
   sdc pcc_top.shift.sdc: 4361 unconstrained endpoints
   sta pcc_top shift slow: setup 1068.4 ps, hold 68.6 ps
   sta pcc_top shift fast: setup 1163.1 ps, hold 25.0 ps
   sta pcc_top shift typical: setup 1130.8 ps, hold 41.9 ps
   HANDOFF PASS pcc_top physical

The ``clk`` budgets count from ``u_param_store.g_bank[1].u_dec.stored_data[27]`` and the ``pclk`` budgets from ``u_apb_regs.hold_wdata[9]``. The top's ``clk`` insertion delay from the pin, rising edge, runs from 236.9 to 802.5 ps at SS, 180.8 to 578.4 ps at TT and 147.2 to 448.7 ps at FF, the earliest sinks being the clusters' clock pins. ``make shift-untimed`` on the same databases:

.. code-block:: text

   shift-untimed pcc_cluster: 2361 SI pins and 1798 other endpoints without a check; SI by clock source: port 41 icg 2320
   shift-untimed pcc_top: 2645 SI pins and 1716 other endpoints without a check; SI by clock source: deep 50 icg 2581 port 14

The top of this build failed sign-off on clock-pin slew, so these views are not a release, and ``doc/integration.rst`` still describes the views of release 1.1 with figures of the release 1.0 hand-off.

Release build of b695225
------------------------

``make port-skew handoff shift-untimed`` ran in the clean clone of the release build of commit ``b695225`` (``release_1_2.rst``) once ``make signoff`` had built and signed off both levels, and ``make shift-untimed LEVEL=pcc_cluster`` beside it. ``make -n`` listed no flow stage beforehand. All six read-backs pass, and the hand-off SDC reads the same setup and hold at the top as sign-off (+8.0 ps at SS, +8.5 ps at FF):

.. code-block:: text

   HANDOFF PASS pcc_cluster gds
   sdc pcc_cluster.func.sdc: 0 unconstrained endpoints
   sta pcc_cluster func slow: setup 10.3 ps, hold 39.1 ps
   sta pcc_cluster func fast: setup 229.2 ps, hold 10.3 ps
   sta pcc_cluster func typical: setup 157.3 ps, hold 21.2 ps
   HANDOFF PASS pcc_cluster logic
   sdc pcc_cluster.shift.sdc: 4159 unconstrained endpoints
   sta pcc_cluster shift slow: setup 3495.2 ps, hold 62.1 ps
   sta pcc_cluster shift fast: setup 3723.0 ps, hold 21.2 ps
   sta pcc_cluster shift typical: setup 3643.8 ps, hold 37.1 ps
   HANDOFF PASS pcc_cluster physical
   HANDOFF PASS pcc_top gds
   sdc pcc_top.func.sdc: 0 unconstrained endpoints
   sta pcc_top func slow: setup 8.0 ps, hold 26.2 ps
   sta pcc_top func fast: setup 231.3 ps, hold 8.5 ps
   sta pcc_top func typical: setup 161.9 ps, hold 19.8 ps
   HANDOFF PASS pcc_top logic
   sdc pcc_top.shift.sdc: 4361 unconstrained endpoints
   sta pcc_top shift slow: setup 1071.5 ps, hold 68.6 ps
   sta pcc_top shift fast: setup 1164.6 ps, hold 25.1 ps
   sta pcc_top shift typical: setup 1133.1 ps, hold 42.0 ps
   HANDOFF PASS pcc_top physical


The ``clk`` budgets count from ``u_thru_pipe.stage1_valid`` and the ``pclk`` budgets from ``u_apb_regs.apb_prdata[8]``. The top's ``clk`` insertion delay from the pin, rising edge, runs from 238.4 to 810.2 ps at SS, 182.5 to 585.7 ps at TT and 149.4 to 457.7 ps at FF, the earliest sinks being the clusters' clock pins; ``pclk`` from 237.7 to 278.1 ps at SS, 179.2 to 209.2 ps at TT and 144.1 to 167.9 ps at FF. Inside the cluster ``clk`` runs from 247.7 to 381.5 ps at SS, 182.3 to 273.5 ps at TT and 143.2 to 209.9 ps at FF. ``make shift-untimed`` on the same databases:

.. code-block:: text

   shift-untimed pcc_cluster: 2361 SI pins and 1798 other endpoints without a check; SI by clock source: port 41 icg 2320
   shift-untimed pcc_cluster: scan flops behind a clock gate 2369, others 78
   shift-untimed pcc_top: 2645 SI pins and 1716 other endpoints without a check; SI by clock source: deep 50 icg 2581 port 14
   shift-untimed pcc_top: scan flops behind a clock gate 2661, others 85


These are the views of release 1.2, and ``doc/integration.rst`` describes them with this build's figures.

Chain segments of release 1.2
-----------------------------

``make handoff`` ran again in a clone of its own, on copies of the final databases, GDS and cluster views of a later ``make signoff`` at ``b695225`` in a fresh clone, with the hand-off scripts that now take their folders as arguments (defaults as before). Its 22 verdict, ``sdc`` and ``sta`` lines equal those of the release build above. ``make scan-segments`` then traced each top chain from ``scan_out[k]`` back to ``scan_in[k]`` through the logic netlists of both levels, and gave the same split through the LVS netlists:

.. code-block:: text

   chain 0 (clk): scan_in[0] to scan_out[0], 1559 flops: top 1, u_cluster0 306, u_cluster1 306, u_cluster2 306, u_cluster3 306, top 334
   chain 7 (clk): scan_in[7] to scan_out[7], 1553 flops: top 1, u_cluster0 305, u_cluster1 305, u_cluster2 305, u_cluster3 305, top 332
   chain 8 (pclk): scan_in[8] to scan_out[8], 68 flops: top 68
   SCAN SEGMENTS PASS: chains=9/9 flops=12534 longest=1559 top_flops=2746/2746 cluster_chains=32/32 cluster_flops=2447/2447

Chains 1 to 6 split as chain 0. Chain k passes chain k of each cluster, in the order ``u_cluster0`` to ``u_cluster3``, and its head flop is a write-strobe or next-strobe register of the AXI slave (``u_axi_slave.next_strb[10]`` on chain 0). The split equals the one that the integration notes gave from release 1.1's views, and the sums equal the scan flush of the release build. With one top flop's ``SI`` cut, the trace failed on chain 6 (``runs/own_checks.rst``).

``make eco-irq-handoff`` then ran on a stand-in for the ECO's database, the same released top copied into ``build/eco_irq/flow``: every view in ``build/eco_irq/handoff/pcc_top`` equals byte for byte the one of ``build/handoff/pcc_top``, its three read-backs pass with the lines above, linked against the cluster's views from ``build/flow/pcc_cluster/abstract``, and ``build/handoff`` was not written.

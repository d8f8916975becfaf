Hand-off views on the clean build
=================================

``make handoff`` ran once on copies of the final databases of the clean build (``backend_fourth.rst``, commit 08cd9f2), not on a build of the current commit. The flow's stages were kept from being made again with ``make -o`` on both final databases, both GDS files and the cluster's view stamp. The run took 10 minutes 9 seconds on 4 threads on a shared machine: ten OpenROAD sessions for the views (three corners and two modes at each level) and four read-back sessions, then two GDS reads in KLayout. The verdict lines were ``HANDOFF PASS`` for all six. After the make target was simplified, a second run with the views up to date made only the read-back, in 3 minutes 33 seconds, with the same figures.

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
     - 60.8 MB
     - 125.5 MB
     - copy of the flow's GDS
   * - abstract LEF
     - 35.6 kB
     - 166.3 kB
     - ``write_abstract_lef``
   * - Liberty, SS, TT and FF
     - 164 kB each
     - 805 to 809 kB each
     - ``write_timing_model``
   * - netlist, logic only
     - 3.4 MB
     - 2.0 MB
     - ``write_verilog -remove_cells``
   * - netlist for LVS
     - 17.1 MB
     - 32.9 MB
     - ``write_verilog -include_pwr_gnd``
   * - SPEF (one RC corner)
     - 64.4 MB
     - 42.3 MB
     - copy of the flow's extraction
   * - SDC, ``func`` and ``shift``
     - 95 and 89 kB
     - 430 and 435 kB
     - ``write_sdc``

The cluster's abstract and Liberty came out identical to the flow's views of the routed cluster. The top's database has no supply terminals, so the view session makes ``VDD`` and ``VSS`` pins from the top's M9 straps before it writes the abstract and the LVS netlist. The database is not written back.

Read-back
---------

Each level's abstract and timing models were read into OpenROAD with the kit's LEF and Liberty, and its netlist was linked against them. The top's netlists were linked against the cluster's hand-off abstract and timing models. The logic netlist was timed with the SPEF and the ``func`` SDC, and the LVS netlist with the SPEF and the ``shift`` SDC. KLayout read each GDS.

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
     - 29,873 instances of 112 masters, all with timing views, ports as the abstract
     - 19,496 instances of 129 masters, the four clusters on the hand-off views, ports as the abstract
   * - LVS netlist
     - 230,766 instances, 200,893 of them fill and tap cells, VDD and VSS ports
     - 494,427 instances, 474,931 of them fill and tap cells, VDD and VSS ports
   * - SPEF
     - 0 loaded drivers without parasitics (214 drivers without load)
     - 0 loaded drivers without parasitics (256 drivers without load)
   * - SDC
     - ``func``: 0 unconstrained endpoints; ``shift``: 4,252
     - ``func``: 0 unconstrained endpoints; ``shift``: 4,228
   * - GDS
     - one top cell, extent equal to the abstract, 133 cells, the three SRAM cells empty
     - one top cell, extent equal to the abstract, 175 cells, the four SRAM cells empty

.. code-block:: text

   sta pcc_cluster func slow: setup 10.4 ps, hold 35.4 ps
   sta pcc_cluster func fast: setup 207.1 ps, hold 3.7 ps
   sta pcc_top func slow: setup 3.6 ps, hold 12.7 ps
   sta pcc_top func fast: setup 194.9 ps, hold -4.6 ps
   sta pcc_top shift slow: setup 1072.6 ps, hold 71.2 ps
   HANDOFF PASS pcc_top physical

The drivers without load are unread inputs and the clock tree's dummy loads, whose nets the extraction leaves out. Linking the LVS netlists gave 14 warnings in the cluster and 4 at the top (STA-0201, ``port VDD not found``) on the SRAMs, whose Liberty has no supply pins.

Findings
--------

The first read-back failed on the cluster: its timing models have 208 pins against the abstract's 206, because ``write_timing_model`` lists ``VDD`` and ``VSS`` as plain inputs. The top's models have no supply pins. The check now counts the supply pins of a model apart from its signal pins.

The top's slack on the hand-off SDC differs from the final stage's (+7.0 ps setup, -7.7 ps hold). Both resolve the port budgets to the register nearest the mean clock arrival, but the final stage reads its SDC before the parasitics are extracted and the hand-off session after. Read in the final stage's order on the same database, the constraints give the final stage's figures:

.. list-table::
   :header-rows: 1

   * - SDC read
     - ``clk`` reference register
     - setup (SS)
     - hold (FF)
   * - before the SPEF (final stage)
     - ``u_axi_slave.beat_addr[10]``
     - +7.0 ps
     - -7.7 ps
   * - after the SPEF (hand-off)
     - ``u_host_arb3.order[4]``
     - +3.6 ps
     - -4.6 ps

Sign-off measured +7.0 ps and -5.8 ps on its own extraction. The integration notes tell the chip to use the hand-off SDC.

With the ``shift`` SDC, 2,454 of the cluster's 4,252 untimed endpoints are scan-flop ``SI`` pins, whose checks the kit's Liberty conditions on ``D`` and ``SE`` (``when : "(D * SE)"``). The cause is not traced, and the read-back counts these endpoints without failing on them.

Each check was seen to fail once. With the ``irq`` pin removed from a copy of the top's abstract the read-back ended with ``HANDOFF FAIL pcc_top logic: netlist ports differ from the abstract pins`` and the same line for each corner's timing model. The GDS read of the cluster's layout as ``pcc_top`` ended with ``HANDOFF FAIL pcc_top gds: top cells ['pcc_cluster'], not pcc_top``.

Not checked: the GDS against the netlists (the sign-off LVS covered the flow's GDS), the timing models against flat timing of the netlists, and the SDC in any tool other than OpenROAD.

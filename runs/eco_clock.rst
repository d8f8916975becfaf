Clock ECO on release 1.3's top
==============================

Release 1.3's top has 16 clock pins over the specification's 60 ps at TT on its extraction, which sign-off's clock check does not see because it counts registers' clock pins only. They sit on nine nets, each driven from 46 to 98 um away:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - net
     - driver and far loads
     - worst pin at TT on release 1.3
   * - ``delaynet_28_clk``
     - ``delaybuf_28_clk`` (BUFx12) to the AXI gates ``_15144_``, ``_15145_``, ``_15168_``, ``_15171_`` and two leaves, 50 to 58 um, with signal wires of the interrupt ECO beside it
     - 76.6 ps
   * - ``_08132_``, ``_08133_``, ``_08077_``, ``_08089_``
     - an ICGx1 gate to one BUFx12 across the store SRAMs, 47 um
     - 84.0 ps
   * - ``net4404``, ``net4406``
     - the ``clk`` and ``pclk`` trunk buffers, 98 um
     - 63.0 ps
   * - ``clknet_0_clk_regs``
     - the register tree's root buffer to six port leaves and feeds, 50 um
     - 62.8 ps
   * - ``clknet_3_4_0__08134_``
     - a level-3 buffer to one level-4 buffer, 46 um
     - 62.7 ps

Method
------

The ECO (``flow/pcc_top/eco_clock.tcl``, ``make eco-clock``) reads release 1.3's ``final.odb`` and SPEF and finds every clock net with a pin over 60 ps itself. The far loads are those within 20 um of such a pin or nearer to one than to the driver. Each site's options are:

- a repeater behind the driver (beside the gate where a gate drives the net);
- a clone of the driver for the far loads, in five sizes from BUFx3 to BUFx8, with the driver kept or made smaller (BUFx4 to BUFx10) for the loads it keeps;
- the driver moved toward the far loads, where it has no near loads;
- a lone far buffer pulled toward the driver, with the driver kept or made larger and the pulled buffer kept or in a slower threshold.

Each option is placed, legalized with every other cell locked and timed on placement estimates against the start on estimates, so that the estimates' own error drops out. A pin's slew is predicted as its estimate plus the start's extracted slew less the start's estimate there. Of the options predicted at least 3 ps under the limit, the chosen one keeps every watched clock gate's SS arrival within 3 ps where any option does, and then has the smallest change of SS arrival at any far or near load's output. A site with no such option would keep its driver and loads and be routed again under the spacing rule alone. The interrupt enables' gate ``eco_irq_15288_`` goes from ICGx1 to ICGx2.

Signal wires are kept off the clock nets by a spacing rule, ``CLOCK_SPACING``, with twice the minimum spacing on M4 to M7 and the minimum on M1 to M3. It goes on every clock net with a shape on the track beside a net that release 1.3's ECO routed again (``flow/common/clock_neighbours.py`` on release 1.3's DEF and its list of rerouted nets), whose wires stay, and on every clock net that this ECO routes again, each site's net among them. Every signal net within twice the minimum spacing of the first set is routed again. ``make eco-clock-spacing`` fails where a signal wire runs closer than the rule to a listed clock net.

The routed ECO is extracted in a session of its own. The repair stage then swaps thresholds for setup with a margin of 8 ps and puts a delay cell ahead of each endpoint under +8.5 ps of hold at FF whose setup allows it, and routes their nets. The final stage fills the free sites, extracts and reports.

Trials
------

The trials ran the ECO stage on the clean build's routed top before its ECO rounds (``route.odb`` of the build in ``rebuild_1_3.rst``), with 400 random signal nets standing in for the interrupt ECO's rerouted nets and another gate standing in for ``eco_irq_15288_``. Each fault found there was fixed before the ECO ran on release 1.3's top.

- A start database written after extraction in the same session made the detailed router report over 700,000 markers on nets that the ECO had not touched, and 3,261 nets lost their connection, with and without the spacing rule. The extractor reorders the wires, so extraction now runs in a session of its own and every database that a later route reads is written before any extraction. With that start the first iteration read 766 markers at a fifth of the way (153 nets) and 12,373 at its end with the full neighbour list (1,070 nets), against 5,038 in the frozen flow's first round.
- Repeaters behind the four gates were placed on the straight line to the far load, which crosses the store SRAMs, and legalizing moved them up to 14 um back to the gate. Their change of arrival went from +1 ps as planned to -22 ps. Each option is now timed on its legal place, and a repeater behind a gate stands beside the gate.
- All sites' options were tried at once, so the trunk's repeater (+15 ps on the whole ``clk`` tree) was counted into the gates' figures below it. Arrivals now count from the input of the cell that feeds each site's driver.
- The first attempt's route stopped on DRT-1231 at ``u_param_store.rdata[56]/SE``, which the frozen flow's rounds had also met, so the pin list starts from theirs.

First run on release 1.3's top
------------------------------

The ECO ran once at commit ``5573481``'s stages (8 threads) on release 1.3's top rebuilt from the clean build of ``rebuild_1_3.rst`` (interrupt ECO final WNS +5.2 ps, hold +5.6 ps, as released). The project's clock check found the same 16 pins on the same nine nets as in the table above, of 3,660 clock pins. The neighbour search on release 1.3's DEF found 323 of 648 routed clock nets on a track beside one of the interrupt ECO's 1,482 rerouted nets, and 1,156 signal nets within twice the minimum spacing of them.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - site
     - chosen
     - change of SS arrival on estimates
   * - ``_08132_``, ``_08077_``, ``_08089_``, ``_08133_``
     - BUFx2 repeater beside the gate, driving the subtree's root buffer
     - -4.8, -9.3, -5.4 and -6.7 ps
   * - ``net4406`` (``pclk`` trunk)
     - ``wire4414`` pulled 9.8 um toward its driver
     - -4.6 ps
   * - ``net4404``, ``delaynet_28_clk``, ``clknet_3_4_0__08134_``, ``clknet_0_clk_regs``
     - routed again at twice the width (best other option 15.1, 20.9, 31.3 and 24.1 ps)
     - not timed on estimates
   * - ``eco_irq_15288_``
     - ICGx1 to ICGx2, moved one site
     - 

The stage added 4 cells, moved or resized 2, took 20 fillers out from under them (461,276 back in place), put the rule on 329 clock nets and routed 1,266 nets again. Its detailed route started at 09:13. The first iteration ended with 17,965 markers (the frozen flow's first round, with 2,089 nets, ended with 5,038), the second with about 11,000, and the third was running at 10:24, about 25 minutes an iteration. The run was stopped before its route finished.

That run used the tree's own rule ``CTS_NDR_0``, which doubles the spacing on M1 to M3 as well. The second iteration's marker report (``eco_clock_drc.rpt-2.rpt``) read 10,000 metal-spacing markers, of which 9,741 lay on M1 to M3 (3,534, 2,761 and 3,446) and 259 on M4 to M7, 2,491 against the supply rails and 2,784 against the cells' own shapes, mostly at the kept clock wires' pin access. The rule was changed to double the spacing on M4 to M7 only, the layers on which the interrupt ECO's signal wires ran beside the clock, and the ECO was started again at 10:25 from its first stage.

The second run, at ``d80be94``, converged as the frozen flow's rounds do in its first iterations (1,177, 841, 383 and 222 markers), but then stalled: from the ninth to the thirteenth iteration it read 116, 119, 113 and 110 markers, of which 102 were of the rectangles-only rule, all on the four nets routed at twice the width (51 on ``clknet_0_clk_regs``, 30 on ``delaynet_28_clk``, 12 on ``clknet_3_4_0__08134_``, 9 on ``net4404``), 87 of them on M5. Every layer from M1 to M7 carries that rule in the kit's technology LEF, and a via's enclosure, narrower than the wide wire, stands out of the wire's end. The run was stopped there, and wide wires were dropped.

Run of the shipped top
----------------------

Commit ``899b9eb`` replaced the wide wires by the options in the method above, and ``5b75223`` made the repair stage route whenever a net has no wire. The stages ran with ``make build/eco_clock/flow/final.gds`` on the same rebuilt release 1.3 top, at 8 threads; the route stage's database is that of ``899b9eb``'s script, which ``5b75223`` does not change, and the repair and final stages ran at ``5b75223``'s. ``make -n`` reads the build as current at ``5b75223``.

Sites chosen on estimates (``reports/eco_clock_sites.txt``):

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - site
     - chosen
     - change of SS arrival on estimates
   * - ``net4404`` (``clk`` trunk)
     - ``wire4412`` pulled 4.9 um toward ``wire4413`` and swapped to the regular threshold; ``wire4413`` from BUFx10 to BUFx12f
     - +4.4 ps
   * - ``net4406`` (``pclk`` trunk)
     - ``wire4414`` pulled 6.9 um toward ``wire4415``; ``wire4415`` from BUFx12f to BUFx16f
     - -1.2 ps
   * - ``delaynet_28_clk``
     - clone BUFx4f for the four AXI gates and ``clkbuf_leaf_1_clk``, ``clkbuf_leaf_2_clk``; ``delaybuf_28_clk`` from BUFx12 to BUFx4f
     - gates -2.6 to -1.5 ps, leaves -8.7 and -7.6 ps, near loads -5.5 and -0.4 ps
   * - ``_08132_``, ``_08077_``, ``_08089_``, ``_08133_``
     - BUFx2 repeater beside each gate
     - -4.8, -9.3, -5.1 and -6.7 ps
   * - ``clknet_3_4_0__08134_``
     - clone BUFx8 for ``clkbuf_4_8__f__08134_``; the driver from BUFx12 to BUFx4
     - +0.2 and -3.8 ps
   * - ``clknet_0_clk_regs``
     - clone BUFx4 for ``clkport_0``, ``clkport_3``, ``clkport_4`` and ``clkfeed_0`` to ``clkfeed_3``; ``clkbuf_0_clk_regs`` from BUFx12 to BUFx8
     - -3.5 to +5.7 ps
   * - ``eco_irq_15288_``
     - ICGx1 to ICGx2, moved one site
     -

The stage added 7 cells, moved 3 and resized 13 (with the repair's 6 threshold swaps), put the rule on 336 clock nets and routed 1,388 nets again, 1,156 of them signal nets beside the 323 clock nets that lay beside the interrupt ECO's rerouted nets. Its detailed route took 1 h 26 min and read 7,871, 826, 548, 121, 40, 6, 2, 2 and 0 markers. Extracted, the top read WNS -8.5 ps and hold +10.8 ps in the repair stage's reading, which made 6 threshold swaps and found no endpoint under +8.5 ps of hold at FF whose setup allowed a delay cell. Its first attempt did not route after the swaps, and sign-off found 21 nets open (``routing``, ``lvs`` and ``parasitics`` failed); with ``5b75223`` the repair stage routed them (225, 39, 41, 4, 4 and 0 markers) and the final stage read WNS +3.5 ps, hold +10.8 ps and 0 DRC markers.

Sign-off and own checks
-----------------------

``signoff run signoff/pcc_top_eco_clock.toml --record`` read SIGNOFF PASS with 30 checks passed, ``frozen`` 7 of 7 (no change to ports, pins, pin order, outline, placement or clock tree outside ``except``) and ``goals`` 7 of 7: 7 cells added, 0 removed, 3 moved, 13 resized and 2,172 nets routed again. The run wrote the configuration's 21 rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3
     - shipped top
   * - setup at SS, ``func``
     - +5.2 ps (``page[0]`` to gate ``_15150_``)
     - +3.3 ps (output ``s_axi_awready`` from ``u_reset_sync.release_second``); register to register +13.9 ps (``page[0]`` to ``macro_wdata[0][77]``)
   * - hold at FF, both modes
     - +5.6 ps
     - +10.8 ps (``rdata[62]`` to ``rmw_data[0][44]`` ``SI``)
   * - setup at SS, ``shift``
     - +970.6 ps
     - +970.6 ps
   * - flat timing, ``func`` setup at SS and hold at FF
     - +1.6 ps and +2.7 ps
     - +0.2 ps and +9.0 ps
   * - flat timing, ``shift``
     - +1,071.3 ps and +21.2 ps
     - +1,071.3 ps and +21.2 ps
   * - port-register skew of ``clk`` at SS (sign-off)
     - 47.0 ps
     - 49.2 ps (release 1.3: 31.4 at TT and 22.5 at FF; shipped top: 33.2 and 24.2)
   * - clock pins over 60 ps at TT (project's clock check)
     - 16 of 3,660, worst 83.97 ps (``clkbuf_0__08132_/A``)
     - 0 of 3,667, worst 59.93 ps (``clkbuf_0_clk/A``)
   * - registers' clock pins (sign-off)
     - 57.99 ps (``irq_enable[4]``)
     - 32.48 ps
   * - power at TT on the workload, IR drop VDD and VSS
     - 118.54 mW, 1.081% and 1.092%
     - 118.51 mW, 1.081% and 1.092%

The reset-to-AXI-ready output is the worst setup path, at +3.3 ps against release 1.3's +6.0 ps. Its launch at ``u_reset_sync.release_second`` comes 12.3 ps later (713.3 against 701.0 ps at ``clkport_8/Y``): 6.1 ps on the ``clk`` trunk, where ``wire4412`` was pulled and took the regular threshold (the estimates said +4.4 ps), and 6.2 ps at the register tree's root buffer, made smaller for the loads it kept (the estimates said -2.2 ps at ``clkport_8``). The data path is 7 ps faster after a threshold swap of the repair stage, and the port budget's reference register moved 2.5 ps later. The setup aim of +8.0 ps is met on register paths (+13.9 ps) and missed on this output by 4.7 ps; the hold aim of +8.5 ps is met in both modes (+10.8 ps). The hold of ``reg_wdata[4]`` to ``irq_enable[4]``, +5.6 ps on release 1.3, is at least the worst hold at FF, +10.8 ps.

The four AXI gates, on each top's extraction (``make eco-clock-gates``, ``reports/gates.txt``):

.. list-table::
   :header-rows: 1
   :widths: 20 27 27 26

   * - gate
     - ``CLK`` at SS, before and after
     - ``GCLK`` at SS, before and after
     - slew at TT, before and after
   * - ``_15144_``
     - 608.1, 611.3 ps (+3.2)
     - 647.0, 647.1 ps (+0.1)
     - 75.0, 42.3 ps
   * - ``_15145_``
     - 608.1, 611.4 ps (+3.3)
     - 647.4, 647.7 ps (+0.2)
     - 75.2, 42.5 ps
   * - ``_15168_``
     - 608.7, 611.7 ps (+3.0)
     - 648.2, 648.1 ps (-0.0)
     - 76.5, 42.7 ps
   * - ``_15171_``
     - 608.7, 611.7 ps (+2.9)
     - 648.4, 648.1 ps (-0.3)
     - 76.6, 42.7 ps

The gates' outputs, which clock the port registers behind them, keep their arrival within 0.3 ps. Other gates moved with the nets above them. The four ICGx1 gates that now drive a repeater beside them (``_15165_``, ``_15110_``, ``_15122_``, ``_15166_``) read 32.7 to 48.9 ps earlier at their own ``GCLK`` pin, since the long wire is now the repeater's, and within 3.4 ps at ``CLK``; the gates under the register tree's root moved from -17 to +13 ps (``_15120_`` -16.8 ps, ``_15146_`` +12.6 ps), against at most 6 ps on estimates. ``eco_irq_15288_`` comes 10.0 ps earlier at ``GCLK``, and its flops read 26.98 ps against 57.99.

``make eco-clock-port-skew`` (``flow/pcc_top/port_skew.tcl``, deviation from the mean arrival at SS over 1,050 port registers): release 1.3 latest +25.1 ps (``u_axi_slave.ar_addr[5]``) and earliest -19.6 ps (``u_axi_slave.next_data[99]``); the shipped top +46.1 ps (``u_thru_pipe.stage1_valid``, behind the clone of ``clkbuf_0_clk_regs``) and -24.5 ps. Both stay within 62.5 ps, and sign-off's figure is 49.2 ps.

``make eco-clock-clock-slew`` compares every clock pin at TT with release 1.3's and fails: no pin is over 60 ps, but 70 pins off the nets that the ECO re-drove rise by more than 1 ps, at most +3.37 ps (``u_fanout.buffer[1][48]`` ``CLK``, 22.45 to 25.82 ps). They lie on nine clock nets, all among the 323 whose wires the ECO kept under the spacing rule (``clknet_3_1_0__08079_``, ``clknet_0__08127_``, ``clknet_3_1_0__08076_``, ``clknet_3_0_0__08132_``, ``clknet_4_5__leaf__08128_``, ``clknet_1_0__leaf__08120_``, ``clknet_3_2_0__08078_``, ``clknet_0_pclk``, ``clknet_4_0__leaf__08134_``). The detailed router took these clock nets into its repair where the rerouted neighbours first met them, and routed parts of them again: ``clknet_3_1_0__08079_`` went from 7.7, 15.6 and 11.8 um on M2, M3 and M4 to 10.0, 15.9, 9.3 and 0.6 um on M2 to M5. ``clknet_0_pclk`` kept its wires and rises 1.1 ps behind the ``pclk`` trunk, whose slew at ``clkbuf_0_pclk/A`` went from 39.7 to 58.4 ps. The figure that the ECO must reach (no existing pin more than 1 ps over release 1.3's off the re-driven nets) is not met. Routing the neighbours with the clock wires' tracks blocked, instead of a rule on the clock nets, would leave the router no marker on a clock net; it was not tried.

``make eco-clock-spacing`` fails on release 1.3's DEF with 1,480 clock and signal net pairs closer than the rule, and passes on the shipped top. ``make eco-clock-checks`` passes: the four-state reset run (13 of 13 outputs known over 300 cycles on the RTL, the synthesized top and the final netlist), gating (96.7% of 12,554 flops, 0 SLVT cells of 138,979), utilization (81.0%), the clock check (top 0 of 3,667 pins over 60 ps, worst 59.93 ps; the cluster open under ``clock_pin_slew_cluster`` at 61.92 ps), the scan flush (9 chains, 12,546 flops, longest 1,571, none of the 30 SRAMs touched) and flat timing with the released cluster views (figures in the table above). ``make eco-clock-handoff`` writes the shipped top's views and reads them back (``HANDOFF PASS`` for the GDS, the logic netlist and the physical netlist; read back at SS, ``func`` setup +3.5 ps and hold +32.7 ps, at FF hold +10.8 ps, and ``shift`` setup +1,071.3 ps).

``signoff run signoff/pcc_top_eco_clock.toml --release --out build/signoff_release/pcc_top_eco_clock`` ran at ``5b75223`` from a checkout with the specification folder beside it, on this build, and read SIGNOFF PASS with 31 checks passed, ``lock`` among them and ``record`` 23 of 23 against the rows that the ``--record`` run wrote.

These figures come from stages run in steps at the commits above, not from one ``make signoff`` from a clean checkout through both ECOs, which has not run.

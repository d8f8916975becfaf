Release 1.5: a new layout of both levels
========================================

Release 1.5 lays both levels out anew from sources that carry four changes together, so that the design is laid out once:

- The completion interrupts of release 1.3 are in the RTL and bench (``pcc_core_regs`` and run ``irq``), where release 1.3 and 1.4 applied them as patches to a copy.
- The AXI slave sends read accesses while earlier responses are on their way. Responses wait in seven 64-bit places ahead of the R register, one for every half that can be between its request and the R register, and an access is sent only while a place is free. Before, a beat's two accesses waited for both responses of the beat before to reach the R register, so a read from a cluster or the parameter store moved 0.25 host accesses a cycle.
- The sequencer ignores a loop end in the second delay slot of a conditional branch whether or not the branch is taken, as the interface's sequencing rules require. Its loop gates took the registered ``branch_taken`` and now take the registered ``branch_active`` (``delay_slot[0]``). The reference model had the same fault and is mended too.
- The die is 362.016 x 248.400 um, so the plain channel between the north and south partitions is 44 rows (11.88 um) in both columns, where it was 12.41 um (``channel.rst``). ``shift`` times ``scan_en`` from its pin (``scan_enable.rst``).

The flow gains a clock-slew step after the tree at both levels (``flow/common/clock_slew.tcl``): every input pin on the clock network is read at TT on placement estimates, and a net with a pin over 48 ps gets its driver upsized, or a buffer toward its far loads where the wire sets the slew. The top runs it again after the late port registers' gates are moved. The interrupt and clock ECOs are no longer built, since their changes are in the RTL and in the tree step.

Tests that fail before the mends
--------------------------------

``signoff run --only lock,design,bench`` on the tests alone, before the RTL mends, at both levels:

.. code-block:: text

   FIGURE host_read_accesses_per_cycle 0.250
   BENCH FAIL: parameter space read: 0.250 host accesses per cycle over beats 32 to 255, expected 1
   BENCH FAIL: input buffer read: 0.250 host accesses per cycle over beats 32 to 127, expected 1
   BENCH FAIL: microcode read: 0.250 host accesses per cycle over beats 32 to 255, expected 1
   BENCH FAIL: tests/cases/sweep/seq_slot: result buffer 0 row 4 is 00000102, expected 00000106

``python3 model/selftest.py`` fails its new sequencer check with the earlier model, on the four untaken cases. With the mends (commit 8152630, whose bench equals this release's and whose RTL differs only in the R register's load structure of 62f0cd5), both levels pass ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before the mends
     - after
   * - ``host_accesses_per_cycle`` (write)
     - 1.000
     - 1.000
   * - ``host_read_accesses_per_cycle`` (parameters, 256 beats)
     - 0.250 (1,784 cycles for beats 32 to 255)
     - 1.000 (446 cycles)
   * - ``host_read_accesses_per_cycle_input`` (128 beats)
     - 0.250
     - 1.000
   * - ``host_read_accesses_per_cycle_ucode`` (256 beats)
     - 0.250
     - 1.000
   * - case ``sweep/seq_slot``
     - 55 wrong rows
     - passes on every cluster
   * - top bench, cluster bench
     - 13 of 15, 12 of 14 items
     - 16 of 16, 14 of 14 items
   * - surviving mutants
     - not run
     - one control mutant at the top (``rtl/pcc_apb_regs.sv`` line 146), as in release 1.4

``make proof`` still proves the host queue bound, and a bounded check of the read places (depth 20, bursts up to eight beats) found that they never overfill, for any ``s_axi_rready`` and response timing; a copy without the free-place test fails it at step 11. That check is not committed. The top's synthesis grows from 9,380 to 10,186 cells with buffers and ties aside, and from 2,750 to 3,136 flops, 448 of them the read places.

Development builds
------------------

None of the builds below is a release build. They ran in a development checkout while the sources changed, and each names what it was built from. Slack is at SS, hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - build
     - stage
     - figures
     - note
   * - cluster, RTL of 4e795db (sequencer not yet mended), flow of b1fa8c1
     - clock tree
     - WNS +11.7 ps, hold +9.6 ps, 56.1%
     - the clock-slew step buffered the port's wire to the root buffer and upsized the seven SRAM gates to ICGx5
   * - the same
     - routed and repaired
     - WNS +6.7 ps after two threshold swaps, hold +7.3 ps, 0 DRC markers
     - every clock pin within 60 ps at TT, the worst 49.51 ps of 3,104 (release 1.4's cluster: 61.92 ps)
   * - top, RTL of 2c2a8a0, new floorplan, that cluster's views
     - clock tree
     - WNS -25.7 ps, TNS -585.5 ps, hold +9.9 ps, 81.1%
     - clock-slew step: 58 pins on 17 nets over the aim, none after three passes; two more nets after the gates were moved, none after one pass
   * - the same, global route with 25% of every layer kept back
     - global route
     - total overflow 48, all horizontal
     - 93 gcells along the west channel (x 0 to 150 um, y 115 to 130 um), one track over each
   * - the same, with ``scan_en`` timed in every stage (flow of 63b0728)
     - global route repair
     - 3,328 hold endpoints, 3,269 hold buffers
     - the layout stages keep ``scan_en`` held (8ee06d7)
   * - the same, M4 and M6 at 15%
     - global route
     - WNS -94.0 ps, TNS -4,065.6 ps, hold +11.9 ps, 0 overflow
     - worst path ``u_host_arb2.credits[0]`` to the AXI slave's ``w_data``; release 1.2 read -58.0 ps here

The west channel carries the west pins' buses to the spine on horizontal tracks, and 27 of its 713 open tracks went with the narrower channel (``channel.rst``). The channel holds few cells (841, 7.7% of its area), so its M4 and M6 tracks carry no pins there, and the top's global route now keeps back 15% of them instead of 25%. The detailed routing of that setting, the post-route ECO rounds on a gap of -94 ps and sign-off have not been shown on a release 1.5 top.

Clean builds
------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit d749a57 (its tree is that of 8ee06d7), with an empty build folder, an empty ``HOME`` and no specification folder beside it, from 05:40 UTC. The cluster built cleanly (global route +19.2 ps, hold +19.5 ps, no overflow; routed +28.7 ps, hold +12.2 ps, no threshold swap, 0 DRC markers), and its sign-off then failed one item of ``slack``:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 136 s
           fail hold/shift/FF: -0.000429 ns (at least 0), scan_en to u_alu1.result[9]$_DFFE_PP_/SE; 1 of 7982 endpoints miss

``placement``, ``size``, ``structure``, ``grid``, ``design``, ``crossings``, ``equiv``, ``parasitics``, ``electrical``, ``corners``, ``lvs``, ``exceptions``, ``clocks``, ``constrained``, ``sdc``, ``macros``, ``coverage`` and ``bench`` had passed when the run was stopped at 06:42, during the top's placement, because its top would have been routed with 25% of every layer kept back. ``drc``, ``mutants`` and the rest of the cluster's checks had not ended.

The layout stages hold ``scan_en`` at 0, so nothing had repaired hold on the ``scan_en`` tree or on the chains' ``SI`` hops. A session after the tree now reads the ``shift`` SDC and repairs hold with 15 ps of margin (``flow/common/shift_hold.tcl``, 64b2959). ``shift`` has about 3 ns of setup margin, and the paths it lengthens are unused in functional operation. On the development cluster's tree it found 494 endpoints under 15 ps and inserted 504 buffers, taking the worst shift hold from -0.4 to +15.0 ps on estimates. A second clean build, of 64b2959, started at 06:43 in a fresh clone under the same conditions. Its cluster reads SIGNOFF PASS (27 checks passed; ``lock``, ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable) at 07:44, and ``--record`` wrote its rows of ``runs/signoff.csv``, which are committed. Every build input of the cluster is unchanged since that commit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - cluster figure
     - release 1.2's cluster (b695225)
     - release 1.5, clean build of 64b2959
   * - setup at SS, ``func``
     - +10.3 ps
     - +29.2 ps (``rst_n`` to ``u_sequencer.uir[44]``)
   * - hold at FF
     - +10.3 ps
     - +14.5 ps (a functional path, in both modes)
   * - setup at SS, ``shift``
     - not timed from ``scan_en``
     - +2,969.1 ps (``scan_en`` to the microcode SRAM gate)
   * - shift-hold step after the tree
     - none
     - -2.0 to +15.0 ps on estimates, 490 buffers
   * - ``scan_en`` to ``SE``, setup at SS and hold at FF
     - not timed
     - +3,189.1 ps and +17.0 ps (2,447 of 2,447 pins; gates +103.7 ps hold)
   * - worst clock pin at TT (project's clock check)
     - 61.92 ps (``clkbuf_0_clk/A``)
     - 47.24 ps (``clkbuf_leaf_2_clk/A``), 0 of 3,093 over 60 ps
   * - routed, DRC markers
     - 0
     - 0 (global route +14.1 ps, no overflow; no threshold swap)
   * - power on the workload
     - 26.20 mW
     - 26.11 mW
   * - timed endpoints
     - 10,602
     - 13,635

The ``scan_en`` and clock-pin figures come from ``scripts/scan_enable.tcl`` and ``scripts/clock_report.tcl`` run on the clean build's final database from a folder of links beside it, not from its own ``make`` targets, which run after the top. The top of that build is in the next section.

The top of the clean build of 64b2959
-------------------------------------

The same build's top, with M4 and M6 at 15% at global route and the shift-hold step, from ``build/flow/pcc_top`` of that clone (logs ``place.log``, ``cts.log``, ``cts_shift.log``, ``route.log``, ``eco_rounds.txt`` and the reports beside them). Slack is at SS on the flow's own figures, hold the worst of the corners.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - stage
     - figures
     - note
   * - placement
     - WNS -0.0 ps, utilization 80.6%
     -
   * - clock tree
     - WNS -4.1 ps, TNS -12.3 ps, hold +10.0 ps, 81.0%
     - clock-slew step: two drivers resized and eight buffers added in its first pass, no pin over 48 ps after it; shift hold +9.8 to +14.7 ps on estimates
   * - global route and its repair
     - WNS -33.4 ps, TNS -532.7 ps, hold +0.9 ps, no overflow
     - 2,627 hold buffers at 25 ps of margin
   * - detailed route
     - 0 violations (07:45 to 08:46 UTC on 8 threads)
     -
   * - extraction of the route
     - WNS -83.3 ps, TNS -2,108.6 ps, hold +4.9 ps
     - worst: ``u_reset_sync.release_second`` to ``s_axi_arready`` (-83.3), ``s_axi_awready`` (-69.3) and ``cam_out_valid`` (-63.6); then ``s_axi_rready`` to ``u_axi_slave.s_axi_rdata[*]`` (-61.1 and below)
   * - post-route ECO round 1, extracted
     - WNS -64.4 ps, TNS -1,584.8 ps, hold +9.5 ps
     - 103 cells changed; the reset-to-ready outputs are off the list, ``s_axi_rready`` to ``s_axi_rdata`` is not (-61.1 to -64.4)
   * - post-route ECO round 2, extracted
     - WNS -61.7 ps, TNS -1,714.4 ps, hold +8.3 ps
     - 43 cells changed; the ten worst endpoints are all ``s_axi_rready`` to ``s_axi_rdata``, -58.2 to -61.7 ps

.. figure:: ../doc/images/pcc_top_1_5_global_route.png
   :width: 100%

   The top of the clean build of 64b2959 at global route: the four partitions, the parameter store's SRAMs in the spine, the AXI and APB pins on the west edge and the through bus on the north and south edges (``global_route.png`` of that build, written by ``flow/pcc_top/route.tcl``, scaled to 1,600 pixels wide with ImageMagick ``convert -resize``).

The build was stopped by the session's end at 10:19 UTC during ECO round 2. ``make signoff`` was started again at 10:50 in the same clone, with the same empty ``HOME``, and ``make`` found the cluster's sign-off up to date and ran the ECO stage again from its first round. That run repeated round 1 to the picosecond and reached round 2 above, and it was stopped by hand at 14:06 during round 3, since each round's repair met the ``s_axi_rready`` paths on its estimates (+5.3 and +6.6 ps) and extraction gave back -64.4 and -61.7 ps. The top of 64b2959 therefore has no sign-off; ``signoff run`` did not run on it, nor did the top's own checks, power loads or hand-off views.

Each repair adds buffers to the ``s_axi_rready`` net, but the path's cause is its length in logic and in wire. ``s_axi_rready`` enters on the west edge and reaches the AXI slave in the spine across the west channel; its input delay counts from the clock tree's mean arrival (a register clock pin at 767 ps at SS, reached late with the 5% derate), while the capture flop's clock is reached early, and the report removes no pessimism for the tree's common part (0.00 ps). In the RTL of 64b2959, ``s_axi_rready`` entered the R register's load enables through ``r_free`` and ``read_load``, and also its data (``read_load && !head_upper ? head_data : 0``), which synthesis mapped to a synchronous reset of the 128 flops, so one input fanned out to both pins of every R flop. The routed path (extraction of ECO round 2): input buffer 21 ps, wire buffer 47 ps, ``NOR2``, ``OR4``, a repair buffer and ``OR2`` 221 ps, then six buffers (261 ps) across 128 flops to the last ``NOR2`` before ``D`` (28 ps), arriving 584 ps after the input against 523 ps of room.

The AXI slave's R register after 64b2959
----------------------------------------

``rtl/pcc_axi_slave.sv`` now splits each half's load into a part without ``s_axi_rready`` and a last term with it (``low_load = (low_take && !r_valid) || refused_move || (low_take && s_axi_rready)``), and chooses the data by ``refused`` and ``head_upper`` alone: a load and a refused beat exclude each other (``read_load`` needs ``!refused``, ``refused_move`` needs ``refused``), so the data is the same in every cycle in which the register loads. The change is sequentially equivalent to the RTL of 64b2959: Yosys ``equiv_make``, ``equiv_simple -seq 2`` and ``equiv_induct -seq 2`` prove all 1,639 equivalence points of the old and new ``pcc_axi_slave`` (after ``proc``, ``memory`` and ``async2sync``), and the same commands leave 64 points unproven when ``refused`` is dropped from the low half's data choice. The top passes ``lock``, ``design``, ``bench`` (16 of 16 items, the same figures, ``host_read_accesses_per_cycle`` 1.000), ``coverage`` and ``mutants`` with it (``signoff run signoff/pcc_top.toml --only lock,design,bench,coverage,mutants``; the one survivor is the control mutant at ``rtl/pcc_apb_regs.sv`` line 146, as before), and ``.ci/run`` passed 8 of 8 on a fresh clone of 62f0cd5 with an empty ``HOME``. The equivalence proof is a command line, not a committed check.


The top at 62f0cd5, a development build
---------------------------------------

The top of 62f0cd5 (the R register's new load structure) was built in a development folder from synthesis to global route, on the clean build's routed cluster views, first with 7 threads and then with the flow's own thread counts (4 up to placement, 8 after). Synthesis: 10,401 cells with buffers and ties aside (11,225 in all), 3,136 flops, 77 clock gates; ``s_axi_rready`` now reaches the R register through the clock gate of its enable, and the R flops no longer take it at ``D``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - stage
     - figures
     - note
   * - placement
     - WNS +6.1 ps, 80.6%
     - the same database at both thread counts
   * - clock tree
     - WNS -5.9 ps, hold +10.0 ps, 81.1%
     - worst ``u_axi_slave.page[0]`` to ``u_param_store.macro_wdata[0][77]``; ``s_axi_rready`` to the R register's clock gate +2.5 ps; shift hold -22.4 to +15.0 ps on estimates
   * - global route and its repair
     - WNS -315.0 ps, TNS -29,074.2 ps, hold -68.6 ps, 7 overflow markers
     - the stage stops (FLW-0071); the same database at both thread counts

Inside the route stage, the first global route and repair ended at +16.1 ps setup; hold repair at 25 ps of margin then inserted 2,572 buffers (the worst hold was +11.4 ps, so 2,733 endpoints lay inside the margin). After legalizing them, the next global route overflowed by one to three tracks in seven gcells at the north edge (x 144 to 155 um, y 243 to 247 um), where the ``cam_in_data`` bus enters, and the last global route left 78 nets over the 250 ps slew limit with no repair after it: the worst path (``u_axi_slave.lanes[3]`` to ``u_host_arb1.host_wdata[1]``, -315.0 ps) runs through an ``INVx3`` into 68.9 fF, a 361 ps edge and 545 ps in the next buffer. ``repair_design`` on that database alone (a probe, not a flow stage) mended the 78 nets with 118 buffers and left -272.3 ps. The clean build of 64b2959 went through the same steps with 2,627 hold buffers and reached -33.4 ps with no overflow, so the top's route stage on the 11.88 um floorplan turns a small change of the netlist into a large change at global route. That stage needs a repair after its last global route and a hold margin that does not fill the spine before the top is built again.

The route stage's hold margin (12ea055)
---------------------------------------

On the clock-tree database of the build of 62f0cd5 above, the route stage was run to global route (``STOP_AFTER_GLOBAL_ROUTE=1``) with the first hold repair's margin on placement estimates at 15 ps and at 10 ps instead of 25 ps, in two folders side by side (8 and 7 threads). Nothing else changed.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - hold margin
     - hold buffers (first repair, second)
     - global route
     - worst setup path
   * - 25 ps (before)
     - 2,572, 92
     - WNS -315.0 ps, hold -68.6 ps, 7 overflow markers
     - ``u_axi_slave.lanes[3]`` to ``u_host_arb1.host_wdata[1]``
   * - 15 ps
     - 2, 41
     - WNS +1.4 ps, TNS 0, hold +1.4 ps, no overflow
     - ``u_axi_slave.burst_write`` to ``u_axi_slave.w_data[34]``
   * - 10 ps
     - 0, 3
     - WNS -6.5 ps, hold -2.8 ps, no overflow
     -

With 15 ps neither the reset-to-ready outputs nor ``s_axi_rready`` to the R register are among the ten worst paths at global route. The stage now uses 15 ps (12ea055), and the post-route ECO repairs hold on extraction, with 8 ps of margin. That global route is the best the release 1.5 top has read (the clean build of 64b2959: -33.4 ps). ``.ci/run`` passed 8 of 8 on a fresh clone of 3a7270c with an empty ``HOME`` (672 s). The detailed routing of that top was started in the development folder at 12ea055 (``make route-top``, 8 threads; its global route read +1.4 ps again, and the router's passes ended with 7,948, 2,009 and 1,345 violations by 16:21 UTC, when this record was written and the routing had not ended); whether its extraction holds that figure, and whether hold at FF survives the smaller margin, are not shown in this record.

The clean build of 8620681
--------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 8620681 (the R register's load structure of 62f0cd5, the route stage's 15 ps hold margin of 12ea055 and the ECO's two seeded pins), with an empty build folder and an empty ``HOME``, from about 17:10 UTC of 2026-12-24. ``.ci/run`` passed 8 of 8 on another fresh clone of the same commit with an empty ``HOME`` (1,053 s, beside the build).

Its cluster read 0 overflow and +14.1 ps at global route, hold +19.2 ps, 0 violations after detailed route, and the shift-hold step took the worst shift hold from -2.0 to +15.0 ps on estimates. Its sign-off reads SIGNOFF PASS (27 checks passed; ``lock``, ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable) with the figures of the clean build of 64b2959 above to the last digit: setup +29.2 ps at SS, hold +14.5 ps at FF, 26.114 mW on the workload, 13,635 timed endpoints, 25,881 synthesized cells, and every ``host_*`` rate 1.0.

Its top, on that cluster's routed views:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - stage
     - figures
     - note
   * - clock tree
     - WNS -5.9 ps, TNS -5.9 ps, hold +10.0 ps, 81.1%
     - as in the development build of 62f0cd5
   * - global route and its repair
     - WNS +1.4 ps, hold +1.4 ps, no overflow
     - as in the development build at 12ea055
   * - detailed route
     - running when the build ended
     -

The machine that ran it was replaced at about 19:30 UTC during the top's detailed routing, which ended the build and took its build folder and its rows of ``runs/signoff.csv``; none of its top's later stages ran. The figures above were read from its logs before then.

The clean build of 8620681 again
--------------------------------

The same ``make signoff SIGNOFF_FLAGS=--record`` ran again on the new machine, in a fresh clone of 8620681 with an empty build folder and an empty ``HOME``, from 19:40 UTC. Its cluster reads SIGNOFF PASS at 20:42 with the same 27 checks and the same figures, and the 22 rows that ``--record`` wrote leave ``runs/signoff.csv`` unchanged. Its top read WNS -5.9 ps, hold +10.0 ps and 81.1% after the tree, shift hold -22.4 to +15.0 ps on estimates, and WNS +1.4 ps, hold +1.4 ps and no overflow at global route. ``.ci/run`` passed 8 of 8 beside it on a fresh clone of a432ee5, whose tree differs from 8620681 only in run records (525 s, empty ``HOME``).

The top of the clean build of 8620681
-------------------------------------

The build above went on through the top's layout (``build/flow/pcc_top`` of that clone: ``route.log``, ``eco_rounds.txt``, ``repair.log``, ``final.log``). Slack is at SS on the flow's own figures, hold the worst of the corners.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - stage
     - figures
     - note
   * - placement
     - WNS +6.1 ps, 80.6%
     -
   * - clock tree
     - WNS -5.9 ps, TNS -5.9 ps, hold +10.0 ps, 81.1%
     - shift hold -22.4 to +15.0 ps on estimates
   * - global route and its repair
     - WNS +1.4 ps, hold +1.4 ps, no overflow
     - 15 ps hold margin
   * - detailed route
     - 0 violations after 53.5 minutes on 8 threads
     -
   * - extraction of the route
     - WNS -13.5 ps, TNS -15.5 ps, hold -0.6 ps
     - the two misses: ``s_axi_rready`` to the enable of the R register's clock gate ``_16772_`` (-13.5 ps) and ``u_axi_slave.page[1]`` to ``u_host_arb1.pending[2]`` (-2.0 ps); hold on an ``SI`` of the store's row register
   * - post-route ECO round 1
     - 68 cells new, moved or resized, 1,436 nets routed again; extracted WNS +2.3 ps, hold +5.4 ps
     - the rounds end, since timing is met
   * - repair and final
     - 6 threshold swaps, WNS +5.2 ps, hold +3.0 ps on the stage's own reading, 0 DRC markers
     - the repair stage reads the SDC before the parasitics (-10.6 ps before its swaps)

The top's sign-off in that ``make signoff`` (23:02 UTC) failed one check, ``crossings``, and passed the 27 others:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 34 s
           fail unlisted/shift: 327 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.reset_caught (pclk), rst_n (asynchronous) to u_thru_pipe.stage2_valid (clk).

With ``scan_en`` free in ``shift``, the check takes it as 0 and follows the functional paths, where ``test_mode`` bypasses the reset synchronizers and sends ``rst_n`` to 327 core-domain registers; with ``scan_en`` held at 1, as in release 1.4's ``shift``, the scan muxes cut those paths. The configuration's only ``rst_n`` entry was limited to ``func``. An entry of scheme ``other`` for ``rst_n`` in ``shift`` (a9b2b4f) passes the check on the same build (``signoff run --only crossings``, 9 of 9 items), and a Make rule now runs a level's sign-off again when its configuration or the pending list changes (3e15552). The rest of that ``make signoff`` ran to its end at 23:22 and passed: the own checks, the power loads, the hand-off views and their read-back, the port-register report, the SRAM enables, both floorplan checks and ``scan_en`` at both levels. It exited with an error only for the top's sign-off.

``make build/signoff/pcc_top/report.json SIGNOFF_FLAGS=--record`` in the same checkout at 3e15552 then ran the top's sign-off alone, with no layout stage rebuilt (23:04 to 23:24 UTC): SIGNOFF PASS, 28 checks passed, ``lock``, ``frozen``, ``antenna``, ``rebuilt``, ``faults`` and ``record`` not applicable. Its 24 rows are committed in ``runs/signoff.csv`` (093d10b). ``make signoff SIGNOFF_FLAGS=--release`` then ran in the same checkout at 093d10b, which also took the pending row on the cluster's root clock pin away; it re-ran both levels' sign-off and every check after it on the same databases, from 23:28 to 00:12 UTC, and exited 0. Both release runs read SIGNOFF PASS: the cluster with 28 checks passed and ``record`` 24 of 24, the top with 29 and ``record`` 26 of 26 (``lock``, ``frozen``, ``antenna``, ``rebuilt`` and ``faults`` not applicable, and ``levels`` for the cluster). The own checks, power loads, port-register report, SRAM enables and ``scan_en`` reports printed the same figures as in the first ``make``. ``.ci/run`` passed 8 of 8 on a fresh clone of f332912 with an empty ``HOME`` (646 s). Release 1.5 is tagged ``v1.5`` on 093d10b.

``make shift-untimed`` at 5817f4e on the same final databases and extraction (``LEVEL=pcc_top`` and ``LEVEL=pcc_cluster``) finds 0 ``SI`` pins and 0 other endpoints without a check in ``shift`` at either level (3,001 of the top's 3,132 scan flops and 2,369 of the cluster's 2,447 behind a clock gate).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - top figure
     - release 1.4 (shipped until now)
     - release 1.5, clean build of 8620681
   * - setup at SS, ``func``
     - +3.3 ps (reset to the AXI ready outputs)
     - +5.2 ps (``u_axi_slave.burst_write`` to ``w_strb[5]``); outputs +54.1 ps
   * - hold at FF
     - +10.8 ps
     - +5.4 ps (to the ``SI`` of ``u_core_regs.ctl_waiting_previous[3]``)
   * - setup at SS, ``shift``
     - +970.6 ps with ``scan_en`` held at 1
     - +1,013.7 ps with ``scan_en`` timed
   * - flat timing, ``func`` setup at SS and hold at FF
     - +0.2 ps, +9.0 ps
     - +5.3 ps, +5.4 ps (``shift``: +1,013.7 ps, +5.4 ps)
   * - port-register skew at SS, limit 62.5 ps
     - 49.2 ps
     - 57.9 ps (TT 42.9 ps, FF 33.8 ps)
   * - worst clock pin at TT, project's clock check
     - 59.93 ps, 0 of 3,667 over 60 ps
     - 49.80 ps (``clkbuf_leaf_13_clk/A``), 0 of 4,169 over 60 ps; cluster 47.24 ps, 0 of 3,093
   * - power on the workload, TT
     - 118.51 mW
     - 118.27 mW
   * - static drop at full load, top and through both levels at 1.25 times
     - 1.081% / 1.092%; 1.60% / 1.64%
     - 1.077% / 1.104%; 1.661% / 1.581% (cluster 0.252% / 0.161%)
   * - idle and one-cluster power, share of full load
     - 10.0% and 29.2% (release 1.2)
     - 9.9% and 29.1% (3.089, 9.050 and 31.153 mW of standard cells)
   * - flops behind clock gates, SLVT share
     - 96.7%, 0
     - 96.5% of 12,928, 0 of 139,533 cells
   * - scan chains flushed through the final netlist
     - 9 chains, 12,546 flops, longest 1,571
     - 9 chains, 12,920 flops, longest 1,607, no SRAM touched
   * - control outputs known after reset
     - 13 of 13
     - 13 of 13 on the RTL, the synthesized top and the final netlist
   * - ``scan_en`` in ``shift``, setup at SS and hold at FF
     - not timed
     - top +2,347.5 ps and +95.2 ps, flat +1,969.4 ps and +95.3 ps
   * - SRAM enables in the three power windows
     - RTL only
     - pass (``make sram-enables``)
   * - top cells by sign-off's count, die area
     - 9,462, 90,120 um2
     - 10,395, 89,925 um2 (at most 90,122)
   * - DRC, LVS, routing
     - pass
     - pass: 0 judged DRC violations (313,757 markers unjudged in 18 stock rules, 185 of 925 windows), 0 opens and shorts of 21,964 nets

.. figure:: ../doc/images/pcc_top_1_5_final.png
   :width: 100%

   Release 1.5's top after routing (``final.png`` of the clean build of 8620681, written by the flow's final stage, scaled to 1,600 pixels wide with ImageMagick ``convert -resize``).

.. figure:: ../doc/images/pcc_cluster_1_5_final.png
   :width: 60%

   Release 1.5's cluster after routing (``final.png`` of the same build, scaled to 1,000 pixels wide).

Still open
----------

- No single ``make signoff`` from an empty build folder has been shown to end in SIGNOFF PASS at both levels: the clean build of 8620681 needed the crossing entry of a9b2b4f and a second ``make`` step for the top's sign-off.
- The ``rst_n`` crossings in ``shift`` are taken on the configuration's reason alone (scheme ``other``).
- The top's margins are small (setup +5.2 ps, hold +5.4 ps, port-register skew 57.9 ps of 62.5 ps).

Release 1.1 rebuilt from its own checkout
=========================================

Release 1.1 (commit ``836ed0d``, tag ``v1.1``) was rebuilt by one ``make signoff`` in a fresh clone, with an empty build folder, an empty ``HOME``, 8 threads and nothing else running. The cluster came out exactly as in the release build (``backend_sixth.rst``). The top's chain stopped in its repair stage, so the top had no final database, GDS or sign-off, and ``make`` exited with status 2 after 3 h 34 min. The release build itself had been made in steps: its clone advanced between commits, a second ``make`` placed the top again on the routed cluster's views, and the top's sign-off run was repeated by hand. ``make signoff`` at ``836ed0d`` therefore does not rebuild release 1.1.

.. list-table::
   :header-rows: 1

   * - step
     - rebuild of 1.1
     - release 1.1 build
   * - ``pcc_cluster`` sign-off
     - SIGNOFF PASS, 28 checks, record 21 of 21, setup +10.297 ps, hold +10.256 ps, 26.203 mW
     - the same figures
   * - top placement
     - WNS +6.2 ps, utilization 80.1%, on the placed cluster's abstract
     - on the routed cluster's abstract
   * - top clock tree
     - WNS -4.3 ps, TNS -14.4 ps, hold +10.0 ps
     - not recorded
   * - top global route
     - WNS -135.0 ps, TNS -5,443.2 ps, hold +9.4 ps, 0 overflow
     - -28.7 ps, -703.3 ps, -23.2 ps
   * - top ECO
     - read -155.7 ps on 135 endpoints; 55 resized, 9 cloned, 55 slew buffers, 33 long-net drivers; +5.85 ps by its own count; 148 cells changed, 3,148 nets routed again
     - read -45.7 ps, +5.7 ps by its own count, 175 cells
   * - top repair
     - extracted after the ECO's route: WNS -66.5 ps (``u_axi_slave.w_strb[3]``), hold -1.4 ps; threshold swaps to +5.1 ps by its own count and 3 pin swaps, then ``[ERROR FLW-0082] repair changed 6 nets and 0 cells, which need routing again``
     - +6.8 ps, hold +2.7 ps
   * - top sign-off, power loads, X check on the final netlist, flat timing
     - not run, or failed on the missing ``final.odb`` and ``final.v``
     - PASS

Causes
------

Make order. The top's floorplan and placement depended on the cluster's abstract LEF, which the placed cluster gives, so in one ``make signoff`` they ran while the cluster was still being routed. The routed cluster's abstract then replaced the LEF, since it differed, but nothing placed the top again, and its tree and routing ran on a placement made against the other abstract.

The AXI write-data path. The worst path at global route ran from ``u_axi_slave.burst_write`` to ``u_axi_slave.w_data[109]`` (and ``w_data[116]``, ``[44]``, ``[125]``, ``[96]``, -135 to -117 ps): 1,249 ps of data path through about 25 cells (``AND5x1``, ``OA31x2``, ``AOI221x1``, two ``OR3``, ``AND5x2``, ``MAJx2``, two ``AO21x2``) and six buffers on high-fanout nets. The chain is the beat's end (byte lanes and strobes, the halves still to send, the target's ready) turned into the load enable of the write-data register and of the slot behind it, 290 flops in all. Its launch clock also passed nine delay buffers ahead of the clock gate ``_15450_`` and arrived 87 ps after the capture clock. On the release build the same group read -27.1 ps at global route, so the path was closed only by the ECO.

The ECO's parasitics. The ECO read the routed top's extraction but had no estimate for the nets it changed, so every new or resized net was timed without wire. This was shown on the routed cluster of the next build: with the extraction read alone, a buffer inserted on ``net4718`` (12 loads, 4.49 fF of extracted wire) left the net with 0.00 fF of wire; with a placement estimate made before the extraction was read, the same net had 3.01 fF, and the worst slack before the change was +10.30 ps either way. Its repair read +5.85 ps by its own count and the extraction after its route read -66.5 ps. The repair stage that follows is meant to make only threshold swaps, but the swap sequence also swapped the pins of three cells, and the stage stopped on the six nets that changed.

Own checks. With the top's final database missing, ``check-gating``, ``check-util`` and ``check-scan`` judged the top's ``place.odb`` and printed PASS, and ``check-clock`` printed PASS from ``route.odb`` on placement estimates. ``check-xprop`` on the final view and ``check-flat`` failed, as they should.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - cause
     - change
     - commit
   * - make order
     - the top's floorplan depends on the routed cluster's views (``flow/flow.mk``)
     - ``abd42e9``
   * - AXI write-data path
     - the beat's end is written so that the target's ready is its only late input (``rtl/pcc_axi_slave.sv``); the two write-data slots of the first form are taken out again (below)
     - ``0393067``, ``dca7872``
   * - ECO parasitics
     - placement estimates under the extraction, so changed nets are timed with wire; the ECO runs in rounds, each on the extraction of the round before, until extraction meets setup and hold (at most three rounds, ``flow/common/eco_rounds.sh``); the top's repair stage skips pin swaps, cloning and buffering
     - ``abd42e9``
   * - own checks
     - under ``make signoff`` every own check reads the final databases and fails when one is missing (``own_checks.rst``)
     - ``abd42e9``

First clean build with the fixes
--------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone at commit ``abd42e9`` with an empty build folder, an empty ``HOME`` and no other checkout's files, on 8 threads. The cluster was rebuilt from synthesis to its routed views in 1 h 10 min (16:57 to 18:07) with the same figures as before (SIGNOFF PASS, 27 checks and ``record`` written, setup +10.297 ps, hold +10.256 ps), and the top's floorplan started only then. The top placed with WNS +1.2 ps (utilization 80.2%), and its tree read -13.2 ps (TNS -40.4 ps, hold +10.0 ps). The worst path of the tree was no longer the write-data load but the beat's end into a clock gate's enable, and it started at the new head pointer: ``u_axi_slave.head`` drives the select of all 145 slot multiplexers through six buffers (140 ps) before the strobes reach the beat's end. The route stage then read::

  [INFO FLW-0070] global route: WNS -293.8 ps, TNS -3799.6 ps, hold -177.5 ps, 3 overflow markers
  [ERROR FLW-0071] global route overflows

and the build stopped there, as the route stage refuses detailed routing on an overflowing global route. The three overflowing cells are in the west channel at y = 126 um (capacity 21, usage 22, among them the ``clk`` trunk). The worst path ran from ``u_axi_slave.burst_write`` to ``u_param_store.macro_wdata[0][36]`` through an ``AND3x1`` at x = 209.8 um that drives a single load at x = 159.8 um across the store SRAMs (39.6 fF, 645 ps of slew), and the worst hold path (-177.5 ps, ``u_axi_slave.aw_len[5]`` to ``u_axi_slave.ar_len[2]`` scan input) had 190.7 ps of wire on the capture clock's last leaf net. ``s_axi_awlen[5]`` to ``u_axi_slave.aw_len[5]`` took 620 ps of wire from the west pins (-178.6 ps).

The AXI write path, three ways
------------------------------

The top was then built from synthesis to global route three more times on that build's routed cluster, each in a folder of its own with 7 threads (``STOP_AFTER_GLOBAL_ROUTE=1``), to separate the effect of the RTL from that of the make order. The first, with the AXI slave of release 1.1, gave the release build's global-route figures exactly, so the flow repeats and the make order alone brings back the release's placement. The second held only the write data in two slots and kept the strobes and last flag as registers; its tree read -135.5 ps on the scan inputs of the chains' head flops, which had moved to the strobe registers, and it was stopped there. The third keeps the registers of release 1.1 and only writes the beat's end as "refused or empty, or one access left and the target ready", which is the same function with the target's ready as the only late input.

.. list-table::
   :header-rows: 1

   * - AXI slave
     - placement WNS
     - tree WNS / TNS
     - global route WNS / TNS / hold, overflow
     - worst classes at global route
   * - release 1.1
     - +5.9 ps
     - -2.8 / -5.1 ps
     - -28.7 / -703.3 / -23.2 ps, 0
     - reset synchronizer to ``s_axi_bvalid`` (-28.7 ps); ``u_axi_slave.page[2]`` to ``w_data[116]``, ``[109]``, ``[22]``, ``[44]`` (-27.1 to -20.1 ps); ``burst_write`` to the store's write data (-19.9 ps)
   * - two slots for data, strobes and last (``abd42e9``)
     - +1.2 ps
     - -13.2 / -40.4 ps
     - -293.8 / -3,799.6 / -177.5 ps, 3
     - above
   * - two slots for data only
     - +1.7 ps
     - -135.5 / -1,003.4 ps
     - not run
     - ``scan_in[k]`` to the chains' head flops ``next_strb``, ``w_strb`` at the tree
   * - beat's end rewritten only
     - +0.3 ps
     - -78.3 / -1,008.6 ps
     - -54.7 / -181.9 / -8.4 ps, 0
     - reset synchronizer to ``s_axi_wready`` (-54.7 ps), ``prefer_read`` to ``lanes[14]`` (-41.4 ps), ``page[0]`` to the store's write data (-40.4 ps); 8 endpoints in all

With the beat's end rewritten, no write-data register is among the failing endpoints at global route, where release 1.1 read them down to -27.1 ps, and the total negative slack fell from -703.3 to -181.9 ps. The worst path is now the core reset's synchronizer to the ports that the reset gates (``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_rvalid``, ``cam_out_valid``). The synchronizer's second flop drives every synchronous reset of the top, and the ports' gates sit at the far end of that net's buffer tree; release 1.1 also read this class worst at global route (-28.7 ps) and closed it in the ECO. The rewritten beat's end is committed and the slots are taken out again.

The rewritten AXI slave through the ECO
---------------------------------------

The third top above was routed on from its global-route database in its own folder (detailed route on 8 threads, 60 minutes, 0 violations), and the ECO rounds (``flow/common/eco_rounds.sh``) ran on it. The first check of that run, on the routed top, printed -776.1 ps because the check read the SDC without marking the tree as built, so that every port budget counted from the clock source; the check now marks it, as the ECO does (commit ``b29f200``), and the ECO's own reading of the same extraction is the figure below.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS / TNS
     - hold
     - cells changed, nets routed again
   * - routed, extracted (ECO's reading)
     - -46.5 ps
     - -2.4 ps
     -
   * - round 1, by its own count (changed nets on placement estimates)
     - +6.3 ps
     - +8.0 ps
     - 77 cells, 1,633 nets (832 neighbouring cells)
   * - round 1 routed and extracted
     - -14.8 / -47.0 ps
     - +7.4 ps
     - 0 router violations
   * - round 2, by its own count
     - +5.4 ps
     - +8.1 ps
     - 26 cells, 740 nets (344 neighbouring cells)
   * - round 2 routed and extracted
     - -7.5 / -12.1 ps
     - +8.1 ps
     - 0 router violations
   * - round 3, by its own count
     - +1.2 ps
     - +8.1 ps
     - 3 cells, 127 nets (56 neighbouring cells)

After the first round the estimate and the extraction differed by 21 ps at the worst endpoint, where the ECO of the release 1.1 rebuild, which timed changed nets with no wire, differed by 72 ps. The four endpoints left after round 1 were ``u_axi_slave.prefer_read`` to ``lanes[14]`` (-14.8 ps), ``u_axi_slave.page[2]`` to the clock gate ``_15122_`` (-13.6 ps) and to ``u_param_store.macro_wdata[0][77]`` (-9.6 ps), and the reset synchronizer to ``cam_out_valid`` (-8.9 ps).

After round 2 two endpoints were left, both from ``u_axi_slave.page[2]``: the clock gate ``_15122_`` (-7.5 ps) and ``u_param_store.macro_wdata[0][77]`` (-4.6 ps). Round 3 found only three cells to change and reached +1.2 ps by its own count. Its routing, the extraction after it, the repair stage's threshold swaps, the final stage and sign-off had not run when this record was written, so the top of this RTL is not yet judged by sign-off. The rounds converge (-46.5, -14.8, -7.5 ps, with hold positive after each), but each takes 35 to 45 minutes at the top, mostly in detailed routing, and the gap between the estimate and the extraction (21 ps in round 1, 13 ps in round 2) suggests a larger setup margin in the ECO's repair.

Releases
========

Flageolet-PCC is released as tagged builds of ``pcc_top`` with its cluster. Each release below names its commit and the record of the build that made it. The figures are in those records, and those of the shipped release also in the README's table.

.. list-table::
   :header-rows: 1
   :widths: 8 8 14 52 18

   * - release
     - tag
     - commit
     - change
     - record
   * - 1.0
     - ``v1.0``
     - not named in the records (build of the flow of ``d3c0efc``)
     - The second clean build of the whole design by ``make``. The cluster signs off, and the top stays open on setup at cluster 0's scan inputs and on slew.
     - ``backend_fifth.rst``
   * - 1.1
     - ``v1.1``
     - ``836ed0d``
     - A top flop heads each ``clk`` chain beside cluster 0's scan input, and long nets across the store SRAMs get a strong driver. Both levels sign off, but the databases were built in steps, and ``make signoff`` at this commit does not rebuild them.
     - ``backend_sixth.rst``, ``rebuild_1_1.rst``
   * - 1.2
     - ``v1.2``
     - ``b695225``
     - The AXI slave's write-beat end takes the target's ready as its only late input (D9). The top is placed on the routed cluster's views, the post-route ECO runs in rounds, and the tree moves a clock gate once and re-homes far registers under a gate's first buffer. One ``make signoff`` in a fresh clone rebuilds and signs off both levels. This is the frozen design.
     - ``release_1_2.rst``
   * - 1.3
     - ``v1.3``
     - ``04a7546``
     - Completion interrupts (``IRQ_STATUS[4:3]``, ``IRQ_ENABLE[4:3]``) as a functional ECO on release 1.2's routed top, with release 1.2's cluster.
     - ``eco_irq.rst``, ``rebuild_1_3.rst``
   * - 1.4
     - none yet
     - ``5b75223`` (stages built in steps)
     - A clock ECO on release 1.3's routed top: clones, repeaters and pulled trunk buffers bring every clock pin within 60 ps at TT, and a spacing rule keeps signal wires off the clock nets. It was the shipped database until release 1.5. Its clean ``make signoff`` has not run, so it has no tag.
     - ``eco_clock.rst``
   * - 1.5
     - ``v1.5``
     - ``093d10b`` (layout built at ``8620681``)
     - A new layout of both levels with the completion interrupts in the RTL, AXI reads at one access a cycle, the loop-end rule after an untaken branch, an 11.88 um channel between the north and south partitions, ``scan_en`` timed in ``shift`` and a clock-slew step after the tree. No ECO. Built by one clean ``make signoff`` of 8620681; the top's sign-off passed on a second step after a crossing entry for ``rst_n`` in ``shift`` was added. This is the shipped database.
     - ``release_1_5.rst``

Release 1.5 changes the RTL, floorplan and flow, and builds neither ECO. The ECO stages of releases 1.3 and 1.4 stay in the tree (``flow/eco_*.mk``, ``eco/irq/``, ``signoff/pcc_top_eco_*.toml``), outside the build and CI, and run at commit a99a309, where the RTL and scripts are release 1.2's.

Release 1.2 stays the frozen design of releases 1.3 and 1.4. Its RTL, bench and flow are unchanged by release 1.3, and ``make signoff`` at a99a309 rebuilds it and then builds the ECO (``make eco-irq``) from its ``final.odb``. The ECO's RTL and bench changes are the two patches in ``eco/irq/``, which make applies to a copy, and the ECO has its own sign-off configuration (``signoff/pcc_top_eco_irq.toml``) with a ``[frozen]`` table. Release 1.4 keeps release 1.3's logic and builds the clock ECO (``make eco-clock``) from release 1.3's ``final.odb`` into its own folder, with its own configuration (``signoff/pcc_top_eco_clock.toml``).

The RTL was frozen at commit ``b9a0649``. Three changes followed, each with its reason in the design review record. Release 1.0 already has the host credit loop with five credits and a three-entry request queue (``253339d``, D7 and D8) and the AXI slave's second write beat (``91f0d3b``). Release 1.2 adds the rewritten write-beat end (``dca7872``, D9).

Closed
------

- Release 1.5: both levels laid out anew and signed off, with AXI reads at one host access a cycle, the loop-end rule after an untaken branch, an 11.88 um channel between the north and south partitions measured by the floorplan check, and ``scan_en`` timed in ``shift`` at both levels and in flat timing; every clock pin of both levels within 60 ps at TT, the power loads, SRAM enables, scan flush and hand-off views measured on the shipped databases (``release_1_5.rst``).
- The shipped top's clock pins, all within 60 ps at TT by the project's clock check (worst 59.93 ps, against 83.97 ps on release 1.3), with the four AXI gates re-driven from a clone and their outputs' arrivals kept within 0.3 ps, signal wires kept off the clock nets by a spacing rule, the interrupt enables' gate resized, and hold back to +10.8 ps; the clock check and clock-pin report seen failing on release 1.3's top; SRAM enables measured in the three power windows (``eco_clock.rst``, ``clock_pin_slew.rst``, ``sram_enables.rst``).
- Release 1.3 rebuilt by one clean ``make signoff`` with every recorded figure unchanged (``rebuild_1_3.rst``).
- The completion interrupts as an ECO on the routed release 1.2 top, with the interface, specification and model, the RTL and bench patches (bench run ``irq``), the ECO stage with every released cell locked, its own sign-off configuration, own checks, hand-off views and chain trace (``eco_irq.rst``).
- The SRAM chip enables, held low except on an access in the three power windows (``sram_enables.rst``).
- Release 1.2's clean build, its sign-off and release runs at both levels, and its own checks on the final databases (``release_1_2.rst``).
- The clock-pin slew of two fan-out registers on the build of ``36de8eb``, closed by letting a leaf under a gate's first buffer hand a far register to a sibling leaf (``0e0b94a``, ``release_1_2.rst``).
- The port-register skew of release 1.1, traced and closed by moving each clock gate at most once (``36de8eb``, ``release_1_2.rst``).
- The AXI slave's write-beat end (D9), no longer among the worst paths at global route (``release_1_2.rst``).
- The make order that places the top on the routed cluster's views, the ECO's changed nets timed on placement estimates in rounds, the top's last repair kept to threshold swaps, and own checks that read only the final databases under ``make signoff`` (``rebuild_1_1.rst``).
- The post-route ECO's list of pins without access point, kept over the rounds (``release_1_2.rst``).
- The top's earlier sign-off misses, namely hold, clock-pin slew and port-register skew on release 1.0's build, then setup at cluster 0's scan inputs and slew across the store SRAMs on release 1.1's (``backend_fifth.rst``, ``backend_sixth.rst``).
- The host credit loop and the AXI slave's second write beat, with the proof of the arbiter and the queue (``make proof``, ``bench_second.rst``).
- Power and static drop at the three loads (``power_loads.rst``), the hand-off views, the chain split and the untimed ``SI`` pins traced (``handoff.rst``), and flat timing with the other own checks (``own_checks.rst``).
- The specification, interface, design review record, reference model and cases, the RTL of both levels, and the bench and cluster-port bench with their coverage and mutant bars, also in CI (``bench_first.rst``, ``mutants_second.rst``).

The README lists what is open.

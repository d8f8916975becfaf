Bench: host rate, power windows and the microcode staging mutant
================================================================

Host rate into one cluster
--------------------------

The ``workload`` run now reports the sustained host rate into one cluster as the figure ``host_accesses_per_cycle``. It is taken on the 256-beat parameter load of cluster 0 while the cluster is halted and quiet, so its request queue never stalls. The write data handshakes of beats 32 to 255 give 446 host accesses, and the start-up on the initial credits falls before beat 32. On the frozen RTL the run prints::

  FIGURE host_accesses_per_cycle 0.667
  [16520.625 ns] host port of cluster 0: 446 accesses in 669 cycles, 1.500 cycles per access

Every beat takes exactly three cycles, from the first beat of the burst on. The AXI slave holds one write beat and takes the next one only in the cycle after the current beat's high half has left for the host port, so a beat costs two access cycles and one refill cycle. The four credits alone would allow 0.8 accesses per cycle, because a credit comes back five cycles after the arbiter spends it. The slave, not the credit loop, therefore sets the rate.

The five-credit arbiter and three-entry request queue (commit 253339d) were then merged and the run repeated. The figure is unchanged::

  FIGURE host_accesses_per_cycle 0.667
  [16520.625 ns] host port of cluster 0: 446 accesses in 669 cycles, 1.500 cycles per access

The credit loop now allows one access per cycle, and the fan-out, which does not pass through the AXI slave, reloads 512 words in 544 cycles instead of 671. A stream of AXI writes still reaches the host port at two accesses in three cycles, so the specification's rate of one access per cycle holds for the arbiter but not yet for AXI writes. Reaching it needs the slave to take the next write beat in the cycle in which the current one finishes.

The slave first raised ``s_axi_wready`` in the cycle in which the buffered beat's last access was accepted. The bench then gave one access a cycle, but ``s_axi_wready`` depended on that acceptance through about 16 gates, and the top's placement missed the 560 ps output budget by 256 ps on it (``u_axi_slave.page[0]`` to ``s_axi_wready``, slow corner). The slave now holds a second beat behind the one being sent, so ``s_axi_wready`` is again a register output (``w_open`` and the second buffer's full flag), and the buffered beat is refilled from the second one in the cycle in which it finishes. ``signoff run signoff/pcc_top.toml --only lock,design,bench`` passed 15 of 15 bench items, and the run prints::

  FIGURE host_accesses_per_cycle 1.000
  [11430.625 ns] host port of cluster 0: 446 accesses in 446 cycles, 1.000 cycles per access

An AXI write stream into a quiet cluster now moves one host access a cycle, as the credit loop allows. The second buffer costs 145 flops at the top.

Power windows
-------------

The three power runs were checked against the loads that the specification names. ``idle`` already matched: all four clusters wait on their input-buffer flag with the parameters and result buffers owned, and the through bus is quiet for the whole 4,000-cycle window. ``one_cluster`` and ``workload`` had the right loads at the start of their windows, but both windows ended only after the host had read the results of the last block. In ``workload`` the starts are staggered by a quarter block, so cluster 0 finished its eighth block about three quarters of a block before cluster 3, and the last part of the window held one, two and then three waiting clusters. In ``one_cluster`` cluster 0 was already waiting while its last results were read.

Both windows now close at the last refused give-back probe of the first active cluster to finish its last block, where every active cluster is still scoring. A check fails the run when the window is shorter than 1,000 ns.

.. list-table::
   :header-rows: 1

   * - run
     - window before (ns)
     - window after (ns)
   * - ``idle``
     - 17,103 to 22,102
     - unchanged
   * - ``one_cluster``
     - 17,103 to 37,534
     - 17,103 to 36,209
   * - ``workload``
     - 21,675 to 73,397
     - 21,675 to 67,889

The idle and one-cluster power ratios in the README were computed over the earlier windows. ``make check-power`` has not been run again with the new ones.

Microcode staging mutant
------------------------

The mutant of ``pcc_host_if`` that keeps the staged low half after an accepted high half changes the outcome only when the next microcode write that the cluster serves is a high half of the same word. Every path into a cluster's host port passes through the top. The AXI slave sends each microcode beat as its low half followed by its high half, and the fan-out writes only the parameter space. A served low half either stages new data or is refused, and in both cases it replaces whatever the mutant kept. The only way for a high half to reach the cluster without its low half would be to lose the low half in between, and only a core reset can do that. The reset also drops the staged half. No sequence at the ports of ``pcc_top`` can therefore tell the mutant from the design, and no run of the main bench can catch it. The cluster-port bench, which drives the cluster's own port, still catches it.

To confirm this, the mutation (``~word[0]`` replaced by ``1'b1`` in ``low_half_staged``) was applied to a copy of the RTL under ``build/`` and the bench was built against that copy. All eleven runs passed, as they do on the design. By the main bench alone the cluster's control-logic mutant figure stays at 19 of 20, above the bar of 14.

New checks seen to fail
-----------------------

A copy of the bench under ``build/`` was damaged in two places: the rate probe was pointed at the input buffer, whose loads are only 128 beats long, and the probe times were never recorded, so the power window ended at 0 ns. Both checks failed::

  BENCH FAIL: host rate probe saw 128 of 256 beats (16520.625 ns, cycle 13216)
  BENCH FAIL: power window 21675 to 0 ns is not inside the scoring (73396.875 ns, cycle 58717)
  BENCH FAIL: power window 17103 to 0 ns is not inside the scoring (37534.375 ns, cycle 30027)

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/pcc_top.toml --only lock,design,bench`` on the frozen RTL
     - PASS, 15 of 15 bench items; ``bench_host_accesses_per_cycle=0.667``, ``bench_power_to_ns=67889``
   * - ``signoff run signoff/pcc_cluster.toml --only lock,design,bench`` on the frozen RTL
     - PASS, 14 of 14 bench items
   * - the same two runs after merging commit 253339d
     - PASS at both levels; ``bench_host_accesses_per_cycle=0.667``, ``bench_reload_cycles=544``; the eleven runs take 12.9 s of simulation together

Coverage, mutants and the cluster-port bench were not run again on these changes, and the staging mutant was applied to the frozen RTL only.

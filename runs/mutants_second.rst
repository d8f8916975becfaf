Surviving mutants
=================

Sign-off's mutation runs on the frozen RTL left three survivors: two in ``pcc_host_if`` at the cluster and one in ``pcc_apb_regs`` at the top. Each was traced to the cycle where it could differ.

Request queue fill index
------------------------

``rtl/pcc_host_if.sv:127``, ``fill_index[2]`` stuck at 0. The bit is 1 only when a request arrives while the queue holds four entries and none leaves. Every entry and every request in the boundary register holds one of the sender's four credits, and the credit balance (credits, ``host_req``, the boundary register, the queue count and ``host_gnt``) stays at four. A k-induction proof on ``pcc_host_if`` with a sender that may spend a returned credit in the cycle of its grant (``make proof``, ``tb/formal/host_queue.sby``) shows that the queue never holds more than three entries and that ``fill_index[2]`` is never set:

.. list-table::
   :header-rows: 1

   * - task
     - credits
     - result
   * - ``prove``
     - 4
     - PASS, base case to step 7, induction at step 6
   * - ``cover``
     - 4
     - three entries with every credit spent reached at step 6
   * - ``overrun``
     - 6
     - FAIL as intended: entry 3 filled at step 7, more than three entries at step 8, ``fill_index[2]`` at step 9

Sign-off's own equivalence search leaves the inputs free and cannot use the credit rule, so it still reports the mutant as a survivor. The proof also shows that the queue's fourth entry is never written, which ``doc/design_review.rst`` lists as open.

Microcode staging
-----------------

``rtl/pcc_host_if.sv:232``, ``~word[0]`` stuck at 1 in ``low_half_staged``. The mutant keeps a staged half after an accepted high half, which matters only when the next microcode write is a high half of the same word. Through the top it never is: the AXI slave sends every microcode beat as its low half and then its high half, and nothing else writes microcode. A two-copy comparison with that pairing as the environment found no difference for 30 cycles from reset (bounded, not a proof), and the eleven bench runs served 23,400 high halves without one reaching a stale staged half.

At the cluster's own port the mutant shows. The cluster-port bench (``tb/pcc_cluster_port_tb.sv``, an extra bench of ``pcc_cluster`` in ``signoff/pcc_cluster.toml``) drives the host port under the credit rule and checks every response against the interface's rules, among them a second high half right after a completed pair, which must be refused and leave the word unchanged. With the mutant applied by hand it fails at cycle 64 (80.6 ns): ``host_err`` 0, expected 1, followed by wrong read data. The interface now states that the completing high half uses up the staged half, that microcode reads leave it and a reset drops it, and that a microcode write with every strobe 0 is refused.

APB hold registers
------------------

``rtl/pcc_apb_regs.sv:146``, the load condition of ``hold_write``, ``hold_addr`` and ``hold_wdata`` stuck at 1. ``request`` rises at a ``pclk`` edge at which the original also loads the hold registers from the same bus values. The core copies them at the third ``clk`` edge after that, at most 3.75 ns later, while the next ``pclk`` edge is 10 ns away, and the core reads them nowhere else. A second transfer cannot change the bus first, since ``pready`` waits for the acknowledge, which comes after the copy. The mutant could show only with ``pclk`` faster than three ``clk`` periods together with ``presetn`` in the cycle after a request, both outside the specification. The eleven runs copied the hold registers 1,031 times, and none would have differed. No formal check was run, since the mutant involves two clocks.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/pcc_cluster.toml --only lock,design,bench,coverage,mutants``
     - bench 14 of 14 items; coverage 99.5% of lines and 99.6% of branches (the two unreached lines fill the fourth queue entry); mutants 29 of 30 over all modules and 20 of 20 in control logic, with 5 more proved equivalent; the one survivor is the fill index above
   * - ``signoff run signoff/pcc_cluster.toml`` (full, clean build)
     - SIGNOFF PASS, 28 checks, with the same mutant and coverage figures
   * - ``signoff run signoff/pcc_top.toml`` (full, clean build)
     - mutants and coverage pass; the APB hold-register mutant survives as above

The cluster-port bench counts for coverage and mutants but not at a release; by the main bench alone the cluster's control-logic figure is 19 of 20, still above the bar of 14.

First mutant runs
=================

Coverage passed at both levels on the first full run (``coverage`` 3 of 3 items). The mutant check did not::

  pcc_top      fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent, 2 set aside)
  pcc_cluster  fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The control draws passed at both levels. Most survivors sat in one cluster instance (``u_cluster2`` or ``u_cluster3``), because the operation sweeps and schedule programs ran on only some clusters, or in behaviour that no run reached: a loop end before any loop set-up after reset, the cluster giving the parameter space back, a full host request queue, microcode staging corner cases, and single errors on data bits of store bank 1. The bench was extended and the design was not changed:

- every operation-sweep and schedule case now runs on all four clusters, the predicate case first while the predicates are still 0 after reset;
- a new model case (``sweep/select``) takes every unit operand and both register-file write ports from each of the four read ports, then writes every register through both ports in one word;
- a new model case (``sweep/fma_cancel``) cancels the product against the addend down to a few low bits, so the result needs a long normalizing shift;
- a new model case (``sched/clrf_param``) gives the parameter space back with ``CLRF 4``, after which a host write to it must succeed;
- a loop end before any loop set-up after a core reset must fall through;
- ``CLUSTER_STATUS`` must never show done without quiet, with the halt moved across the sampling moment one cycle at a time;
- every data bit of both store banks is corrected once, by injecting its position pattern into the check bits.

The following runs then gave::

  pcc_top      all: 30 of 30 caught, control: 19 of 20
  pcc_cluster  all: 29 of 30 caught (96.7%), control: 19 of 20

Three survivors remain, each outside what the top can produce:

- ``pcc_host_if`` queue fill index bit 2 stuck at 0: it changes behaviour only for a fifth request in flight, which the four host credits forbid and the top's arbiters never send;
- ``pcc_host_if`` staged-half address compare stuck at 1: it changes behaviour only for a microcode high half with no matching low half staged, which the AXI slave never sends, since it sends both halves of a microcode beat, low half first, and a refused low half drops the staging;
- ``pcc_apb_regs`` hold registers loaded on every ``pclk`` edge: the hold registers differ from the bus only after the request has risen, while APB keeps the bus stable until ``apb_pready``, and the core takes the request two to three ``clk`` cycles after it rises.

One existing check was narrowed with a reason: a microcode read beat can straddle the moment the cluster becomes quiet, so its low half is refused and reads zero while its high half is served, which the interface allows. The check now requires zero only on the refused half. Bench run time over the eleven runs is 19.2 s.

First mutant runs
=================

Coverage passed at both levels on the first full run (``coverage`` 3 of 3 items). The mutant check did not::

  pcc_top      fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent, 2 set aside)
  pcc_cluster  fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The control draws passed at both levels. Most survivors sat in one cluster instance (``u_cluster2`` or ``u_cluster3``), because the operation sweeps and schedule programs ran on only some clusters, or in behaviour that no run reached: a loop end before any loop set-up after reset, the cluster giving the parameter space back, a full host request queue, microcode staging corner cases, and single errors on data bits of store bank 1. The bench was extended with tests for each; the design was not changed.

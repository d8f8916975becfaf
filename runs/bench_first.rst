First bench run on the RTL
==========================

The first sign-off run of the bench on the full RTL (``signoff run signoff/pcc_top.toml --only design,bench``) passed 10 of 11 runs. The ``narrow`` run failed::

  microcode after partial writes: read 25000 len 15 size 4 burst 1 has 31 mismatches

A 16-byte microcode write with strobes ``0x00FF`` was answered OKAY, and two 64-bit writes to the low and then the high half of one microcode word replaced the word, although the interface refuses any microcode write whose 16 strobes are not all 1. The AXI slave sent only the halves with strobes, so the cluster staged a lone low half and completed it with a high half from a later beat. A microcode write now always sends both halves, so the cluster refuses a partial half and drops the staged one.

After the fix all eleven runs pass (``design`` 14 of 14, ``bench`` 15 of 15), with::

  figures: bench_fma_units=2 bench_score_cycles=39.28 bench_cycles=58717 bench_reload_cycles=671

The workload's 39.28 cycles per score equals the reference model's count of 5,106 cycles per block of 130 scores.

Flageolet-PCC specification
===========================

Flageolet-PCC is the perception coprocessor of a mobile application processor. It scores Gaussian mixtures for the speech front end, runs small dense neural layers and other vision kernels, and keeps doing so while the CPUs sleep. It is built in ASAP7 and runs at 800 MHz (1.25 ns) at the slow corner (SS, 0.63 V, 100 C).

The coprocessor holds four identical clusters around a shared top. Each cluster is a statically scheduled VLIW engine after the cluster organization of "Perception Coprocessors for Embedded Systems" (section 2.1), with its own microcode, input, result and parameter memories. The cluster is one hard partition, ``pcc_cluster``, placed four times (``u_cluster0`` to ``u_cluster3``) in the top level ``pcc_top``. The top carries a 128-bit AXI4 slave, the control registers on APB, a 16 KB parameter store with SEC-DED, a fan-out engine that copies parameter sets into the clusters, and the two pipeline stages of the camera-to-display through bus.

The ports, registers, address maps and microcode word are given in the interface document, which is part of this specification.

Cluster
-------

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - unit
     - count
     - latency
     - notes
   * - integer ALU
     - 2
     - 1
     - 32-bit add, subtract, compares into two predicates, conditional move, signed min and max
   * - logic unit
     - 1
     - 1
     - and, or, xor, and-not, byte select and merge, sign extension
   * - multiplier
     - 1
     - 3
     - 16 x 16 to 32 bits, signed or unsigned, three register stages
   * - FMA
     - ``FMA_UNITS`` = 2
     - 5
     - reduced-mantissa FP32 fused multiply-add
   * - load/store port
     - 2
     - 3
     - 32-bit loads and stores, 64-bit pair load on port 0, loads straight into the register file
   * - register file
     - 1
     -
     - 16 x 32 bits, four registered read ports, two write ports

Every unit input is a 12-to-1 operand crossbar over the eight unit output registers and the four register-file read registers, so every crossbar source is a register. The register file is read in cycle 0 from the microcode SRAM output, one cycle ahead of the uIR. The ALUs and the logic unit sit beside the register file and the crossbar because their one-cycle path is a crossbar plus a 32-bit operation.

``FMA_UNITS`` is a constant of the package ``pcc_pkg`` and may be 1 or 2; the microcode word has no room for a third unit's 14 bits. ``CONFIG[3:0]`` reports it.

FMA arithmetic
~~~~~~~~~~~~~~

The FMA computes ``(-1)^n1 * a * b + (-1)^n2 * c`` for the four operations of the interface, with the multiplier precision reduced as in "Perception Coprocessors for Embedded Systems" (section 2.1). The rule below is exact to the bit, and the reference model implements it as written.

1. Input filtering. An operand with exponent field 0 (zero or denormal) is taken as zero with its sign. If any operand is a NaN, the result is ``0x7FC0_0000``.
2. Truncation. The significands of ``a`` and ``b`` keep the hidden bit and the 12 most significant fraction bits (13 bits); the other 11 fraction bits are dropped. ``c`` keeps all 24 bits.
3. Product. The product of the two 13-bit significands (26 bits) is exact. Its sign is ``sign(a) xor sign(b) xor n1``; ``c`` takes the sign ``sign(c) xor n2``.
4. Special values. Infinity times zero gives ``0x7FC0_0000``. An infinite product added to an infinite ``c`` of the other sign gives ``0x7FC0_0000``. Otherwise an infinite product or ``c`` gives that infinity.
5. Sum. The product and ``c`` are added exactly, as real numbers.
6. Rounding. The exact sum is rounded once to 24 significant bits, round to nearest, ties to even, with unbounded exponent range.
7. Range. If the rounded magnitude is at least ``2^128``, the result is infinity with the sum's sign. If it is below ``2^-126``, the result is zero with the sign of the exact sum. Otherwise it is the normal FP32 value.
8. Zero sum. An exact sum of zero is ``+0``, except that two zero terms that are both negative give ``-0``.

A zero product keeps its sign under rule 3, so ``-(0*b) + (-0)`` is ``-0``.

Load/store and the local memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 22 10 42

   * - memory
     - macro
     - count
     - use
   * - microcode
     - ``fakeram_256x128``
     - 1
     - written by the host while the cluster is quiet, read by the sequencer
   * - input buffers 0 and 1
     - ``fakeram_256x64``
     - 2
     - written by the host, read by the load/store ports
   * - parameter space
     - ``fakeram_256x64``
     - 2
     - one 512 x 64 space, written by the host or the fan-out, read by the load/store ports
   * - result buffers 0 and 1
     - ``fakeram7_256x32``
     - 2
     - written by the load/store ports, read by the host

Every macro is single-port, reads synchronously and has no write mask. Its read data is valid only in the cycle after an access, so every consumer samples it then. Each macro sits behind a wrapper (``pcc_sram_256x128``, ``pcc_sram_256x64``, ``pcc_sram_256x32``, ``pcc_sram_2048x39``) that asserts chip enable only on an access, gates the macro clock with that enable and holds chip enable low while ``scan_en`` is 1. The wrapper also holds chip enable low in the cycle after a clock edge that saw its level's synchronous reset asserted, through a flop that samples the reset every cycle and stays off the scan chains. A scan shift that ends inside a reset therefore cannot start an access from the state that the shift left in the flops. In functional use the request flops leave reset at the same edge as that flop, so no access is lost.

A load/store access takes three cycles: the crossbar selects the address into the port's address register in cycle 1, the macro is accessed at the end of cycle 2, and the bank multiplexer and lane select load the output register at the end of cycle 3. The 6-to-1 bank multiplexer covers the two input buffers, the two parameter macros and the two result buffers.

Sequencer
~~~~~~~~~

The fetch address goes to the microcode SRAM in cycle -1. In cycle 0 the SRAM output gives the register-file read addresses and the loop-end field, so the next fetch address can return to a loop's first word with no lost cycle. The word enters the uIR at the end of cycle 0. Branches are taken one cycle after their word leaves the uIR, which leaves two delay slots. A wait whose flag is clear stops fetch with the SRAM disabled and refetches the following word when the flag rises.

The unit clock gates take their enables straight from uIR fields, with at most one gate of decode, because an enable must reach a gate near the root of the cluster tree in the cycle before the edge it gates.

Gaussian scoring
~~~~~~~~~~~~~~~~

The main workload scores a block of feature frames against ten diagonal-covariance Gaussians, as in the Gaussian benchmark of "Perception Coprocessors for Embedded Systems" (section 1). For Gaussian g with mean ``mu_gd``, weight ``w_gd = -1/(2 sigma_gd^2)`` and constant ``C_g``, the log score of frame x is

``score_g = C_g + sum_d w_gd (x_d - mu_gd)^2``

The expanded form ``C_g + sum_d (p x_d + q) x_d`` with ``p = w`` and ``q = -2 w mu`` is not used. It adds and subtracts large terms after one of them has been truncated to 13 bits: with ``w = -1``, ``mu = 32 + 2^-9`` and ``x = 32`` in 39 dimensions the true distance is about ``-1.5e-4`` and the expanded form gives ``-4.875``. The program instead precomputes ``s_gd = sqrt(-w_gd)``, truncated to 13 significant bits, and ``r_gd = -s_gd mu_gd`` rounded to FP32, and evaluates

``a = s_gd * x_d + r_gd`` on FMA 0, then ``acc_g = -(a * a) + acc_g`` on FMA 1.

The difference ``x - mu`` is formed before the only truncation that follows it, so the error of each term is relative to the term. The feature itself passes through the 13-bit multiplier, which quantizes it to 13 significant bits.

Data layout of the scoring program (32-bit load/store word addresses):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - data
     - layout
   * - input block
     - 13 frames of 39 FP32 features, frame f dimension d at word ``39 f + d`` of an input buffer (507 of 512 words)
   * - parameter set
     - ``(s_gd, r_gd)`` at words ``0x400 + 2 (10 d + g)`` and one above; ``C_g`` at word ``0x400 + 780 + g``; 790 of 1,024 words
   * - results
     - ``score_g`` of frame f at row ``10 f + g`` of a result buffer (130 of 256 rows)

Per dimension, port 0 issues ten pair loads of ``(s, r)``, FMA 0 ten products, FMA 1 ten accumulations, and port 1 one load of the next feature straight into the register file. The accumulation loop runs through FMA 1 (5 cycles), the register-file write and the registered read (2 cycles), so ten interleaved Gaussians keep it busy without a stall. At frame boundaries port 1 stores each finished score straight from FMA 1's output register and loads ``C_g`` into the accumulators, while the next frame's first pair loads already issue, so one frame costs 390 cycles.

The constants lie in parameter macro 1, so the program takes the dimensions of a frame in the order 2 to 38, then 0 and 1. The pair loads around a frame boundary then read macro 0 while port 1 reads the constants, and the two ports never meet on one macro. Port 1 has no free slot for two of the ten constant loads, so ``C_7`` and ``C_8`` are kept in two spare registers, loaded once at the start, and the first accumulation of those two Gaussians in each frame takes its addend from them instead of from the accumulator. The last pass of the frame loop starts a fourteenth frame whose loads are discarded. The scores are exact to this order of summation.

At the end of a block the program drains every pipeline before its ``WAIT`` on the next block's flags, as the sequencing rules require. The reference model counts 5,106 cycles per block of 130 scores (13 x 390 + 36), or 39.28 cycles per score, with the host keeping both buffers full.

The figure ``score_cycles`` is the mean number of cycles per 39-dimension score per cluster over the sustained run, and the goal is ``score_cycles * FMA_UNITS / 2 <= 40``. Loading a new parameter set takes at least 400 cycles of fan-out (one 64-bit word per cycle) during which the cluster waits on flag 4. The sustained run keeps each cluster's set resident, and the bench reports the reload cost as the figure ``reload_cycles``.

The bench also reports the sustained host rate into one cluster as ``host_accesses_per_cycle``. It is measured in the ``workload`` run on the 256-beat parameter load of the quiet cluster 0, which gives 512 host accesses, over the write data handshakes of beats 32 to 255, so the start-up on the initial credits is left out. Each beat into a cluster is two host accesses, so the figure is twice the beats over the cycles between those handshakes. The same run then reads cluster 0's parameter space (256 beats), input buffer 0 (128 beats) and microcode (256 beats) in single bursts with ``s_axi_rready`` held high, compares every beat with what was written, and reports the read rates over the R handshakes of beat 32 to the last as ``host_read_accesses_per_cycle``, ``host_read_accesses_per_cycle_input`` and ``host_read_accesses_per_cycle_ucode``. The run fails when a read rate is below 0.98, which passes a lone bubble but no steady loss.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``pcc_axi_slave``
     - AXI4 slave; splits beats into 64-bit host accesses or 32-bit store words; one burst at a time
   * - ``pcc_apb_regs``
     - APB registers; core-domain registers behind a four-phase handshake with ``pcc_sync2`` synchronizers
   * - ``pcc_param_store``
     - two ``fakeram7_2048x39`` banks interleaved by word, SEC-DED, read-modify-write, error counters and injection
   * - ``pcc_fanout``
     - copies ``FANOUT_LEN`` 64-bit words from the store into the parameter space of one to four clusters
   * - ``pcc_host_arb``
     - one per cluster; AXI before fan-out; holds the five host credits and the order of outstanding responses
   * - ``pcc_thru_pipe``
     - the two through-bus stages, data gated by valid
   * - ``pcc_reset_sync``
     - core reset synchronizer, per-cluster reset registers, and the core reset carried into the ``pclk`` domain

Host credit loop
~~~~~~~~~~~~~~~~

Each host arbiter holds five credits and sends an access only in a cycle in which its credit register is not zero. A credit stays spent from that cycle until the cluster's grant has been counted back into the credit register. Every step of the loop passes a register, so no combinational path runs from a cluster pin back through the arbiter. For an access sent in cycle 0 into a cluster whose request queue is empty:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - cycle
     - register that carries the loop
     - step
   * - 0
     - arbiter ``credits``
     - the arbiter sees a credit, sends the access and decrements ``credits``; the top's ``host_req`` port register loads
   * - 1
     - top ``host_req`` port register
     - the request crosses to the cluster; the cluster's boundary register loads
   * - 2
     - cluster boundary register
     - the address is decoded and the entry written into the request queue
   * - 3
     - request queue entry 0
     - the head is served (macro access or refusal) and leaves the queue; the cluster's ``host_gnt`` register loads
   * - 4
     - cluster ``host_gnt`` port register
     - the grant reaches the arbiter, which increments ``credits``
   * - 5
     - arbiter ``credits``
     - the credit can be spent again

The round trip is five cycles, so five credits let an arbiter send one access per cycle into a cluster that is not stalling its queue. The cluster stalls its queue only for an accepted read-modify-write, which holds the head for one more cycle, so the queue gives up an entry at least every other cycle. A returned credit needs four cycles to come back into the queue as a new entry (cycles 4, 5, 1 and 2 above), so with five credits the queue never holds more than three entries, and it has exactly three. ``make proof`` proves the bound on the arbiter and the cluster's host interface together, and that the arbiter never lacks a credit while no read-modify-write has stalled the queue. The proof's other tasks (``tb/formal/host_queue.sby``) reach three entries with every credit spent, and fail as they must with six credits (a fourth entry is filled) and with four (the arbiter runs out of credits). The sustained rate into one cluster is therefore one access per cycle for reads and for writes that are not read-modify-writes, and one per two cycles for read-modify-writes. A single access is answered on ``host_rvalid`` five cycles after the arbiter sends it when the queue is empty.

The cluster's reset follows the arbiter's by one register, so a grant can leave the cluster in the first cycle of a core reset. The arbiter never counts it, because the synchronizer holds the core reset for at least two cycles, and the proof makes the same assumption.

The order register of each arbiter records which requester (AXI or fan-out) owns every outstanding response. It has six entries, one per credit and one for the access whose grant has returned its credit while its response is still on the way.

SEC-DED code
~~~~~~~~~~~~

A store word holds 32 data bits ``d[31:0]`` in macro bits 31:0 and seven check bits ``c[6:0]`` in bits 38:32. Data bit ``d[j]`` takes the codeword position ``p_j``, the j-th integer from 3 upwards that is not a power of two (3, 5, 6, 7, 9, ..., 38). Check bit ``c[i]``, for i from 0 to 5, is the XOR of every ``d[j]`` whose ``p_j`` has bit i set. ``c[6]`` is the XOR of all 32 data bits and ``c[5:0]``.

On a read the syndrome ``s`` is the recomputed ``c[5:0]`` XOR the stored one, and ``e`` is the XOR of all 39 stored bits. ``s = 0`` and ``e = 0`` is a clean word. ``e = 1`` is a single error: at data position ``s``, at check bit ``c[i]`` if ``s = 2^i``, or at ``c[6]`` if ``s = 0``; it is corrected. ``s != 0`` with ``e = 0`` is a double error.

Fan-out
~~~~~~~

64-bit word j of a copy is store word ``FANOUT_SRC + 2j`` (low half) and ``FANOUT_SRC + 2j + 1`` (high half), read from both banks in one cycle, and goes to parameter word ``FANOUT_DST + j`` of every target cluster. The fan-out moves one word per cycle while every target's host port has a credit. A copy ends when all its writes have been answered. It uses ``FANOUT_SRC``, ``FANOUT_DST`` and ``FANOUT_LEN`` as they stood at its go, and writes to them during a copy act on the next one. A copy that runs past store word 4095 or parameter word 511 wraps to word 0 and goes on without error. Software hands the parameter flag to a cluster only after ``FANOUT_CTRL`` shows the copy finished without error, and the register refuses the hand-over while the copy is active, so a cluster that waits on flag 4 never resumes on a half-loaded set.

Interrupts
~~~~~~~~~~

``irq`` lets software sleep while the clusters score. A cluster that executes its halt word, or stops at a ``WAIT`` for its next input block, sets ``IRQ_STATUS[3]`` or ``IRQ_STATUS[4]`` on the rise of its done or waiting bit, next to the fan-out, double-error and cluster-error causes of bits 2:0. The core registers keep each cluster's done and waiting bits of the previous cycle to find the rise, so a status bit that stays high raises one interrupt. The interface document gives the timing and the cases around a core reset and a write-one-to-clear, and ``model/interrupts.py`` models the register cycle by cycle.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.25 ns
     - clusters, AXI, store, fan-out, through bus, core-domain registers
   * - ``pclk``
     - 10 ns
     - APB-domain registers and the APB side of the handshake; asynchronous to ``clk``

``clk`` feeds one tree from a root near the die centre to the four cluster clock pins and the top's registers, balanced against each cluster's clock-pin latency from its timing view. In both levels every leaf buffer of the tree stands at the centre of the registers it drives, because the builder's level balancing can leave one beside its clock gate, up to 60 um from its registers.

In the ``shift`` mode both clocks run at 10 ns, ``scan_en`` is 1, ``test_mode`` is 1, every clock gate passes its clock through its test enable, the reset synchronizers are bypassed and every SRAM chip enable is held low.

``rst_n`` asserts asynchronously and is released through a two-flop synchronizer, then registered once more for each cluster. The per-cluster reset register is a plain flop off the scan chains, so that during scan shift it follows ``rst_n`` through the ``test_mode`` bypass and a cluster sees its reset asserted at the first capture edge of a shift that ends inside a reset. Every other core flop is reset synchronously by that signal, so that every flop has a scan twin. Only the synchronizers are asynchronous. A flop with a reset runs on an ungated clock, or behind a clock gate whose enable includes the reset (a register that must read zero after reset but otherwise loads under an enable), so that the reset reaches it while its functional enable is 0. Data registers have no reset.

A core reset alone empties the clusters, the AXI slave, the store's pipeline and the fan-out, clears every owner flag and counter, and leaves the memories' contents as they were. AXI ready outputs and ``cam_out_valid`` are 0 while it lasts. APB accesses to the core domain end with ``apb_pslverr``; APB-domain registers still answer. An APB reset alone resets the APB domain and leaves the core running; a request that the core has already seen is performed.

Sizes
-----

At the first synthesis with ``FMA_UNITS`` = 2 the cluster holds 24,497 cells with buffers and ties aside (25,921 in all, 2,541 flops, 62 clock gates, 7 SRAMs), and the top's own logic 9,142 cells (2,616 flops, 68 clock gates, 2 SRAMs). One FMA unit is about 3,300 cells and its three operand selects about 1,500, so ``FMA_UNITS`` = 1 would give about 19,700 cells per cluster. Two units come nearest the planned 24,000 and meet the throughput goal, so ``FMA_UNITS`` is 2. The top's own logic is 4,900 cells below the planned 14,000, because the first estimate allowed for synchronizer and bus logic that came out smaller. The planned size of the top's own logic is therefore restated as about 9,200 cells. The top's own logic now synthesizes to 10,401 cells with buffers and ties aside (3,136 flops, 77 clock gates; synthesis of 62f0cd5), of which 469 flops hold the AXI slave's seven read places (448 of them data); the locked limit of 28,000 still applies. The chip holds about 107,000 cells (four clusters and the top) and 30 SRAM macros.

Floorplan
---------

Partition
~~~~~~~~~

The cluster outline follows from the synthesized cell area after the scan swap (3,391 um2) and the seven SRAM outlines (4,916 um2) at 54% utilization, in the 128:113 shape of the first estimate: a core of 132.19 x 116.64 um inside a die of 133.06 x 117.72 um. The margin of one site and one row keeps the outer rails inside the die, where they can take vias. The figures are drawn for the north-west copy.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - region
     - content
   * - west edge
     - microcode SRAM (16.72 x 84 um), mirrored so that its pins face east into the core
   * - north edge
     - the four 256x64 SRAMs in two back-to-back pairs whose pin edges share a 10 um channel
   * - south-east corner
     - the two result SRAMs back to back, near the spine side
   * - centre
     - register file, operand selects, ALUs and logic unit; FMAs and load/store ports toward the parameter SRAMs
   * - east edge
     - host interface, boundary registers and the pins, from 2 um above the south edge to mid-height

Every SRAM pin edge faces at least 5 um of open core for hold buffers, and the floorplan script checks it. The partition routes signals on M1 to M6 and exposes VDD and VSS as M6 straps.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen as it stands at commit b9a0649, whose last change holds the SRAM chip enables off in the edge after a reset (found by the gate-level ``resets`` run). Its synthesized area sets both outlines, which that change left as they were. At 54% utilization the partition outline is 133.06 x 117.72 um (core 132.19 x 116.64 um), and the die that four copies imply with the spine, channel and margins below is 362.02 x 248.40 um, 1.46:1. Its area (89,925 um2) stays within the die-area goal of 90,122 um2. The clock tree, repair and hold buffers raise the partition's utilization to about 57%, and the logic outside the SRAMs is placed at a target density of 0.5 with one free site either side of every cell, because a density of 0.6 did not route.

Top
~~~

Across the die: a 10 um west margin, the west pair of clusters, a 6 um gap, the 72 um spine, a 6 um gap and the east pair. Up the die: a margin of two rows, the south pair, a channel of 44 rows (11.88 um), the north pair and two rows more. With the cluster outline above the die is 362.02 x 248.40 um (1.46:1). The south pair stands on the core's lower edge and the north pair under its upper edge, and ``place_macro`` moves each copy by less than one M4 track (48 nm) to put its pins on the tracks, so the placed channel is 11.88 um (y = 118.30 to 130.18 um) in both columns. A plain channel between partitions may be at most 12 um wide. The floorplan check measures every gap between two facing partitions on the placed database and holds each one that contains no macro to that limit. The gap between the west and east pairs contains the spine and its store SRAMs, so it is not a plain channel. The north-west copy is placed as drawn (R0), the north-east mirrored about the vertical axis (MY), the south-west about the horizontal axis (MX) and the south-east turned (R180), so that every copy's pins face the spine near the die's horizontal centre line.

The two store SRAMs (20.33 x 166.6 um) stand back to back in the spine centre with their pins facing out to a logic strip on each side. The AXI4 and APB pins (476 with the clocks, resets and test pins) lie on the west edge within 30 um of the west channel. Their wires run along the west margin and through the west channel to the spine. Soft placement blockages keep logic out of both, and global placement leaves the pins out of its wire length, because their pull drew the AXI logic into the margin and the channel, whose wires then overflowed over the west partitions. Port buffers and repeaters may stand there. ``cam_in_*`` pins lie on the north edge and ``cam_out_*`` on the south edge, inside the spine, so that the two through-bus stages sit near the edges. The top routes signals on M1 to M7 and carries M7, M8 and M9 straps, joined to the partitions' M6 pins. Bumps stand on a 50 um grid, VDD and VSS in a checkerboard. The M8 and M9 straps are 1.6 um wide and alternate VSS and VDD every 3.125 um, a period that divides the bump pitch, so that each 16 um pad covers two or three straps of its own net in each direction. Over the partitions M7 straps of 0.544 um stand every 2.7 um and land on the partitions' M6 pins. The IR check feeds each rail at the crossings of its own M8 and M9 straps that lie wholly under a pad: 35 bumps with 68 VDD and 72 VSS source points. With a pair of straps every 25 um and points along one strap a pad, the first grid dropped 4.69% on VDD, because each bump fed a thin mesh through one crossing.

Budgets
-------

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - outside the block
     - reason
   * - ``s_axi_*``, ``irq``, ``rst_n``
     - 560 ps each side
     - the specified AXI budget; ``irq`` and the reset follow the AXI interface
   * - ``cam_*``
     - 650 ps
     - the specified through-bus budget
   * - ``apb_*``, ``presetn``
     - 4.5 ns on ``pclk``
     - the specified APB budget
   * - cluster ``host_*``, ``ctl_*``, ``rst_n``
     - 750 ps each side
     - 60% of the period belongs to the top, which drives and samples every cluster port from a flop
   * - ``scan_*``
     - 60% of the period
     - the tester's own timing, in both modes

Every input is driven by a ``BUFx4_ASAP7_75t_R`` in the constraints, the strength of the repair buffers and registers that drive a partition or fabric port, well inside the limit of drive 8. Every output carries 4 fF, about one buffer input and 15 to 20 um of wire. The crossings between ``clk`` and ``pclk`` are bounded at 1.25 ns with the clock latencies ignored and have no hold check, because each one ends in a two-flop synchronizer or is qualified by one.

Power and IR drop
~~~~~~~~~~~~~~~~~

Static drop adds across the levels, so the 3% limit at 1.25 times the workload power is shared: 2.0% for the top and 0.4% for the cluster at the workload power, which sum to 3.0% at 1.25 times that power because static drop is linear in current. The sign-off command adds the specified SRAM access power (1.5, 2.0, 3.0 and 4.0 mW for 256x32, 256x64, 256x128 and 2048x39) to each macro's own Liberty power. At the top each cluster instance draws the power of the cluster's own full-load run, so the top's check carries the current of all four clusters from the bumps to their M6 pins; the total current in the top's report must equal the sum for the whole chip.

Power is taken from the activity of three bench runs over the window that each one prints as the figures ``power_from_ns`` and ``power_to_ns``:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - load in the window
   * - ``idle``
     - every cluster waits on the flag of its input buffer, with the parameters and result buffers owned, and the through bus is quiet
   * - ``one_cluster``
     - cluster 0 scores while the other three wait as in ``idle``, and the through bus is quiet
   * - ``workload``
     - all four clusters score and the through bus carries a new word in every cycle

A scoring window opens once every active cluster has started and closes at the last refused give-back probe of the first cluster to finish its last block, so that no active cluster waits inside it. The host's refills and result reads fall inside the window, as in sustained use.

The idle and one-cluster runs are variants of both sign-off configurations (``-D load=idle`` and ``-D load=one_cluster``). The top's variant names the cluster's run of the same load (``-D cluster_run=``), so that every cluster instance carries that run's power and idle clusters never carry full-load power. In the one-cluster run cluster 0 scores and the other three wait for a block, as all four do in the idle run. The command gives every copy of a block one figure, so the top's one-cluster run carries the busy cluster four times. Its drop is therefore an upper bound, and the chip's power for that load is summed from the levels: the top's own cells, one busy cluster and three idle ones. The idle and one-cluster limits apply to standard-cell power on the same basis as full load (final netlists, extracted parasitics, TT, activity of each run's power window).

The three loads on the second clean build (``runs/backend_fifth.rst``, ``runs/power_loads.rst``) gave the following, at TT on the final netlists with extracted parasitics. SRAM power and every drop rest on the typical-only SRAM model and are estimates.

.. list-table::
   :header-rows: 1

   * - load
     - chip cells (mW)
     - share of full load
     - chip SRAMs (mW)
     - drop VDD, top + cluster (%)
     - drop VSS, top + cluster (%)
   * - full load
     - 31.46
     - 100%
     - 87.14
     - 1.081 + 0.202 = 1.283
     - 1.092 + 0.219 = 1.311
   * - one cluster
     - 9.15
     - 29.1% (at most 38%)
     - 72.65
     - 1.078 + 0.202 = 1.280 (upper bound)
     - 1.089 + 0.219 = 1.307 (upper bound)
   * - idle
     - 3.13
     - 9.9% (at most 15%)
     - 67.87
     - 0.638 + 0.086 = 0.724
     - 0.645 + 0.086 = 0.731

At 1.25 times the full-load power the drop through both levels is 1.60% on VDD and 1.64% on VSS, within 3%.

Test
----

Full scan uses the mux-D flop ``SDFHx1`` family, swapped in for ``DFFHQNx1`` after synthesis. Each cluster has eight chains of at most 320 flops, stitched by location. The top has eight ``clk`` chains, each from its ``scan_in`` pin through one top flop, the one nearest ``u_cluster0``'s scan input for that chain, then one chain of every cluster (in the order ``u_cluster0`` to ``u_cluster3``) and then a top segment of about 380 flops whose last flop is the one nearest the chain's ``scan_out`` pin, and one ``pclk`` chain of 68 flops. The top segment follows the clusters, so that no cluster drives a west pin across the die. The one top flop ahead of the clusters makes the path into ``u_cluster0`` a register-to-partition path: straight from the west pin, the functional mode's input budget left too little time for the wire to cluster 0's spine-side pins. No chain ends on a synchronizer's first stage. The three asynchronous reset-synchronizer flops have no scan twin and stay off the chains. The per-cluster reset register at the top and the SRAM wrappers' reset flops are plain flops kept off the chains by name in the scan swap (synthesis merges each level's copies into one flop), because they must follow ``rst_n`` during shift.

Design review
-------------

The findings of the design review are kept in the design review record with the test or run that covers each.

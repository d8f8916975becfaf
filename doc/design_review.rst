Design review record
====================

The architecture plan was reviewed against the requirements by three independent passes, each looking for one kind of failure: ordinary operation, limits and errors with mode changes, and the budgets. A second review of the plan later added the cases D1 to D6, and work on the frozen RTL added D7 to D9. Each row below gives the failing case, its severity, the change that followed and the bench run or flow run that covers it. Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The first scoring schedule took 403 cycles per ten scores, had no slot to load the constants ``C_g``, drained the pipes at every block switch, and 40.3 printed as 40.
     - serious
     - Frames overlap; ``C_g`` is loaded by port 1 into each accumulator; scores are stored by port 1; a wait on a set flag costs nothing; ``score_cycles`` has two decimals.
     - ``workload`` (``FIGURE score_cycles``, block cycles against the model's count)
   * - R2
     - No macro has a write mask: two 64-bit writes into one microcode word lose a half, a strobed write of one feature destroys its neighbour, and a narrow store write re-encodes a double error as valid.
     - serious
     - Microcode staged and written whole; other partial writes are read-modify-writes behind the host credit; a store read-modify-write on a double error fails unchanged.
     - ``narrow``, ``ecc``
   * - R3
     - A block flagged during a fan-out wakes the cluster, the rest of the copy is refused and the cluster scores with a mixed set; reloads inside the sustained run cost at least 400 cycles.
     - serious
     - Owner flag for the parameter space, nameable by a wait; reload cost reported on its own.
     - ``flags``, ``workload`` (``FIGURE reload_cycles``)
   * - R4
     - The first ALU field could not code the compares, predicates and conditional moves, nor the multiplier's signedness.
     - minor
     - 2-bit sequencer field with a control format; 4-bit ALU fields with two predicates each; signedness bit.
     - ``sweep``
   * - R5
     - Halted or waiting is not quiescent: loads issued just before a wait still reach a macro when a host write is let in.
     - serious
     - Owner flags are given back only with the load/store pipes empty; microcode is written only while quiet.
     - ``flags``, ``sched``
   * - R6
     - ``rst_n`` alone during an AXI write burst leaves the fabric waiting and takes the owed W beats as the next burst's data.
     - serious
     - ``rst_n`` is the AXI interface reset; both sides abandon the burst.
     - ``resets``
   * - R7
     - A core reset during an APB access to a core register could end it without ``apb_pslverr`` or perform a write twice.
     - serious
     - Core reset carried into the ``pclk`` domain ends a pending access with ``apb_pslverr``; the core takes a request only after seeing it low.
     - ``resets``
   * - R8
     - A synchronous reset never reaches flops behind clock gates that are closed during reset.
     - serious
     - Flops with a reset run on an ungated clock; the uIR resets to the idle word.
     - four-state simulation after reset; gate-level bench runs from all ones
   * - R9
     - An INCR burst from the end of input buffer 0 ran on into input buffer 1 with another owner.
     - minor
     - Every memory starts on its own 4 KB page; a burst that leaves its region is refused whole.
     - ``axi``
   * - R10
     - A double error read by the fan-out was copied into the clusters with only a counter moving.
     - minor
     - The fan-out stops, records the address, sets a status bit and raises ``irq``; error injection register.
     - ``ecc``
   * - R11
     - An APB reset just after a request rises cannot stop the core from performing the write.
     - minor
     - The specification states that a request seen by the core is performed.
     - ``resets``
   * - R12
     - During scan shift the SRAM enables carry shift data and every macro is read and written at random.
     - minor
     - SRAM wrappers hold chip enable low while ``scan_en`` is 1.
     - scan shift simulation through every chain
   * - R13
     - Seven SRAMs with pins on one long edge did not fit a 125 x 115 um partition with access room.
     - serious
     - Microcode SRAM in an outer column, the 256x64 macros in back-to-back pairs along the die edge, result SRAMs on the channel side; the floorplan script checks pin-edge clearance.
     - first placed floorplan of ``pcc_cluster``
   * - R14
     - About 500 AXI and APB signals could not cross the west parameter-store SRAM.
     - serious
     - Both store SRAMs back to back in the spine centre with logic strips each side; AXI enters the west strip.
     - top placement and global route congestion
   * - R15
     - One M9 source point per bump gave the top 3.2% of drop against a 1.8% share.
     - serious
     - Source points over each bump's pad, wider M8 and M9 under the bumps, split changed to 2.0% top and 0.4% cluster.
     - ``signoff`` ir at both levels
   * - R16
     - The SRAM Liberty charges energy on every clock edge, so ungated macros draw about 65 mW at idle.
     - serious
     - Each macro clock is gated by its chip enable; macro power reported beside the cell ratios.
     - idle, one-cluster and full-load power runs
   * - R17
     - The outline sums used 4,816 um2 of SRAM instead of 4,916 and left no west margin.
     - minor
     - Figures restated.
     - first floorplans of both levels
   * - R18
     - The one-cycle budget timed only the FMA forwarding hop; the real path read the register file first.
     - minor
     - Register-file reads registered one cycle ahead; ALUs and logic unit beside the register file.
     - placed timing of ``pcc_cluster``
   * - D1
     - A wait that stalls while FMA results are in flight lets five results pass through one output register before the words that copy them issue, so a late host gets wrong scores.
     - serious
     - A ``WAIT`` word issues nothing and needs every pipeline empty, else the schedule error is set whether or not the flag is set; the scoring program drains before each wait.
     - ``sched``; the model checks every program
   * - D2
     - The expanded Gaussian form cancels large terms after a 13-bit truncation: ``w = -1``, ``mu = 32 + 2^-9``, ``x = 32`` over 39 dimensions gives -4.875 for about -1.5e-4.
     - serious
     - The program evaluates ``a = s x + r`` and ``acc = -(a a) + acc`` with ``s = sqrt(-w)``.
     - model self-check of the worked case; ``workload``
   * - D3
     - The asynchronously set reset flop in the ``pclk`` domain fed APB logic directly, so two flops could see the reset at different edges.
     - serious
     - Two more ``pclk`` flops follow the asynchronously set stage before any APB logic.
     - ``resets``; crossing check
   * - D4
     - The top's IR check had no power for the four clusters, so both levels could pass while the chip misses 3%.
     - serious
     - Each cluster instance carries its own measured full-load power into the top's IR run.
     - ``signoff`` ir at the top
   * - D5
     - A registered request and grant could not move one word per cycle: the cluster either repeated a held request or took four cycles a word.
     - serious
     - ``host_gnt`` is a credit return, the cluster has a four-entry request queue, and the top sends each access once, only with a credit.
     - ``workload`` (parameter load and refill rate), ``axi``
   * - D6
     - The parameter flag could be handed to a cluster while a fan-out was still copying into it.
     - serious
     - A ``FLAGS`` write of the parameter flag is refused while a fan-out targets that cluster.
     - ``flags``
   * - D7
     - With four credits the request queue never holds more than three entries, so its fourth entry (93 flops a cluster) is never written.
     - minor
     - The queue has three entries, the most that five credits can fill under the arbiter's timing (a returned credit is spent two cycles after its grant at the earliest).
     - ``make proof``: the bound proved on ``pcc_host_arb`` and ``pcc_host_if`` together, three entries reached, six credits overrun the queue
   * - D8
     - The arbiter registers ``host_req``, so a credit comes back five cycles after it is spent, and four credits move four accesses in five cycles into one cluster (``flags`` on the frozen RTL reloads 512 words in 671 cycles).
     - serious
     - Five credits, one per cycle of the round trip, give one access per cycle into a cluster that is not stalling its queue. The AXI slave, which took one write beat in three cycles, holds a second beat behind the one being sent.
     - ``make proof`` (four credits fail the rate assertion), ``host_port`` (no credit stall in 2,048 full writes or reads), ``flags`` (``FIGURE reload_cycles`` 544), ``workload`` (``FIGURE host_accesses_per_cycle`` 1.000, 0.667 before)
   * - D9
     - The end of a write beat (its byte lanes and strobes, the halves still to send and the target's ready) was the load enable of both write-data registers, 290 flops, through about 25 cells from ``burst_write``. On a rebuild of release 1.1 it read -135 ps at the top's global route and was closed only by the post-route ECO (``runs/rebuild_1_1.rst``).
     - serious
     - The beat's end is written as the beat being refused or empty, or one access left and the target ready, so that the target's ready is its only late input and the chain through the access's acceptance is gone. The cycle behaviour is unchanged. Holding the data in two slots used in turn, so that the beat's end loads no data flop, was tried and set aside: its head pointer drove 145 multiplexers ahead of the beat's end, and the top's global route read -293.8 ps with three overflowing cells.
     - every run of the top bench (``workload`` ``FIGURE host_accesses_per_cycle`` 1.000), the top's global route (``runs/rebuild_1_1.rst``)

On the frozen RTL (``runs/backend_third.rst``) the covering runs stand as follows. R8: the four-state reset run leaves 13 of 13 control outputs known on the RTL, synthesized and final netlists. R12: the scan flush through the final netlists enables and changes no SRAM, and sign-off's gate-level run of ``resets`` on the final cluster netlist now passes, because the SRAM wrappers also hold chip enable off in the edge after a reset and the per-cluster reset register stays off the chains. D3: ``crossings`` passes at the top on the final netlist, with the reset synchronizer and the APB handshake listed. D4 and R15: the top's ``ir`` run carries each cluster's own 25.03 mW and reads 1.03% on VDD and 1.04% on VSS, within the 2.0% share; the cluster reads 0.121% and 0.175%. R16: on the final netlists idle is 13.6% and one cluster 28.2% of full-load cell power, with the SRAM power reported beside. On the second clean build (``runs/backend_fifth.rst``) the top's ``ir`` run reads 1.081% and 1.092% with each cluster at its own 26.20 mW, the cluster 0.202% and 0.219%, and sign-off's runs of the three loads give idle 9.9% and one cluster 29.1% of full-load cell power (``runs/power_loads.rst``).

D7 and D8 were found on the frozen RTL and concern the credit loop of D5. Their fix changes the host interface and the arbiter but leaves the cluster's ports as they were.

# Flageolet-PCC

Flageolet-PCC is the perception coprocessor of a mobile application processor, built in ASAP7 for 800 MHz at the slow corner. Four identical VLIW clusters, one hard partition (`pcc_cluster`) placed four times, score Gaussian mixtures and run small neural layers around a shared top (`pcc_top`) that holds a 128-bit AXI4 slave, APB control registers, a 16 KB SEC-DED parameter store with a fan-out engine, and the two pipeline stages of a 264-bit camera-to-display through bus.

The sources at this commit are those of release 1.5, which lays both levels out anew: the completion interrupts in the RTL and bench (no longer an ECO), AXI reads into a cluster or the parameter store at one host access a cycle, a loop end in the second delay slot ignored after a conditional branch whether or not it is taken, a channel of 11.88 um between the north and south partitions, and `scan_en` timed in `shift`. Release 1.5's cluster signs off in a clean `make signoff` of 64b2959, and its top is not signed off: the same build's top routed with 0 violations but missed setup by 61.7 ps after two post-route ECO rounds, on the paths from `s_axi_rready` to the R register, and was stopped before its sign-off (`runs/release_1_5.rst`). The AXI slave's R register has since taken a load structure that keeps `s_axi_rready` out of its data and in the last gate of its enables, proven equivalent to 64b2959's, and the top's route stage repairs hold with 15 ps of margin instead of 25; a development top with both reads +1.4 ps at global route, and no clean build of them has run. The last signed-off database is still release 1.4's top, the clock ECO on release 1.3's top with release 1.2's cluster, built in steps at 5b75223 and never tagged. Its RTL has both faults that release 1.5 mends, its channel is 12.41 um and its `shift` mode held `scan_en`, and the table below gives its figures. The last tagged release is 1.3 (`v1.3`).

![pcc_top of release 1.4 after the clock ECO](doc/images/pcc_top_eco_clock.png)

## Release 1.5 so far

| target | specification | measured at this commit | run and record |
|---|---|---|---|
| host rate into one cluster | one access a cycle into a cluster that is not stalling, for reads and for writes | 1.0 access a cycle for an AXI write stream, and 1.0 for AXI reads of cluster 0's parameter space, input buffer and microcode (0.25 on release 1.4's RTL) | bench run `test=workload`, figures `host_accesses_per_cycle` and `host_read_accesses_per_cycle*`, `runs/release_1_5.rst` |
| loop end in the second delay slot | ignored whether or not the branch is taken | `BRT` and `BRF`, taken and not, with the end of loop A and of loop B, in the model's self-check and case `sweep/seq_slot` on every cluster (release 1.4's RTL fails the untaken cases) | `python3 model/selftest.py`, bench run `test=sched`, `runs/release_1_5.rst` |
| plain channels between partitions | at most 12 um | 11.88 um north-south in both columns (12.41 um on release 1.4); the floorplan check measures every channel | `make check-floorplan-top`, `runs/channel.rst` |
| `scan_en` in `shift` | timed against its 6 ns budget | every scan flop's `SE` and gate test enable has a check; setup +3,209.5 ps and hold +21.2 ps in a development cluster, estimates at the top | `make scan-enable`, `runs/scan_enable.rst` |
| sign-off of sources and bench | PASS | lock, design, bench, coverage and mutants pass at both levels (top bench 16 items, cluster 14); one control mutant survives within the bar (`rtl/pcc_apb_regs.sv` line 146) | `make bench`, `make mutants`, `runs/release_1_5.rst` |
| cluster sign-off | SIGNOFF PASS | SIGNOFF PASS (27 checks) in a clean `make signoff` of 64b2959: setup +29.2 ps at SS, hold +14.5 ps at FF, `shift` setup +2,969.1 ps, 0 DRC markers, worst clock pin 47.24 ps at TT (0 of 3,093 over 60 ps), 26.11 mW | `signoff run signoff/pcc_cluster.toml`, `runs/release_1_5.rst`, `runs/signoff.csv` |
| top layout and sign-off | SIGNOFF PASS | not signed off. Clean build of 64b2959: global route -33.4 ps with no overflow, detailed route 0 violations, extracted -83.3 ps, -64.4 ps and -61.7 ps after ECO rounds 1 and 2 (`s_axi_rready` to `s_axi_rdata`); stopped before sign-off | `runs/release_1_5.rst` |

## Release 1.4, the last signed-off database

The shipped top's figures come from the clock ECO's stages at 5b75223, run in steps on the clean rebuild of release 1.3 in `runs/rebuild_1_3.rst` (`runs/eco_clock.rst`). The cluster's figures, the idle and one-cluster power and the bench figures come from the release build of b695225 (`runs/release_1_2.rst`), and the SRAM enables from the RTL (`runs/sram_enables.rst`).

| target | specification | measured | run and record |
|---|---|---|---|
| core clock, top | 800 MHz at SS 0.63 V 100 C, hold also at FF | setup +3.3 ps at SS in `func` (the reset-to-AXI-ready output; register paths +13.9 ps) and +970.6 ps in `shift`, hold +10.8 ps at FF in both modes, on extracted parasitics | `signoff run signoff/pcc_top_eco_clock.toml`, `runs/eco_clock.rst` |
| core clock, cluster | as for the top | setup +10.3 ps at SS, hold +10.3 ps at FF, in both modes | `signoff run signoff/pcc_cluster.toml`, `runs/release_1_2.rst` |
| flat timing | met across both levels | `func` setup +0.2 ps at SS and hold +9.0 ps at FF, `shift` +1,071.3 ps and +21.2 ps | `make eco-clock-checks`, `runs/eco_clock.rst` |
| routing | no overflow, DRC and LVS clean | The top's ECO route and its repair route end with 0 violations, and sign-off's `routing`, `drc` and `lvs` pass on it. The cluster has 0 violations, no judged DRC violation (22,533 markers in rules that stock blocks also break) and a clean LVS | `signoff run`, `runs/eco_clock.rst`, `runs/release_1_2.rst` |
| clock-pin slew | 60 ps at TT | The project's clock check finds 0 of the top's 3,667 clock pins over 60 ps (registers, gates, SRAMs, buffers, inverters and the clusters' pins), the worst 59.93 ps (`clkbuf_0_clk/A`); sign-off reads 32.48 ps on the registers. The cluster's registers read 45.5 ps in sign-off, and its root buffer input (`clkbuf_0_clk/A`) 61.9 ps | `make eco-clock-checks`, `signoff run`, `runs/eco_clock.rst`, `runs/release_1_2.rst`, `signoff/pending` |
| port-register skew | 62.5 ps at SS | top 49.2 ps (33.2 ps at TT, 24.2 ps at FF), cluster 38.4 ps | `signoff run` clocks, `make eco-clock-port-skew`, `runs/eco_clock.rst`, `runs/release_1_2.rst` |
| slew, capacitance, fanout | 250 ps, Liberty, 32 | clean at both levels | `signoff run` electrical, `runs/eco_clock.rst`, `runs/release_1_2.rst` |
| static IR drop | 0.4% cluster and 2.0% top at full load, 3% through both levels at 1.25 times full load | cluster 0.202% (VDD) and 0.219% (VSS), top 1.081% and 1.092%. Through both levels 1.25 x (1.081% + 0.202%) = 1.60% on VDD and 1.25 x (1.092% + 0.219%) = 1.64% on VSS. Estimates on the typical-only SRAM model | `signoff run` ir, `runs/eco_clock.rst`, `runs/release_1_2.rst` |
| power at full load | reported | top 118.51 mW at TT on the workload, with each cluster at its own run's figure, and cluster 26.20 mW (release 1.2). Estimates on the typical-only SRAM model | `signoff run` power, `runs/eco_clock.rst`, `runs/release_1_2.rst` |
| idle and one-cluster power | at most 15% and 38% of full load | idle 10.0%, one cluster 29.2% of full load (31.38 mW of standard cells at TT), on release 1.2's build | `make power-loads`, `runs/release_1_2.rst` |
| SRAM enables | low except on an access | 0 enabled cycles without an access in the three power windows (workload, idle, one cluster), 30 macros | `make sram-enables`, `runs/sram_enables.rst` |
| flops behind clock gates | at least 90% | 96.7% of 12,554 flops in the chip | `make eco-clock-checks`, `runs/eco_clock.rst` |
| SLVT share | at most 28% | 0 of 138,979 cells | `make eco-clock-checks`, `runs/eco_clock.rst` |
| control outputs known after reset | no X | 13 of 13 over 300 cycles on the patched RTL, its synthesized top and the shipped netlist | `make eco-clock-checks`, `runs/eco_clock.rst` |
| scan chains | 8 per cluster, 9 at the top | 9 top chains (12,546 scan flops, longest 1,571) flushed through the shipped netlist, none of the 30 SRAMs touched | `make eco-clock-checks`, `runs/eco_clock.rst` |
| throughput | `score_cycles * fma_units / 2 <= 40` | 39.28 cycles per score at 2 FMA units | bench run `test=workload`, `runs/signoff.csv` of release 1.2 |
| host rate into one cluster | one access a cycle into a cluster that is not stalling | 1.0 access per cycle for an AXI write stream, and 544 cycles for a 512-word fan-out reload | bench runs `test=workload` and `test=flags`, `runs/signoff.csv` of release 1.2, `runs/bench_second.rst` |
| cells per cluster | about 24,000, sign-off plans 48,000 and allows 72,000 | 24,127 by sign-off's count, buffers and ties aside, at `FMA_UNITS` = 2 | sign-off `size`, `runs/release_1_2.rst` |
| top's own cells | about 14,000 (restated 9,200), sign-off plans 28,000 and allows 42,000 | 9,462 by sign-off's count, buffers and ties aside (10,296 synthesized) | sign-off `size`, `runs/eco_clock.rst` |
| outline | cluster at most 15,664 um2, top at most 90,122 um2 | 15,663 um2 and 90,120 um2 | sign-off `goals`, `runs/signoff.csv` |
| sign-off of sources and bench | PASS | lock, design, bench, coverage and mutants pass at both levels. The shipped top's bench has 16 items (run `irq` among them), and one control mutant survives within the bar (`rtl/pcc_apb_regs.sv` line 146) | `signoff run`, `.ci/run`, `runs/eco_clock.rst`, `runs/release_1_2.rst` |
| release | `signoff run --release` | top SIGNOFF PASS (31 checks, `record` 23 of 23 against the clock ECO's rows of `runs/signoff.csv`), on the stepwise build; cluster SIGNOFF PASS (29 checks, `record` 21 of 21) | `runs/eco_clock.rst`, `runs/release_1_2.rst` |

## Building and checking

The project needs the installed tools `signoff` (the sign-off command), `yosys` with `read_slang`, `openroad`, `verilator`, `iverilog`, `klayout`, SymbiYosys and Python 3, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Every result is written under `build/`, which is not committed.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test, which runs the model self-check, generated cases current, sign-off of sources, bench, coverage and mutants at both levels, the cluster through global placement, early constraint checks, and the floorplan and scan targets |
| `make cases` | regenerate `tests/cases` from the model |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, the three power loads, the own checks (floorplan at both levels among them), the hand-off views, the port-register spread, the SRAM enables and `scan_en` in `shift` at both levels (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make check-own` | the project's own checks on the latest stage built (`CHECK_STAGE=final` reads only the final databases) |
| `make power-loads` | sign-off's `power` and `ir` for the idle, one-cluster and full-load runs at both levels, with their ratios |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC per mode) into `build/handoff/`, each read back |
| `make scan-enable LEVEL=pcc_cluster` (or `pcc_top`) | `scan_en` from its pin to every scan flop's `SE` and gate test enable in `shift`, at SS and FF, on that level's final database |
| `make channel-tracks` | the horizontal tracks through each plain channel between the partitions |
| `make sram-enables` | every SRAM's chip enable against its accesses in the three power windows, on the RTL |
| `make proof` | the k-induction proof of the top's host arbiter and the cluster's request queue |

The interrupt and clock ECOs of releases 1.3 and 1.4 (`make eco-irq`, `make eco-clock` and their checks, `flow/eco_*.mk`, `eco/irq/`, `signoff/pcc_top_eco_*.toml`) run at commit a99a309, and release 1.5 needs neither. `runs/runs.rst` holds the table of runs, and `runs/releases.rst` the releases and what each closed. The integration notes are `doc/integration.rst`.

## Open

- Release 1.5's top is not signed off. The clean `make signoff SIGNOFF_FLAGS=--record` of 64b2959 passed the cluster's sign-off, routed the top in the 11.88 um channel with 0 violations (M4 and M6 at 15% at global route, no overflow), and left setup at -61.7 ps after two post-route ECO rounds, on the new paths from `s_axi_rready` to the R register; it was stopped during the third round, and the top's sign-off, own checks, power loads and hand-off views did not run (`runs/release_1_5.rst`).
- The R register's load structure after 64b2959 (62f0cd5) is proven equivalent and passes the top's bench, coverage and mutants, but its development top failed at global route (-315.0 ps, hold -68.6 ps, 7 overflow markers at the north edge): the route stage inserted 2,572 hold buffers at 25 ps of margin and left 78 nets over the slew limit after its last global route. With the route stage's hold margin at 15 ps (12ea055) the same top reads +1.4 ps, hold +1.4 ps and no overflow at global route; it has not been routed in detail, extracted or signed off, and no top of release 1.5 has a sign-off (`runs/release_1_5.rst`).
- The timing views are written in `func`, where `scan_en` is held at 0, so the cluster's view carries no check at its `scan_en` and `scan_in` pins, and only flat timing follows `scan_en` through both levels. The 70 `scan_en` pins in the APB domain have no hold check, which assumes that the tester gives `clk` and `pclk` their shift edges together (`runs/scan_enable.rst`).
- Release 1.4 has no clean `make signoff` and no tag, and its ECO stages run only at commit a99a309. On it, 70 clock pins on nine kept clock nets rise by 1.0 to 3.37 ps over release 1.3's against an aim of 1 ps, setup at SS in `func` is +3.3 ps on the reset-to-AXI-ready output against the aim of +8.0 ps, and other gates' arrivals moved by -17 to +13 ps (`runs/eco_clock.rst`).
- The frozen tops of releases 1.2 and 1.3 keep their 16 clock pins over 60 ps at TT, and stand in `signoff/pending` (`clock_pin_slew_frozen_top`); the shipped top's check passes.
- The released cluster's root clock buffer input reads 61.92 ps at TT, over 60 ps, because of the long wire from the `clk` pin to the root buffer (`signoff/pending`, `clock_pin_slew_cluster`). Release 1.5's clock stage buffers that wire and holds every clock pin to 48 ps on estimates, and its clean cluster reads 47.24 ps at worst on extraction (`runs/release_1_5.rst`).
- The idle and one-cluster power loads and the SRAM enables were not measured on the shipped top, and their figures are release 1.2's or the RTL's (`runs/release_1_2.rst`, `runs/sram_enables.rst`).
- Each halt and each stalled `WAIT` costs one microcode SRAM read that is discarded, outside the power windows, and the RTL keeps it (`runs/sram_enables.rst`).
- The top's global route reads -58.0 ps against an aim of about -25 ps, with the AXI page register into the store's write data losing 344 ps to the tree, so the post-route ECO takes three rounds (`runs/release_1_2.rst`).
- The top's timing moves by tens of picoseconds with small netlist changes, because its tree clocks some clock gates and the chains' head flops far from the registers they feed and the west channel's horizontal tracks are nearly full (`runs/rebuild_1_1.rst`).
- The leaves that the tree step adds for late ungated port registers land about 40 ps later than it estimates, and with the moved gates' registers they set the late side of the port-register spread (`runs/release_1_2.rst`, `runs/eco_irq.rst`).
- The post-route ECO's estimate of the nets it changes stays optimistic on the long AXI and store nets, so each round closes only part of the gap to extraction (`runs/release_1_2.rst`).
- The repair and final stages read the SDC before the SPEF and take the port budgets' reference register on estimates, so they read less slack than extraction and make threshold swaps that are not needed (`runs/release_1_2.rst`).
- The estimated parasitics were compared with extraction but not corrected, and the pre-route repairs keep margins instead (`runs/backend_fifth.rst`).
- The ECO's committed pin list names one pin, and a routed database may stop the router on another, which the next attempt then adds (`runs/release_1_2.rst`).
- No run of the main bench reaches the cluster's microcode-staging mutant, which the cluster-port bench catches (`runs/bench_second.rst`).
- With `scan_en` held at 1 in `shift`, OpenSTA left 2,361 `SI` pins and 1,798 other endpoints of the cluster untimed. With `scan_en` timed it leaves none on a development cluster and on a development top's clock-tree database, which has not been shown on a routed top (`make shift-untimed`, `runs/scan_enable.rst`).

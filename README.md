# Flageolet-PCC

Flageolet-PCC is the perception coprocessor of a mobile application processor, built in ASAP7 for 800 MHz at the slow corner. Four identical VLIW clusters, one hard partition (`pcc_cluster`) placed four times, score Gaussian mixtures and run small neural layers around a shared top (`pcc_top`) that holds a 128-bit AXI4 slave, APB control registers, a 16 KB SEC-DED parameter store with a fan-out engine, and the two pipeline stages of a 264-bit camera-to-display through bus.

Release 1.5 is the shipped database, and both levels read SIGNOFF PASS. It lays both levels out anew: the completion interrupts in the RTL and bench (no longer an ECO), AXI reads into a cluster or the parameter store at one host access a cycle, a loop end in the second delay slot ignored after a conditional branch whether or not it is taken, a channel of 11.88 um between the north and south partitions, and `scan_en` timed in `shift`. The figures below come from one `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of 8620681 with an empty build folder and `HOME`. Its top sign-off failed only `crossings`, on `rst_n` in `shift`, where the configuration had no entry; with that entry (a9b2b4f) the top's sign-off ran again on the same build at 3e15552 and passed, and `make signoff SIGNOFF_FLAGS=--release` in the same checkout at 093d10b ran both levels' release runs to SIGNOFF PASS (`runs/release_1_5.rst`). It is tagged `v1.5` on 093d10b, and `.ci/run` passed 8 of 8 on a fresh clone of f332912. No layout stage ran again after the clean build, and the sources of the layout are the same at 8620681 and at this commit; one `make signoff` that runs from an empty build folder to SIGNOFF PASS at the top without a second step has not been shown for release 1.5. The last tagged release before it is 1.3 (`v1.3`); release 1.4, a clock ECO on release 1.3's top, was never tagged.

![pcc_top of release 1.5 after routing](doc/images/pcc_top_1_5_final.png)

## Release 1.5, the shipped database

Figures of the clean build of 8620681 and its sign-off runs (`runs/release_1_5.rst`, `runs/signoff.csv` at 093d10b). Slack is at SS 0.63 V 100 C for setup and at FF for hold, on extracted parasitics.

| target | specification | measured | run and record |
|---|---|---|---|
| core clock, top | 800 MHz at SS, hold also at FF | setup +5.2 ps at SS in `func` (`u_axi_slave.burst_write` to `w_strb[5]`; outputs +54.1 ps) and +1,013.7 ps in `shift`, hold +5.4 ps at FF in both modes | `signoff run signoff/pcc_top.toml` |
| core clock, cluster | as for the top | setup +29.2 ps at SS and hold +14.5 ps at FF in `func`, `shift` setup +2,969.1 ps | `signoff run signoff/pcc_cluster.toml` |
| flat timing | met across both levels | `func` setup +5.3 ps at SS and hold +5.4 ps at FF, `shift` +1,013.7 ps and +5.4 ps | `make check-flat` |
| `scan_en` in `shift` | timed against its 6 ns budget | OpenSTA leaves no `SI` pin or other endpoint without a check in `shift` on either level's final database (`make shift-untimed`); every scan flop's `SE` and gate test enable has a setup check: cluster +3,189.1 ps setup and +17.0 ps hold, top +2,347.5 ps and +95.2 ps, flat +1,969.4 ps and +95.3 ps; the 70 pins in the APB domain have no hold check | `make scan-enable`, `make check-flat`, `runs/scan_enable.rst` |
| routing | no overflow, DRC and LVS clean | top: no overflow at global route, 0 violations after detailed route and after the ECO round; `routing`, `drc` and `lvs` pass at both levels, with 0 judged DRC violations (313,757 markers at the top and 22,390 in the cluster unjudged in rules that stock blocks also break; the top's deck ran on 185 of 925 windows) | `signoff run` |
| clock-pin slew | 60 ps at TT | the project's clock check: top worst 49.80 ps of 4,169 pins, cluster 47.24 ps of 3,093, none over 60 ps; sign-off reads 28.03 ps on the top's registers | `make check-clock`, `signoff run` clocks |
| port-register skew | 62.5 ps at SS | top 57.9 ps (42.9 ps at TT, 33.8 ps at FF), cluster 42.8 ps (0 of 353 port registers over) | `signoff run` clocks |
| plain channels between partitions | at most 12 um | 11.88 um north-south in both columns | `make check-floorplan-top`, `runs/channel.rst` |
| slew, capacitance, fanout | 250 ps, Liberty, 32 | clean at both levels | `signoff run` electrical |
| static IR drop | 0.4% cluster and 2.0% top at full load, 3% through both levels at 1.25 times full load | top 1.077% (VDD) and 1.104% (VSS), cluster 0.252% and 0.161%; through both levels 1.661% and 1.581%. Estimates on the typical-only SRAM model | `signoff run` ir, `make power-loads` |
| power at full load | reported | top 118.27 mW at TT on the workload, with each cluster at its own run's figure; cluster 26.11 mW. Estimates on the typical-only SRAM model | `signoff run` power |
| idle and one-cluster power | at most 15% and 38% of full load | idle 9.9%, one cluster 29.1% of full load (31.153 mW of standard cells at TT) | `make power-loads` |
| SRAM enables | low except on an access | 0 enabled cycles without an access in the three power windows, on the RTL | `make sram-enables`, `runs/sram_enables.rst` |
| flops behind clock gates | at least 90% | 96.5% of 12,928 flops in the chip | `make check-gating` |
| SLVT share | at most 28% | 0 of 139,533 cells | `make check-gating` |
| control outputs known after reset | no X | 13 of 13 over 300 cycles on the RTL, the synthesized top and the final netlist | `make check-xprop` |
| scan chains | 8 per cluster, 9 at the top | 9 top chains (12,920 scan flops, longest 1,607) flushed through the final netlist, none of the 30 SRAMs touched | `make check-scan` |
| throughput | `score_cycles * fma_units / 2 <= 40` | 39.28 cycles per score at 2 FMA units | bench run `test=workload`, sign-off `goals` |
| host rate into one cluster | one access a cycle into a cluster that is not stalling, for reads and for writes | 1.0 access a cycle for an AXI write stream and for AXI reads of cluster 0's parameter space, input buffer and microcode; 544 cycles for a 512-word fan-out reload | bench run `test=workload`, figures `host_accesses_per_cycle` and `host_read_accesses_per_cycle*` |
| loop end in the second delay slot | ignored whether or not the branch is taken | `BRT` and `BRF`, taken and not, with the end of loop A and of loop B, in the model's self-check and case `sweep/seq_slot` on every cluster | `python3 model/selftest.py`, bench run `test=sched` |
| cells per cluster | about 24,000, sign-off plans 48,000 and allows 72,000 | 24,381 by sign-off's count, buffers and ties aside (25,881 synthesized), at `FMA_UNITS` = 2 | sign-off `size` |
| top's own cells | about 14,000 (restated 9,200), sign-off plans 28,000 and allows 42,000 | 10,395 by sign-off's count, buffers and ties aside (11,219 synthesized) | sign-off `size` |
| outline | cluster at most 15,664 um2, top at most 90,122 um2 | 15,663 um2 and 89,925 um2 (362.016 x 248.400 um) | sign-off `goals` |
| sign-off of sources and bench | PASS | lock, design, bench, coverage and mutants pass at both levels (top bench 16 items, cluster 14); one control mutant survives within the bar (`rtl/pcc_apb_regs.sv` line 146) | `signoff run`, `.ci/run` |
| release | `signoff run --release` | top SIGNOFF PASS (29 checks, `record` 26 of 26 against `runs/signoff.csv`), cluster SIGNOFF PASS (28 checks, `record` 24 of 24), in `make signoff SIGNOFF_FLAGS=--release` at 093d10b on the clean build's databases | `runs/release_1_5.rst` |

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

The interrupt and clock ECOs of releases 1.3 and 1.4 (`make eco-irq`, `make eco-clock` and their checks, `flow/eco_*.mk`, `eco/irq/`, `signoff/pcc_top_eco_*.toml`) stay in the tree outside the build and CI and run at commit a99a309; release 1.5 needs neither. `runs/runs.rst` holds the table of runs, and `runs/releases.rst` the releases and what each closed. The integration notes are `doc/integration.rst`.

## Open

- No single `make signoff` from an empty build folder has been shown to end in SIGNOFF PASS at both levels for release 1.5. The clean build of 8620681 signed off the cluster and failed the top's `crossings` alone; the top passed once the configuration listed `rst_n` in `shift` (a9b2b4f), on the same databases, in a second `make` step at 3e15552 (`runs/release_1_5.rst`).
- In `shift` the crossings check takes `rst_n` to 327 core-domain registers through the bypassed reset synchronizers on the configuration's written reason alone (scheme `other`), and does not verify their structure.
- The top's margins are small: setup +5.2 ps at SS, hold +5.4 ps at FF, flat timing +5.3 ps and +5.4 ps, and port-register skew 57.9 ps against 62.5 ps. The cluster leaves more (+29.2 ps, +14.5 ps).
- The timing views are written in `func`, where `scan_en` is held at 0, so the cluster's view carries no check at its `scan_en` and `scan_in` pins, and only flat timing follows `scan_en` through both levels. The 70 `scan_en` pins in the APB domain have no hold check, which assumes that the tester gives `clk` and `pclk` their shift edges together (`runs/scan_enable.rst`).
- The frozen tops of releases 1.2 and 1.3 keep their 16 clock pins over 60 ps at TT, and stand in `signoff/pending` (`clock_pin_slew_frozen_top`); release 1.5's top and cluster pass the clock check.
- Each halt and each stalled `WAIT` costs one microcode SRAM read that is discarded, outside the power windows, and the RTL keeps it (`runs/sram_enables.rst`).
- The top's timing moves by tens of picoseconds, and at global route by hundreds, with small changes of the netlist or of the route stage's hold margin: the same top read -315.0 ps with 7 overflow markers at a 25 ps margin and +1.4 ps with none at 15 ps (`runs/release_1_5.rst`, `runs/rebuild_1_1.rst`).
- The leaves that the tree step adds for late ungated port registers land about 40 ps later than it estimates, and with the moved gates' registers they set the late side of the port-register spread (`runs/release_1_2.rst`, `runs/eco_irq.rst`).
- The post-route ECO's estimate of the nets it changes stays optimistic: in the clean build of 8620681 its repair read +7.9 ps and extraction +2.3 ps (`runs/release_1_5.rst`).
- The repair and final stages read the SDC before the SPEF and take the port budgets' reference register on estimates, so they read less slack than extraction and make threshold swaps that are not needed (6 swaps from -10.6 ps on release 1.5's top, which extraction had at +2.3 ps) (`runs/release_1_2.rst`, `runs/release_1_5.rst`).
- The estimated parasitics were compared with extraction but not corrected, and the pre-route repairs keep margins instead (`runs/backend_fifth.rst`).
- The ECO's committed pin list names two pins, and a routed database may stop the router on another, which the next attempt then adds (`runs/release_1_2.rst`).
- No run of the main bench reaches the cluster's microcode-staging mutant, which the cluster-port bench catches (`runs/bench_second.rst`).

# Flageolet-PCC

Flageolet-PCC is the perception coprocessor of a mobile application processor, built in ASAP7 for 800 MHz at the slow corner. Four identical VLIW clusters, one hard partition (`pcc_cluster`) placed four times, score Gaussian mixtures and run small neural layers around a shared top (`pcc_top`) that holds a 128-bit AXI4 slave, APB control registers, a 16 KB SEC-DED parameter store with a fan-out engine, and the two pipeline stages of a 264-bit camera-to-display through bus.

![pcc_top after placement](doc/images/pcc_top_place.png)

**Status: not signed off.** The RTL, bench, model, constraints and the flow through placement are complete at full size. Clock trees, routing, GDS and the full sign-off run are the open work. The RTL has not changed since commit 880721f, whose synthesis and placement give the implementation figures below; the bench figures and mutant scores come from commit 1b1e410, which only extends the bench and the model's cases.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 800 MHz at SS 0.63 V 100 C | placement WNS +6.6 ps (cluster) and +6.9 ps (top), TNS 0, slow corner, 5% OCV, 35 ps uncertainty, ideal clocks | runs/ placement records |
| throughput | `score_cycles * fma_units / 2 <= 40` | 39.28 cycles per score at 2 FMA units (model: 39.28) | bench run `test=workload` |
| parameter reload | reported | 671 cycles for a 512-word fan-out | bench run `test=flags` |
| cells per cluster | 24,000 planned, at most 48,000 | 24,497 (buffers and ties aside), FMA_UNITS = 2 | synthesis |
| top's own cells | 14,000 planned, at most 28,000 | 9,142 | synthesis |
| flops behind clock gates | at least 90% | 96.8% of 12,780 flops in the chip | `make check-gating` on the placed netlists |
| SLVT share | at most 28% | 0% | `make check-gating` |
| idle and one-cluster power | at most 15% and 38% of full load | 9.8% and 26.3% (estimate: synthesized netlists, TT, typical-only SRAM model; final netlists not yet) | `make check-power`, bench runs idle, one_cluster, workload |
| control outputs known after reset | no X | 13 of 13 known over 300 cycles on RTL, synthesized and placed netlists | `make check-xprop` |
| sign-off of sources and bench | PASS | lock, design, bench (11 runs, 19.2 s), coverage, and mutants (top 30 of 30 and 19 of 20 control; cluster 29 of 30 and 19 of 20 control) | `signoff run --only`, both levels |
| constraints and taps | PASS | `signoff run --early` on the placed databases, both levels | `make early` |
| scan chains | 8 per cluster, 9 at the top | 9 top chains (longest 1,591 flops, pclk chain 68) flushed, no SRAM enabled or changed, on the placed netlists | `make check-scan` |
| static IR drop | 2.0% top, 0.4% cluster | not run (no routed grid) | open |
| setup and hold, every mode and corner | no negative slack | not run (no routed database); cluster after the clock tree: WNS +10.5 ps, hold +6.6 ps | open |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pcc_pkg.sv` holds `FMA_UNITS` and the microcode field positions |
| `tb/` | the top-level self-checking bench (`pcc_tb`), eleven runs |
| `model/` | the reference model (cycle-level cluster, FMA, SEC-DED), the microcode programs and the case generator |
| `tests/cases/` | generated programs, data and expected results (`python3 model/gen_cases.py`) |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow: synthesis, floorplan, power grid, scan, placement, clock tree, routing, abstracts |
| `signoff/` | sign-off configurations, the specification's locked limits, pending items |
| `scripts/` | the project's own checks that the sign-off command does not make |
| `doc/` | specification, interface, design review record |
| `runs/` | the run table and the records of runs that decided something |

## Building and checking

The project needs the installed tools `signoff` (the project's sign-off command), `yosys` (with `read_slang`), `openroad`, `verilator`, `iverilog`, `klayout` and Python 3, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test: model self-check, generated cases current, sign-off of sources, bench and mutants at both levels, the cluster through global placement, early constraint checks, floorplan and scan targets |
| `make cases` | regenerate `tests/cases` from the model |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make place-cluster`, `make place-top` | synthesis, floorplan, power grid, scan and placement of each level |
| `make check-own` | the project's own checks (four-state reset simulation, gating and SLVT share, utilization, clock tree, power ratios, scan flush, flat timing) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` at each level and the own checks |

## Closed and open

Closed: the specification, interface and review record; the reference model and its generated cases; the full RTL of both levels; the bench (all eleven runs pass on RTL, coverage and mutant bars met at both levels); constraints for both modes at both levels; synthesis, floorplan, power grid, scan insertion and stitching, and placement of both levels with positive slack at the slow corner; CI.

Open, as listed in `signoff/pending` where they have a figure:

- routing: the cluster's clock tree and global route meet timing (WNS +10.5 ps and +1.7 ps, hold +6.6 ps and +10.0 ps, no overflow), but its detailed routing did not converge (3,912 violations after three passes) where the logic is packed densest; the top's tree misses by 60.7 ps and its global route overflows over the west clusters, where the AXI and APB pin window is wider than the channel (`runs/backend_first.rst`);
- GDS and the cluster's abstract from its routed database;
- the full `signoff run` at both levels and both modes (timing with parasitics at every corner, layout, DRC and LVS, power, IR, gate-level simulation, equivalence, crossings);
- the own checks that need routed results: clock skew and insertion, flat timing across the hierarchy, and power on the final netlists;
- ten slew violations at the top's placement, up to 44.6 ps over;
- RTL freeze, which follows the first full pass.

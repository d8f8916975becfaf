# implementation flow: synthesis, floorplan, power grid and placement per level
include flow/flow.mk
-include flow/backend.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/sram.mk

SIGNOFF_OUT := build/signoff_runs

.PHONY: cases model-check bench mutants proof early signoff power-runs power-loads

# model and generated test cases
cases:
	python3 model/gen_cases.py

model-check:
	python3 model/selftest.py

# sources and bench at both levels, then mutants and coverage
bench:
	signoff run signoff/pcc_cluster.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_cluster
	signoff run signoff/pcc_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_top

mutants:
	signoff run signoff/pcc_cluster.toml --only coverage,mutants --out $(SIGNOFF_OUT)/mutants_cluster
	signoff run signoff/pcc_top.toml --only coverage,mutants --out $(SIGNOFF_OUT)/mutants_top

# the host request queue holds at most three entries behind the arbiter's five
# credits; the overrun and short tasks must fail
proof:
	sby -f -d build/formal/host_queue tb/formal/host_queue.sby prove

# constraints and taps on the placed databases
early: $(CLUSTER_BUILD)/place.odb $(TOP_BUILD)/place.odb
	signoff run signoff/pcc_cluster.toml --early $(CLUSTER_BUILD)/place.odb --out $(SIGNOFF_OUT)/early_cluster
	signoff run signoff/pcc_top.toml --early $(TOP_BUILD)/place.odb --out $(SIGNOFF_OUT)/early_top

# every level to GDS, the cluster first, then the sign-off command and the
# project's own checks. the cluster is judged while the top is built, and
# the top's run reads the cluster's report. SIGNOFF_FLAGS=--record writes
# the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

# a sign-off runs again when its configuration changes
build/signoff/pcc_cluster/report.json: $(CLUSTER_BUILD)/final.gds $(CLUSTER_BUILD)/abstract/routed.stamp \
    $(wildcard signoff/pcc_cluster.*toml) signoff/pending
	signoff run signoff/pcc_cluster.toml $(SIGNOFF_FLAGS)

build/signoff/pcc_top/report.json: $(TOP_BUILD)/final.gds build/signoff/pcc_cluster/report.json \
    $(wildcard signoff/pcc_top.*toml) signoff/pending
	signoff run signoff/pcc_top.toml $(SIGNOFF_FLAGS)

# a failed sign-off run still leaves the own checks to run. once the top is
# built, its sign-off, own checks, power loads and reports run side by side.
.PHONY: signoff-top
signoff:
	$(MAKE) -j2 build/signoff/pcc_cluster/report.json $(TOP_BUILD)/final.gds; built=$$?; \
	  $(MAKE) -k signoff-top; judged=$$?; \
	  exit $$((built || judged))

signoff-top:
	$(MAKE) build/signoff/pcc_top/report.json; judged=$$?; \
	  $(MAKE) -k -j3 power-runs $(OWN_CHECKS_BUT_POWER) check-floorplan-cluster check-floorplan-top handoff port-skew sram-enables CHECK_STAGE=final \
	    XCHECK_VIEWS="rtl synth final"; checked=$$?; \
	  $(MAKE) check-power; powered=$$?; \
	  $(MAKE) scan-enable LEVEL=pcc_cluster && $(MAKE) scan-enable LEVEL=pcc_top; enabled=$$?; \
	  exit $$((judged || checked || powered || enabled))

# power and static drop of the idle, one-cluster and full-load bench runs at
# both levels, each top run carrying the cluster's run of the same load
POWER_OUT ?= $(SIGNOFF_OUT)/power_loads
POWER_LOADS := workload idle one_cluster

# The cluster runs include lvs because the top takes a cluster's power only
# from a report that names the GDS it was placed with, and lvs reads it.
$(POWER_OUT)/cluster_%/report.json:
	signoff run signoff/pcc_cluster.toml -j 4 -D load=$* --only power,ir,lvs --out $(POWER_OUT)/cluster_$*

.PRECIOUS: $(POWER_OUT)/cluster_%/report.json
$(POWER_OUT)/top_%/report.json: $(POWER_OUT)/cluster_%/report.json
	signoff run signoff/pcc_top.toml -j 4 -D load=$* -D cluster_run=$(POWER_OUT)/cluster_$* --only power,ir --out $(POWER_OUT)/top_$*

# the three loads side by side, each level's runs from scratch
power-runs:
	rm -rf $(POWER_OUT)
	$(MAKE) -j3 $(foreach load,$(POWER_LOADS),$(POWER_OUT)/top_$(load)/report.json)

power-loads: power-runs
	$(MAKE) check-power

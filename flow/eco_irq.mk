# completion interrupts as an ECO on the released top. the frozen flow's
# databases are read and never written; everything goes to build/eco_irq
ECO_IRQ := build/eco_irq
ECO_IRQ_SRC := $(ECO_IRQ)/src
ECO_IRQ_FLOW := $(ECO_IRQ)/flow
ECO_IRQ_PATCHES := eco/irq/rtl.patch eco/irq/tb.patch

.PHONY: eco-irq-src eco-irq-synth eco-irq eco-irq-signoff

eco-irq-src: $(ECO_IRQ_SRC)/pcc_top_eco_irq.json
eco-irq-synth: $(ECO_IRQ)/synth/synth.v
eco-irq: $(ECO_IRQ_FLOW)/final.gds

# patched copy of the sources and bench
$(ECO_IRQ_SRC)/pcc_top_eco_irq.json: $(TOP_RTL) tb/pcc_tb.sv tb/pcc_tb_pkg.sv $(ECO_IRQ_PATCHES) eco/irq/design.py designs/pcc_top.json
	rm -rf $(ECO_IRQ_SRC)
	mkdir -p $(ECO_IRQ_SRC)
	cp -r rtl tb $(ECO_IRQ_SRC)/
	for patch in $(ECO_IRQ_PATCHES); do [ -s $$patch ] || continue; patch -d $(ECO_IRQ_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/irq/design.py $(ECO_IRQ_SRC) > $@.tmp
	mv $@.tmp $@

# the top resynthesized from the copy, with the frozen synthesis script
$(ECO_IRQ)/synth/synth.v: $(ECO_IRQ_SRC)/pcc_top_eco_irq.json flow/common/synth.tcl $(FLOW_BUILD)/lib/.unpacked
	$(call run_stage,DESIGN=pcc_top OUT_DIR=$(ECO_IRQ)/synth CLOCK_PERIOD_PS=1250 BLACKBOXES=pcc_cluster \
	  RTL_FILES="$$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $<)" \
	  yosys -c flow/common/synth.tcl,$(ECO_IRQ)/synth/synth.log)
	@python3 flow/common/count_cells.py $(ECO_IRQ)/synth/synth_stat.txt | tee $(ECO_IRQ)/synth/cell_count.txt

# registers whose next state or clock changed, and their cones, against the
# frozen synthesis
$(ECO_IRQ)/cones.tcl: $(ECO_IRQ)/synth/synth.v $(TOP_BUILD)/synth.v flow/common/eco_cones.py
	python3 flow/common/eco_cones.py $(TOP_BUILD)/synth.v $(ECO_IRQ)/synth/synth.v $(FLOW_BUILD)/lib $@ | tee $(ECO_IRQ)/cones.log

# the ECO on the released routed top, routed where it changed
$(ECO_IRQ_FLOW)/eco_route.odb: $(TOP_BUILD)/final.odb $(ECO_IRQ)/cones.tcl \
    flow/pcc_top/eco_irq.tcl flow/pcc_top/eco_irq_route.sh
	@mkdir -p $(ECO_IRQ_FLOW)
	@ECO_START=$(TOP_BUILD)/final.odb ECO_SPEF=$(TOP_BUILD)/final.spef ECO_BUILD=$(ECO_IRQ_FLOW) \
	  ECO_CONES=$(ECO_IRQ)/cones.tcl $(FLOW_ENV) $(BACKEND_ENV) flow/pcc_top/eco_irq_route.sh
	@grep -h "FLW-01[1-2][0-9]" $(ECO_IRQ_FLOW)/eco.log

# the last setup misses, repaired by threshold swaps on the extraction
$(ECO_IRQ_FLOW)/repair_swaps.txt: $(ECO_IRQ_FLOW)/eco_route.odb flow/pcc_top/eco_irq_repair.tcl
	$(call run_stage,ECO_BUILD=$(ECO_IRQ_FLOW) $(BACKEND_ENV) $(OPENROAD) flow/pcc_top/eco_irq_repair.tcl,$(ECO_IRQ_FLOW)/repair.log)
	@grep "FLW-013[4689]" $(ECO_IRQ_FLOW)/repair.log

$(ECO_IRQ_FLOW)/final.odb: $(ECO_IRQ_FLOW)/eco_route.odb $(ECO_IRQ_FLOW)/repair_swaps.txt flow/pcc_top/eco_irq_final.tcl
	$(call run_stage,ECO_BUILD=$(ECO_IRQ_FLOW) $(BACKEND_ENV) $(OPENROAD) flow/pcc_top/eco_irq_final.tcl,$(ECO_IRQ_FLOW)/final.log)
	@grep "FLW-0130" $(ECO_IRQ_FLOW)/final.log

$(ECO_IRQ_FLOW)/final.gds: $(ECO_IRQ_FLOW)/final.odb $(CLUSTER_BUILD)/final.gds
	$(call stream_gds,pcc_top,$(ECO_IRQ_FLOW)/final.def,$(TOP_LEFS),$(CELL_GDS) $(CLUSTER_BUILD)/final.gds,$@)

# sign-off of the ECO'd top against the released cluster's run
eco-irq-signoff: $(ECO_IRQ_FLOW)/final.gds build/signoff/pcc_cluster/report.json
	signoff run signoff/pcc_top_eco_irq.toml $(SIGNOFF_FLAGS)

# reports, not checks of the sign-off command: port-register skew on the
# ECO's placement (estimates) and on its extraction, and every clock pin's
# slew at TT before and after the ECO
.PHONY: eco-irq-port-skew eco-irq-clock-slew
eco-irq-port-skew: $(ECO_IRQ_FLOW)/final.odb
	$(call run_stage,SKEW_DB=$(ECO_IRQ_FLOW)/eco_place.odb SKEW_SPEF= SKEW_OUT=$(ECO_IRQ_FLOW)/reports/port_skew_placed.txt \
	  $(OPENROAD) flow/pcc_top/port_skew.tcl,$(ECO_IRQ_FLOW)/port_skew_placed.log)
	$(call run_stage,SKEW_DB=$(ECO_IRQ_FLOW)/final.odb SKEW_SPEF=$(ECO_IRQ_FLOW)/final.spef SKEW_OUT=$(ECO_IRQ_FLOW)/reports/port_skew.txt \
	  $(OPENROAD) flow/pcc_top/port_skew.tcl,$(ECO_IRQ_FLOW)/port_skew.log)
	@grep -h "FLW-0097" $(ECO_IRQ_FLOW)/port_skew_placed.log $(ECO_IRQ_FLOW)/port_skew.log

eco-irq-clock-slew: $(ECO_IRQ_FLOW)/final.odb
	$(call run_stage,SLEW_DB=$(TOP_BUILD)/final.odb SLEW_SPEF=$(TOP_BUILD)/final.spef SLEW_OUT=$(ECO_IRQ_FLOW)/reports/clock_slew_before.txt \
	  $(OPENROAD) flow/pcc_top/clock_pin_slew.tcl,$(ECO_IRQ_FLOW)/clock_slew_before.log)
	$(call run_stage,SLEW_DB=$(ECO_IRQ_FLOW)/final.odb SLEW_SPEF=$(ECO_IRQ_FLOW)/final.spef SLEW_OUT=$(ECO_IRQ_FLOW)/reports/clock_slew_after.txt \
	  $(OPENROAD) flow/pcc_top/clock_pin_slew.tcl,$(ECO_IRQ_FLOW)/clock_slew_after.log)
	python3 flow/common/eco_clock_slew.py $(ECO_IRQ_FLOW)/reports/clock_slew_before.txt $(ECO_IRQ_FLOW)/reports/clock_slew_after.txt \
	  'u_core_regs.irq_enable*' | tee $(ECO_IRQ_FLOW)/reports/clock_slew.txt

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

# hand-off views of both levels from their final databases, then read back
HANDOFF := build/handoff
HANDOFF_SCRIPTS := flow/common/handoff.tcl flow/common/handoff_timing.tcl flow/common/abstract_buses.py

.PHONY: handoff scan-segments

# views of level $(1) from the final database in folder $(2) into folder
# $(3). timing views one corner a session, from an SDC without
# set_driving_cell; the constraints of each mode, the abstract and the
# netlists from the final database; GDS and SPEF as the flow wrote them
define handoff_views
	@mkdir -p $(3)/$(1) $(3)/work
	grep -v set_driving_cell constraints/$(1).func.sdc > $(3)/work/$(1).model.sdc
	$(call run_stage,LEVEL=$(1) HANDOFF_BUILD=$(2) HANDOFF_DIR=$(3) CORNERS=slow $(OPENROAD) flow/common/handoff_timing.tcl,$(3)/work/$(1).slow.log)
	$(call run_stage,LEVEL=$(1) HANDOFF_BUILD=$(2) HANDOFF_DIR=$(3) CORNERS=fast $(OPENROAD) flow/common/handoff_timing.tcl,$(3)/work/$(1).fast.log)
	$(call run_stage,LEVEL=$(1) HANDOFF_BUILD=$(2) HANDOFF_DIR=$(3) CORNERS=typical $(OPENROAD) flow/common/handoff_timing.tcl,$(3)/work/$(1).typical.log)
	$(call run_stage,LEVEL=$(1) HANDOFF_BUILD=$(2) HANDOFF_DIR=$(3) MODE=func $(OPENROAD) flow/common/handoff.tcl,$(3)/work/$(1).func.log)
	$(call run_stage,LEVEL=$(1) HANDOFF_BUILD=$(2) HANDOFF_DIR=$(3) MODE=shift $(OPENROAD) flow/common/handoff.tcl,$(3)/work/$(1).shift.log)
	python3 flow/common/abstract_buses.py $(3)/$(1)/$(1).lef $(foreach corner,$(CORNERS),$(3)/$(1)/$(1)_$(corner).lib)
	cp $(2)/final.gds $(3)/$(1)/$(1).gds
	cp $(2)/final.spef $(3)/$(1)/$(1).spef
	@touch $@
endef

# read-back of level $(1) in folder $(2); $(3) adds to the sessions'
# environment
define handoff_read_back
	$(call run_stage,LEVEL=$(1) NETLIST=logic HANDOFF_DIR=$(2) $(3) $(OPENROAD) flow/common/handoff_check.tcl,$(2)/work/$(1).logic_check.log)
	$(call run_stage,LEVEL=$(1) NETLIST=physical HANDOFF_DIR=$(2) $(3) $(OPENROAD) flow/common/handoff_check.tcl,$(2)/work/$(1).physical_check.log)
	$(call run_stage,$(KLAYOUT) -rd design=$(1) -rd gds=$(2)/$(1)/$(1).gds \
	  -rd lef=$(2)/$(1)/$(1).lef -r flow/common/handoff_gds.py,$(2)/work/$(1).gds_check.log)
endef

$(HANDOFF)/work/pcc_cluster.stamp: $(CLUSTER_BUILD)/final.odb $(CLUSTER_BUILD)/final.gds $(HANDOFF_SCRIPTS) \
    constraints/pcc_cluster.func.sdc constraints/pcc_cluster.shift.sdc flow/common/view_input_slew.py
	$(call handoff_views,pcc_cluster,$(CLUSTER_BUILD),$(HANDOFF))
	python3 flow/common/view_input_slew.py $(CLUSTER_INPUT_SLEW_PS) \
	  $(foreach corner,$(CORNERS),$(HANDOFF)/pcc_cluster/pcc_cluster_$(corner).lib)

# the top is timed on the cluster's views from the flow, as it was built
$(HANDOFF)/work/pcc_top.stamp: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds $(CLUSTER_BUILD)/abstract/routed.stamp \
    $(HANDOFF_SCRIPTS) constraints/pcc_top.func.sdc constraints/pcc_top.shift.sdc
	$(call handoff_views,pcc_top,$(TOP_BUILD),$(HANDOFF))

# every view read once: the top's netlists link against the cluster's
# hand-off abstract and timing views
handoff: $(HANDOFF)/work/pcc_cluster.stamp $(HANDOFF)/work/pcc_top.stamp flow/common/handoff_check.tcl flow/common/handoff_gds.py
	$(call handoff_read_back,pcc_cluster,$(HANDOFF))
	$(call handoff_read_back,pcc_top,$(HANDOFF))
	@grep -h "^lef \|^lib \|^netlist \|^spef \|^sdc \|^sta \|^gds \|^HANDOFF" $(HANDOFF)/work/*_check.log

# each top chain split into its cluster and top segments, traced through
# hand-off netlists. a folder without the cluster's views takes the
# release's (HANDOFF_DIR=build/eco_irq/handoff)
HANDOFF_DIR ?= $(HANDOFF)
SEGMENTS_TOP ?= $(HANDOFF_DIR)/pcc_top/pcc_top.v
SEGMENTS_CLUSTER ?= $(firstword $(wildcard $(HANDOFF_DIR)/pcc_cluster/pcc_cluster.v) $(HANDOFF)/pcc_cluster/pcc_cluster.v)
scan-segments:
	@mkdir -p $(HANDOFF_DIR)/work
	@python3 scripts/scan_segments.py $(SEGMENTS_TOP) $(SEGMENTS_CLUSTER) > $(HANDOFF_DIR)/work/scan_segments.log 2>&1; \
	  status=$$?; cat $(HANDOFF_DIR)/work/scan_segments.log; exit $$status

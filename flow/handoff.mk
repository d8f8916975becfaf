# hand-off views of both levels from their final databases, then read back
HANDOFF := build/handoff
HANDOFF_SCRIPTS := flow/common/handoff.tcl flow/common/handoff_timing.tcl flow/common/abstract_buses.py

.PHONY: handoff

# timing views one corner a session, from an SDC without set_driving_cell;
# the constraints of each mode, the abstract and the netlists from the
# final database; GDS and SPEF as the flow wrote them
define handoff_views
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/work
	grep -v set_driving_cell constraints/$(1).func.sdc > $(HANDOFF)/work/$(1).model.sdc
	$(call run_stage,LEVEL=$(1) CORNERS=slow $(OPENROAD) flow/common/handoff_timing.tcl,$(HANDOFF)/work/$(1).slow.log)
	$(call run_stage,LEVEL=$(1) CORNERS=fast $(OPENROAD) flow/common/handoff_timing.tcl,$(HANDOFF)/work/$(1).fast.log)
	$(call run_stage,LEVEL=$(1) CORNERS=typical $(OPENROAD) flow/common/handoff_timing.tcl,$(HANDOFF)/work/$(1).typical.log)
	$(call run_stage,LEVEL=$(1) MODE=func $(OPENROAD) flow/common/handoff.tcl,$(HANDOFF)/work/$(1).func.log)
	$(call run_stage,LEVEL=$(1) MODE=shift $(OPENROAD) flow/common/handoff.tcl,$(HANDOFF)/work/$(1).shift.log)
	python3 flow/common/abstract_buses.py $(HANDOFF)/$(1)/$(1).lef $(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib)
	cp $(FLOW_BUILD)/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(FLOW_BUILD)/$(1)/final.spef $(HANDOFF)/$(1)/$(1).spef
	@touch $@
endef

$(HANDOFF)/work/pcc_cluster.stamp: $(CLUSTER_BUILD)/final.odb $(CLUSTER_BUILD)/final.gds $(HANDOFF_SCRIPTS) \
    constraints/pcc_cluster.func.sdc constraints/pcc_cluster.shift.sdc flow/common/view_input_slew.py
	$(call handoff_views,pcc_cluster)
	python3 flow/common/view_input_slew.py $(CLUSTER_INPUT_SLEW_PS) \
	  $(foreach corner,$(CORNERS),$(HANDOFF)/pcc_cluster/pcc_cluster_$(corner).lib)

# the top is timed on the cluster's views from the flow, as it was built
$(HANDOFF)/work/pcc_top.stamp: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds $(CLUSTER_BUILD)/abstract/routed.stamp \
    $(HANDOFF_SCRIPTS) constraints/pcc_top.func.sdc constraints/pcc_top.shift.sdc
	$(call handoff_views,pcc_top)

# every view read once: the top's netlists link against the cluster's
# hand-off abstract and timing views
handoff: $(HANDOFF)/work/pcc_cluster.stamp $(HANDOFF)/work/pcc_top.stamp flow/common/handoff_check.tcl flow/common/handoff_gds.py
	$(call run_stage,LEVEL=pcc_cluster NETLIST=logic $(OPENROAD) flow/common/handoff_check.tcl,$(HANDOFF)/work/pcc_cluster.logic_check.log)
	$(call run_stage,LEVEL=pcc_cluster NETLIST=physical $(OPENROAD) flow/common/handoff_check.tcl,$(HANDOFF)/work/pcc_cluster.physical_check.log)
	$(call run_stage,LEVEL=pcc_top NETLIST=logic $(OPENROAD) flow/common/handoff_check.tcl,$(HANDOFF)/work/pcc_top.logic_check.log)
	$(call run_stage,LEVEL=pcc_top NETLIST=physical $(OPENROAD) flow/common/handoff_check.tcl,$(HANDOFF)/work/pcc_top.physical_check.log)
	$(call run_stage,$(KLAYOUT) -rd design=pcc_cluster -rd gds=$(HANDOFF)/pcc_cluster/pcc_cluster.gds \
	  -rd lef=$(HANDOFF)/pcc_cluster/pcc_cluster.lef -r flow/common/handoff_gds.py,$(HANDOFF)/work/pcc_cluster.gds_check.log)
	$(call run_stage,$(KLAYOUT) -rd design=pcc_top -rd gds=$(HANDOFF)/pcc_top/pcc_top.gds \
	  -rd lef=$(HANDOFF)/pcc_top/pcc_top.lef -r flow/common/handoff_gds.py,$(HANDOFF)/work/pcc_top.gds_check.log)
	@grep -h "^lef \|^lib \|^netlist \|^spef \|^sdc \|^sta \|^gds \|^HANDOFF" $(HANDOFF)/work/*_check.log

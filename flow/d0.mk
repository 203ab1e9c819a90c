# D0: spare cells on the C0 databases

# D0 has a tree of its own, laid out as the others. Its stage starts from
# C0's final database and extraction, and its final and view steps are
# A0's, as for B0 and C0.
D0 := $(BUILD)/d0
D0_LIB = $(STEP_LIB) flow/lib/run_d0.tcl flow/lib/spares.tcl

SDC_D0_dde_lane := constraints/dde_lane_func_c0.sdc constraints/dde_lane_budgets.sdc constraints/partition.sdc
SDC_D0_dde_front := constraints/dde_front_func_c0.sdc constraints/dde_front_budgets.sdc constraints/partition.sdc
SDC_D0_scheat_dde := constraints/scheat_dde_func_c0.sdc constraints/scheat_dde.sdc
D0_VIEWS_scheat_dde := $(foreach p,$(PARTITIONS),$(D0)/$(p)/views/$(p).lef $(D0)/$(p)/views/$(p)_slow.lib $(D0)/$(p)/views/$(p)_fast.lib)

# A D0 step runs with the D0 tree as its build folder, and the spare
# stage finds the C0 database under START_BUILD.
d0_layout = START_BUILD=$(C0) $(let BUILD,$(D0),$(call layout,$(1),$(2),$(3)))
d0_timer = $(let BUILD,$(D0),$(call timer,$(1),$(2),$(3)))

.PHONY: d0 d0-spares $(foreach l,$(LEVELS),d0-$(l) d0-views-$(l) signoff-d0-$(l) d0-sdc-$(l) handoff-d0-$(l))

# Spare cells, final database and GDS, and the spares' measures
define d0_rules
$(D0)/$(1)/eco.sum: $(C0)/$(1)/final.done $$(D0_VIEWS_$(1)) FORCE
	$$(call checksum,$(C0)/$(1)/final/$(1).odb $(C0)/$(1)/final/$(1).spef $$(SDC_D0_$(1)) $$(D0_LIB) flow/$(1)/setup.tcl flow/$(1)/spares_d0.tcl $$(D0_VIEWS_$(1)))

$(D0)/$(1)/eco.done: $(D0)/$(1)/eco.sum
	$$(call d0_layout,$(1),flow/lib/run_d0.tcl,$(D0)/$(1)/eco.log)
	sha256sum $(D0)/$(1)/eco.odb > $$@

$(D0)/$(1)/final.sum: $(D0)/$(1)/eco.done FORCE
	$$(call checksum,$(D0)/$(1)/eco.odb $$(SDC_$(1)) $$(FINAL_LIB) flow/$(1)/setup.tcl $$(foreach p,$$(BLACKBOXES_$(1)),$(D0)/$$(p)/final/$$(p).gds))

$(D0)/$(1)/final.done: $(D0)/$(1)/final.sum
	$$(call d0_layout,$(1),flow/lib/run_final.tcl,$(D0)/$(1)/final.log)
	$$(PYTHON) scripts/stream_gds.py $(D0)/$(1)/final/$(1).def $(D0)/$(1)/final/$(1).gds --top $(1) \
	  $$(foreach v,$$(filter %.lef,$$(D0_VIEWS_$(1))),--lef $$(v)) $$(foreach p,$$(BLACKBOXES_$(1)),--layout $(D0)/$$(p)/final/$$(p).gds) \
	  > $(D0)/$(1)/final/stream.log 2>&1 || { tail -20 $(D0)/$(1)/final/stream.log; exit 1; }
	sha256sum $(D0)/$(1)/final/$(1).def $(D0)/$(1)/final/$(1).gds > $$@

d0-$(1): $(D0)/$(1)/final.done
endef
$(foreach level,$(LEVELS),$(eval $(call d0_rules,$(level))))

# Views of the D0 layouts, one corner a session
define d0_view_rules
$(D0)/$(1)/views.sum: $(D0)/$(1)/final.done FORCE
	$$(call checksum,$(D0)/$(1)/final/$(1).odb $$(SDC_$(1)) $$(VIEWS_LIB) flow/$(1)/setup.tcl)

$(D0)/$(1)/views/$(1).lef $(D0)/$(1)/views/$(1)_slow.lib $(D0)/$(1)/views/$(1)_fast.lib $(D0)/$(1)/views/$(1)_typical.lib &: $(D0)/$(1)/views.sum
	mkdir -p $(D0)/$(1)/views
	CORNER=slow $$(call d0_layout,$(1),flow/lib/run_views.tcl,$(D0)/$(1)/views/slow.log)
	CORNER=fast $$(call d0_layout,$(1),flow/lib/run_views.tcl,$(D0)/$(1)/views/fast.log)
	CORNER=typical $$(call d0_layout,$(1),flow/lib/run_views.tcl,$(D0)/$(1)/views/typical.log)

d0-views-$(1): $(D0)/$(1)/views/$(1).lef
endef
$(foreach level,$(LEVELS),$(eval $(call d0_view_rules,$(level))))

# Spare cells of every level: count by master, share and reach
d0-spares: $(foreach l,$(LEVELS),d0-$(l)) $(foreach p,$(PARTITIONS),d0-views-$(p))
	$(PYTHON) scripts/spare_cells.py $(foreach l,$(LEVELS),--level $(l) $(D0)/$(l)/final/$(l).def) \
	  $(foreach p,$(PARTITIONS),--lef $(D0)/$(p)/views/$(p).lef) --out $(D0)/spares.rst

d0: d0-spares $(foreach l,$(LEVELS),d0-views-$(l))

# Sign-off of D0, the partitions before the top
signoff-d0-dde_lane: d0-dde_lane d0-views-dde_lane
signoff-d0-dde_front: d0-dde_front d0-views-dde_front
signoff-d0-scheat_dde: signoff-d0-dde_lane signoff-d0-dde_front d0-scheat_dde
$(foreach l,$(LEVELS),signoff-d0-$(l)):
	$(call signoff_run,$(patsubst signoff-d0-%,%,$@)_d0,-D build=$(BUILD),$(D0)/$(patsubst signoff-d0-%,%,$@)/signoff)

# Hand-off views of D0 beside the other revisions', with a plain SDC of each mode
# and corner
HANDOFF_D0 := $(HANDOFF)/d0
SDC_HANDOFF_D0_dde_lane := constraints/dde_lane_func_c0.sdc constraints/dde_lane_shift.sdc constraints/dde_lane_budgets.sdc constraints/partition.sdc
SDC_HANDOFF_D0_dde_front := constraints/dde_front_func_c0.sdc constraints/dde_front_shift.sdc constraints/dde_front_budgets.sdc constraints/partition.sdc
SDC_HANDOFF_D0_scheat_dde := constraints/scheat_dde_func_c0.sdc constraints/scheat_dde_shift.sdc constraints/scheat_dde.sdc
define d0_handoff_rules
$(D0)/$(1)/sdc.sum: $(D0)/$(1)/final.done $(D0)/$(1)/views/$(1).lef $$(D0_VIEWS_$(1)) FORCE
	$$(call checksum,$(D0)/$(1)/final/$(1).v $$(foreach c,$(CORNER_NAMES),$(D0)/$(1)/views/$(1)_$$(c).spef) $$(SDC_HANDOFF_D0_$(1)) $$(SDC_LIB) flow/$(1)/setup.tcl $$(foreach p,$$(BLACKBOXES_$(1)),$$(foreach c,$(CORNER_NAMES),$(D0)/$$(p)/views/$$(p)_$$(c).lib)))

$(D0)/$(1)/sdc.done: $(D0)/$(1)/sdc.sum
	$$(call write_sdcs,$(1),$(D0)/$(1),func_c0 shift,d0_timer)
	sha256sum $(D0)/$(1)/sdc/*.sdc > $$@

d0-sdc-$(1): $(D0)/$(1)/sdc.done

handoff-d0-$(1): $(D0)/$(1)/final.done $(D0)/$(1)/views/$(1).lef $(D0)/$(1)/sdc.done
	rm -rf $(HANDOFF_D0)/$(1) && mkdir -p $(HANDOFF_D0)/$(1)
	cp $(D0)/$(1)/final/$(1).gds $(D0)/$(1)/final/$(1).v $(D0)/$(1)/views/$(1).lef $(HANDOFF_D0)/$(1)/
	$$(foreach c,$(CORNER_NAMES),cp $(D0)/$(1)/views/$(1)_$$(c).lib $(D0)/$(1)/views/$(1)_$$(c).spef $(HANDOFF_D0)/$(1)/ &&) true
	cp $(D0)/$(1)/sdc/*.sdc $(HANDOFF_D0)/$(1)/
	cd $(HANDOFF_D0)/$(1) && sha256sum * > SHA256SUMS
endef
$(foreach level,$(LEVELS),$(eval $(call d0_handoff_rules,$(level))))

handoff-d0: $(foreach l,$(LEVELS),handoff-d0-$(l))
	$(PYTHON) scripts/check_handoff_sdc.py --cpus $(CPUS) d0=$(HANDOFF_D0)
handoff: $(foreach l,$(LEVELS),handoff-d0-$(l))

# The project's own checks on D0
include flow/d0_checks.mk

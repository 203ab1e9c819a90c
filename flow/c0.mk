# C0 timing ECO at 1.20 GHz on the B0 databases

# C0 has a tree of its own, laid out as A0's and B0's. Its ECO starts from
# B0's final database and extraction, and its final and view steps are
# A0's, as for B0.
C0 := $(BUILD)/c0
C0_LIB = $(STEP_LIB) flow/lib/run_c0.tcl flow/lib/dont_use.tcl

SDC_C0_dde_lane := constraints/dde_lane_func_c0.sdc constraints/dde_lane_budgets.sdc constraints/partition.sdc
SDC_C0_dde_front := constraints/dde_front_func_c0.sdc constraints/dde_front_budgets.sdc constraints/partition.sdc
SDC_C0_scheat_dde := constraints/scheat_dde_func_c0.sdc constraints/scheat_dde.sdc
C0_VIEWS_scheat_dde := $(foreach p,$(PARTITIONS),$(C0)/$(p)/views/$(p).lef $(C0)/$(p)/views/$(p)_slow.lib $(C0)/$(p)/views/$(p)_fast.lib)

# A C0 step runs with the C0 tree as its build folder, and the ECO finds
# the B0 database under START_BUILD.
c0_layout = START_BUILD=$(B0) $(let BUILD,$(C0),$(call layout,$(1),$(2),$(3)))
c0_timer = $(let BUILD,$(C0),$(call timer,$(1),$(2),$(3)))

.PHONY: c0 c0-counts $(foreach l,$(LEVELS),c0-$(l) c0-views-$(l) signoff-c0-$(l) c0-sdc-$(l) handoff-c0-$(l))

# ECO, final database and GDS, and the change counts against B0 and A0
define c0_rules
$(C0)/$(1)/eco.sum: $(B0)/$(1)/final.done $$(C0_VIEWS_$(1)) FORCE
	$$(call checksum,$(B0)/$(1)/final/$(1).odb $(B0)/$(1)/final/$(1).spef $$(SDC_C0_$(1)) $$(C0_LIB) flow/$(1)/setup.tcl flow/$(1)/eco_c0.tcl $$(wildcard flow/$(1)/page_input.tcl) $$(C0_VIEWS_$(1)))

$(C0)/$(1)/eco.done: $(C0)/$(1)/eco.sum
	$$(call c0_layout,$(1),flow/lib/run_c0.tcl,$(C0)/$(1)/eco.log)
	sha256sum $(C0)/$(1)/eco.odb > $$@

$(C0)/$(1)/final.sum: $(C0)/$(1)/eco.done FORCE
	$$(call checksum,$(C0)/$(1)/eco.odb $$(SDC_$(1)) $$(FINAL_LIB) flow/$(1)/setup.tcl $$(foreach p,$$(BLACKBOXES_$(1)),$(C0)/$$(p)/final/$$(p).gds))

$(C0)/$(1)/final.done: $(C0)/$(1)/final.sum
	$$(call c0_layout,$(1),flow/lib/run_final.tcl,$(C0)/$(1)/final.log)
	$$(PYTHON) scripts/stream_gds.py $(C0)/$(1)/final/$(1).def $(C0)/$(1)/final/$(1).gds --top $(1) \
	  $$(foreach v,$$(filter %.lef,$$(C0_VIEWS_$(1))),--lef $$(v)) $$(foreach p,$$(BLACKBOXES_$(1)),--layout $(C0)/$$(p)/final/$$(p).gds) \
	  > $(C0)/$(1)/final/stream.log 2>&1 || { tail -20 $(C0)/$(1)/final/stream.log; exit 1; }
	sha256sum $(C0)/$(1)/final/$(1).def $(C0)/$(1)/final/$(1).gds > $$@

c0-$(1): $(C0)/$(1)/final.done
endef
$(foreach level,$(LEVELS),$(eval $(call c0_rules,$(level))))

# Views of the C0 layouts, one corner a session
define c0_view_rules
$(C0)/$(1)/views.sum: $(C0)/$(1)/final.done FORCE
	$$(call checksum,$(C0)/$(1)/final/$(1).odb $$(SDC_$(1)) $$(VIEWS_LIB) flow/$(1)/setup.tcl)

$(C0)/$(1)/views/$(1).lef $(C0)/$(1)/views/$(1)_slow.lib $(C0)/$(1)/views/$(1)_fast.lib $(C0)/$(1)/views/$(1)_typical.lib &: $(C0)/$(1)/views.sum
	mkdir -p $(C0)/$(1)/views
	CORNER=slow $$(call c0_layout,$(1),flow/lib/run_views.tcl,$(C0)/$(1)/views/slow.log)
	CORNER=fast $$(call c0_layout,$(1),flow/lib/run_views.tcl,$(C0)/$(1)/views/fast.log)
	CORNER=typical $$(call c0_layout,$(1),flow/lib/run_views.tcl,$(C0)/$(1)/views/typical.log)

c0-views-$(1): $(C0)/$(1)/views/$(1).lef
endef
$(foreach level,$(LEVELS),$(eval $(call c0_view_rules,$(level))))

# Change counts of every level against B0 and against A0
c0-counts: $(foreach l,$(LEVELS),c0-$(l))
	$(PYTHON) scripts/eco_counts.py --before B0 --after C0 \
	  $(foreach l,$(LEVELS),--level $(l) $(B0)/$(l)/final/$(l).def $(C0)/$(l)/final/$(l).def) --out $(C0)/counts_b0.rst
	$(PYTHON) scripts/eco_counts.py --before A0 --after C0 \
	  $(foreach l,$(LEVELS),--level $(l) $(BUILD)/$(l)/final/$(l).def $(C0)/$(l)/final/$(l).def) --out $(C0)/counts_a0.rst

c0: c0-counts $(foreach l,$(LEVELS),c0-views-$(l))

# Sign-off of C0, the partitions before the top
signoff-c0-dde_lane: c0-dde_lane c0-views-dde_lane
signoff-c0-dde_front: c0-dde_front c0-views-dde_front
signoff-c0-scheat_dde: signoff-c0-dde_lane signoff-c0-dde_front c0-scheat_dde
$(foreach l,$(LEVELS),signoff-c0-$(l)):
	$(call signoff_run,$(patsubst signoff-c0-%,%,$@)_c0,-D build=$(BUILD),$(C0)/$(patsubst signoff-c0-%,%,$@)/signoff)

# Hand-off views of C0 beside A0's and B0's, with a plain SDC of each mode
# and corner
HANDOFF_C0 := $(HANDOFF)/c0
SDC_HANDOFF_C0_dde_lane := constraints/dde_lane_func_c0.sdc constraints/dde_lane_shift.sdc constraints/dde_lane_budgets.sdc constraints/partition.sdc
SDC_HANDOFF_C0_dde_front := constraints/dde_front_func_c0.sdc constraints/dde_front_shift.sdc constraints/dde_front_budgets.sdc constraints/partition.sdc
SDC_HANDOFF_C0_scheat_dde := constraints/scheat_dde_func_c0.sdc constraints/scheat_dde_shift.sdc constraints/scheat_dde.sdc
define c0_handoff_rules
$(C0)/$(1)/sdc.sum: $(C0)/$(1)/final.done $(C0)/$(1)/views/$(1).lef $$(C0_VIEWS_$(1)) FORCE
	$$(call checksum,$(C0)/$(1)/final/$(1).v $$(foreach c,$(CORNER_NAMES),$(C0)/$(1)/views/$(1)_$$(c).spef) $$(SDC_HANDOFF_C0_$(1)) $$(SDC_LIB) flow/$(1)/setup.tcl $$(foreach p,$$(BLACKBOXES_$(1)),$$(foreach c,$(CORNER_NAMES),$(C0)/$$(p)/views/$$(p)_$$(c).lib)))

$(C0)/$(1)/sdc.done: $(C0)/$(1)/sdc.sum
	$$(call write_sdcs,$(1),$(C0)/$(1),func_c0 shift,c0_timer)
	sha256sum $(C0)/$(1)/sdc/*.sdc > $$@

c0-sdc-$(1): $(C0)/$(1)/sdc.done

handoff-c0-$(1): $(C0)/$(1)/final.done $(C0)/$(1)/views/$(1).lef $(C0)/$(1)/sdc.done
	rm -rf $(HANDOFF_C0)/$(1) && mkdir -p $(HANDOFF_C0)/$(1)
	cp $(C0)/$(1)/final/$(1).gds $(C0)/$(1)/final/$(1).v $(C0)/$(1)/views/$(1).lef $(HANDOFF_C0)/$(1)/
	$$(foreach c,$(CORNER_NAMES),cp $(C0)/$(1)/views/$(1)_$$(c).lib $(C0)/$(1)/views/$(1)_$$(c).spef $(HANDOFF_C0)/$(1)/ &&) true
	cp $(C0)/$(1)/sdc/*.sdc $(HANDOFF_C0)/$(1)/
	cd $(HANDOFF_C0)/$(1) && sha256sum * > SHA256SUMS
endef
$(foreach level,$(LEVELS),$(eval $(call c0_handoff_rules,$(level))))

handoff-c0: $(foreach l,$(LEVELS),handoff-c0-$(l))
	$(PYTHON) scripts/check_handoff_sdc.py --cpus $(CPUS) c0=$(HANDOFF_C0)
handoff: $(foreach l,$(LEVELS),handoff-c0-$(l))

# The project's own checks on C0
include flow/c0_checks.mk

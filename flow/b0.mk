# B0 timing ECO at 1.15 GHz on the frozen A0 databases

# B0 has a tree of its own, laid out as A0's, so that A0's final and view
# steps write it unchanged and the top finds the partitions' B0 views
# there. Those two steps read A0's func SDC. Their path reports in the B0
# tree are therefore timed at A0's period, while the views do not depend
# on it (with the B0 SDC the lane's slow Liberty changed only in its
# minimum_period, by under 0.001 ps).
B0 := $(BUILD)/b0
B0_LIB = $(STEP_LIB) flow/lib/run_b0.tcl flow/lib/dont_use.tcl

SDC_B0_dde_lane := constraints/dde_lane_func_b0.sdc constraints/dde_lane_budgets.sdc constraints/partition.sdc
SDC_B0_dde_front := constraints/dde_front_func_b0.sdc constraints/dde_front_budgets.sdc constraints/partition.sdc
SDC_B0_scheat_dde := constraints/scheat_dde_func_b0.sdc constraints/scheat_dde.sdc
B0_VIEWS_scheat_dde := $(foreach p,$(PARTITIONS),$(B0)/$(p)/views/$(p).lef $(B0)/$(p)/views/$(p)_slow.lib $(B0)/$(p)/views/$(p)_fast.lib)

# A B0 step runs with the B0 tree as its build folder, and the ECO finds
# the A0 database under A0_BUILD.
b0_layout = A0_BUILD=$(BUILD) $(let BUILD,$(B0),$(call layout,$(1),$(2),$(3)))

.PHONY: b0 b0-counts $(foreach l,$(LEVELS),b0-$(l) b0-views-$(l) signoff-b0-$(l))

# ECO, final database and GDS, and the change counts
# The ECO starts from A0's final database and its extraction. Its stamp
# holds their checksums, so a rebuilt A0 takes the ECO again.
define b0_rules
$(B0)/$(1)/eco.sum: $(BUILD)/$(1)/final.done $$(B0_VIEWS_$(1)) FORCE
	$$(call checksum,$(BUILD)/$(1)/final/$(1).odb $(BUILD)/$(1)/final/$(1).spef $$(SDC_B0_$(1)) $$(B0_LIB) flow/$(1)/setup.tcl flow/$(1)/eco_b0.tcl $$(B0_VIEWS_$(1)))

$(B0)/$(1)/eco.done: $(B0)/$(1)/eco.sum
	$$(call b0_layout,$(1),flow/lib/run_b0.tcl,$(B0)/$(1)/eco.log)
	sha256sum $(B0)/$(1)/eco.odb > $$@

$(B0)/$(1)/final.sum: $(B0)/$(1)/eco.done FORCE
	$$(call checksum,$(B0)/$(1)/eco.odb $$(SDC_$(1)) $$(FINAL_LIB) flow/$(1)/setup.tcl $$(foreach p,$$(BLACKBOXES_$(1)),$(B0)/$$(p)/final/$$(p).gds))

$(B0)/$(1)/final.done: $(B0)/$(1)/final.sum
	$$(call b0_layout,$(1),flow/lib/run_final.tcl,$(B0)/$(1)/final.log)
	$$(PYTHON) scripts/stream_gds.py $(B0)/$(1)/final/$(1).def $(B0)/$(1)/final/$(1).gds --top $(1) \
	  $$(foreach v,$$(filter %.lef,$$(B0_VIEWS_$(1))),--lef $$(v)) $$(foreach p,$$(BLACKBOXES_$(1)),--layout $(B0)/$$(p)/final/$$(p).gds) \
	  > $(B0)/$(1)/final/stream.log 2>&1 || { tail -20 $(B0)/$(1)/final/stream.log; exit 1; }
	sha256sum $(B0)/$(1)/final/$(1).def $(B0)/$(1)/final/$(1).gds > $$@

$(B0)/$(1)/counts.sum: $(B0)/$(1)/final.done FORCE
	$$(call checksum,$(BUILD)/$(1)/final/$(1).def $(B0)/$(1)/final/$(1).def scripts/eco_counts.py)

$(B0)/$(1)/counts.rst: $(B0)/$(1)/counts.sum
	$$(PYTHON) scripts/eco_counts.py --level $(1) $(BUILD)/$(1)/final/$(1).def $(B0)/$(1)/final/$(1).def --out $$@

b0-$(1): $(B0)/$(1)/counts.rst
endef
$(foreach level,$(LEVELS),$(eval $(call b0_rules,$(level))))

# Views of the B0 layouts, one corner a session as for A0
define b0_view_rules
$(B0)/$(1)/views.sum: $(B0)/$(1)/final.done FORCE
	$$(call checksum,$(B0)/$(1)/final/$(1).odb $$(SDC_$(1)) $$(VIEWS_LIB) flow/$(1)/setup.tcl)

$(B0)/$(1)/views/$(1).lef $(B0)/$(1)/views/$(1)_slow.lib $(B0)/$(1)/views/$(1)_fast.lib $(B0)/$(1)/views/$(1)_typical.lib &: $(B0)/$(1)/views.sum
	mkdir -p $(B0)/$(1)/views
	CORNER=slow $$(call b0_layout,$(1),flow/lib/run_views.tcl,$(B0)/$(1)/views/slow.log)
	CORNER=fast $$(call b0_layout,$(1),flow/lib/run_views.tcl,$(B0)/$(1)/views/fast.log)
	CORNER=typical $$(call b0_layout,$(1),flow/lib/run_views.tcl,$(B0)/$(1)/views/typical.log)

b0-views-$(1): $(B0)/$(1)/views/$(1).lef
endef
$(foreach level,$(LEVELS),$(eval $(call b0_view_rules,$(level))))

# Sign-off of B0, the partitions before the top, whose levels check reads
# their verdicts
signoff-b0-dde_lane: b0-dde_lane b0-views-dde_lane
signoff-b0-dde_front: b0-dde_front b0-views-dde_front
signoff-b0-scheat_dde: signoff-b0-dde_lane signoff-b0-dde_front b0-scheat_dde
$(foreach l,$(LEVELS),signoff-b0-$(l)):
	$(call signoff_run,$(patsubst signoff-b0-%,%,$@)_b0,-D build=$(BUILD),$(B0)/$(patsubst signoff-b0-%,%,$@)/signoff)

# Change counts of every level in one table
b0-counts: $(foreach l,$(LEVELS),b0-$(l))
	$(PYTHON) scripts/eco_counts.py $(foreach l,$(LEVELS),--level $(l) $(BUILD)/$(l)/final/$(l).def $(B0)/$(l)/final/$(l).def) \
	  --out $(B0)/counts.rst

b0: b0-counts $(foreach l,$(LEVELS),b0-views-$(l))

# Hand-off views of B0, beside A0's: GDS, LEF, Liberty and SPEF for each
# corner, the netlist, and a plain SDC of each mode with the B0 period
HANDOFF_B0 := $(HANDOFF)/b0
SDC_HANDOFF_B0_dde_lane := constraints/dde_lane_func_b0.sdc constraints/dde_lane_shift.sdc constraints/dde_lane_budgets.sdc constraints/partition.sdc
SDC_HANDOFF_B0_dde_front := constraints/dde_front_func_b0.sdc constraints/dde_front_shift.sdc constraints/dde_front_budgets.sdc constraints/partition.sdc
SDC_HANDOFF_B0_scheat_dde := constraints/scheat_dde_func_b0.sdc constraints/scheat_dde_shift.sdc constraints/scheat_dde.sdc
.PHONY: handoff-b0 $(foreach l,$(LEVELS),handoff-b0-$(l) b0-sdc-$(l))

# plain SDC of each mode and corner, written as for A0
b0_timer = $(let BUILD,$(B0),$(call timer,$(1),$(2),$(3)))
define b0_sdc_rules
$(B0)/$(1)/sdc.sum: $(B0)/$(1)/final.done $(B0)/$(1)/views/$(1).lef $$(B0_VIEWS_$(1)) FORCE
	$$(call checksum,$(B0)/$(1)/final/$(1).v $$(foreach c,$(CORNER_NAMES),$(B0)/$(1)/views/$(1)_$$(c).spef) $$(SDC_HANDOFF_B0_$(1)) $$(SDC_LIB) flow/$(1)/setup.tcl $$(foreach p,$$(BLACKBOXES_$(1)),$$(foreach c,$(CORNER_NAMES),$(B0)/$$(p)/views/$$(p)_$$(c).lib)))

$(B0)/$(1)/sdc.done: $(B0)/$(1)/sdc.sum
	$$(call write_sdcs,$(1),$(B0)/$(1),func_b0 shift,b0_timer)
	sha256sum $(B0)/$(1)/sdc/*.sdc > $$@

b0-sdc-$(1): $(B0)/$(1)/sdc.done
endef
$(foreach level,$(LEVELS),$(eval $(call b0_sdc_rules,$(level))))

define b0_handoff_rules
handoff-b0-$(1): $(B0)/$(1)/final.done $(B0)/$(1)/views/$(1).lef $(B0)/$(1)/sdc.done
	rm -rf $(HANDOFF_B0)/$(1) && mkdir -p $(HANDOFF_B0)/$(1)
	cp $(B0)/$(1)/final/$(1).gds $(B0)/$(1)/final/$(1).v $(B0)/$(1)/views/$(1).lef $(HANDOFF_B0)/$(1)/
	$$(foreach c,$(CORNER_NAMES),cp $(B0)/$(1)/views/$(1)_$$(c).lib $(B0)/$(1)/views/$(1)_$$(c).spef $(HANDOFF_B0)/$(1)/ &&) true
	cp $(B0)/$(1)/sdc/*.sdc $(HANDOFF_B0)/$(1)/
	cd $(HANDOFF_B0)/$(1) && sha256sum * > SHA256SUMS
endef
$(foreach level,$(LEVELS),$(eval $(call b0_handoff_rules,$(level))))

# read back as for A0; make handoff reads back both revisions at once
handoff-b0: $(foreach l,$(LEVELS),handoff-b0-$(l))
	$(PYTHON) scripts/check_handoff_sdc.py --cpus $(CPUS) b0=$(HANDOFF_B0)
handoff: $(foreach l,$(LEVELS),handoff-b0-$(l))

# The project's own checks on the B0 layouts, with the B0 configurations,
# writing under $(B0)/checks
# B0 has no placement step, so the floorplan and scan targets are held on
# the final DEF, whose utilization also counts the clock tree and the
# repair buffers.
.PHONY: checks-b0
checks-b0:
	$(PYTHON) scripts/check_floorplan.py dde_lane $(B0)/dde_lane/final/dde_lane.def
	$(PYTHON) scripts/check_floorplan.py dde_front $(B0)/dde_front/final/dde_front.def
	$(PYTHON) scripts/check_floorplan.py scheat_dde $(B0)/scheat_dde/final/scheat_dde.def \
	  --lef $(B0)/dde_lane/views/dde_lane.lef --lef $(B0)/dde_front/views/dde_front.lef
	CPUS=$(CPUS) $(PYTHON) scripts/clock_checks.py --revision b0 --threads $(THREADS) --build $(BUILD) \
	  --out $(B0)/checks/clock
	BUILD=$(BUILD) CPUS=$(CPUS) $(PYTHON) scripts/flat_timing.py --revision b0 --cpus $(CPUS) --threads $(THREADS) \
	  --out $(B0)/checks/flat
	taskset -c $(CPUS) $(PYTHON) scripts/xcheck_netlists.py --build $(B0)/checks/xcheck \
	  $(foreach l,$(LEVELS),--netlist $(l)=$(B0)/$(l)/final/$(l).v)
	taskset -c $(CPUS) $(PYTHON) scripts/scan_chains.py --build $(B0)/checks/scan \
	  $(foreach l,$(LEVELS),--netlist $(l)=$(B0)/$(l)/final/$(l).v)
	$(PYTHON) scripts/top_ir.py --revision b0 --build $(BUILD) --out $(B0)/checks/top_ir
	$(PYTHON) scripts/rail_drop.py --build $(B0)

# E0: D1's RTL with the prescan change, laid out anew at the front end and
# the top at C0's clock, on D0's lanes

# The front end and the top are synthesized from a patched copy. The front
# end is laid out to the final stage in a base tree of its own and gets the
# spare islands of D0 in E0's tree. The top is laid out in E0's tree with
# its islands placed among the logic (flow/scheat_dde_e0), reading E0's
# finished front end and D0's lanes, so it is placed and repaired against
# the partitions that it ships with.
E0 := $(BUILD)/e0
E0_SRC := $(E0)/src
E0_FRONT_BASE := $(E0)/front_base
E0_TOP_BASE := $(E0)
E0_PATCHES := eco/d1_rtl.patch eco/d1_tests.patch eco/e0_rtl.patch
E0_LEVELS := dde_front scheat_dde

SDC_E0_dde_front := constraints/dde_front_func_c0.sdc constraints/dde_front_budgets.sdc constraints/partition.sdc
SDC_E0_scheat_dde := constraints/scheat_dde_func_e0.sdc constraints/scheat_dde.sdc
# the mode file of each level's functional timing
E0_MODE_dde_front := func_c0
E0_MODE_scheat_dde := func_e0
E0_FILES_dde_front := $(wildcard flow/dde_front/*.tcl flow/dde_front_e0/*.tcl)
E0_FILES_scheat_dde := $(wildcard flow/scheat_dde/*.tcl flow/scheat_dde_e0/*.tcl)
E0_BASE_dde_front := $(E0_FRONT_BASE)
E0_BASE_scheat_dde := $(E0_TOP_BASE)

PARTITION_VIEWS = $(foreach p,$(PARTITIONS),$(1)/$(p)/views/$(p).lef $(1)/$(p)/views/$(p)_slow.lib $(1)/$(p)/views/$(p)_fast.lib)
E0_VIEWS_dde_front :=
E0_VIEWS_scheat_dde := $(call PARTITION_VIEWS,$(E0))
E0_BASE_VIEWS_dde_front :=
E0_BASE_VIEWS_scheat_dde := $(E0_VIEWS_scheat_dde)

# $(call e0_layout,LEVEL,TREE,SCRIPT,LOG) and the spare stage into E0's tree
e0_layout = LEVEL_CONFIG=flow/$(1)_e0 $(let BUILD,$(2),$(call layout,$(1),$(3),$(4)))
e0_spare_layout = LEVEL_CONFIG=flow/$(1)_e0 START_BUILD=$(E0_BASE_$(1)) $(let BUILD,$(E0),$(call layout,$(1),$(2),$(3)))
e0_timer = LEVEL_CONFIG=flow/$(1)_e0 $(let BUILD,$(E0),$(call timer,$(1),$(2),$(3)))

.PHONY: e0 e0-src e0-spares $(foreach l,$(E0_LEVELS),e0-synth-$(l) e0-place-$(l) e0-global-route-$(l) e0-base-$(l) e0-$(l) e0-views-$(l) signoff-e0-$(l) e0-sdc-$(l) handoff-e0-$(l)) handoff-e0

# $(call patched_copy,FOLDER,PATCHES): rtl/ and tb/ copied and patched in
# order. A patch that needs an offset or fuzz is stale and stops the build.
define patched_copy
	rm -rf $(1)/rtl $(1)/tb
	mkdir -p $(1)
	cp -r rtl tb $(1)/
	for patch in $(2); do \
	  log=$(1)/$$(basename $$patch .patch).log; \
	  patch -p1 -d $(1) --fuzz=0 --no-backup-if-mismatch --batch < $$patch > $$log 2>&1 || \
	    { cat $$log; echo "$$patch does not apply to rtl/ and tb/"; exit 1; }; \
	  ! grep -E "offset|fuzz" $$log || { echo "$$patch is stale: it applies only with an offset"; exit 1; }; \
	done
	sha256sum $(1)/rtl/*.sv $$(find $(1)/tb -type f | sort) > $@
endef

$(E0_SRC)/patched.sum: FORCE
	$(call checksum,$(RTL) $(D1_TB) $(E0_PATCHES))

$(E0_SRC)/patched.done: $(E0_SRC)/patched.sum
	$(call patched_copy,$(E0_SRC),$(E0_PATCHES))

e0-src: $(E0_SRC)/patched.done

# D0's lanes, which E0 takes as they are
$(E0)/dde_lane/views/dde_lane.lef $(E0)/dde_lane/views/dde_lane_slow.lib $(E0)/dde_lane/views/dde_lane_fast.lib &: $(D0)/dde_lane/views/dde_lane.lef
	mkdir -p $(E0)
	ln -sfn ../d0/dde_lane $(E0)/dde_lane

# Synthesis from the patched copy at C0's clock, and the flow to the final
# database in the level's base tree, with the GDS where the tree is E0's
define e0_base_rules
$(2)/$(1)/synth.sum: FORCE
	$$(call checksum,$(RTL) $(E0_PATCHES) $$(SDC_E0_$(1)) tools/synthesis.tcl)

$(2)/$(1)/synth.done: $(2)/$(1)/synth.sum $(E0_SRC)/patched.done
	$$(call synthesize,$(1),$(2)/$(1)/synth,constraints/$(1)_$$(E0_MODE_$(1)).sdc,$(E0_SRC)/rtl,$(E0_SRC)/rtl/dde_pkg.sv,$$(BLACKBOXES_$(1)))
	sha256sum $(2)/$(1)/synth/netlist.v > $$@

$(2)/$(1)/floorplan.sum: $(2)/$(1)/synth.done $$(E0_BASE_VIEWS_$(1)) FORCE
	$$(call checksum,$(2)/$(1)/synth/netlist.v $$(SDC_E0_$(1)) $$(FLOORPLAN_LIB) $$(E0_FILES_$(1)) $$(E0_BASE_VIEWS_$(1)))

$(2)/$(1)/floorplan.done: $(2)/$(1)/floorplan.sum
	$$(call e0_layout,$(1),$(2),flow/lib/run_floorplan.tcl,$(2)/$(1)/floorplan.log)
	sha256sum $(2)/$(1)/floorplan.odb > $$@

$(2)/$(1)/global_place.sum: $(2)/$(1)/floorplan.done FORCE
	$$(call checksum,$(2)/$(1)/floorplan.odb $$(GLOBAL_PLACE_LIB) $$(E0_FILES_$(1)))

$(2)/$(1)/global_place.done: $(2)/$(1)/global_place.sum
	$$(call e0_layout,$(1),$(2),flow/lib/run_global_place.tcl,$(2)/$(1)/global_place.log)
	sha256sum $(2)/$(1)/global_place.odb > $$@

$(2)/$(1)/place.sum: $(2)/$(1)/global_place.done FORCE
	$$(call checksum,$(2)/$(1)/global_place.odb $$(PLACE_LIB) $$(E0_FILES_$(1)))

$(2)/$(1)/place.done: $(2)/$(1)/place.sum
	$$(call e0_layout,$(1),$(2),flow/lib/run_place.tcl,$(2)/$(1)/place.log)
	sha256sum $(2)/$(1)/place.odb > $$@

$(2)/$(1)/global_route.sum: $(2)/$(1)/place.done FORCE
	$$(call checksum,$(2)/$(1)/place.odb $$(STEP_LIB) flow/lib/run_global_route.tcl $$(E0_FILES_$(1)))

$(2)/$(1)/global_route.done: $(2)/$(1)/global_route.sum
	$$(call e0_layout,$(1),$(2),flow/lib/run_global_route.tcl,$(2)/$(1)/global_route.log)
	sha256sum $(2)/$(1)/global_route.odb > $$@

$(2)/$(1)/clock.sum: $(2)/$(1)/place.done FORCE
	$$(call checksum,$(2)/$(1)/place.odb $$(SDC_E0_$(1)) $$(CLOCK_LIB) $$(E0_FILES_$(1)))

$(2)/$(1)/clock.done: $(2)/$(1)/clock.sum
	$$(call e0_layout,$(1),$(2),flow/lib/run_clock.tcl,$(2)/$(1)/clock.log)
	sha256sum $(2)/$(1)/clock.odb > $$@

$(2)/$(1)/route.sum: $(2)/$(1)/clock.done FORCE
	$$(call checksum,$(2)/$(1)/clock.odb $$(SDC_E0_$(1)) $$(ROUTE_LIB) $$(E0_FILES_$(1)))

$(2)/$(1)/route.done: $(2)/$(1)/route.sum
	$$(call e0_layout,$(1),$(2),flow/lib/run_route.tcl,$(2)/$(1)/route.log)
	sha256sum $(2)/$(1)/route.odb > $$@

$(2)/$(1)/eco.sum: $(2)/$(1)/route.done FORCE
	$$(call checksum,$(2)/$(1)/route.odb $$(SDC_E0_$(1)) $$(ECO_LIB) $$(E0_FILES_$(1)))

$(2)/$(1)/eco.done: $(2)/$(1)/eco.sum
	$$(call e0_layout,$(1),$(2),flow/lib/run_eco.tcl,$(2)/$(1)/eco.log)
	sha256sum $(2)/$(1)/eco.odb > $$@

$(2)/$(1)/final.sum: $(2)/$(1)/eco.done $(if $(3),$$(foreach p,$$(BLACKBOXES_$(1)),$(E0)/$$(p)/final.done)) FORCE
	$$(call checksum,$(2)/$(1)/eco.odb $$(SDC_E0_$(1)) $$(FINAL_LIB) $$(E0_FILES_$(1)) $(if $(3),$$(foreach p,$$(BLACKBOXES_$(1)),$(E0)/$$(p)/final/$$(p).gds)))

$(2)/$(1)/final.done: $(2)/$(1)/final.sum
	$$(call e0_layout,$(1),$(2),flow/lib/run_final.tcl,$(2)/$(1)/final.log)
	$(if $(3),$$(PYTHON) scripts/stream_gds.py $(2)/$(1)/final/$(1).def $(2)/$(1)/final/$(1).gds --top $(1) $$(foreach v,$$(filter %.lef,$$(E0_VIEWS_$(1))),--lef $$(v)) $$(foreach p,$$(BLACKBOXES_$(1)),--layout $(E0)/$$(p)/final/$$(p).gds) > $(2)/$(1)/final/stream.log 2>&1 || { tail -20 $(2)/$(1)/final/stream.log; exit 1; },true)
	sha256sum $(2)/$(1)/final/$(1).odb $(2)/$(1)/final/$(1).spef $(if $(3),$(2)/$(1)/final/$(1).def $(2)/$(1)/final/$(1).gds) > $$@

e0-synth-$(1): $(2)/$(1)/synth.done
e0-place-$(1): $(2)/$(1)/place.done
e0-global-route-$(1): $(2)/$(1)/global_route.done
e0-base-$(1): $(2)/$(1)/final.done
endef
$(eval $(call e0_base_rules,dde_front,$(E0_FRONT_BASE)))
$(eval $(call e0_base_rules,scheat_dde,$(E0_TOP_BASE),gds))

# The front end's spare islands on its base layout, its final database and
# GDS
define e0_spare_rules
$(E0)/$(1)/eco.sum: $(E0_BASE_$(1))/$(1)/final.done $$(E0_VIEWS_$(1)) FORCE
	$$(call checksum,$(E0_BASE_$(1))/$(1)/final/$(1).odb $(E0_BASE_$(1))/$(1)/final/$(1).spef $$(SDC_E0_$(1)) $$(D0_LIB) $$(E0_FILES_$(1)) $$(E0_VIEWS_$(1)))

$(E0)/$(1)/eco.done: $(E0)/$(1)/eco.sum
	$$(call e0_spare_layout,$(1),flow/lib/run_d0.tcl,$(E0)/$(1)/eco.log)
	sha256sum $(E0)/$(1)/eco.odb > $$@

$(E0)/$(1)/final.sum: $(E0)/$(1)/eco.done FORCE
	$$(call checksum,$(E0)/$(1)/eco.odb $$(SDC_E0_$(1)) $$(FINAL_LIB) $$(E0_FILES_$(1)) $$(foreach p,$$(BLACKBOXES_$(1)),$(E0)/$$(p)/final/$$(p).gds))

$(E0)/$(1)/final.done: $(E0)/$(1)/final.sum
	$$(call e0_spare_layout,$(1),flow/lib/run_final.tcl,$(E0)/$(1)/final.log)
	$$(PYTHON) scripts/stream_gds.py $(E0)/$(1)/final/$(1).def $(E0)/$(1)/final/$(1).gds --top $(1) \
	  $$(foreach v,$$(filter %.lef,$$(E0_VIEWS_$(1))),--lef $$(v)) $$(foreach p,$$(BLACKBOXES_$(1)),--layout $(E0)/$$(p)/final/$$(p).gds) \
	  > $(E0)/$(1)/final/stream.log 2>&1 || { tail -20 $(E0)/$(1)/final/stream.log; exit 1; }
	sha256sum $(E0)/$(1)/final/$(1).def $(E0)/$(1)/final/$(1).gds > $$@
endef
$(eval $(call e0_spare_rules,dde_front))

# Views, one corner a session
define e0_view_rules
$(E0)/$(1)/views.sum: $(E0)/$(1)/final.done FORCE
	$$(call checksum,$(E0)/$(1)/final/$(1).odb $$(SDC_E0_$(1)) $$(VIEWS_LIB) $$(E0_FILES_$(1)))

$(E0)/$(1)/views/$(1).lef $(E0)/$(1)/views/$(1)_slow.lib $(E0)/$(1)/views/$(1)_fast.lib $(E0)/$(1)/views/$(1)_typical.lib &: $(E0)/$(1)/views.sum
	mkdir -p $(E0)/$(1)/views
	CORNER=slow $$(call e0_layout,$(1),$(E0),flow/lib/run_views.tcl,$(E0)/$(1)/views/slow.log)
	CORNER=fast $$(call e0_layout,$(1),$(E0),flow/lib/run_views.tcl,$(E0)/$(1)/views/fast.log)
	CORNER=typical $$(call e0_layout,$(1),$(E0),flow/lib/run_views.tcl,$(E0)/$(1)/views/typical.log)

e0-$(1): $(E0)/$(1)/final.done
e0-views-$(1): $(E0)/$(1)/views/$(1).lef
endef
$(foreach level,$(E0_LEVELS),$(eval $(call e0_view_rules,$(level))))

# Spare cells of every level, D0's lanes among them
e0-spares: e0-scheat_dde e0-views-dde_front
	$(PYTHON) scripts/spare_cells.py $(foreach l,$(LEVELS),--level $(l) $(E0)/$(l)/final/$(l).def) \
	  $(foreach p,$(PARTITIONS),--lef $(E0)/$(p)/views/$(p).lef) --out $(E0)/spares.rst

e0: e0-spares e0-views-scheat_dde

# Sign-off of E0, the partitions before the top; the lanes' run is D0's
signoff-e0-dde_front: e0-dde_front e0-views-dde_front
signoff-e0-scheat_dde: signoff-d0-dde_lane signoff-e0-dde_front e0-scheat_dde
$(foreach l,$(E0_LEVELS),signoff-e0-$(l)): e0-src
	$(call signoff_run,$(patsubst signoff-e0-%,%,$@)_e0,-D build=$(BUILD),$(E0)/$(patsubst signoff-e0-%,%,$@)/signoff)

# Hand-off views of E0 with a plain SDC of each mode and corner; the lanes'
# are D0's
HANDOFF_E0 := $(HANDOFF)/e0
SDC_HANDOFF_E0_dde_front := constraints/dde_front_func_c0.sdc constraints/dde_front_shift.sdc constraints/dde_front_budgets.sdc constraints/partition.sdc
SDC_HANDOFF_E0_scheat_dde := constraints/scheat_dde_func_e0.sdc constraints/scheat_dde_shift.sdc constraints/scheat_dde.sdc
define e0_handoff_rules
$(E0)/$(1)/sdc.sum: $(E0)/$(1)/final.done $(E0)/$(1)/views/$(1).lef $$(E0_VIEWS_$(1)) FORCE
	$$(call checksum,$(E0)/$(1)/final/$(1).v $$(foreach c,$(CORNER_NAMES),$(E0)/$(1)/views/$(1)_$$(c).spef) $$(SDC_HANDOFF_E0_$(1)) $$(SDC_LIB) $$(E0_FILES_$(1)) $$(foreach p,$$(BLACKBOXES_$(1)),$$(foreach c,$(CORNER_NAMES),$(E0)/$$(p)/views/$$(p)_$$(c).lib)))

$(E0)/$(1)/sdc.done: $(E0)/$(1)/sdc.sum
	$$(call write_sdcs,$(1),$(E0)/$(1),$$(E0_MODE_$(1)) shift,e0_timer)
	sha256sum $(E0)/$(1)/sdc/*.sdc > $$@

e0-sdc-$(1): $(E0)/$(1)/sdc.done

handoff-e0-$(1): $(E0)/$(1)/final.done $(E0)/$(1)/views/$(1).lef $(E0)/$(1)/sdc.done
	rm -rf $(HANDOFF_E0)/$(1) && mkdir -p $(HANDOFF_E0)/$(1)
	cp $(E0)/$(1)/final/$(1).gds $(E0)/$(1)/final/$(1).v $(E0)/$(1)/views/$(1).lef $(HANDOFF_E0)/$(1)/
	$$(foreach c,$(CORNER_NAMES),cp $(E0)/$(1)/views/$(1)_$$(c).lib $(E0)/$(1)/views/$(1)_$$(c).spef $(HANDOFF_E0)/$(1)/ &&) true
	cp $(E0)/$(1)/sdc/*.sdc $(HANDOFF_E0)/$(1)/
	cd $(HANDOFF_E0)/$(1) && sha256sum * > SHA256SUMS
endef
$(foreach level,$(E0_LEVELS),$(eval $(call e0_handoff_rules,$(level))))

handoff-e0: $(foreach l,$(E0_LEVELS),handoff-e0-$(l))
	$(PYTHON) scripts/check_handoff_sdc.py --cpus $(CPUS) e0=$(HANDOFF_E0)
handoff: handoff-e0

# The project's own checks on E0
include flow/e0_checks.mk

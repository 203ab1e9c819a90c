# Scheat-DDE implementation: synthesis, floorplan and placement per level

.DEFAULT_GOAL := all
LEVELS := dde_lane dde_front scheat_dde
PARTITIONS := dde_lane dde_front
# levels taken to GDS by the generic stages
BACKEND_LEVELS := $(LEVELS)
BUILD := build
PYTHON ?= python3

include tools/tools.mk

RTL := $(sort $(wildcard rtl/*.sv))

# Flow scripts that each layout step reads
STEP_LIB := flow/lib/setup.tcl flow/lib/checks.tcl flow/lib/reports.tcl
FLOORPLAN_LIB := $(STEP_LIB) flow/lib/run_floorplan.tcl flow/lib/floorplan.tcl flow/lib/power.tcl flow/lib/scan.tcl
GLOBAL_PLACE_LIB := $(STEP_LIB) flow/lib/run_global_place.tcl flow/lib/scan.tcl flow/lib/dont_use.tcl
PLACE_LIB := $(STEP_LIB) flow/lib/run_place.tcl flow/lib/dont_use.tcl flow/lib/spares.tcl
CLOCK_LIB := $(STEP_LIB) flow/lib/run_clock.tcl flow/lib/clock.tcl flow/lib/dont_use.tcl
ROUTE_LIB := $(STEP_LIB) flow/lib/run_route.tcl flow/lib/dont_use.tcl
ECO_LIB := $(STEP_LIB) flow/lib/run_eco.tcl flow/lib/dont_use.tcl
FINAL_LIB := $(STEP_LIB) flow/lib/run_final.tcl flow/lib/clock.tcl scripts/stream_gds.py
VIEWS_LIB := $(STEP_LIB) flow/lib/run_views.tcl

SDC_dde_lane := constraints/dde_lane_func.sdc constraints/dde_lane_shift.sdc constraints/dde_lane_budgets.sdc constraints/partition.sdc
SDC_dde_front := constraints/dde_front_func.sdc constraints/dde_front_shift.sdc constraints/dde_front_budgets.sdc constraints/partition.sdc
SDC_scheat_dde := constraints/scheat_dde_func.sdc constraints/scheat_dde_shift.sdc constraints/scheat_dde.sdc

# The top is synthesized with the partitions as black boxes and placed
# with their placed views.
BLACKBOXES_scheat_dde := $(PARTITIONS)
VIEWS_scheat_dde := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).lef $(BUILD)/$(p)/views/$(p)_slow.lib $(BUILD)/$(p)/views/$(p)_fast.lib)

.PHONY: all place-all synth-all clean-build ci-flow lane-rates $(foreach l,$(LEVELS),synth-$(l) floorplan-$(l) global-place-$(l) place-$(l) clock-$(l) views-$(l) early-$(l)) $(foreach l,$(BACKEND_LEVELS),route-$(l) eco-$(l) final-$(l)) $(foreach l,$(LEVELS),global-route-$(l))
.DELETE_ON_ERROR:
FORCE:

all: place-all

# Content stamps
# A stage's STAGE.sum holds the checksums of what the stage reads and is
# rewritten only when they change, so a stage reruns on new content and
# never on a file's date alone.
define checksum
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi
endef

define level_rules
$(BUILD)/$(1)/synth.sum: FORCE
	$$(call checksum,$$(RTL) $$(SDC_$(1)) tools/synthesis.tcl)

$(BUILD)/$(1)/synth.done: $(BUILD)/$(1)/synth.sum
	$$(call synthesize,$(1),$(BUILD)/$(1)/synth,constraints/$(1)_func.sdc,rtl,rtl/dde_pkg.sv,$$(BLACKBOXES_$(1)))
	sha256sum $(BUILD)/$(1)/synth/netlist.v > $$@

$(BUILD)/$(1)/floorplan.sum: $(BUILD)/$(1)/synth.done $$(VIEWS_$(1)) FORCE
	$$(call checksum,$(BUILD)/$(1)/synth/netlist.v $$(SDC_$(1)) $$(FLOORPLAN_LIB) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $$(VIEWS_$(1)))

$(BUILD)/$(1)/floorplan.done: $(BUILD)/$(1)/floorplan.sum
	$$(call layout,$(1),flow/lib/run_floorplan.tcl,$(BUILD)/$(1)/floorplan.log)
	sha256sum $(BUILD)/$(1)/floorplan.odb > $$@

$(BUILD)/$(1)/global_place.sum: $(BUILD)/$(1)/floorplan.done FORCE
	$$(call checksum,$(BUILD)/$(1)/floorplan.odb $$(GLOBAL_PLACE_LIB) flow/$(1)/setup.tcl)

$(BUILD)/$(1)/global_place.done: $(BUILD)/$(1)/global_place.sum
	$$(call layout,$(1),flow/lib/run_global_place.tcl,$(BUILD)/$(1)/global_place.log)
	sha256sum $(BUILD)/$(1)/global_place.odb > $$@

$(BUILD)/$(1)/place.sum: $(BUILD)/$(1)/global_place.done FORCE
	$$(call checksum,$(BUILD)/$(1)/global_place.odb $$(PLACE_LIB) flow/$(1)/setup.tcl)

$(BUILD)/$(1)/place.done: $(BUILD)/$(1)/place.sum
	$$(call layout,$(1),flow/lib/run_place.tcl,$(BUILD)/$(1)/place.log)
	sha256sum $(BUILD)/$(1)/place.odb > $$@

$(BUILD)/$(1)/clock.sum: $(BUILD)/$(1)/place.done FORCE
	$$(call checksum,$(BUILD)/$(1)/place.odb $$(SDC_$(1)) $$(CLOCK_LIB) flow/$(1)/setup.tcl flow/$(1)/clock.tcl)

$(BUILD)/$(1)/clock.done: $(BUILD)/$(1)/clock.sum
	$$(call layout,$(1),flow/lib/run_clock.tcl,$(BUILD)/$(1)/clock.log)
	sha256sum $(BUILD)/$(1)/clock.odb > $$@

synth-$(1): $(BUILD)/$(1)/synth.done
floorplan-$(1): $(BUILD)/$(1)/floorplan.done
global-place-$(1): $(BUILD)/$(1)/global_place.done
place-$(1): $(BUILD)/$(1)/place.done
clock-$(1): $(BUILD)/$(1)/clock.done

# signoff's early check on the placed DEF
early-$(1): $(BUILD)/$(1)/place.done
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/place.def --out $(BUILD)/$(1)/early
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Back end: route, the timing ECO, then the final database, DEF, netlist
# and GDS
define backend_rules
$(BUILD)/$(1)/route.sum: $(BUILD)/$(1)/clock.done FORCE
	$$(call checksum,$(BUILD)/$(1)/clock.odb $$(SDC_$(1)) $$(ROUTE_LIB) flow/$(1)/setup.tcl)

$(BUILD)/$(1)/route.done: $(BUILD)/$(1)/route.sum
	$$(call layout,$(1),flow/lib/run_route.tcl,$(BUILD)/$(1)/route.log)
	sha256sum $(BUILD)/$(1)/route.odb > $$@

$(BUILD)/$(1)/eco.sum: $(BUILD)/$(1)/route.done FORCE
	$$(call checksum,$(BUILD)/$(1)/route.odb $$(SDC_$(1)) $$(ECO_LIB) flow/$(1)/setup.tcl flow/$(1)/eco.tcl)

$(BUILD)/$(1)/eco.done: $(BUILD)/$(1)/eco.sum
	$$(call layout,$(1),flow/lib/run_eco.tcl,$(BUILD)/$(1)/eco.log)
	sha256sum $(BUILD)/$(1)/eco.odb > $$@

$(BUILD)/$(1)/final.sum: $(BUILD)/$(1)/eco.done FORCE
	$$(call checksum,$(BUILD)/$(1)/eco.odb $$(SDC_$(1)) $$(FINAL_LIB) flow/$(1)/setup.tcl $$(foreach p,$$(BLACKBOXES_$(1)),$(BUILD)/$$(p)/final/$$(p).gds))

$(BUILD)/$(1)/final.done: $(BUILD)/$(1)/final.sum
	$$(call layout,$(1),flow/lib/run_final.tcl,$(BUILD)/$(1)/final.log)
	$$(PYTHON) scripts/stream_gds.py $(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).gds --top $(1) \
	  $$(foreach v,$$(filter %.lef,$$(VIEWS_$(1))),--lef $$(v)) $$(foreach p,$$(BLACKBOXES_$(1)),--layout $(BUILD)/$$(p)/final/$$(p).gds) \
	  > $(BUILD)/$(1)/final/stream.log 2>&1 || { tail -20 $(BUILD)/$(1)/final/stream.log; exit 1; }
	sha256sum $(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).gds > $$@

route-$(1): $(BUILD)/$(1)/route.done
eco-$(1): $(BUILD)/$(1)/eco.done
final-$(1): $(BUILD)/$(1)/final.done
endef
$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_rules,$(level))))

# Views
# Abstract LEF from the routed level, and one Liberty model and SPEF per
# corner, each written in a session with only that corner loaded. The
# partitions' views feed the top; the top's are hand-off views.
define view_rules
$(BUILD)/$(1)/views.sum: $(BUILD)/$(1)/final.done FORCE
	$$(call checksum,$(BUILD)/$(1)/final/$(1).odb $$(SDC_$(1)) $$(VIEWS_LIB) flow/$(1)/setup.tcl)

$(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1)_slow.lib $(BUILD)/$(1)/views/$(1)_fast.lib $(BUILD)/$(1)/views/$(1)_typical.lib &: $(BUILD)/$(1)/views.sum
	mkdir -p $(BUILD)/$(1)/views
	CORNER=slow $$(call layout,$(1),flow/lib/run_views.tcl,$(BUILD)/$(1)/views/slow.log)
	CORNER=fast $$(call layout,$(1),flow/lib/run_views.tcl,$(BUILD)/$(1)/views/fast.log)
	CORNER=typical $$(call layout,$(1),flow/lib/run_views.tcl,$(BUILD)/$(1)/views/typical.log)

views-$(1): $(BUILD)/$(1)/views/$(1).lef
endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# global route of a placed level, for congestion and overflow
define global_route_rules
$(BUILD)/$(1)/global_route.sum: $(BUILD)/$(1)/place.done FORCE
	$$(call checksum,$(BUILD)/$(1)/place.odb $$(STEP_LIB) flow/lib/run_global_route.tcl flow/$(1)/setup.tcl)

$(BUILD)/$(1)/global_route.done: $(BUILD)/$(1)/global_route.sum
	$$(call layout,$(1),flow/lib/run_global_route.tcl,$(BUILD)/$(1)/global_route.log)
	sha256sum $(BUILD)/$(1)/global_route.odb > $$@

global-route-$(1): $(BUILD)/$(1)/global_route.done
endef
$(foreach level,$(LEVELS),$(eval $(call global_route_rules,$(level))))

# Sign-off
# Each level's whole sign-off run on its final layout, the partitions
# before the top, whose levels check reads their verdicts.
SIGNOFF_JOBS ?= $(THREADS)
# --record renews runs/signoff.csv from the runs
SIGNOFF_FLAGS ?=
# With RELEASE_BARS=1 every run of make signoff applies the release bars
# (--release), so that make signoff is also the release run and each
# configuration runs once. A run that fails then stops nothing: its verdict
# goes to $(RELEASE)/verdicts.txt, every later configuration still runs, and
# make signoff fails at the end unless each verdict is SIGNOFF PASS.
RELEASE_BARS ?=
# $(call signoff_run,CONFIGURATION,VARIABLES,OUT)
signoff_run = signoff run signoff/$(1).toml $(2) --out $(3) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
  $(if $(RELEASE_BARS),--release > $(3).log 2>&1; code=$$?; \
    verdict=$$(grep -E '^SIGNOFF [A-Z]+ ' $(3).log | tail -n 1); \
    [ -n "$$verdict" ] || verdict="no verdict line (exit $$code)"; \
    mkdir -p $(RELEASE) && echo "$(1): $$verdict" | tee -a $(RELEASE)/verdicts.txt)
.PHONY: signoff $(foreach l,$(LEVELS),signoff-$(l))
signoff-dde_lane: $(BUILD)/dde_lane/final.done $(BUILD)/dde_lane/views/dde_lane.lef
signoff-dde_front: $(BUILD)/dde_front/final.done $(BUILD)/dde_front/views/dde_front.lef
signoff-scheat_dde: signoff-dde_lane signoff-dde_front $(BUILD)/scheat_dde/final.done
$(foreach l,$(LEVELS),signoff-$(l)):
	$(call signoff_run,$(patsubst signoff-%,%,$@),,$(BUILD)/$(patsubst signoff-%,%,$@)/signoff)

# The project's own checks: floorplan and scan targets, clock slew and the
# partition boundaries' skew, flat timing on the sign-off runs' netlists and
# parasitics, the four-state reset check on the RTL and on the final
# netlists, a shift through every scan
# chain of the final netlists, the top's static drop with the
# partitions' current spread along their pins, and each rail's drop
# through the hierarchy
.PHONY: checks
checks:
	$(PYTHON) scripts/check_floorplan.py dde_lane $(BUILD)/dde_lane/place.def
	$(PYTHON) scripts/check_floorplan.py dde_front $(BUILD)/dde_front/place.def
	$(PYTHON) scripts/check_floorplan.py scheat_dde $(BUILD)/scheat_dde/place.def \
	  --lef $(BUILD)/dde_lane/views/dde_lane.lef --lef $(BUILD)/dde_front/views/dde_front.lef
	CPUS=$(CPUS) $(PYTHON) scripts/clock_checks.py --threads $(THREADS) --build $(BUILD)
	CPUS=$(CPUS) $(PYTHON) scripts/flat_timing.py --cpus $(CPUS) --threads $(THREADS)
	bash tests/run_xcheck.sh
	taskset -c $(CPUS) $(PYTHON) scripts/xcheck_netlists.py
	taskset -c $(CPUS) $(PYTHON) scripts/scan_chains.py
	$(PYTHON) scripts/top_ir.py --signoff $(BUILD)/scheat_dde/signoff \
	  --def-file $(BUILD)/scheat_dde/final/scheat_dde.def --out $(BUILD)/checks/top_ir
	$(PYTHON) scripts/rail_drop.py --build $(BUILD)

# Every revision: A0's sign-off runs, B0's ECO and sign-off runs on them,
# C0's on B0's, D0's spares on C0 and D1's change on D0, then the project's
# own checks of each (the later revisions' rules are in flow/b0.mk to
# flow/d1.mk). REVISIONS names the revisions to sign off; the layouts of
# every revision are built all the same. A revision left out must give final
# layouts equal byte for byte to the last release's (layout-sums), whose
# sign-off runs then stand for it.
REVISIONS ?= a0 b0 c0 d0 d1 e0
ALL_REVISIONS := a0 b0 c0 d0 d1 e0
SIGNOFF_a0 := signoff-scheat_dde
SIGNOFF_b0 := signoff-b0-scheat_dde
SIGNOFF_c0 := signoff-c0-scheat_dde
SIGNOFF_d0 := signoff-d0-scheat_dde
SIGNOFF_d1 := signoff-d1-scheat_dde
SIGNOFF_e0 := signoff-e0-scheat_dde
CHECKS_a0 := checks
CHECKS_b0 := checks-b0
CHECKS_c0 := checks-c0
CHECKS_d0 := checks-d0
CHECKS_d1 := checks-d1
CHECKS_e0 := checks-e0
CONFIGS_a0 := dde_lane dde_front scheat_dde
CONFIGS_b0 := dde_lane_b0 dde_front_b0 scheat_dde_b0
CONFIGS_c0 := dde_lane_c0 dde_front_c0 scheat_dde_c0
CONFIGS_d0 := dde_lane_d0 dde_front_d0 scheat_dde_d0
CONFIGS_d1 := dde_lane_d0 dde_front_d0 scheat_dde_d1
CONFIGS_e0 := dde_lane_d0 dde_front_e0 scheat_dde_e0
SKIPPED_REVISIONS := $(filter-out $(REVISIONS),$(ALL_REVISIONS))
SIGNOFF_CHECKS := $(foreach r,$(REVISIONS),$(CHECKS_$(r)))
signoff: $(if $(RELEASE_BARS),release-start) $(foreach r,$(REVISIONS),$(SIGNOFF_$(r))) $(if $(SKIPPED_REVISIONS),layout-sums)
	$(if $(RELEASE_BARS),status=0; for checks in $(SIGNOFF_CHECKS); do $(MAKE) $$checks || status=1; done; \
	  [ "$$(wc -l < $(RELEASE)/verdicts.txt)" -eq $(words $(RELEASE_CONFIGS)) ] && \
	  ! grep -v ': SIGNOFF PASS ' $(RELEASE)/verdicts.txt && exit $$status,$(foreach c,$(SIGNOFF_CHECKS),$(MAKE) $(c) &&) true)

# Final layouts of every revision against the last release's list: a
# revision that the list holds must be equal byte for byte, and the others
# are listed as new
LAYOUT_SUMS_EARLIER := runs/layout_sums_1.4.txt
.PHONY: layout-sums
layout-sums: $(foreach l,$(LEVELS),$(foreach tree,$(BUILD) $(BUILD)/b0 $(BUILD)/c0 $(BUILD)/d0,$(tree)/$(l)/final.done)) $(BUILD)/d1/scheat_dde/final.done \
  $(foreach l,dde_front scheat_dde,$(BUILD)/e0/$(l)/final.done)
	mkdir -p $(RELEASE)
	$(PYTHON) scripts/layout_sums.py --build $(BUILD) --label "this build" --out $(RELEASE)/layout_sums.txt \
	  --compare $(LAYOUT_SUMS_EARLIER)

.PHONY: release-start
release-start:
	rm -rf $(RELEASE) && mkdir -p $(RELEASE)

# Release: every configuration of both revisions run whole once more with
# the release bars, on the layouts that make signoff built, each into a
# folder of its own so that make signoff's reports stay as they are. An
# open item fails at release. Every configuration is run, whatever the one
# before gave; the verdicts are written to $(RELEASE)/verdicts.txt, and the
# target fails unless each is SIGNOFF PASS.
RELEASE := $(BUILD)/release
# each configuration once, in order
unique = $(if $(1),$(firstword $(1)) $(call unique,$(filter-out $(firstword $(1)),$(1))))
RELEASE_CONFIGS := $(call unique,$(foreach r,$(REVISIONS),$(CONFIGS_$(r))))
.PHONY: release
release:
	rm -rf $(RELEASE) && mkdir -p $(RELEASE)
	status=0; \
	for name in $(RELEASE_CONFIGS); do \
	  case $$name in *_b0|*_c0|*_d0|*_d1|*_e0) vars="-D build=$(BUILD)";; *) vars="";; esac; \
	  signoff run signoff/$$name.toml $$vars --release --out $(RELEASE)/$$name -j $(SIGNOFF_JOBS) \
	    > $(RELEASE)/$$name.log 2>&1; code=$$?; \
	  verdict=$$(grep -E '^SIGNOFF [A-Z]+ ' $(RELEASE)/$$name.log | tail -n 1); \
	  [ -n "$$verdict" ] || verdict="no verdict line (exit $$code)"; \
	  echo "$$name: $$verdict" | tee -a $(RELEASE)/verdicts.txt; \
	  case $$verdict in "SIGNOFF PASS "*) [ $$code -eq 0 ] || status=1;; *) status=1;; esac; \
	done; \
	exit $$status

# The top's supply sources for sign-off, from its final supply mesh
.PHONY: bump-sources
bump-sources: $(BUILD)/scheat_dde/final.done
	$(PYTHON) scripts/bump_sources.py $(BUILD)/scheat_dde/final/scheat_dde.def signoff/scheat_dde.bumps.toml \
	  --align $(BUILD)/dde_lane/views/dde_lane.lef

# Hand-off views of every level: GDS, abstract LEF, Liberty, netlist and
# SPEF for each corner, and a plain SDC of each mode
HANDOFF := $(BUILD)/handoff
CORNER_NAMES := slow typical fast
SDC_LIB := flow/lib/run_sdc.tcl /opt/signoff/sdc.tcl
.PHONY: handoff $(foreach l,$(LEVELS),handoff-$(l) sdc-$(l))

# The flow's constraint files source the sign-off helper and choose their
# reference pins on the layout, so the hand-off gets each mode written out
# by the timer on the final database, one file a corner with that corner's
# SPEF, as LEVEL_MODE_CORNER.sdc.
# $(call timer,LEVEL,SCRIPT,LOG): a timer session
timer = LEVEL=$(1) BUILD=$(BUILD) $(PIN) sta -no_splash -no_init -threads $(THREADS) -exit $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
# $(call write_sdcs,LEVEL,FOLDER,MODE FILES,TIMER FUNCTION): the sessions
# of every mode and corner side by side, one thread each
write_sdcs = rm -rf $(2)/sdc && mkdir -p $(2)/sdc || exit 1; sessions=""; \
  $(foreach m,$(3),$(foreach c,$(CORNER_NAMES),{ CORNER=$(c) SDC_SOURCE=constraints/$(1)_$(m).sdc \
    SDC_TARGET=$(2)/sdc/$(1)_$(m)_$(c).sdc $(let THREADS,1,$(call $(4),$(1),flow/lib/run_sdc.tcl,$(2)/sdc/$(m)_$(c).log)); } & \
    sessions="$$sessions $$!"; )) \
  status=0; for session in $$sessions; do wait $$session || status=1; done; exit $$status

define sdc_rules
$(BUILD)/$(1)/sdc.sum: $(BUILD)/$(1)/final.done $(BUILD)/$(1)/views/$(1).lef $$(VIEWS_$(1)) FORCE
	$$(call checksum,$(BUILD)/$(1)/final/$(1).v $$(foreach c,$(CORNER_NAMES),$(BUILD)/$(1)/views/$(1)_$$(c).spef) $$(SDC_$(1)) $$(SDC_LIB) flow/$(1)/setup.tcl $$(foreach p,$$(BLACKBOXES_$(1)),$$(foreach c,$(CORNER_NAMES),$(BUILD)/$$(p)/views/$$(p)_$$(c).lib)))

$(BUILD)/$(1)/sdc.done: $(BUILD)/$(1)/sdc.sum
	$$(call write_sdcs,$(1),$(BUILD)/$(1),func shift,timer)
	sha256sum $(BUILD)/$(1)/sdc/*.sdc > $$@

sdc-$(1): $(BUILD)/$(1)/sdc.done
endef
$(foreach level,$(LEVELS),$(eval $(call sdc_rules,$(level))))

define handoff_rules
handoff-$(1): $(BUILD)/$(1)/final.done $(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/sdc.done
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	cp $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/final/$(1).v $(BUILD)/$(1)/views/$(1).lef $(HANDOFF)/$(1)/
	$$(foreach c,$(CORNER_NAMES),cp $(BUILD)/$(1)/views/$(1)_$$(c).lib $(BUILD)/$(1)/views/$(1)_$$(c).spef $(HANDOFF)/$(1)/ &&) true
	cp $(BUILD)/$(1)/sdc/*.sdc $(HANDOFF)/$(1)/
	cd $(HANDOFF)/$(1) && sha256sum * > SHA256SUMS
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# Each SDC read back at every corner in a fresh timer session on the
# hand-off views alone, against the flow's constraint files, every revision
# together (the later revisions' own copies are in flow/b0.mk to
# flow/e0.mk); and the Liberty views of every level and revision must be
# faster at FF than at TT, and at TT than at SS, arc by arc
handoff: $(foreach l,$(LEVELS),handoff-$(l))
	$(PYTHON) scripts/check_handoff_sdc.py --cpus $(CPUS) a0=$(HANDOFF) b0=$(HANDOFF_B0) c0=$(HANDOFF_C0) d0=$(HANDOFF_D0) d1=$(HANDOFF_D1) e0=$(HANDOFF_E0)
	$(PYTHON) scripts/check_views.py --build $(BUILD) --revisions A0,B0,C0,D0,D1,E0 > $(HANDOFF)/views_check.txt; status=$$?; cat $(HANDOFF)/views_check.txt; exit $$status

synth-all: $(foreach l,$(LEVELS),synth-$(l))
place-all: $(foreach l,$(LEVELS),place-$(l))

# Lane size at both unpack rates, from a copy of the package
$(BUILD)/dde_lane/rate%/dde_pkg.sv: rtl/dde_pkg.sv
	mkdir -p $(@D)
	sed -e 's/LANE_RATE = [0-9]*;/LANE_RATE = $*;/' $< > $@
	grep -q 'LANE_RATE = $*;' $@

$(BUILD)/dde_lane/rate%/synth/netlist.v: $(BUILD)/dde_lane/rate%/dde_pkg.sv $(RTL) $(SDC_dde_lane) tools/synthesis.tcl
	$(call synthesize,dde_lane,$(BUILD)/dde_lane/rate$*/synth,constraints/dde_lane_func.sdc,rtl,$<,)

.SECONDARY: $(BUILD)/dde_lane/rate1/dde_pkg.sv $(BUILD)/dde_lane/rate2/dde_pkg.sv

lane-rates: $(BUILD)/dde_lane/rate1/synth/netlist.v $(BUILD)/dde_lane/rate2/synth/netlist.v
	$(PYTHON) scripts/cell_report.py $(BUILD)/dde_lane/rate1/synth $(BUILD)/dde_lane/rate2/synth

# CI: the lane through placement (each step stops on an unmatched
# constraint, an unconstrained endpoint, an illegal macro or an open supply
# pin), its floorplan and scan targets, then the placed netlist against the RTL
ci-flow: $(BUILD)/dde_lane/place.done
	$(PYTHON) scripts/check_floorplan.py dde_lane $(BUILD)/dde_lane/place.def
	$(call equivalence,dde_lane,$(BUILD)/dde_lane/place.v,$(BUILD)/dde_lane/equivalence)

clean-build:
	rm -rf $(foreach l,$(LEVELS),$(BUILD)/$(l))

# the README's test command
.PHONY: test
test:
	bash tests/run_all.sh

# B0 timing ECO, its views and sign-off
include flow/b0.mk
include flow/c0.mk
include flow/d0.mk
include flow/d1.mk
include flow/e0.mk
include flow/rate2.mk

# D1: the register change in metal alone on D0's top

# Only the top changes. D1's tree holds the top, and links to D0's
# partitions, whose views and layouts the top reads as they are.
D1 := $(BUILD)/d1
D1_LIB = $(STEP_LIB) flow/lib/run_d1.tcl flow/lib/run_d1_db.tcl scripts/splice_def.py
D1_VIEWS_scheat_dde := $(foreach p,$(PARTITIONS),$(D1)/$(p)/views/$(p).lef $(D1)/$(p)/views/$(p)_slow.lib $(D1)/$(p)/views/$(p)_fast.lib)
d1_layout = START_BUILD=$(D0) $(let BUILD,$(D1),$(call layout,$(1),$(2),$(3)))
d1_timer = $(let BUILD,$(D1),$(call timer,$(1),$(2),$(3)))

.PHONY: d1 d1-src d1-synth d1-scheat_dde d1-views-scheat_dde signoff-d1-scheat_dde d1-sdc-scheat_dde handoff-d1-scheat_dde handoff-d1

# D1's sources: a copy of rtl/ and tb/ with the change's patches applied.
# A patch that needs an offset or fuzz is stale and stops the build.
D1_SRC := $(D1)/src
D1_PATCHES := eco/d1_rtl.patch eco/d1_tests.patch
D1_TB := $(sort $(shell find tb -type f))

$(D1_SRC)/patched.sum: FORCE
	$(call checksum,$(RTL) $(D1_TB) $(D1_PATCHES))

$(D1_SRC)/patched.done: $(D1_SRC)/patched.sum
	rm -rf $(D1_SRC)/rtl $(D1_SRC)/tb
	mkdir -p $(D1_SRC)
	cp -r rtl tb $(D1_SRC)/
	for patch in $(D1_PATCHES); do \
	  patch -p1 -d $(D1_SRC) --fuzz=0 --no-backup-if-mismatch --batch < $$patch > $(D1_SRC)/$$(basename $$patch .patch).log 2>&1 || \
	    { cat $(D1_SRC)/$$(basename $$patch .patch).log; echo "$$patch does not apply to rtl/ and tb/"; exit 1; }; \
	  ! grep -E "offset|fuzz" $(D1_SRC)/$$(basename $$patch .patch).log || { echo "$$patch is stale: it applies only with an offset"; exit 1; }; \
	done
	sha256sum $(D1_SRC)/rtl/*.sv $$(find $(D1_SRC)/tb -type f | sort) > $@

d1-src: $(D1_SRC)/patched.done

# The D1 RTL synthesized again, for the equivalence check of the change
$(D1)/scheat_dde/synth.sum: FORCE
	$(call checksum,$(RTL) $(D1_PATCHES) $(SDC_scheat_dde) tools/synthesis.tcl)

$(D1)/scheat_dde/synth.done: $(D1)/scheat_dde/synth.sum $(D1_SRC)/patched.done $(BUILD)/scheat_dde/synth.done
	$(call synthesize,scheat_dde,$(D1)/scheat_dde/synth,constraints/scheat_dde_func.sdc,$(D1_SRC)/rtl,$(D1_SRC)/rtl/dde_pkg.sv,$(BLACKBOXES_scheat_dde))
	! cmp -s $(D1)/scheat_dde/synth/netlist.v $(BUILD)/scheat_dde/synth/netlist.v || { echo "D1's netlist equals A0's: the patch did not reach synthesis"; exit 1; }
	sha256sum $(D1)/scheat_dde/synth/netlist.v > $@

d1-synth: $(D1)/scheat_dde/synth.done

# D0's partitions
$(foreach p,$(PARTITIONS),$(D1)/$(p)/views/$(p).lef $(D1)/$(p)/views/$(p)_slow.lib $(D1)/$(p)/views/$(p)_fast.lib) &: \
  $(foreach p,$(PARTITIONS),$(D0)/$(p)/views/$(p).lef)
	mkdir -p $(D1)
	$(foreach p,$(PARTITIONS),ln -sfn ../d0/$(p) $(D1)/$(p) &&) true

# The change: spares rewired and routed in a scratch session, the new
# wiring spliced into D0's DEF, and the database read back from it
$(D1)/scheat_dde/eco.sum: $(D0)/scheat_dde/final.done $(D1_VIEWS_scheat_dde) FORCE
	$(call checksum,$(D0)/scheat_dde/final/scheat_dde.def $(D0)/scheat_dde/final/scheat_dde.spef $(SDC_D0_scheat_dde) $(D1_LIB) flow/scheat_dde/setup.tcl $(D1_VIEWS_scheat_dde))

$(D1)/scheat_dde/eco.done: $(D1)/scheat_dde/eco.sum
	$(call d1_layout,scheat_dde,flow/lib/run_d1.tcl,$(D1)/scheat_dde/eco.log)
	$(PYTHON) scripts/splice_def.py $(D0)/scheat_dde/final/scheat_dde.def $(D1)/scheat_dde/eco_routed.def \
	  $(D1)/scheat_dde/eco_nets.txt $(D1)/scheat_dde/eco.def
	$(call d1_layout,scheat_dde,flow/lib/run_d1_db.tcl,$(D1)/scheat_dde/eco_db.log)
	sha256sum $(D1)/scheat_dde/eco.odb > $@

$(D1)/scheat_dde/final.sum: $(D1)/scheat_dde/eco.done FORCE
	$(call checksum,$(D1)/scheat_dde/eco.odb $(SDC_scheat_dde) $(FINAL_LIB) flow/scheat_dde/setup.tcl $(foreach p,$(PARTITIONS),$(D0)/$(p)/final/$(p).gds))

$(D1)/scheat_dde/final.done: $(D1)/scheat_dde/final.sum
	$(call d1_layout,scheat_dde,flow/lib/run_final.tcl,$(D1)/scheat_dde/final.log)
	$(PYTHON) scripts/stream_gds.py $(D1)/scheat_dde/final/scheat_dde.def $(D1)/scheat_dde/final/scheat_dde.gds --top scheat_dde \
	  $(foreach v,$(filter %.lef,$(D1_VIEWS_scheat_dde)),--lef $(v)) $(foreach p,$(PARTITIONS),--layout $(D0)/$(p)/final/$(p).gds) \
	  > $(D1)/scheat_dde/final/stream.log 2>&1 || { tail -20 $(D1)/scheat_dde/final/stream.log; exit 1; }
	sha256sum $(D1)/scheat_dde/final/scheat_dde.def $(D1)/scheat_dde/final/scheat_dde.gds > $@

d1-scheat_dde: $(D1)/scheat_dde/final.done

# The top's hand-off views, one corner a session
$(D1)/scheat_dde/views.sum: $(D1)/scheat_dde/final.done FORCE
	$(call checksum,$(D1)/scheat_dde/final/scheat_dde.odb $(SDC_scheat_dde) $(VIEWS_LIB) flow/scheat_dde/setup.tcl)

$(D1)/scheat_dde/views/scheat_dde.lef $(D1)/scheat_dde/views/scheat_dde_slow.lib $(D1)/scheat_dde/views/scheat_dde_fast.lib $(D1)/scheat_dde/views/scheat_dde_typical.lib &: $(D1)/scheat_dde/views.sum
	mkdir -p $(D1)/scheat_dde/views
	CORNER=slow $(call d1_layout,scheat_dde,flow/lib/run_views.tcl,$(D1)/scheat_dde/views/slow.log)
	CORNER=fast $(call d1_layout,scheat_dde,flow/lib/run_views.tcl,$(D1)/scheat_dde/views/fast.log)
	CORNER=typical $(call d1_layout,scheat_dde,flow/lib/run_views.tcl,$(D1)/scheat_dde/views/typical.log)

d1-views-scheat_dde: $(D1)/scheat_dde/views/scheat_dde.lef

d1: d1-synth d1-views-scheat_dde

# Sign-off of D1, on D0's partition runs
signoff-d1-scheat_dde: signoff-d0-dde_lane signoff-d0-dde_front d1-synth d1-scheat_dde
	$(call signoff_run,scheat_dde_d1,-D build=$(BUILD),$(D1)/scheat_dde/signoff)

# Hand-off views of D1's top beside the other revisions'
HANDOFF_D1 := $(HANDOFF)/d1
SDC_HANDOFF_D1_scheat_dde := constraints/scheat_dde_func_c0.sdc constraints/scheat_dde_shift.sdc constraints/scheat_dde.sdc
$(D1)/scheat_dde/sdc.sum: $(D1)/scheat_dde/final.done $(D1)/scheat_dde/views/scheat_dde.lef $(D1_VIEWS_scheat_dde) FORCE
	$(call checksum,$(D1)/scheat_dde/final/scheat_dde.v $(foreach c,$(CORNER_NAMES),$(D1)/scheat_dde/views/scheat_dde_$(c).spef) $(SDC_HANDOFF_D1_scheat_dde) $(SDC_LIB) flow/scheat_dde/setup.tcl $(foreach p,$(PARTITIONS),$(foreach c,$(CORNER_NAMES),$(D1)/$(p)/views/$(p)_$(c).lib)))

$(D1)/scheat_dde/sdc.done: $(D1)/scheat_dde/sdc.sum
	$(call write_sdcs,scheat_dde,$(D1)/scheat_dde,func_c0 shift,d1_timer)
	sha256sum $(D1)/scheat_dde/sdc/*.sdc > $@

d1-sdc-scheat_dde: $(D1)/scheat_dde/sdc.done

handoff-d1-scheat_dde: $(D1)/scheat_dde/final.done $(D1)/scheat_dde/views/scheat_dde.lef $(D1)/scheat_dde/sdc.done
	rm -rf $(HANDOFF_D1)/scheat_dde && mkdir -p $(HANDOFF_D1)/scheat_dde
	cp $(D1)/scheat_dde/final/scheat_dde.gds $(D1)/scheat_dde/final/scheat_dde.v $(D1)/scheat_dde/views/scheat_dde.lef $(HANDOFF_D1)/scheat_dde/
	$(foreach c,$(CORNER_NAMES),cp $(D1)/scheat_dde/views/scheat_dde_$(c).lib $(D1)/scheat_dde/views/scheat_dde_$(c).spef $(HANDOFF_D1)/scheat_dde/ &&) true
	cp $(D1)/scheat_dde/sdc/*.sdc $(HANDOFF_D1)/scheat_dde/
	cd $(HANDOFF_D1)/scheat_dde && sha256sum * > SHA256SUMS

handoff-d1: handoff-d1-scheat_dde
	$(PYTHON) scripts/check_handoff_sdc.py --cpus $(CPUS) d1=$(HANDOFF_D1)
handoff: handoff-d1-scheat_dde

# The project's own checks on D1
include flow/d1_checks.mk

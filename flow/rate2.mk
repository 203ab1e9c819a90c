# The rate-2 derivative: the same RTL at a lane rate of 2, on a new outline

# The lane keeps its module name and takes its level files from
# flow/dde_lane_rate2. Its constraints are A0's (0.9091 ns, the same
# partition budgets). It is laid out to GDS in the base tree, and the spare
# stage of D0 then puts its islands in, into the derivative's own tree.
R2 := $(BUILD)/rate2
R2B := $(R2)/base
R2_DEFINES := DDE_LANE_RATE=2
r2_layout = LEVEL_CONFIG=flow/$(1)_rate2 $(let BUILD,$(R2B),$(call layout,$(1),$(2),$(3)))
r2_spare_layout = LEVEL_CONFIG=flow/$(1)_rate2 START_BUILD=$(R2B) SPARE_SDC=constraints/$(1)_func.sdc $(let BUILD,$(R2),$(call layout,$(1),$(2),$(3)))
R2_LANE_FILES := flow/dde_lane_rate2/setup.tcl

# The derivative's RTL: rtl/ with E0's prescan change and without D1's
# register change, so it reads as A0 to D0 at its registers. The lane's
# files are rtl/'s as they are.
R2_SRC := $(R2)/src
R2_PATCHES := eco/e0_rtl.patch

$(R2_SRC)/patched.sum: FORCE
	$(call checksum,$(RTL) $(D1_TB) $(R2_PATCHES))

$(R2_SRC)/patched.done: $(R2_SRC)/patched.sum
	$(call patched_copy,$(R2_SRC),$(R2_PATCHES))

rate2-src: $(R2_SRC)/patched.done

.PHONY: rate2 rate2-src rate2-synth-scheat_dde rate2-place-scheat_dde rate2-global-route-scheat_dde ci-flow-rate2 rate2-base-dde_lane rate2-synth-dde_lane rate2-place-dde_lane rate2-dde_lane rate2-views-dde_lane rate2-views

$(R2B)/dde_lane/synth.sum: FORCE
	$(call checksum,$(RTL) $(SDC_dde_lane) tools/synthesis.tcl)

# The define reaches synthesis through the environment of this recipe alone.
$(R2B)/dde_lane/synth.done: export RTL_DEFINES = $(R2_DEFINES)
$(R2B)/dde_lane/synth.done: $(R2B)/dde_lane/synth.sum
	$(call synthesize,dde_lane,$(R2B)/dde_lane/synth,constraints/dde_lane_func.sdc,rtl,rtl/dde_pkg.sv,)
	! cmp -s $(R2B)/dde_lane/synth/netlist.v $(BUILD)/dde_lane/synth/netlist.v || { echo "the rate-2 lane's netlist equals the rate-1 lane's: the define did not reach synthesis"; exit 1; }
	sha256sum $(R2B)/dde_lane/synth/netlist.v > $@

$(R2B)/dde_lane/floorplan.sum: $(R2B)/dde_lane/synth.done FORCE
	$(call checksum,$(R2B)/dde_lane/synth/netlist.v $(SDC_dde_lane) $(FLOORPLAN_LIB) $(R2_LANE_FILES) flow/dde_lane_rate2/floorplan.tcl)

$(R2B)/dde_lane/floorplan.done: $(R2B)/dde_lane/floorplan.sum
	$(call r2_layout,dde_lane,flow/lib/run_floorplan.tcl,$(R2B)/dde_lane/floorplan.log)
	sha256sum $(R2B)/dde_lane/floorplan.odb > $@

$(R2B)/dde_lane/global_place.sum: $(R2B)/dde_lane/floorplan.done FORCE
	$(call checksum,$(R2B)/dde_lane/floorplan.odb $(GLOBAL_PLACE_LIB) $(R2_LANE_FILES))

$(R2B)/dde_lane/global_place.done: $(R2B)/dde_lane/global_place.sum
	$(call r2_layout,dde_lane,flow/lib/run_global_place.tcl,$(R2B)/dde_lane/global_place.log)
	sha256sum $(R2B)/dde_lane/global_place.odb > $@

$(R2B)/dde_lane/place.sum: $(R2B)/dde_lane/global_place.done FORCE
	$(call checksum,$(R2B)/dde_lane/global_place.odb $(PLACE_LIB) $(R2_LANE_FILES))

$(R2B)/dde_lane/place.done: $(R2B)/dde_lane/place.sum
	$(call r2_layout,dde_lane,flow/lib/run_place.tcl,$(R2B)/dde_lane/place.log)
	sha256sum $(R2B)/dde_lane/place.odb > $@

rate2-synth-dde_lane: $(R2B)/dde_lane/synth.done
rate2-place-dde_lane: $(R2B)/dde_lane/place.done

$(R2B)/dde_lane/clock.sum: $(R2B)/dde_lane/place.done FORCE
	$(call checksum,$(R2B)/dde_lane/place.odb $(SDC_dde_lane) $(CLOCK_LIB) $(R2_LANE_FILES) flow/dde_lane_rate2/clock.tcl)

$(R2B)/dde_lane/clock.done: $(R2B)/dde_lane/clock.sum
	$(call r2_layout,dde_lane,flow/lib/run_clock.tcl,$(R2B)/dde_lane/clock.log)
	sha256sum $(R2B)/dde_lane/clock.odb > $@

$(R2B)/dde_lane/route.sum: $(R2B)/dde_lane/clock.done FORCE
	$(call checksum,$(R2B)/dde_lane/clock.odb $(SDC_dde_lane) $(ROUTE_LIB) $(R2_LANE_FILES))

$(R2B)/dde_lane/route.done: $(R2B)/dde_lane/route.sum
	$(call r2_layout,dde_lane,flow/lib/run_route.tcl,$(R2B)/dde_lane/route.log)
	sha256sum $(R2B)/dde_lane/route.odb > $@

$(R2B)/dde_lane/eco.sum: $(R2B)/dde_lane/route.done FORCE
	$(call checksum,$(R2B)/dde_lane/route.odb $(SDC_dde_lane) $(ECO_LIB) $(R2_LANE_FILES) flow/dde_lane_rate2/eco.tcl)

$(R2B)/dde_lane/eco.done: $(R2B)/dde_lane/eco.sum
	$(call r2_layout,dde_lane,flow/lib/run_eco.tcl,$(R2B)/dde_lane/eco.log)
	sha256sum $(R2B)/dde_lane/eco.odb > $@

$(R2B)/dde_lane/final.sum: $(R2B)/dde_lane/eco.done FORCE
	$(call checksum,$(R2B)/dde_lane/eco.odb $(SDC_dde_lane) $(FINAL_LIB) $(R2_LANE_FILES))

$(R2B)/dde_lane/final.done: $(R2B)/dde_lane/final.sum
	$(call r2_layout,dde_lane,flow/lib/run_final.tcl,$(R2B)/dde_lane/final.log)
	$(PYTHON) scripts/stream_gds.py $(R2B)/dde_lane/final/dde_lane.def $(R2B)/dde_lane/final/dde_lane.gds --top dde_lane \
	  > $(R2B)/dde_lane/final/stream.log 2>&1 || { tail -20 $(R2B)/dde_lane/final/stream.log; exit 1; }
	sha256sum $(R2B)/dde_lane/final/dde_lane.def $(R2B)/dde_lane/final/dde_lane.gds > $@

# Spare islands on the base layout, then the final database again
$(R2)/dde_lane/eco.sum: $(R2B)/dde_lane/final.done FORCE
	$(call checksum,$(R2B)/dde_lane/final/dde_lane.odb $(R2B)/dde_lane/final/dde_lane.spef $(SDC_dde_lane) $(D0_LIB) $(R2_LANE_FILES) flow/dde_lane_rate2/spares.tcl)

$(R2)/dde_lane/eco.done: $(R2)/dde_lane/eco.sum
	$(call r2_spare_layout,dde_lane,flow/lib/run_d0.tcl,$(R2)/dde_lane/eco.log)
	sha256sum $(R2)/dde_lane/eco.odb > $@

$(R2)/dde_lane/final.sum: $(R2)/dde_lane/eco.done FORCE
	$(call checksum,$(R2)/dde_lane/eco.odb $(SDC_dde_lane) $(FINAL_LIB) $(R2_LANE_FILES))

$(R2)/dde_lane/final.done: $(R2)/dde_lane/final.sum
	$(call r2_spare_layout,dde_lane,flow/lib/run_final.tcl,$(R2)/dde_lane/final.log)
	$(PYTHON) scripts/stream_gds.py $(R2)/dde_lane/final/dde_lane.def $(R2)/dde_lane/final/dde_lane.gds --top dde_lane \
	  > $(R2)/dde_lane/final/stream.log 2>&1 || { tail -20 $(R2)/dde_lane/final/stream.log; exit 1; }
	sha256sum $(R2)/dde_lane/final/dde_lane.def $(R2)/dde_lane/final/dde_lane.gds > $@

# Views for the top, one corner a session
$(R2)/dde_lane/views.sum: $(R2)/dde_lane/final.done FORCE
	$(call checksum,$(R2)/dde_lane/final/dde_lane.odb $(SDC_dde_lane) $(VIEWS_LIB) $(R2_LANE_FILES))

$(R2)/dde_lane/views/dde_lane.lef $(R2)/dde_lane/views/dde_lane_slow.lib $(R2)/dde_lane/views/dde_lane_fast.lib $(R2)/dde_lane/views/dde_lane_typical.lib &: $(R2)/dde_lane/views.sum
	mkdir -p $(R2)/dde_lane/views
	CORNER=slow $(call r2_spare_layout,dde_lane,flow/lib/run_views.tcl,$(R2)/dde_lane/views/slow.log)
	CORNER=fast $(call r2_spare_layout,dde_lane,flow/lib/run_views.tcl,$(R2)/dde_lane/views/fast.log)
	CORNER=typical $(call r2_spare_layout,dde_lane,flow/lib/run_views.tcl,$(R2)/dde_lane/views/typical.log)

rate2-dde_lane: $(R2)/dde_lane/final.done
rate2-base-dde_lane: $(R2B)/dde_lane/final.done
rate2-views-dde_lane: $(R2)/dde_lane/views/dde_lane.lef
rate2-views: rate2-views-dde_lane
rate2: rate2-views

# CI: the rate-2 lane through placement, its floorplan and scan targets,
# then the placed netlist against the RTL at a rate of 2
ci-flow-rate2: export RTL_DEFINES = $(R2_DEFINES)
ci-flow-rate2: $(R2B)/dde_lane/place.done
	$(PYTHON) scripts/check_floorplan.py dde_lane $(R2B)/dde_lane/place.def
	$(call equivalence,dde_lane,$(R2B)/dde_lane/place.v,$(R2B)/dde_lane/equivalence)

# The top at rate 2: its merge grants every 4 cycles. It is laid out in the
# derivative's tree, with the rate-2 lane and E0's front end beside it.
r2_top_layout = LEVEL_CONFIG=flow/$(1)_rate2 $(let BUILD,$(R2),$(call layout,$(1),$(2),$(3)))
R2_TOP_FILES := flow/scheat_dde_rate2/setup.tcl
SDC_R2_scheat_dde := constraints/scheat_dde_func_rate2.sdc constraints/scheat_dde.sdc
R2_VIEWS_scheat_dde := $(R2)/dde_lane/views/dde_lane.lef $(R2)/dde_lane/views/dde_lane_slow.lib $(R2)/dde_lane/views/dde_lane_fast.lib \
  $(R2)/dde_front/views/dde_front.lef $(R2)/dde_front/views/dde_front_slow.lib $(R2)/dde_front/views/dde_front_fast.lib

$(R2)/dde_front/views/dde_front.lef $(R2)/dde_front/views/dde_front_slow.lib $(R2)/dde_front/views/dde_front_fast.lib &: $(E0)/dde_front/views/dde_front.lef
	mkdir -p $(R2)
	ln -sfn ../e0/dde_front $(R2)/dde_front

$(R2)/scheat_dde/synth.sum: FORCE
	$(call checksum,$(RTL) $(R2_PATCHES) $(SDC_R2_scheat_dde) tools/synthesis.tcl)

$(R2)/scheat_dde/synth.done: export RTL_DEFINES = $(R2_DEFINES)
$(R2)/scheat_dde/synth.done: $(R2)/scheat_dde/synth.sum $(R2_SRC)/patched.done
	$(call synthesize,scheat_dde,$(R2)/scheat_dde/synth,constraints/scheat_dde_func_rate2.sdc,$(R2_SRC)/rtl,$(R2_SRC)/rtl/dde_pkg.sv,$(BLACKBOXES_scheat_dde))
	! cmp -s $(R2)/scheat_dde/synth/netlist.v $(BUILD)/scheat_dde/synth/netlist.v || { echo "the rate-2 top's netlist equals the rate-1 top's: the define did not reach synthesis"; exit 1; }
	sha256sum $(R2)/scheat_dde/synth/netlist.v > $@

$(R2)/scheat_dde/floorplan.sum: $(R2)/scheat_dde/synth.done $(R2_VIEWS_scheat_dde) FORCE
	$(call checksum,$(R2)/scheat_dde/synth/netlist.v $(SDC_R2_scheat_dde) $(FLOORPLAN_LIB) $(R2_TOP_FILES) flow/scheat_dde_rate2/floorplan.tcl $(R2_VIEWS_scheat_dde))

$(R2)/scheat_dde/floorplan.done: $(R2)/scheat_dde/floorplan.sum
	$(call r2_top_layout,scheat_dde,flow/lib/run_floorplan.tcl,$(R2)/scheat_dde/floorplan.log)
	sha256sum $(R2)/scheat_dde/floorplan.odb > $@

$(R2)/scheat_dde/global_place.sum: $(R2)/scheat_dde/floorplan.done FORCE
	$(call checksum,$(R2)/scheat_dde/floorplan.odb $(GLOBAL_PLACE_LIB) $(R2_TOP_FILES))

$(R2)/scheat_dde/global_place.done: $(R2)/scheat_dde/global_place.sum
	$(call r2_top_layout,scheat_dde,flow/lib/run_global_place.tcl,$(R2)/scheat_dde/global_place.log)
	sha256sum $(R2)/scheat_dde/global_place.odb > $@

$(R2)/scheat_dde/place.sum: $(R2)/scheat_dde/global_place.done FORCE
	$(call checksum,$(R2)/scheat_dde/global_place.odb $(PLACE_LIB) $(R2_TOP_FILES))

$(R2)/scheat_dde/place.done: $(R2)/scheat_dde/place.sum
	$(call r2_top_layout,scheat_dde,flow/lib/run_place.tcl,$(R2)/scheat_dde/place.log)
	sha256sum $(R2)/scheat_dde/place.odb > $@

rate2-synth-scheat_dde: $(R2)/scheat_dde/synth.done
rate2-place-scheat_dde: $(R2)/scheat_dde/place.done

# the top's global route, for congestion and overflow
$(R2)/scheat_dde/global_route.sum: $(R2)/scheat_dde/place.done FORCE
	$(call checksum,$(R2)/scheat_dde/place.odb $(STEP_LIB) flow/lib/run_global_route.tcl $(R2_TOP_FILES))

$(R2)/scheat_dde/global_route.done: $(R2)/scheat_dde/global_route.sum
	$(call r2_top_layout,scheat_dde,flow/lib/run_global_route.tcl,$(R2)/scheat_dde/global_route.log)
	sha256sum $(R2)/scheat_dde/global_route.odb > $@

rate2-global-route-scheat_dde: $(R2)/scheat_dde/global_route.done

# The project's own checks on the D0 layouts

# The checks of checks-c0 on D0's final DEFs and netlists, with the D0
# configurations, writing under $(D0)/checks. Clock checks, flat timing and
# both drop checks read D0's sign-off runs, so they fail until those exist.
# Every check runs whatever the one before gave, and the target fails if
# any failed.
.PHONY: checks-d0
checks-d0:
	status=0; \
	$(PIN) $(PYTHON) scripts/check_floorplan.py dde_lane $(D0)/dde_lane/final/dde_lane.def || status=1; \
	$(PIN) $(PYTHON) scripts/check_floorplan.py dde_front $(D0)/dde_front/final/dde_front.def || status=1; \
	$(PIN) $(PYTHON) scripts/check_floorplan.py scheat_dde $(D0)/scheat_dde/final/scheat_dde.def \
	  --lef $(D0)/dde_lane/views/dde_lane.lef --lef $(D0)/dde_front/views/dde_front.lef || status=1; \
	CPUS=$(CPUS) $(PYTHON) scripts/clock_checks.py --revision d0 --threads $(THREADS) --build $(BUILD) \
	  --out $(D0)/checks/clock || status=1; \
	BUILD=$(BUILD) CPUS=$(CPUS) $(PYTHON) scripts/flat_timing.py --revision d0 --cpus $(CPUS) --threads $(THREADS) \
	  --out $(D0)/checks/flat || status=1; \
	$(PIN) $(PYTHON) scripts/xcheck_netlists.py --jobs $(THREADS) --build $(D0)/checks/xcheck \
	  $(foreach l,$(LEVELS),--netlist $(l)=$(D0)/$(l)/final/$(l).v) || status=1; \
	$(PIN) $(PYTHON) scripts/scan_chains.py --jobs $(THREADS) --build $(D0)/checks/scan \
	  $(foreach l,$(LEVELS),--netlist $(l)=$(D0)/$(l)/final/$(l).v) || status=1; \
	$(PIN) $(PYTHON) scripts/top_ir.py --revision d0 --build $(BUILD) --out $(D0)/checks/top_ir || status=1; \
	$(PIN) $(PYTHON) scripts/rail_drop.py --build $(D0) || status=1; \
	exit $$status

# The project's own checks on the C0 layouts

# The checks of checks-b0, with the C0 configurations and on the final
# DEFs, writing under $(C0)/checks. Flat timing fails here on a port under
# the zero hold budget, which A0 and B0 only note. Flat timing and both
# drop checks read C0's sign-off runs, so they fail until those exist.
.PHONY: checks-c0
checks-c0:
	$(PIN) $(PYTHON) scripts/check_floorplan.py dde_lane $(C0)/dde_lane/final/dde_lane.def
	$(PIN) $(PYTHON) scripts/check_floorplan.py dde_front $(C0)/dde_front/final/dde_front.def
	$(PIN) $(PYTHON) scripts/check_floorplan.py scheat_dde $(C0)/scheat_dde/final/scheat_dde.def \
	  --lef $(C0)/dde_lane/views/dde_lane.lef --lef $(C0)/dde_front/views/dde_front.lef
	CPUS=$(CPUS) $(PYTHON) scripts/clock_checks.py --revision c0 --threads $(THREADS) --build $(BUILD) \
	  --out $(C0)/checks/clock
	BUILD=$(BUILD) CPUS=$(CPUS) $(PYTHON) scripts/flat_timing.py --revision c0 --cpus $(CPUS) --threads $(THREADS) \
	  --out $(C0)/checks/flat
	$(PIN) $(PYTHON) scripts/xcheck_netlists.py --build $(C0)/checks/xcheck \
	  $(foreach l,$(LEVELS),--netlist $(l)=$(C0)/$(l)/final/$(l).v)
	$(PIN) $(PYTHON) scripts/scan_chains.py --build $(C0)/checks/scan \
	  $(foreach l,$(LEVELS),--netlist $(l)=$(C0)/$(l)/final/$(l).v)
	$(PIN) $(PYTHON) scripts/top_ir.py --revision c0 --build $(BUILD) --out $(C0)/checks/top_ir
	$(PIN) $(PYTHON) scripts/rail_drop.py --build $(C0)

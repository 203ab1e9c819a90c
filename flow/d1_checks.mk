# The project's own checks on the D1 top

# D1 changes the top alone, so these are the checks of checks-d0 on D1's
# top with D0's partitions, writing under $(D1)/checks. The partitions'
# own floorplan and clock checks are D0's and are not run again. Flat
# timing, the four-state reset and the scan shift take the partitions'
# netlists and sign-off runs from D0, and the four-state bench is D1's
# patched copy.
# Every check runs whatever the one before gave, and the target fails if
# any failed.
.PHONY: checks-d1
checks-d1: $(D1_SRC)/patched.done
	status=0; \
	$(PIN) $(PYTHON) scripts/check_floorplan.py scheat_dde $(D1)/scheat_dde/final/scheat_dde.def \
	  --lef $(D0)/dde_lane/views/dde_lane.lef --lef $(D0)/dde_front/views/dde_front.lef || status=1; \
	CPUS=$(CPUS) $(PYTHON) scripts/clock_checks.py --revision d1 --levels scheat_dde --threads $(THREADS) \
	  --build $(BUILD) --out $(D1)/checks/clock || status=1; \
	BUILD=$(BUILD) CPUS=$(CPUS) $(PYTHON) scripts/flat_timing.py --revision d1 --cpus $(CPUS) --threads $(THREADS) \
	  --out $(D1)/checks/flat || status=1; \
	$(PIN) $(PYTHON) scripts/xcheck_netlists.py --jobs $(THREADS) --bench $(D1_SRC)/tb/xcheck/xcheck_tb.sv --build $(D1)/checks/xcheck \
	  $(foreach p,$(PARTITIONS),--netlist $(p)=$(D0)/$(p)/final/$(p).v) \
	  --netlist scheat_dde=$(D1)/scheat_dde/final/scheat_dde.v || status=1; \
	$(PIN) $(PYTHON) scripts/scan_chains.py --jobs $(THREADS) --build $(D1)/checks/scan \
	  $(foreach p,$(PARTITIONS),--netlist $(p)=$(D0)/$(p)/final/$(p).v) \
	  --netlist scheat_dde=$(D1)/scheat_dde/final/scheat_dde.v || status=1; \
	$(PIN) $(PYTHON) scripts/top_ir.py --revision d1 --build $(BUILD) --out $(D1)/checks/top_ir || status=1; \
	$(PIN) $(PYTHON) scripts/rail_drop.py --build $(D1) \
	  $(foreach p,$(PARTITIONS),--report $(p)=$(D0)/$(p)/signoff/report.json) || status=1; \
	exit $$status

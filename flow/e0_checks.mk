# The project's own checks on E0

# The checks of checks-d0 on E0's front end and top, with D0's lanes, writing
# under $(E0)/checks. The lanes' own floorplan and clock checks are D0's and
# are not run again. Flat timing, the four-state reset and the scan shift
# take the lanes' netlists and sign-off runs from D0, and the four-state
# bench is E0's patched copy. Flat timing also times the reset pins' paths
# through the synchronizers' clear to the handshake ports.
# Every check runs whatever the one before gave, and the target fails if
# any failed.
.PHONY: checks-e0
checks-e0: $(E0_SRC)/patched.done
	status=0; \
	$(PIN) $(PYTHON) scripts/check_floorplan.py dde_front $(E0)/dde_front/final/dde_front.def || status=1; \
	$(PIN) $(PYTHON) scripts/check_floorplan.py scheat_dde $(E0)/scheat_dde/final/scheat_dde.def \
	  --lef $(D0)/dde_lane/views/dde_lane.lef --lef $(E0)/dde_front/views/dde_front.lef || status=1; \
	CPUS=$(CPUS) $(PYTHON) scripts/clock_checks.py --revision e0 --levels dde_front scheat_dde --threads $(THREADS) \
	  --build $(BUILD) --out $(E0)/checks/clock || status=1; \
	BUILD=$(BUILD) CPUS=$(CPUS) $(PYTHON) scripts/flat_timing.py --revision e0 --cpus $(CPUS) --threads $(THREADS) \
	  --out $(E0)/checks/flat || status=1; \
	$(PIN) $(PYTHON) scripts/xcheck_netlists.py --jobs $(THREADS) --bench $(E0_SRC)/tb/xcheck/xcheck_tb.sv --build $(E0)/checks/xcheck \
	  --netlist dde_lane=$(D0)/dde_lane/final/dde_lane.v \
	  $(foreach l,dde_front scheat_dde,--netlist $(l)=$(E0)/$(l)/final/$(l).v) || status=1; \
	$(PIN) $(PYTHON) scripts/scan_chains.py --jobs $(THREADS) --build $(E0)/checks/scan \
	  --netlist dde_lane=$(D0)/dde_lane/final/dde_lane.v \
	  $(foreach l,dde_front scheat_dde,--netlist $(l)=$(E0)/$(l)/final/$(l).v) || status=1; \
	$(PIN) $(PYTHON) scripts/top_ir.py --revision e0 --build $(BUILD) --out $(E0)/checks/top_ir || status=1; \
	$(PIN) $(PYTHON) scripts/rail_drop.py --build $(E0) \
	  --report dde_lane=$(D0)/dde_lane/signoff/report.json || status=1; \
	exit $$status

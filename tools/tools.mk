# Tool commands of the flow, included by the Makefile

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck

# Runs share the machine: every job of ours is pinned to CPUS and uses THREADS.
THREADS ?= 8
CPUS ?= 0-7
PIN := taskset -c $(CPUS)

# $(call synthesize,TOP,OUT,SDC,RTL,PACKAGE,BLACKBOXES)
synthesize = mkdir -p $(2) && FLOW_THREADS=$(THREADS) $(PIN) $(SYNTH_TOOL) tools/synthesis.tcl $(1) $(2) $(3) $(4) $(5) $(6) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }

# $(call layout,LEVEL,SCRIPT,LOG): one layout step in a fresh session
layout = LEVEL=$(1) BUILD=$(BUILD) $(PIN) $(LAYOUT_TOOL) -no_splash -threads $(THREADS) -exit $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }

# $(call equivalence,LEVEL,NETLIST,OUT): the placed netlist against the RTL,
# with scan held off and the scan outputs left out on both sides
equivalence = tools/equivalence.sh $(1) $(2) $(3) $(THREADS) "$(PIN)"

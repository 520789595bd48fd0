# Command lines of the team's tools; the flow's make rules call only these
#
# synthesis      gatesyn
# layout         laypnr (OpenROAD Tcl)
# simulation     poppy
# equivalence    eqcheck

TOOL_THREADS := 8

# synthesis by tools/synth.tcl, which reads the SYNTH_* variables below and
# those that the flow exports (top, file list, constraints, output folders)
SYNTH_CMD = SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_EXTRA_DERATE=$(SYNTH_EXTRA_DERATE) \
	gatesyn tools/synth.tcl
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*
SYNTH_LEAK_PRICE := 0.04
SYNTH_EXTRA_DERATE := 0.05
SYNTH_REF = gatesyn ref

# layout: $(PNR) SCRIPT runs one OpenROAD Tcl script and exits
PNR = laypnr -threads $(TOOL_THREADS) -no_init -no_splash -exit

# simulation and equivalence
SIM = poppy sim
SIM_VERILATE = poppy verilate
EQUIV = eqcheck

TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

.PHONY: tool-versions
tool-versions:
	@$(TOOL_VERSIONS)

# checks against the RTL
-include tools/equivalence.mk
-include tools/reset_sim.mk
-include tools/counter_sim.mk
-include tools/eco2_sim.mk

# checks on the routed netlist
-include tools/scan_sim.mk
-include tools/eco2_equivalence.mk

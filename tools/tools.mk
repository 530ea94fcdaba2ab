SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

THREADS ?= 4
export THREADS

# $(call synthesize,OUT): reads SYNTH_TOP, SYNTH_FILES, SYNTH_INCLUDES, SYNTH_PARAMETERS and SYNTH_SDC
synthesize = $(SYNTH_TOOL) --run-record $(1)/synth.run.json tools/synth.tcl > $(1)/synth.log 2>&1

# $(call layout,LOG,SCRIPT): one step of the layout, on OpenROAD's Tcl
layout = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(2) > $(1) 2>&1

# $(call constraint_warnings,LOG): fails on a constraint that matched nothing or did nothing
constraint_warnings = ! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(1)


# $(call prove,FOLDER,TOP,NETLIST,STAGES,CLOCKS,RTL): the netlist against the RTL, scan held off
prove = tools/prove.sh $(1) $(2) $(3) $(4) "$(5)" $(6)

# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# SYNTHESIS
# $(call synth_run,LEVEL,OUT_DIR,TECH_DIR,SDC,RTL_FILES)
SYNTH_THREADS := 8
SYNTH_SCRIPTS := tools/synth.tcl
synth_run = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) $(SYNTH_THREADS) $(5)
# the log lines that give the clock estimate and the cell summary
SYNTH_LOG_SUMMARY := grep -h "FLOW-040\|FLOW-046"

# PLACE AND ROUTE
# $(PNR_RUN) SCRIPT runs a layout script to its end.
PNR_RUN := PNR_HOOKS=tools/layout_hooks.tcl $(PNR) -exit

# SIMULATION
SIM_RUN := $(SIM) sim
# $(call sim_bench,TOP,FILES_AND_PLUSARGS) compiles and runs a bench in four states
sim_bench = $(SIM) sim --threads 2 --build-threads 2 --timescale 1ns/1ps --top $(1) $(2)
# $(call sim_netlist,TOP,DEFINES,INCLUDE_DIRS) starts a netlist simulation; the files follow it
sim_netlist = $(SIM) sim --top $(1) $(addprefix -D,$(2)) $(addprefix -I,$(3))

# EQUIVALENCE
# $(call equiv_run,LEVEL,NETLIST,STAGES_DIR,WORK_DIR,TECH_DIR,RTL_FILES)
EQUIV_THREADS := 8
EQUIV_BUDGET_S := 1200
EQUIV_SCRIPTS := tools/eqcheck/prove.tcl tools/eqcheck/job.yaml
equiv_run = tclsh tools/eqcheck/prove.tcl $(1) $(2) $(3) $(4) $(5) $(EQUIV_THREADS) $(EQUIV_BUDGET_S) $(6)

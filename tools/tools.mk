# Tool commands. The rest of the build names only these variables.

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# Synthesis reads its settings from the environment (tools/synth.tcl).
SYNTH_RUN = TMPDIR=/tmp $(SYNTH) tools/synth.tcl

# The router and placer take OpenROAD's Tcl; a stage script ends the run itself on an error.
PNR_RUN = $(PNR) -exit
# Procedures for the options of the layout tool that OpenROAD lacks.
export PNR_HOOKS := tools/pnr_hooks.tcl

# Messages in the logs that mean a constraint matched nothing.
LOG_CHECK = tclsh tools/check_logs.tcl

# Equivalence of the layout netlist with the RTL: work folder, netlist, synthesis stages, RTL files.
EQUIV_RUN = tools/equiv.sh
.PHONY: ci-eqcheck
ci-eqcheck: equivalence

# Team tools

THREADS ?= 4

# Synthesis script, run with the level's settings in the environment
SYNTH_RUN = gatesyn tools/synth.tcl

# Place and route, running a Tcl script of OpenROAD commands
PNR_RUN = laypnr -exit

# Equivalence of a layout netlist against the RTL: TOP NETLIST WORKDIR
EQUIV_RUN = tools/equiv.sh

# Pictures come from OpenROAD itself, which reads DEF
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# Simulation: compiles and runs a file list at once, in four states
SIM_RUN = poppy sim

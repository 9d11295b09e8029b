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

# Simulation of a file list in four states, design assertions off unless the
# sixth argument is set: $(call simulate,FILE_LIST,TOP,SEED,INCLUDE_DIRS,DEFINES,ASSERTIONS)
simulate = $(SIM_RUN) -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps --threads $(THREADS) \
  $(addprefix +incdir+,$(4)) $(addprefix +define+,$(5)) $(if $(6),,--no-assert)

# Settings and checks of the layout stages that only this place-and-route tool takes
export PNR_HOOKS = tools/pnr_hooks.tcl

# Constraint check of one mode on a saved stage

source flow/lib/common.tcl
read_libraries
read_db $::env(BUILD_DIR)/$::env(STAGE).odb
read_constraints $::env(MODE_SDC)
check_constraints $::env(STAGE).[file rootname [file tail $::env(MODE_SDC)]]

# ack_slice detailed placement

source flow/lib/common.tcl
source flow/ack_slice/setup.tcl
set_thread_count $::env(THREADS)
load_stage 3_1_gplace

# Legalize and improve
detailed_placement
source flow/lib/spares.tcl
hold_spare_groups
improve_placement
optimize_mirroring
check_placement -verbose
report_spare_groups $::env(BUILD_DIR)/reports/3_place.spares.rpt 5.0

# Report and save
estimate_parasitics -placement
check_supplies
check_scan 3_place
report_stage 3_place
report_macro_readers 3_place
save_stage 3_place

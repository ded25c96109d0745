# M6 use over the banks after global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source scripts/report_m6_use.tcl

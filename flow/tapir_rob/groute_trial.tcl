# Trial global route of the placed top

# Read the legalized database with sign-off's functional constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_5_place_dp.odb
read_sdc constraints/tapir_rob_func.sdc
source $::env(LAYER_PARASITICS_FILE)

# Route with the flow's own layer settings. A trial needs the picture
# rather than a clean route, so the router stops after ten rounds of
# congestion repair and keeps what overflow is left.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_0_groute_trial_congestion.rpt
write_db $::env(RESULTS_DIR)/5_0_groute_trial.odb

# Timing with global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1

# M6 over each bank
source scripts/report_m6_use.tcl

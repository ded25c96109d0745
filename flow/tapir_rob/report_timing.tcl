# Top timing at global placement, slow corner

# Read the placed database with sign-off's functional constraints rather
# than the flow's, which leave the scan enable free.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "3_4_place_resized"}]
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc constraints/tapir_rob_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
puts "timing: $stage, placement parasitics, functional mode, corner slow"

# Summary
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators -max_count 10

# Name the side of a path end: a bank pin, a port or a register in the top
proc tapir_side {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_bank\d)/} $name -> bank]} {
    return bank
  }
  if {[get_property $pin is_port]} {
    set port [regsub {\[\d+\]$} $name ""]
    return "port [regsub {_.*} $port _]"
  }
  return register
}

# Group the failing endpoints by where their worst path starts and ends
set groups [dict create]
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0]
foreach path $paths {
  set from [tapir_side [get_property $path startpoint]]
  set to [tapir_side [get_property $path endpoint]]
  set slack [get_property $path slack]
  set key "$from -> $to"
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack 0.0 [get_full_name [get_property $path endpoint]]]
  }
  lassign [dict get $groups $key] count worst total endpoint
  if {$slack < $worst} {
    set worst $slack
    set endpoint [get_full_name [get_property $path endpoint]]
  }
  dict set groups $key [list [expr {$count + 1}] $worst [expr {$total + $slack}] $endpoint]
}
puts "timing: failing endpoints by start and end ([llength $paths] in all)"
puts [format "  %-34s %8s %10s %12s  %s" "start -> end" endpoints "worst ps" "total ps" "worst endpoint"]
foreach key [lsort [dict keys $groups]] {
  lassign [dict get $groups $key] count worst total endpoint
  puts [format "  %-34s %8d %10.1f %12.1f  %s" $key $count $worst $total $endpoint]
}

# The worst paths in full
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {slew cap input fanout} \
  -digits 1 -format full_clock_expanded

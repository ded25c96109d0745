# Top timing by stage

# Read a stage's database with sign-off's functional constraints rather
# than the flow's, which leave the scan enable free. Placement stages use
# placement parasitics and ideal clocks, the global route its own
# parasitics, and the final database the extracted SPEF at each corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "3_5_place_dp"}]
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built [expr {![string match 3_* $stage]}]
read_sdc constraints/tapir_rob_func.sdc
source $::env(LAYER_PARASITICS_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {[string match 3_* $stage] || [string match 4_* $stage]} {
  estimate_parasitics -placement
  set source "placement parasitics"
} elseif {[string match 5_1_* $stage]} {
  estimate_parasitics -global_routing
  set source "global-route parasitics"
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  set source "extracted parasitics"
}
puts "timing: $stage, $source, functional mode"

# Worst and total negative slack of one kind at one corner. Each search
# frees the paths of the one before, so every figure is read at once.
proc tapir_slack {corner kind} {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind -scenes $corner] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr count
  }
  return [list $worst $total $count]
}

# Summary: setup and hold at each corner
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  foreach kind {max min} {
    lassign [tapir_slack $corner $kind] worst total count
    puts [format "timing: %-4s %-5s worst %8.1f ps, total %10.1f ps, %d failing endpoints" $corner \
      [expr {$kind eq "max" ? "setup" : "hold"}] $worst $total $count]
  }
}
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

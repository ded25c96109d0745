# Top clock arrivals

# Report, for the built tree, the register arrivals of clk and clk_csr, the
# arrival at each bank's clock pin plus the bank's own insertion delay, and
# the spread of each interface's port registers about the clock's mean.
# Late arrivals are the slow corner's and early ones the fast corner's.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CLOCK_STAGE)
load_design $stage.odb $stage.sdc
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source flow/tapir_rob/clock_balance.tcl
if {$stage eq "6_final" && [file exists $::env(RESULTS_DIR)/6_final.spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  set source "extracted parasitics"
} elseif {$stage eq "4_cts"} {
  tapir_estimate_parasitics
  set source "placement parasitics"
} else {
  estimate_parasitics -global_routing
  set source "global-route parasitics"
}
puts "clock_report: $stage, $source"

# The bank's registers arrive its mean insertion delay after its clock
# pin, as the bank flow measured it on the routed bank against the edge at
# the pin
set view_dir [file dirname [lsearch -inline -glob $::env(SLOW_LIB_FILES) *tapir_bank_slow.lib]]
set bank_tables [tapir_bank_tables $view_dir]

# Late and early arrival of the rising edge at a pin, in ps
proc tapir_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  return [list [expr {$late}] [expr {$early}]]
}

# Registers by clock, banks aside
set registers [dict create clk {} clk_csr {}]
foreach pin [all_registers -clock_pins] {
  if {[string match u_bank* [get_full_name $pin]]} {
    continue
  }
  foreach clock [get_property $pin clock_domains] {
    dict lappend registers [get_name $clock] $pin
  }
}

# Register arrivals and skew
puts [format "clock_report: %-8s %6s %9s %9s %9s %9s %9s %9s" clock regs "min ps" "mean ps" "max ps" \
  "skew ps" "fast min" "fast max"]
set means [dict create]
foreach clock {clk clk_csr} {
  set late {}
  set early {}
  foreach pin [dict get $registers $clock] {
    lassign [tapir_arrival $pin] pin_late pin_early
    lappend late $pin_late
    lappend early $pin_early
  }
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  dict set means $clock $mean
  puts [format "clock_report: %-8s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $clock [llength $late] \
    [tcl::mathfunc::min {*}$late] $mean [tcl::mathfunc::max {*}$late] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}
puts [format "clock_report: sign-off's mean arrival, clk %.1f ps slow and %.1f ps fast, clk_csr %.1f ps slow and %.1f ps fast" \
  [mean_clock_arrival clk slow] [mean_clock_arrival clk fast] \
  [mean_clock_arrival clk_csr slow] [mean_clock_arrival clk_csr fast]]

# Bank clock pins against sign-off's mean, middle arrivals at each corner
set top_mean [dict create]
foreach corner {slow fast} {
  dict set top_mean $corner [mean_clock_arrival clk $corner]
}
puts [format "clock_report: %-8s %-6s %8s %8s %12s %9s %9s" bank corner "edge ps" "pin ps" \
  "insertion ps" "regs ps" "vs top"]
set offsets [tapir_bank_offsets [tapir_banks] $bank_tables $top_mean]
dict for {handle corners} $offsets {
  dict for {corner figures} $corners {
    lassign $figures slew arrival insertion offset
    puts [format "clock_report: %-8s %-6s %8.1f %8.1f %12.1f %9.1f %+9.1f" [[lindex $handle 1] getName] \
      $corner $slew $arrival $insertion [expr {$arrival + $insertion}] $offset]
  }
}

# Port registers of each interface about the clock's mean
puts [format "clock_report: %-8s %-8s %6s %9s %9s" interface clock regs "min ps" "max ps"]
foreach {interface clock} {link_ clk xlat_ clk axi_ clk csr_ clk_csr} {
  set inputs [get_ports -quiet "${interface}*" -filter "direction == input"]
  set outputs [get_ports -quiet "${interface}*" -filter "direction == output"]
  set pins {}
  if {[llength $inputs]} {
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set cell [get_cells -of_objects [get_property $path endpoint]]
      if {![string match ICG* [get_property $cell ref_name]]} {
        lappend pins [get_pins -quiet [get_full_name $cell]/CLK]
      }
    }
  }
  if {[llength $outputs]} {
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      if {![get_property $start is_port]} {
        lappend pins [get_pins -quiet [get_full_name [get_cells -of_objects $start]]/CLK]
      }
    }
  }
  set offsets {}
  foreach pin [lsort -unique $pins] {
    if {$pin eq "" || [string match u_bank* [get_full_name $pin]]} {
      continue
    }
    lappend offsets [expr {[lindex [tapir_arrival $pin] 0] - [dict get $means $clock]}]
  }
  if {![llength $offsets]} {
    error "clock_report: no port registers found for $interface"
  }
  puts [format "clock_report: %-8s %-8s %6d %+9.1f %+9.1f" $interface $clock [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# Worst register clock-pin edges at the slow corner
# Sign-off holds every register clock pin to 60 ps at the typical corner,
# which this session does not load. The slow corner's edge runs about a
# quarter above it.
set edges {}
foreach pin [all_registers -clock_pins] {
  if {[string match u_bank* [get_full_name $pin]]} {
    continue
  }
  lappend edges [list [get_property $pin slew_max] $pin]
}
puts "clock_report: worst register clock-pin edges at the slow corner"
foreach entry [lrange [lsort -real -decreasing -index 0 $edges] 0 9] {
  lassign $entry slew pin
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  puts [format "clock_report: %7.1f ps %s, net %s of %d pins from %s (%s)" $slew [get_full_name $pin] \
    [get_full_name $net] [llength [get_pins -of_objects $net]] [get_full_name $driver] \
    [get_property [get_cells -of_objects $driver] ref_name]]
}

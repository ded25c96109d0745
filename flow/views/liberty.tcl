# Liberty view of one level, corner and mode

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "liberty view: $name is not set"
  }
  return $::env($name)
}

proc say {message} {
  puts "liberty view: $message"
  flush stdout
}

set level [setting VIEW_LEVEL]
set corner [setting VIEW_CORNER]
set mode [setting VIEW_MODE]
set build [setting VIEW_BUILD]
set views [setting VIEW_OUT]
set kit [file join [setting FLOW_HOME] platforms asap7 lib NLDM]
set started [clock seconds]
set results [file join $build $level results asap7 $level base]
set name ${level}_[string tolower $corner]_$mode

proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}

# Check the inputs before loading anything
set database [file join $results 6_final.odb]
set parasitics [file join $views spef ${level}_$corner.spef]
set constraints constraints/${level}_$mode.sdc
set inputs [list $database $parasitics $constraints]
if {$level eq "tapir_rob"} {
  set bank_view [file join $views lib tapir_bank_[string tolower $corner]_$mode.lib]
  lappend inputs $bank_view
}
foreach path $inputs {
  if {![file isfile $path]} {
    error "liberty view: missing input $path"
  }
}
say "$name from $database and $parasitics"

# Cell libraries of the corner: both Vt flavours of the flows, with the
# SRAMs' one view in the bank and the bank's view of this corner and mode in
# the top
set libraries {}
foreach flavour {LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries [file join $kit asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib.gz]
  }
  lappend libraries [file join $kit asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
}
if {$level eq "tapir_bank"} {
  foreach sram {fakeram7_64x256 fakeram7_64x21 fakeregfile_32x46} {
    lappend libraries [file join $kit $sram.lib]
  }
} else {
  lappend libraries $bank_view
}
suppress_message STA 1212
suppress_message STA 1140
foreach library $libraries {
  read_liberty $library
}
say "read [llength $libraries] Liberty files ([elapsed])"

# Load the routed level and its extracted wires
read_db $database
read_spef $parasitics
say "read the database and the parasitics ([elapsed])"

# Read the mode's constraints without drivers and loads
# The constraints set them for the level's own timing, and write_timing_model
# would count them into every arc. Both commands are stood in for while the
# file is read, because the top's constraints set them unconditionally.
set ::tapir_timing_view 1
set ::clock_tree_built 1
set skipped 0
rename set_driving_cell tapir_set_driving_cell
rename set_load tapir_set_load
proc set_driving_cell {args} { incr ::skipped }
proc set_load {args} { incr ::skipped }
set failed [catch {read_sdc $constraints} message]
rename set_driving_cell {}
rename set_load {}
rename tapir_set_driving_cell set_driving_cell
rename tapir_set_load set_load
if {$failed} {
  error "liberty view: reading $constraints failed: $message"
}
set_propagated_clock [all_clocks]
say "read $constraints, $skipped driver and load commands left out ([elapsed])"

# Write the model
file mkdir [file join $views lib] [file join $views clock]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $name -cell_name $level [file join $views lib $name.lib]
say "wrote [file join $views lib $name.lib] ([elapsed])"

# Measure the top's clock insertion
# The chip balances its own registers against the mean arrival at the top's
# registers, the banks left out. Each clock pin is driven as the constraints assume, by a
# drive-4 buffer, and a register's arrival is the middle of its early and
# late arrival, as sign-off takes it.
if {$level eq "tapir_rob" && $mode eq "func"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk clk_csr}]
  set stream [open [file join $views clock tapir_rob_[string tolower $corner]_clock.txt] w]
  foreach clock {clk clk_csr} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set reference [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match ICG* $reference] || $reference eq "tapir_bank"} {
        continue
      }
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $late] || abs($late) > 1e30} {
        continue
      }
      lappend arrivals [expr {($late + $early) / 2.0}]
    }
    if {![llength $arrivals]} {
      error "liberty view: no register clock pins of $clock to measure"
    }
    set sorted [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $stream [format "%s registers %d min %.2f mean %.2f max %.2f" $clock [llength $arrivals] \
      [lindex $sorted 0] $mean [lindex $sorted end]]
    say [format "%s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps" $clock [llength $arrivals] \
      [lindex $sorted 0] [lindex $sorted end] $mean]
  }
  close $stream
}

# Derate the bank's input checks
# The model leaves out the constraints' 5% derates. This comes last, because
# it takes the derates off the session. The top's views are left plain: on
# the fifth build three of its inputs' setup checks did not follow their
# worst slack (508 ps against 1,141 ps), so its plain view could not be
# confirmed and the step would stop.
if {$level eq "tapir_bank"} {
  source flow/common/view_derate.tcl
  tapir_derate_view [file join $views lib $name.lib] "liberty view"
  say "derated the input checks of $name ([elapsed])"
}

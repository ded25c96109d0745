# Bank placement gate for CI

set stage_odb [expr {[info exists ::env(BANK_CHECK_ODB)] ? $::env(BANK_CHECK_ODB) : "3_3_place_gp.odb"}]
set mode_sdcs {constraints/tapir_bank_func.sdc constraints/tapir_bank_shift.sdc}
set failures 0

# Run one check: an error, or any problem that it lists, fails it
proc gate {name script} {
  upvar failures failures
  puts "ci: $name ..."
  if {[catch {uplevel 1 $script} result]} {
    puts "ci: $name FAIL ($result)"
    incr failures
  } elseif {$result ne ""} {
    puts "ci: $name FAIL"
    foreach line [lrange $result 0 19] {
      puts "ci:   $line"
    }
    if {[llength $result] > 20} {
      puts "ci:   ... [expr {[llength $result] - 20}] more"
    }
    incr failures
  } else {
    puts "ci: $name pass"
  }
}

# Load the placed bank without the flow's copy of the constraints
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage_odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "ci: checking $stage_odb"

# Read each mode's constraints from the project's own files
foreach sdc $mode_sdcs {
  gate "constraints $sdc match their objects" {
    utl::teeStringBegin
    set code [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$code} {
      error $message
    }
    set problems {}
    foreach line [split $log "\n"] {
      if {[regexp -nocase {^\[?(warning|error)} $line]} {
        lappend problems $line
      }
    }
    set problems
  }
}

# Check endpoints, clocks and loops in the functional mode, the flow's own
read_sdc [lindex $mode_sdcs 0]
gate "every endpoint is constrained" {
  estimate_parasitics -placement
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  set problems {}
  foreach line [split $log "\n"] {
    if {[string trim $line] ne ""} {
      lappend problems $line
    }
  }
  set problems
}

# Check the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
gate "macros are fixed, inside the core, on the site grid and on track" {
  if {[llength $macros] == 0} {
    error "no macros in the database"
  }
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set m4 [[[ord::get_db] getTech] findLayer M4]
  set m4_rows [[$block findTrackGrid $m4] getGridY]
  set problems {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0 || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
      lappend problems "$name is off the site grid"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set pin_box [$iterm getBBox]
      set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {[lsearch -exact -integer -sorted $m4_rows $center] < 0} {
        lappend problems "$name/[[$iterm getMTerm] getName] is off the M4 tracks"
      }
    }
  }
  set problems
}

gate "macros overlap nothing fixed" {
  set problems {}
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "[$first getName] overlaps [$second getName]"
      }
    }
  }
  set problems
}

# Check the supply pins and grid
gate "every supply pin is connected" {
  set problems {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $type} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  set problems
}

foreach net {VDD VSS} {
  gate "$net grid reaches every macro and has its pins" {
    check_power_grid -net $net -floorplanning
    set net_object [$block findNet $net]
    if {[llength [$net_object getBTerms]] == 0} {
      error "$net has no block pins"
    }
  }
}

if {$failures > 0} {
  puts "ci: $failures checks failed"
  exit 1
}
puts "ci: all checks passed"

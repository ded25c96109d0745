# Flip-chip bump sites over the top

# Each rail has a 16 um bump pad every 50 um in x and y. The VSS sites sit
# half a pitch from the VDD sites in both directions, so the two grids
# interleave at 25 um. The pattern is centred on the die, every pad inside
# it. Sign-off takes each bump as feed points on the M9 straps under its pad.

set bump_pitch 50.0
set bump_pad 16.0
set bump_die [[ord::get_db_block] getDieArea]
set bump_die_width [ord::dbu_to_microns [$bump_die dx]]
set bump_die_height [ord::dbu_to_microns [$bump_die dy]]

# Fit whole half-pitch steps between the pad centres' limits and centre them
set half_pitch [expr {$bump_pitch / 2}]
set columns [expr {int(floor(($bump_die_width - $bump_pad) / $half_pitch)) + 1}]
set rows [expr {int(floor(($bump_die_height - $bump_pad) / $half_pitch)) + 1}]
set first_x [expr {($bump_die_width - ($columns - 1) * $half_pitch) / 2}]
set first_y [expr {($bump_die_height - ($rows - 1) * $half_pitch) / 2}]
set vdd_bump_x $first_x
set vss_bump_x [expr {$first_x + $half_pitch}]

# Sites: even column and row steps are VDD, odd ones VSS
set bump_sites {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    if {$column % 2 != $row % 2} {
      continue
    }
    set net [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
    lappend bump_sites [list $net [expr {$first_x + $column * $half_pitch}] \
      [expr {$first_y + $row * $half_pitch}]]
  }
}

# Write the list for sign-off, nine feed points a bump: the three M9 straps
# under the pad at its centre and 6 um either side of it.
if {[info exists ::env(RESULTS_DIR)]} {
  set bump_file [file join $::env(RESULTS_DIR) tapir_rob_bumps.toml]
  set stream [open $bump_file w]
  puts $stream "# Bump feed points of the Tapir-ROB top, written by flow/tapir_rob/bumps.tcl"
  puts $stream [format "# for a die of %.3f x %.3f um. Do not edit: rerun the floorplan." \
    $bump_die_width $bump_die_height]
  puts $stream "\[power.sources\]"
  foreach net {VDD VSS} {
    set points {}
    foreach site $bump_sites {
      lassign $site site_net x y
      if {$site_net ne $net} {
        continue
      }
      foreach shift {-4.0 0.0 4.0} {
        foreach offset {-6.0 0.0 6.0} {
          lappend points [format {["M9", %.3f, %.3f]} [expr {$x + $shift}] [expr {$y + $offset}]]
        }
      }
    }
    puts $stream "$net = \[\n  [join $points ",\n  "]\n\]"
  }
  close $stream

  set stream [open [file join $::env(RESULTS_DIR) tapir_rob_bumps.csv] w]
  puts $stream "net,x_um,y_um,pad_um"
  foreach site $bump_sites {
    lassign $site net x y
    puts $stream [format "%s,%.3f,%.3f,%.1f" $net $x $y $bump_pad]
  }
  close $stream
  puts "bumps: [llength $bump_sites] sites, $columns columns and $rows rows at $half_pitch um, written to $bump_file"
}

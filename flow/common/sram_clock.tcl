# SRAM clock pins off the macro tree

# The tree builder puts SRAMs on a macro tree of their own, which clocks
# them well before the registers. Take their clock pins off before the tree
# is built, and hang each on the nearest leaf of the register tree after.

proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match fake* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Disconnect the SRAM clock pins, remembering each net
proc sram_clock_detach {} {
  set ::sram_clock_saved {}
  foreach iterm [sram_clock_pins] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "sram clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no net"
    }
    lappend ::sram_clock_saved [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
  puts "sram clock: detached [llength $::sram_clock_saved] SRAM clock pins"
}

# Leaf nets of the tree below a net: nets that reach a register clock pin
proc sram_clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set has_register 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        set has_register 1
        continue
      }
      # Follow the tree's buffers and inverters, its delay buffers too
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
    if {$has_register} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc sram_clock_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# Connect each SRAM clock pin to the nearest leaf of its clock's tree
proc sram_clock_attach {} {
  set block [ord::get_db_block]
  foreach saved $::sram_clock_saved {
    lassign $saved inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set root [$block findNet $net_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best $root
    set best_distance -1
    foreach leaf [sram_clock_leaves $root] {
      set xy [sram_clock_driver_xy $leaf]
      if {$xy eq ""} {
        continue
      }
      set distance [expr {abs([lindex $xy 0] - $pin_x) + abs([lindex $xy 1] - $pin_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm connect $best
    puts "sram clock: $inst_name/$pin_name on [$best getName]"
  }
}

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

# Hang each SRAM clock pin on the register tree through a buffer of its own
#
# An SRAM clock pin loads 25 fF, as much as fifty register clock pins, so
# an SRAM put straight on a register leaf slows that leaf's edge at every
# sink (the register file's two pins took one leaf to 69.4 ps at the
# typical corner, over the 60 ps limit). Each SRAM clock pin therefore gets
# a BUFx12 of its own next to it, driven from the net that drives the
# nearest leaf's buffer, so the new buffer stands beside that leaf's buffer
# in the tree and the SRAM is clocked at about the time of the registers.
# The leaf is the nearest by its buffer's place; a leaf driven straight
# from the root puts the buffer on the root net.
proc sram_clock_attach {{buffer_cell BUFx12_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    error "sram clock: no master $buffer_cell"
  }
  # One group for each pin
  set groups [dict create]
  foreach saved $::sram_clock_saved {
    lassign $saved inst_name pin_name net_name
    dict lappend groups [list $inst_name $net_name $pin_name] $pin_name
  }
  set count 0
  dict for {key pin_names} $groups {
    lassign $key inst_name net_name
    set inst [$block findInst $inst_name]
    set root [$block findNet $net_name]
    set iterms [lmap pin_name $pin_names {$inst findITerm $pin_name}]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set pin_x [expr {$sum_x / [llength $iterms]}]
    set pin_y [expr {$sum_y / [llength $iterms]}]
    # Nearest leaf by its driver's place
    set best ""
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
    # The net that drives that leaf's buffer
    set parent $root
    if {$best ne ""} {
      foreach driver [$best getITerms] {
        if {[$driver isOutputSignal]} {
          foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              set parent [$input getNet]
            }
          }
        }
      }
    }
    # The SRAM's own buffer beside its pins
    incr count
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_$count]
    set net [odb::dbNet_create $block sram_clock_net_$count]
    $net setSigType CLOCK
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        [$buffer findITerm [$mterm getName]] connect $parent
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        [$buffer findITerm [$mterm getName]] connect $net
      }
    }
    foreach iterm $iterms {
      $iterm connect $net
    }
    $buffer setLocation [expr {$pin_x - [$master getWidth] / 2}] [expr {$pin_y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    puts "sram clock: $inst_name/[join $pin_names ,] on sram_clock_buffer_$count from [$parent getName]"
  }
  global_connect
}

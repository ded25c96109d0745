# Scan chain stitching by location

proc scan_stitch_excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Remove the logic that drove a net and now drives nothing
proc scan_remove_dead_driver {net} {
  set block [ord::get_db_block]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [$other getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
        odb::dbNet_destroy $input
      } elseif {[llength [$input getBTerms]] == 0} {
        set sinks 0
        foreach other [$input getITerms] {
          if {[$other isInputSignal]} {
            incr sinks
          }
        }
        if {$sinks == 0} {
          scan_remove_dead_driver $input
          if {[llength [$input getITerms]] == 0} {
            odb::dbNet_destroy $input
          }
        }
      }
    }
  }
}

# Add a buffer at a point, from net to net
proc scan_add_buffer {name master from_net to_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      [$inst findITerm [$mterm getName]] connect $from_net
    } else {
      [$inst findITerm [$mterm getName]] connect $to_net
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Join every placed scan flop (a master with an SI pin) that matches no
# -exclude pattern into -chains chains, from -in[k] to -out[k]. Flops are
# cut into bands of equal count by height, one per chain, and each band is
# walked as a serpentine of strips from the end nearer its scan input. The
# ASAP7 scan flops have QN only, so a chain inverts at every stage.
proc scan_stitch_chains {args} {
  set options [dict create -chains 0 -in scan_in -out scan_out -exclude {} \
    -strip 5.0 -buffer BUFx2_ASAP7_75t_L]
  foreach {key value} $args {
    if {![dict exists $options $key]} {
      error "scan_stitch_chains: unknown option $key"
    }
    dict set options $key $value
  }
  set chains [dict get $options -chains]
  if {$chains < 1} {
    error "scan_stitch_chains: -chains must be at least 1"
  }

  set db [ord::get_db]
  set block [ord::get_db_block]
  set strip [expr {round([dict get $options -strip] * [$block getDbUnitsPerMicron])}]
  set buffer [$db findMaster [dict get $options -buffer]]
  if {$buffer eq "NULL"} {
    error "scan_stitch_chains: no buffer master [dict get $options -buffer]"
  }
  puts "scan_stitch_chains: stitching $chains chains"

  # Collect the placed scan flops
  set flops {}
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL"} {
      continue
    }
    if {[scan_stitch_excluded [$inst getName] [dict get $options -exclude]]} {
      continue
    }
    if {[$si getNet] ne "NULL"} {
      error "scan_stitch_chains: [$inst getName]/SI is already connected"
    }
    if {![$inst isPlaced]} {
      error "scan_stitch_chains: [$inst getName] is not placed"
    }
    lassign [scan_center $inst] x y
    lappend flops [list $x $y [$inst getName] $inst]
  }
  set total [llength $flops]
  if {$total < $chains} {
    error "scan_stitch_chains: $total scan flops for $chains chains"
  }

  # Order the chains by the height of their scan input
  set ports {}
  for {set k 0} {$k < $chains} {incr k} {
    set in_term [$block findBTerm "[dict get $options -in]\[$k\]"]
    set out_term [$block findBTerm "[dict get $options -out]\[$k\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      error "scan_stitch_chains: missing scan port pair $k"
    }
    lassign [scan_port_center $in_term] x y
    lappend ports [list $y $x $k $in_term $out_term]
  }
  set ports [lsort -integer -index 0 $ports]

  # Cut bands of equal count by height
  set flops [lsort -integer -index 1 [lsort -integer -index 0 $flops]]
  set start 0
  for {set band 0} {$band < $chains} {incr band} {
    set count [expr {$total / $chains + ($band < $total % $chains ? 1 : 0)}]
    set members [lrange $flops $start [expr {$start + $count - 1}]]
    incr start $count
    lassign [lindex $ports $band] port_y port_x k in_term out_term

    # Walk the band as a serpentine of an even number of strips. With an
    # odd number the chain ends across the band from its ports, and the
    # wire from the last flop to the scan output then misses the output's
    # budget in the functional mode.
    set base [lindex $members 0 1]
    set box_x0 [lindex [lsort -integer -index 0 $members] 0 0]
    set box_x1 [lindex [lsort -integer -index 0 $members] end 0]
    set westward [expr {abs($port_x - $box_x1) < abs($port_x - $box_x0)}]
    set band_strip $strip
    for {set attempt 0} {$attempt < 100} {incr attempt} {
      set strips [dict create]
      foreach flop $members {
        dict lappend strips [expr {([lindex $flop 1] - $base) / $band_strip}] $flop
      }
      if {[dict size $strips] % 2 == 0} {
        break
      }
      set band_strip [expr {max(1, int($band_strip * 0.95))}]
    }
    if {[dict size $strips] % 2 != 0} {
      error "scan_stitch_chains: no even number of strips for chain $k"
    }
    set order {}
    foreach row [lsort -integer [dict keys $strips]] {
      set direction [expr {$westward ? "-decreasing" : "-increasing"}]
      lappend order {*}[lsort -integer $direction -index 0 [dict get $strips $row]]
      set westward [expr {!$westward}]
    }

    # Buffer the scan input at the port
    set in_net [$in_term getNet]
    set first [lindex $order 0 3]
    set si_net [odb::dbNet_create $block "scan_chain${k}_in"]
    lassign [scan_port_center $in_term] x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer getHeight])}]
    scan_add_buffer "scan_chain${k}_in_buffer" $buffer $in_net $si_net $x $y
    [$first findITerm SI] connect $si_net

    # Chain QN to SI
    set previous $first
    foreach flop [lrange $order 1 end] {
      set inst [lindex $flop 3]
      set qn [$previous findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${k}_[$previous getName]"]
        $qn connect $net
      }
      [$inst findITerm SI] connect $net
      set previous $inst
    }

    # Buffer the scan output beside the last flop. A port that shares
    # its net with another port (a feedthrough in the RTL) gets its own net.
    set out_net [$out_term getNet]
    if {$out_net eq "NULL" || [llength [$out_net getBTerms]] > 1} {
      if {$out_net ne "NULL"} {
        $out_term disconnect
      }
      set out_net [odb::dbNet_create $block "scan_chain${k}_out"]
      $out_term connect $out_net
    } else {
      scan_remove_dead_driver $out_net
    }
    set qn [$previous findITerm QN]
    set last_net [$qn getNet]
    if {$last_net eq "NULL"} {
      set last_net [odb::dbNet_create $block "scan_chain${k}_last"]
      $qn connect $last_net
    }
    lassign [scan_center $previous] x y
    scan_add_buffer "scan_chain${k}_out_buffer" $buffer $last_net $out_net $x $y
    puts "scan_stitch_chains: chain $k has [llength $order] flops in [dict size $strips] strips"
  }
  return $total
}

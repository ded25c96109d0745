# Scan flop swap

proc scan_matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Replace each plain flop whose master starts with a PLAIN prefix of -map by
# the scan flop of the same drive and Vt, under the same name, and tie its SE
# to the -enable port. SI stays open for scan_stitch_chains. Instances that
# match an -exclude pattern (reset synchronizers) stay plain, and any other
# register without a scan twin is an error.
proc scan_swap_flops {args} {
  set options [dict create -enable "" -exclude {} -map {DFFHQNx SDFHx} -clock_gates {ICG*}]
  foreach {key value} $args {
    if {![dict exists $options $key]} {
      error "scan_swap_flops: unknown option $key"
    }
    dict set options $key $value
  }

  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_term [$block findBTerm [dict get $options -enable]]
  if {$enable_term eq "NULL"} {
    error "scan_swap_flops: no enable port '[dict get $options -enable]'"
  }
  set enable_net [$enable_term getNet]
  puts "scan_swap_flops: swapping flops, enable [dict get $options -enable]"

  set swapped 0
  set excluded 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]

    # Find the scan twin by prefix
    set scan_name ""
    foreach {plain scan} [dict get $options -map] {
      if {[string match ${plain}* $master_name]} {
        set scan_name $scan[string range $master_name [string length $plain] end]
      }
    }
    if {$scan_name eq ""} {
      continue
    }
    if {[scan_matches_any [$inst getName] [dict get $options -exclude]]} {
      incr excluded
      continue
    }
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      error "scan_swap_flops: no scan master $scan_name for [$inst getName]"
    }

    # Replace the instance under its own name and tie the enable. The
    # masters differ in their pins, which swapMaster refuses.
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      set iterm [$scan_inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "scan_swap_flops: $scan_name has no pin $pin"
      }
      $iterm connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan_swap_flops: $swapped flops swapped, $excluded excluded"

  # List every register that is neither scan, excluded nor a clock gate
  set missing 0
  foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm SI] ne "NULL"} {
      continue
    }
    if {[scan_matches_any [$master getName] [dict get $options -clock_gates]]} {
      continue
    }
    if {[scan_matches_any [$inst getName] [dict get $options -exclude]]} {
      continue
    }
    puts "scan_swap_flops: no scan twin for [$inst getName] ([$master getName])"
    incr missing
  }
  if {$missing > 0} {
    error "scan_swap_flops: $missing registers have no scan twin and are not excluded"
  }
  return $swapped
}

# Top scan chains

# Chains 0 to 15 shift on clk. Each runs from scan_in[k] through two bank
# chains, which the RTL joins through scan_link, and then through the top's
# own share of clk flops to scan_out[k]. Chain 16 shifts on clk_csr through
# the top's clk_csr flops alone. The flops are stitched by location: the clk
# flops of each half of the top region serve the four banks on that side,
# in bands by height. A band is walked one clock gate's flops at a time,
# each from the end nearer its banks, because a hop between the trees of
# two gates costs a hold buffer where the trees' arrivals differ.

# Centre of an instance or a port in DBU
proc tapir_scan_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock port that reaches a register's clock pin, through clock gates,
# buffers and inverters
proc tapir_scan_clock {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set drivers [tapir_scan_drivers $net]
    if {[llength $drivers] != 1} {
      return ""
    }
    set inst [[lindex $drivers 0] getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# The clock gate whose output clocks a flop, or "free"
proc tapir_scan_gate {inst} {
  set drivers [tapir_scan_drivers [[$inst findITerm CLK] getNet]]
  if {[llength $drivers] == 1 && [string match ICG* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
    return [[[lindex $drivers 0] getInst] getName]
  }
  return free
}

# Walk a band one clock gate's flops at a time, the gates in the order of
# their flops' mean x along the walk
proc tapir_scan_band {flops from_west strip} {
  set gates [dict create]
  foreach flop $flops {
    dict lappend gates [tapir_scan_gate [lindex $flop 2]] $flop
  }
  set keys {}
  dict for {gate members} $gates {
    set mean [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 0}]] / double([llength $members])}]
    lappend keys [list $gate $mean]
  }
  set keys [lsort -real [expr {$from_west ? "-increasing" : "-decreasing"}] -index 1 $keys]
  set ::tapir_scan_groups [llength $keys]
  set order {}
  foreach key $keys {
    lappend order {*}[tapir_scan_order [dict get $gates [lindex $key 0]] $from_west $strip]
  }
  return $order
}

# Output pins on a net
proc tapir_scan_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

# Add a buffer at a point, from one net to another
proc tapir_scan_buffer {name from_net to_net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $from_net
  [$inst findITerm Y] connect $to_net
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Walk a set of flops as a serpentine of horizontal strips, starting at the
# west end when from_west is set
proc tapir_scan_order {flops from_west strip} {
  set base [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 1}]]
  set strips [dict create]
  foreach flop $flops {
    dict lappend strips [expr {([lindex $flop 1] - $base) / $strip}] $flop
  }
  set order {}
  set eastward $from_west
  foreach row [lsort -integer [dict keys $strips]] {
    set direction [expr {$eastward ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer $direction -index 0 [dict get $strips $row]]
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Join flops QN to SI after the head net, and return the last QN net. The
# ASAP7 scan flops have QN only, so the chain inverts at every flop.
proc tapir_scan_link {chain head_net order} {
  set block [ord::get_db_block]
  set net $head_net
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      $qn connect $net
    }
  }
  return $net
}

set block [ord::get_db_block]
set strip [ord::microns_to_dbu 5.0]
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

# Collect the placed scan flops by clock. Reset synchronizers have no scan
# twin, so they have no SI pin and stay out.
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[$si getNet] ne "NULL"} {
    error "scan_chains: [$inst getName]/SI is already connected"
  }
  if {![$inst isPlaced]} {
    error "scan_chains: [$inst getName] is not placed"
  }
  lassign [tapir_scan_centre $inst] x y
  set clock [tapir_scan_clock [$inst findITerm CLK]]
  if {$clock eq "clk"} {
    lappend core_flops [list $x $y $inst]
  } elseif {$clock eq "clk_csr"} {
    lappend register_flops [list $x $y $inst]
  } else {
    error "scan_chains: no clock port reaches [$inst getName]/CLK"
  }
}
puts "scan_chains: [llength $core_flops] clk flops, [llength $register_flops] clk_csr flops"

# Find the bank output behind each of scan_out[0] to [15], through the
# port buffer and any repeaters
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {1} {
    set drivers [tapir_scan_drivers $net]
    if {[llength $drivers] != 1} {
      error "scan_chains: scan_out\[$chain\] has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      break
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      error "scan_chains: scan_out\[$chain\] is driven by [$inst getName], not by a bank"
    }
    set net [[$inst findITerm A] getNet]
  }
  lassign [$driver getAvgXY] found pin_x pin_y
  lappend chains [list $chain $driver $net $pin_x $pin_y]
}

# Split the clk flops into the west and east halves of the top region
set core_flops [lsort -integer -index 0 $core_flops]
set half [expr {[llength $core_flops] / 2}]
set sides [list [lrange $core_flops 0 [expr {$half - 1}]] [lrange $core_flops $half end]]

# Cut each half into bands by height, one for each chain on that side, and
# give the bands to the chains in the order of their bank pins' heights
foreach side {0 1} {
  set side_chains {}
  foreach entry $chains {
    lassign $entry chain bank_pin net pin_x pin_y
    if {($pin_x < $die_centre) == ($side == 0)} {
      lappend side_chains $entry
    }
  }
  set side_chains [lsort -integer -index 4 $side_chains]
  set members [lsort -integer -index 1 [lindex $sides $side]]
  set count [llength $side_chains]
  set total [llength $members]
  set start 0
  for {set band 0} {$band < $count} {incr band} {
    set size [expr {$total / $count + ($band < $total % $count ? 1 : 0)}]
    set flops [lrange $members $start [expr {$start + $size - 1}]]
    incr start $size
    lassign [lindex $side_chains $band] chain bank_pin net

    # Move the loads of the bank output to the last flop, and hand the bank
    # output to the first
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $bank_pin} {
        lappend loads $iterm
      }
    }
    set order [tapir_scan_band $flops [expr {$side == 0}] $strip]
    set last [tapir_scan_link $chain $net [lrange $order 0 0]]
    foreach iterm $loads {
      $iterm disconnect
    }
    set last [tapir_scan_link $chain $last [lrange $order 1 end]]
    foreach iterm $loads {
      $iterm connect $last
    }
    puts [format "scan_chains: chain %d, %s/%s then %d flops under %d clock trees" $chain \
      [[$bank_pin getInst] getName] [[$bank_pin getMTerm] getName] [llength $order] $::tapir_scan_groups]
  }
}

# Chain 16: replace the RTL's feedthrough by the clk_csr flops, with a buffer
# at each port
set in_port [$block findBTerm "scan_in\[16\]"]
set out_port [$block findBTerm "scan_out\[16\]"]
if {[$in_port getNet] ne [$out_port getNet]} {
  error "scan_chains: scan_out\[16\] is not the feedthrough of scan_in\[16\]"
}
$out_port disconnect
lassign [tapir_scan_centre $in_port] in_x in_y
set head [odb::dbNet_create $block scan_chain16_in]
tapir_scan_buffer scan_chain16_in_buffer [$in_port getNet] $head $in_x $in_y
set order [tapir_scan_band $register_flops [expr {$in_x < $die_centre}] $strip]
set last [tapir_scan_link 16 $head $order]
set out_net [odb::dbNet_create $block scan_chain16_out]
$out_port connect $out_net
lassign [tapir_scan_centre $out_port] out_x out_y
tapir_scan_buffer scan_chain16_out_buffer $last $out_net $out_x $out_y
puts "scan_chains: chain 16, [llength $order] clk_csr flops under $::tapir_scan_groups clock trees"

# Connect the supplies of the new buffers
global_connect

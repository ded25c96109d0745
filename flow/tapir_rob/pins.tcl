# Top pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set track_pitch 0.048
set margin 4.0

# The pins are put on tracks here, so the placer's note for each pin that it
# snapped is only noise.
suppress_message PPL 70

# Collect the ports by name
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend ports [$bterm getName]
}

# The bits of a port in ascending order, or the port itself
proc tapir_bits {ports name} {
  set bits {}
  foreach port $ports {
    if {$port eq $name || [string match "$name\\\[*\\\]" $port]} {
      lappend bits $port
    }
  }
  return [lsort -dictionary $bits]
}

# Edge orders, west to east
# The link pins face the ingress logic in the south half. Word 0 of a line
# lies west of the handshake and header, word 1 east of them.
set south_order {
  link_data 0 255
  link_valid
  link_ready
  link_header
  link_data 256 511
}

# The clock and resets sit at the middle of the north edge, where the clock
# tree's root will stand. Word 0 of the W channel lies west of them and
# word 1 east, with the translation and AW pins further west and the B,
# register and interrupt pins further east. The scan pins of each chain lie
# at the end nearer its banks: chains 0 to 7 serve banks 0 to 3 in the west
# columns.
set north_west {
  scan_in 0 7
  scan_out 0 7
  xlat_req_valid
  xlat_req_ready
  xlat_req
  xlat_rsp_valid
  xlat_rsp
  axi_awvalid
  axi_awready
  axi_awid
  axi_awaddr
  axi_awlen
  axi_awsize
  axi_awburst
  axi_awcache
  axi_awprot
  axi_wdata 0 255
}
set north_middle {
  rst_n
  rst_csr_n
  clk
  clk_csr
  scan_en
}
set north_east {
  axi_wdata 256 511
  axi_wstrb
  axi_wlast
  axi_wuser
  axi_wvalid
  axi_wready
  axi_bvalid
  axi_bready
  axi_bid
  axi_bresp
  csr_awvalid
  csr_awready
  csr_awaddr
  csr_wvalid
  csr_wready
  csr_wdata
  csr_wstrb
  csr_bvalid
  csr_bready
  csr_bresp
  csr_arvalid
  csr_arready
  csr_araddr
  csr_rvalid
  csr_rready
  csr_rdata
  csr_rresp
  csr_irq
  scan_in 16 16
  scan_out 16 16
  scan_in 8 15
  scan_out 8 15
}

# Turn an order into port names. A line with two numbers takes that range
# of bit indices of the bus.
proc tapir_order {ports order} {
  set names {}
  foreach line [split [string trim $order] "\n"] {
    set bits [tapir_bits $ports [lindex $line 0]]
    if {[llength $line] == 3} {
      lassign [lrange $line 1 2] low high
      set range {}
      foreach name $bits {
        regexp {\[(\d+)\]$} $name -> index
        if {$index >= $low && $index <= $high} {
          lappend range $name
        }
      }
      set bits $range
    }
    if {![llength $bits]} {
      error "pins: no port matches '[string trim $line]'"
    }
    lappend names {*}$bits
  }
  return $names
}

set south_names [tapir_order $ports $south_order]
set west_names [tapir_order $ports $north_west]
set middle_names [tapir_order $ports $north_middle]
set east_names [tapir_order $ports $north_east]

# Every port must be placed exactly once
set placed [concat $south_names $west_names $middle_names $east_names]
if {[llength [lsort -unique $placed]] != [llength $placed]} {
  error "pins: a port is listed twice"
}
foreach name $ports {
  if {$name ni $placed} {
    error "pins: port $name has no place on an edge"
  }
}

# Pitch: the widest whole number of M5 tracks that fits the middle third
set third [expr {$die_width / 3.0}]
set north_half [expr {max([llength $west_names], [llength $east_names]) + [llength $middle_names] / 2 + 1}]
set north_pitch [expr {$track_pitch * floor(($third / 2 - $margin) / $north_half / $track_pitch)}]
set south_pitch [expr {$track_pitch * floor(($third - 2 * $margin) / [llength $south_names] / $track_pitch)}]

# Supply straps on M5 that come within 1 um of the north or south edge, as
# x intervals that a pin must keep clear of (half a pin width and the
# wide-wire spacing)
set clearance [expr {0.012 + 0.072}]
set reach [ord::microns_to_dbu 1.0]
set blocked {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
        continue
      }
      if {[$wire yMin] > [$die yMin] + $reach && [$wire yMax] < [$die yMax] - $reach} {
        continue
      }
      lappend blocked [list [expr {[ord::dbu_to_microns [$wire xMin]] - $clearance}] \
        [expr {[ord::dbu_to_microns [$wire xMax]] + $clearance}]]
    }
  }
}
set blocked [lsort -real -index 0 $blocked]

# Place a group of pins from its west end. Each pin takes the first free M5
# track (offset 0.012 um, pitch 0.048 um) at or after its slot, at least two
# tracks after the pin before it, which may end the group before.
proc tapir_place_edge {names start pitch y blocked last} {
  set x $start
  foreach name $names {
    set track [expr {0.012 + ceil(($x - 0.012) / 0.048 - 1e-6) * 0.048}]
    while {1} {
      if {$track < $last + 0.096 - 1e-6} {
        set track [expr {$track + 0.048}]
        continue
      }
      set clear 1
      foreach interval $blocked {
        lassign $interval low high
        if {$track > $low && $track < $high} {
          set clear 0
          break
        }
      }
      if {$clear} {
        break
      }
      set track [expr {$track + 0.048}]
    }
    place_pin -pin_name $name -layer M5 -location [list $track $y] -pin_size {0.024 0.3} \
      -force_to_die_boundary
    set last $track
    set x [expr {$x + $pitch}]
  }
  return $last
}

# North edge, clk at the centre
set centre [expr {$die_width / 2.0}]
set clock_index [lsearch -exact $middle_names clk]
set middle_start [expr {$centre - $clock_index * $north_pitch}]
set west_start [expr {$middle_start - [llength $west_names] * $north_pitch}]
set east_start [expr {$middle_start + [llength $middle_names] * $north_pitch}]
set west_end [tapir_place_edge $west_names $west_start $north_pitch $die_height $blocked -1.0]
set middle_end [tapir_place_edge $middle_names $middle_start $north_pitch $die_height $blocked $west_end]
set east_end [tapir_place_edge $east_names $east_start $north_pitch $die_height $blocked $middle_end]

# South edge, centred
set south_start [expr {$centre - ([llength $south_names] - 1) * $south_pitch / 2.0}]
set south_end [tapir_place_edge $south_names $south_start $south_pitch 0.0 $blocked -1.0]

puts [format "pins: north %d at %.3f um, from %.3f to %.3f um" \
  [expr {[llength $west_names] + [llength $middle_names] + [llength $east_names]}] $north_pitch \
  $west_start $east_end]
puts [format "pins: south %d at %.3f um, from %.3f to %.3f um" [llength $south_names] $south_pitch \
  $south_start $south_end]
puts [format "pins: middle third %.3f to %.3f um, %d strap intervals kept clear" \
  $third [expr {2 * $third}] [llength $blocked]]
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clock_x [ord::dbu_to_microns [[$clock_pin getBBox] xCenter]]
puts [format "pins: clk at %.3f um, the die's centre at %.3f um" $clock_x $centre]
if {$west_start < $third || $south_start < $third || $east_end > 2 * $third || $south_end > 2 * $third} {
  error "pins: the pins overrun the middle third"
}

# Write the pin order for the partners, west to east on each edge
set stream [open [file join $::env(RESULTS_DIR) tapir_rob_pins.csv] w]
puts $stream "edge,port,x_um,layer"
foreach {edge names} [list south $south_names north [concat $west_names $middle_names $east_names]] {
  foreach name $names {
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    puts $stream [format "%s,%s,%.3f,M5" $edge $name [ord::dbu_to_microns [[$pin getBBox] xCenter]]]
  }
}
close $stream

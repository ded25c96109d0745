# Bank output drivers

# Size each output's driver for the wire beyond the pin
# An outer bank's output crosses the inner bank on up to 190 um of wire to
# the first repeater in the top region. Drivers sized for the 0.32 ns limit
# at the 92 fF flow load left that far end at up to 0.525 ns in the top's
# sign-off, and repair_design does not size a driver for a port's own
# limit. Every output driver is therefore made large enough for 100 ps at
# the pin with the flow load, and a driver that is not a buffer gets one.
set target [sta::time_sta_ui 100e-12]
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set block [ord::get_db_block]
estimate_parasitics -placement

proc port_driver {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Buffer the outputs driven by other cells
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [[$bterm getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [port_driver $bterm]
  if {$driver eq "" || [regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] ok x y
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [[$bterm getNet] getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name port_buffer -net_name port_net
  incr buffered
}
puts "port drivers: $buffered outputs given a buffer"
estimate_parasitics -placement

# Upsize each buffer until its pin meets the target
set upsized 0
set short {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [[$bterm getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [port_driver $bterm]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set port [get_ports [$bterm getName]]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(\w+)$} $master -> size vt]} {
    lappend short [$bterm getName]
    continue
  }
  # The drivers take the SLVT flavour, which has the footprint of the LVT
  # cell and a stronger drive: at 92 fF a BUFx10 gives 90.6 ps in SLVT and
  # 100.7 ps in LVT, so the target is met one size smaller. The 467
  # drivers are about 2% of the bank's cells, within the SLVT share.
  set vt SL
  set twin [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
  foreach larger [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end] {
    if {[get_property $port slew_max] <= $target} {
      break
    }
    set stronger [[ord::get_db] findMaster ${larger}_ASAP7_75t_$vt]
    if {$stronger ne "NULL"} {
      $inst swapMaster $stronger
    }
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr upsized
  }
  if {[get_property $port slew_max] > $target} {
    lappend short [format "%s %.1f ps" [$bterm getName] [get_property $port slew_max]]
  }
}
puts "port drivers: $upsized drivers upsized, [llength $short] outputs over 100 ps"
foreach name [lrange $short 0 9] {
  puts "  $name"
}

# Bank power grid

# The flow runs pdngen after this script.

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# M1 and M2 follow the rails. The M5 straps are the bank's power pins: the
# top lands its via stacks on them, and nothing of the grid goes above M5.
# Every strap pair lies on a 0.54 um grid from the core edge, so the extra
# pairs and the SRAM bundles below overlap a strap of their own supply or
# keep clear of it.
set block [ord::get_db_block]
set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set strap_offset 0.3
set strap_step 0.54
define_pdn_grid -name bank -voltage_domains CORE -pins M5
add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $strap_offset \
  -starts_with GROUND

# Add a strap pair beside each macro halo
# The regular pitch can leave the cells along a macro's halo 5 um from a
# strap, on follow-pin rails only 18 nm wide.
set halo $::env(MACRO_ROWS_HALO_X)
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[ord::dbu_to_microns [$box xMin]] - $halo}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $halo}]]
}
proc bank_pair_clear {position keepouts} {
  foreach span $keepouts {
    lassign $span low high
    if {$position + 0.312 > $low - 0.1 && $position - 0.06 < $high + 0.1} {
      return 0
    }
  }
  return 1
}
set extra_pairs {}
foreach span $keepouts {
  lassign $span low high
  set west [expr {floor(($low - 0.1 - 0.312 - $core_x0 - $strap_offset) / $strap_step)}]
  set east [expr {ceil(($high + 0.1 + 0.06 - $core_x0 - $strap_offset) / $strap_step)}]
  foreach step [list $west $east] {
    set step [expr {int($step)}]
    set offset [expr {$strap_offset + $step * $strap_step}]
    if {$step % 10 == 0 || [lsearch $extra_pairs $offset] >= 0} {
      continue
    }
    if {[bank_pair_clear [expr {$core_x0 + $offset}] $keepouts]} {
      lappend extra_pairs $offset
    }
  }
}

# Add three strap pairs along the pin edge
# The port drivers stand in the last 10 um before the east edge. The
# fourth build's bank sign-off put 454 cells over the drop limit there
# (0.82% on VDD, 0.70% on VSS, x 120 to 129 um), reached over up to 3.5 um
# of follow-pin rail east of the last regular pair (x 125.58 um), and
# 2.7 um on each side of the one before it. One pair halfway between the
# last two regular pairs and one as near the core's east edge as the
# 0.54 um grid allows halve those distances. The port buffers stand at
# their pins, so the cells that feed them gather there too, and with those
# two pairs the corner below the lowest landing row reached 0.509% on VDD
# (x 126.8 um, y 2.43 um), 2.7 um from a strap on either side. A third
# pair at x 126.66 um stands over that corner.
set core_x1 [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set last_step [expr {int(floor(($core_x1 - 0.3 - 0.312 - $core_x0 - $strap_offset) / $strap_step))}]
foreach step [list [expr {$last_step - 10}] [expr {$last_step - 3}] $last_step] {
  if {$step % 10 == 0} {
    incr step -1
  }
  set offset [expr {$strap_offset + $step * $strap_step}]
  if {[lsearch $extra_pairs $offset] < 0 && [bank_pair_clear [expr {$core_x0 + $offset}] $keepouts]} {
    lappend extra_pairs $offset
  }
}
foreach offset $extra_pairs {
  puts [format "bank pdn: strap pair at x %.3f um" [expr {$core_x0 + $offset}]]
  add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 200 -offset $offset \
    -starts_with GROUND
}
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}

# SRAM grids
# The SRAMs' power pins are M4 bars across the whole macro. Each SRAM gets
# M5 bundles of both supplies over its full height, a pair every 0.54 um
# on the core straps' grid, with a V4 via at every bar: the register file
# alone draws 7.5 mA on 6 um of width. The SRAM grids cut the core straps
# at every macro, so power_pins.tcl makes the bundles bank pins.
foreach inst $macros {
  set inst_x0 [ord::dbu_to_microns [[$inst getBBox] xMin]]
  set offset [expr {fmod($core_x0 + $strap_offset - $inst_x0, $strap_step)}]
  if {$offset < 0} {
    set offset [expr {$offset + $strap_step}]
  }
  set master [[$inst getMaster] getName]
  set grid sram_$master
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $master
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_step -offset $offset \
    -starts_with GROUND
  add_pdn_connect -grid $grid -layers {M4 M5}
}

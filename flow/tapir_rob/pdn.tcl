# Top power grid

set block [ord::get_db_block]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump columns
# The chip's flip-chip bumps feed M9. Each rail has a bump every 50 um in
# both directions, and the VSS grid is offset by half a pitch from the VDD
# grid in x and in y. bumps.tcl computes the same sites from the outline.
source flow/tapir_rob/bumps.tcl

# Top grid
# M1 and M2 follow the rows of the top region. M5 and M6 straps serve the
# top region's cells, and M7, M8 and M9 form the mesh over the whole die.
# M7 has a strap of each supply every 3.6 um, so that one of each lies over
# a bank's register file in every placement and a landing row carries its
# current at most 1.8 um. Top signals hardly use M7. M8 has a strap of each
# supply every 5 um, so that M7 carries a landing row's current at most
# 2.5 um: with M8 every 10 um, M7 was the largest share of the drop at the
# register file.
# Every M5 strap drops a via stack to the rails at each row, and at a
# 2.16 um pitch those stacks cut one M4 track in five every 2.16 um, and
# caused a third of the first detailed-route iteration's M3 and M4
# violations. At the bank's 5.4 um pitch a rail carries its cells' current
# at most 2.7 um, well under 0.1% of drop.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.256 -pitch 3.6 -offset 2.7 \
  -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.9 -pitch 5.0 -offset 2.5 \
  -extend_to_boundary

# Put three M9 straps of each rail under every bump column, all within the
# 16 um pad, so that a bump feeds each of them directly.
foreach shift {-4.0 0.0 4.0} {
  add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch $bump_pitch -nets VDD \
    -offset [expr {$vdd_bump_x + $shift}] -extend_to_boundary
  add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch $bump_pitch -nets VSS \
    -offset [expr {$vss_bump_x + $shift}] -extend_to_boundary
}

# Set the cut pitch above M6: pdngen's default cut arrays break the kit's V6
# spacing and its M8 to M9 rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Bank landing rows
# An outer bank's bus crosses the inner bank of its row on M6, so power
# reaches every bank only in narrow M6 rows. Each row holds a VSS and a VDD
# wire of 0.288 um, which land on the bank's M5 straps (its power pins) below
# and the die's M7 straps above. The outer bus takes 829 of the 1,252 M6
# tracks over an inner bank, so the six rows may block at most 110 of them
# for M6 to stay within its 75% budget there; rails of 0.416 um blocked 120.
# 0.288 um is the next width down in M6's width table. The rows are drawn in the bank's own frame,
# so the north banks, which are mirrored, take them with the supplies in
# the other order. The halo keeps the top grid's M5 and M6 straps 5 um
# clear of the banks, so the channels stay free.
source flow/common/landing_rows.tcl
set landing_width 0.288
set landing_gap 0.096
set landing_step [expr {$landing_width + $landing_gap}]
foreach {side orientations first} {south {R0 MY} GROUND north {MX R180} POWER} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tapir_bank" && [$inst getOrient] in $orientations} {
      lappend banks [$inst getName]
    }
  }
  if {[llength $banks] != 4} {
    error "top pdn: found [llength $banks] $side banks, expected 4"
  }
  define_pdn_grid -name bank_$side -macro -instances $banks -voltage_domains CORE \
    -halo {5.0 5.0 5.0 5.0} -grid_over_boundary
  foreach row $tapir_landing_rows {
    add_pdn_stripe -grid bank_$side -layer M6 -width $landing_width -spacing $landing_gap \
      -pitch 200 -offset [expr {$row - $landing_step / 2.0}] -starts_with $first
  }
  add_pdn_connect -grid bank_$side -layers {M5 M6}
  add_pdn_connect -grid bank_$side -layers {M6 M7} -cut_pitch 0.078
}

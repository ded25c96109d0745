# Top outline from the bank abstract

source flow/tapir_rob/geometry.tcl
lassign [tapir_bank_size] bank_width bank_height
set channel [tapir_channel]

# Find the row site
set site NULL
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
if {$site eq "NULL"} {
  error "outline: no site $::env(PLACE_SITE) in the libraries"
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Two bank rows and the channel between them set the height. The strip is
# five times as wide as it is high, and the top region takes what the four
# bank columns and their two channels leave of the width. Both sizes are
# rounded down to whole rows and sites, so that the core can be the whole die
# and no channel grows past 10 um.
set die_height [expr {floor((2 * $bank_height + $channel) / $row_height + 1e-6) * $row_height}]
set die_width [expr {floor(5.0 * $die_height / $site_width + 1e-6) * $site_width}]
set top_width [expr {$die_width - 4 * $bank_width - 2 * $channel}]

# The top region must hold the middle third, where the pins stand
if {$top_width < $die_width / 3.0} {
  error [format "outline: the top region (%.3f um) is narrower than the middle third (%.3f um)" \
    $top_width [expr {$die_width / 3.0}]]
}

# The core is the whole die, because the banks stand flush with its edges.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)

puts [format "outline: bank %.3f x %.3f um, nominal channel %.3f um" $bank_width $bank_height $channel]
puts [format "outline: die %.3f x %.3f um, aspect %.3f" $die_width $die_height \
  [expr {$die_width / $die_height}]]
puts [format "outline: top region %.3f um wide from %.3f to %.3f um, middle third %.3f to %.3f um" \
  $top_width [expr {2 * $bank_width + $channel}] [expr {$die_width - 2 * $bank_width - $channel}] \
  [expr {$die_width / 3.0}] [expr {2.0 * $die_width / 3.0}]]
puts [format "outline: channels %.3f um between columns, %.3f um between rows" \
  $channel [expr {$die_height - 2 * $bank_height}]]

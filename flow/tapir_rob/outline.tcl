# Top outline from the bank abstract

# Read the bank size
set bank_master [[ord::get_db] findMaster tapir_bank]
if {$bank_master eq "NULL"} {
  error "outline: no tapir_bank master in the database; the bank abstract is missing"
}
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# Channels are at most 10 um. place_macro may move each bank by half an M5
# track (0.048 um) to put its pins on the tracks, so the nominal channel is
# one track narrower.
set channel [expr {10.0 - 0.048}]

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

# Four bank columns and two channels take the outer two thirds of the width,
# and the top region the middle third, so the die is 1.5 times as wide as
# the banks and channels together. Two bank rows share one channel. Both
# sizes are rounded down to whole sites and rows, so the core can be the
# whole die and no channel grows past 10 um.
set die_width [expr {floor(1.5 * (4 * $bank_width + 2 * $channel) / $site_width + 1e-6) * $site_width}]
set die_height [expr {floor((2 * $bank_height + $channel) / $row_height + 1e-6) * $row_height}]

# The core is the whole die, because the banks stand flush with its edges.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)

puts [format "outline: bank %.3f x %.3f um, nominal channel %.3f um" $bank_width $bank_height $channel]
puts [format "outline: die %.3f x %.3f um, aspect %.2f, top region %.3f um wide" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width / 3}]]
puts [format "outline: channels %.3f um between columns, %.3f um between rows" \
  [expr {($die_width / 1.5 - 4 * $bank_width) / 2}] [expr {$die_height - 2 * $bank_height}]]

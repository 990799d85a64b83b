# one leaf buffer of the clock tree loses every load: its registers' clock
# pins are left open
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves [$inst getName]
  }
}
if {![llength $leaves]} {
  puts "no leaf buffer in $::env(GOOD_DB)"
  exit 1
}
set buffer [$block findInst [lindex [lsort -dictionary $leaves] 0]]
set net [[$buffer findITerm Y] getNet]
set taken 0
foreach iterm [$net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    $iterm disconnect
    incr taken
  }
}
puts "CUT [$buffer getName] lost $taken loads on [$net getName]"
write_db $::env(BAD_DB)

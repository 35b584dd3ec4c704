# Takes the tail register of top chain 5 out of its chain: every load of its QN net moves to its D net,
# so the chain runs from slice u_slice1 straight to the pin and is one flop short. FROM_ODB names the
# database to read and BAD_ODB the one to write.
read_db $::env(FROM_ODB)
set block [ord::get_db_block]

set tail ""
foreach inst [$block getInsts] {
  if {[regexp {^scan_out(_q)?\\?\[5\\?\]\$} [$inst getName]]} { set tail $inst }
}
if {$tail eq ""} { error "no tail register of chain 5" }

set input [[$tail findITerm D] getNet]
set output [[$tail findITerm QN] getNet]
foreach iterm [$output getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $input
  }
}
foreach bterm [$output getBTerms] {
  $bterm disconnect
  $bterm connect $input
}

write_db $::env(BAD_ODB)

# ==========================================================================
# insert_cell.tcl: a damaged copy for radio-inputs-bad
# ==========================================================================

# Puts one delay cell, named radio_bad_hold, between the core side of a
# radio input's pad and its loads, as the shift-mode hold repair did until
# release 1.1. Reads RADIO_BAD_IN, writes RADIO_BAD_OUT.
read_db $::env(RADIO_BAD_IN)
set block [ord::get_db_block]
set port  $::env(RADIO_BAD_PORT)
set pad ""
foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set pad [$iterm getInst]
  }
}
if {$pad eq ""} {
  error "insert_cell: no input pad on $port"
}
set net    [[$pad findITerm p2c] getNet]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set cell   [odb::dbInst_create $block $master radio_bad_hold]
set next   [odb::dbNet_create $block radio_bad_net]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $next
  }
}
[$cell findITerm A] connect $net
[$cell findITerm X] connect $next
write_db $::env(RADIO_BAD_OUT)

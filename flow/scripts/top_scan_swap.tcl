source [file join [file dirname [info script]] scan_swap.tcl]

# SCAN ENABLE
# The specification keeps the top's state through a scan_en pulse in
# functional mode, and the RTL opens the top's clock gates only with
# scan_en and test_mode together (shift_enable). The scan flops' select
# follows the same net, so a functional pulse shifts none of the top's
# flops: in round 5, whose flops took scan_en itself, the bench's BIST run
# failed on the final netlist after its scan_en pulse (res_data changing
# while res_valid was low, reg_ack with no transfer). The tiles' scan_en
# pins stay on the port, since the tile's clock gates take it as their test
# enable.
set block [ord::get_db_block]
set shift_net [$block findNet shift_enable]
if {$shift_net eq "NULL"} {
  utl::error FLW 1154 "top scan swap: the design has no shift_enable net"
}
set driver [$shift_net getFirstOutput]
set inputs {}
foreach iterm [[$driver getInst] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    lappend inputs [[$iterm getNet] getName]
  }
}
if {[lsort $inputs] ne {scan_en test_mode}} {
  utl::error FLW 1155 "top scan swap: shift_enable is driven from $inputs, not scan_en and test_mode"
}
set moved 0
foreach iterm [[$block findNet scan_en] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SE"} {
    $iterm disconnect
    $iterm connect $shift_net
    incr moved
  }
}
utl::info FLW 1156 "top scan swap: $moved scan flops select their scan input on shift_enable"

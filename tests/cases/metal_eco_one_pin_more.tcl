# the pairing-status patch with one pin more: the D pin of read data bit 3 also
# moves onto bit 2's new net, which the metal-only stage must refuse
source eco/pairing_status_gates.tcl
lappend patch_moves [format $response 3] D bit2_d

/^ *sg13g2_slgcp_1 [^ ]*clockgate/,/;/{
x
/tied/{
x
b
}
x
/^ *sg13g2_slgcp_1/i\
  wire scan_gate_case_low;\
  sg13g2_tielo scan_gate_case_tie (.L_LO(scan_gate_case_low));
s/\.SCE([^)]*)/.SCE(scan_gate_case_low)/
/;/{
x
s/^/tied/
x
}
}

# laypnr's estimates take the wire values of the kit's extraction rules once they are
# named here, and keep the via values of flow/rc.tcl. On the signed-off layouts this
# read clock nets within 2% of sign-off's capacitance, where the fitted layer values
# read them 26% heavier, because laypnr applies layer values to its own forecast of
# each net's layers.
set_extraction_rules_file $platform/rcx_patterns.rules

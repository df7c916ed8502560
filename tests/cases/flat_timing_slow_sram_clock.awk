# 100 kohm into the clock pin of the partition's hit store delays it by about 0.3 ns
BEGIN {
    sram = "u_hit_store\\.u_memory\\.u_macro"
}
/^\*NAME_MAP/ {
    in_map = 1
}
in_map && $2 == "u_hit_store\\.u_memory\\.u_macro" {
    sram = $1
}
/^\*D_NET/ {
    in_map = 0
}
/^\*RES/ {
    in_resistors = 1
}
/^\*END/ {
    in_resistors = 0
}
in_resistors && NF == 4 && ($2 == sram ":A_CLK" || $3 == sram ":A_CLK") {
    $4 = 100000
}
{
    print
}

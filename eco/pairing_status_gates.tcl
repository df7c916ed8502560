# the pairing-status patch at the read-response flops, in spare gates of the top.
# Each gate takes a cell of its master from the spare group nearest its anchor.
# Inputs: {q INSTANCE} a register's output, {d INSTANCE} the net on a register's D
# pin before the patch, {net NAME} an existing net, {new NAME} a net of this patch,
# {tie low|high} the group's own tie net.
#
# seed_stored = read_claimed | read_start, and event_waiting = pending & !seed_stored.
# The response register of bit b loads cap ? read_data[b] : q, where cap is
# access_valid & access_done; each group takes cap from the buffered copy beside it,
# so that the root of the capture enable takes no new load. Bit 1's register is on
# the longest capture path, so its new D is two fast gates (D | set) in place of a
# mux. even_word is address[9:2] == 0 & !address[0], so it
# selects ID (address[1] low) and STATUS (address[1] high).
set claimed {u_seed_buffer.read_claimed$_DFFE_PP0P_}
set address {u_apb_bridge.request_address[%d]$_DFFE_PP_}
set response {u_config_cdc.response_read_data[%d]$_DFFE_PP_}

set patch_gates [list \
    seed_stored_n $claimed sg13g2_nor2_2 \
        [list A [list q $claimed] B {net u_seed_buffer._0275_}] \
    seed_stored $claimed sg13g2_inv_2 \
        {A {new seed_stored_n}} \
    event_waiting_n $claimed sg13g2_nand2_2 \
        {A {net net3969} B {new seed_stored_n}} \
    event_waiting_n_far $claimed sg13g2_buf_4 \
        {A {new event_waiting_n}} \
    upper_zero [format $address 1] sg13g2_nor2_2 \
        [list A {net _2959_} B [list q [format $address 4]]] \
    low_word_n [format $address 1] sg13g2_nand2_2 \
        {A {new upper_zero} B {net net3728}} \
    even_word [format $address 1] sg13g2_nor2_2 \
        [list A {new low_word_n} B [list q [format $address 0]]] \
    address1_n [format $address 1] sg13g2_inv_2 \
        [list A [list q [format $address 1]]] \
    identifier_n [format $address 1] sg13g2_nand2_2 \
        {A {new even_word} B {new address1_n}} \
    bit1_n [format $address 1] sg13g2_o21ai_1 \
        {A1 {new address1_n} A2 {new seed_stored} B1 {new even_word}} \
    identifier [format $address 1] sg13g2_inv_4 \
        {A {new identifier_n}} \
    bit1_n_far [format $address 1] sg13g2_buf_4 \
        {A {new bit1_n}} \
    bit0_keep [format $response 0] sg13g2_nand2_2 \
        {A {net net6913} B {new identifier}} \
    bit0_d [format $response 0] sg13g2_mux2_2 \
        [list S {new bit0_keep} A0 {tie low} A1 [list d [format $response 0]]] \
    bit1_far [format $response 1] sg13g2_inv_4 \
        {A {new bit1_n_far}} \
    bit1_keep [format $response 1] sg13g2_nand2_2 \
        {A {net net4474} B {new bit1_far}} \
    bit1_old_n [format $response 1] sg13g2_inv_2 \
        [list A [list d [format $response 1]]] \
    bit1_d [format $response 1] sg13g2_nand2_2 \
        {A {new bit1_old_n} B {new bit1_keep}} \
    status_n [format $response 2] sg13g2_nand2_2 \
        [list A {new even_word} B [list q [format $address 1]]] \
    bit2 [format $response 2] sg13g2_nor2_2 \
        {A {new status_n} B {new event_waiting_n_far}} \
    bit2_keep [format $response 2] sg13g2_nand2_2 \
        {A {net net4472} B {new bit2}} \
    bit2_d [format $response 2] sg13g2_mux2_2 \
        [list S {new bit2_keep} A0 {tie high} A1 [list d [format $response 2]]] \
]

# existing pins that move onto a patch net
set patch_moves [list \
    [format $response 0] D bit0_d \
    [format $response 1] D bit1_d \
    [format $response 2] D bit2_d \
]

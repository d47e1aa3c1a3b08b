# Release 1.1: delta lowered from 7 x 2^27 to 2^27 (review row R23)
#
# Bits 28 and 29 of every P diagonal word written as delta go low. Each changed
# register input or memory data pin gets a gate that clears the bit whenever
# the old logic put delta there. Read by flow/eco.tcl.

# Initialization: clear the bits while init_busy, ahead of the memories' data pins.
# The register of init_busy holds its complement, so its output, buffered once,
# gates the data directly.
eco_cell    u_r23_init_busy_n sg13g2_buf_1 {u_init.init_busy$_DFFE_PP1P_/Q}
eco_tap     u_r23_init_busy_n/A {u_init.init_busy$_DFFE_PP1P_/Q}
eco_drive   u_r23_init_busy_n/X r23_init_busy_n

eco_cell    u_r23_init_p0_din28 sg13g2_and2_1 {u_p_mem0.u_mem/A_DIN[28]}
eco_connect u_r23_init_p0_din28/A r23_init_busy_n
eco_tap     u_r23_init_p0_din28/B {u_p_mem0.u_mem/A_DIN[28]}
eco_drive   u_r23_init_p0_din28/X r23_init_p0_din28
eco_move    {u_p_mem0.u_mem/A_DIN[28]} r23_init_p0_din28

eco_cell    u_r23_init_p0_din29 sg13g2_and2_1 {u_p_mem0.u_mem/A_DIN[29]}
eco_connect u_r23_init_p0_din29/A r23_init_busy_n
eco_tap     u_r23_init_p0_din29/B {u_p_mem0.u_mem/A_DIN[29]}
eco_drive   u_r23_init_p0_din29/X r23_init_p0_din29
eco_move    {u_p_mem0.u_mem/A_DIN[29]} r23_init_p0_din29

eco_cell    u_r23_init_p1_din28 sg13g2_and2_1 {u_p_mem1.u_mem/A_DIN[28]}
eco_connect u_r23_init_p1_din28/A r23_init_busy_n
eco_tap     u_r23_init_p1_din28/B {u_p_mem1.u_mem/A_DIN[28]}
eco_drive   u_r23_init_p1_din28/X r23_init_p1_din28
eco_move    {u_p_mem1.u_mem/A_DIN[28]} r23_init_p1_din28

eco_cell    u_r23_init_p1_din29 sg13g2_and2_1 {u_p_mem1.u_mem/A_DIN[29]}
eco_connect u_r23_init_p1_din29/A r23_init_busy_n
eco_tap     u_r23_init_p1_din29/B {u_p_mem1.u_mem/A_DIN[29]}
eco_drive   u_r23_init_p1_din29/X r23_init_p1_din29
eco_move    {u_p_mem1.u_mem/A_DIN[29]} r23_init_p1_din29

eco_cell    u_r23_init_p1_din60 sg13g2_and2_1 {u_p_mem1.u_mem/A_DIN[60]}
eco_connect u_r23_init_p1_din60/A r23_init_busy_n
eco_tap     u_r23_init_p1_din60/B {u_p_mem1.u_mem/A_DIN[60]}
eco_drive   u_r23_init_p1_din60/X r23_init_p1_din60
eco_move    {u_p_mem1.u_mem/A_DIN[60]} r23_init_p1_din60

eco_cell    u_r23_init_p1_din61 sg13g2_and2_1 {u_p_mem1.u_mem/A_DIN[61]}
eco_connect u_r23_init_p1_din61/A r23_init_busy_n
eco_tap     u_r23_init_p1_din61/B {u_p_mem1.u_mem/A_DIN[61]}
eco_drive   u_r23_init_p1_din61/X r23_init_p1_din61
eco_move    {u_p_mem1.u_mem/A_DIN[61]} r23_init_p1_din61

# Write-back: clear the bits of the diagonal positions in a P reset
eco_cell    u_r23_p_reset_n sg13g2_nor2_1 {u_rls.s0_p1_wdata[28]$_DFF_P_/D}
eco_tap     u_r23_p_reset_n/A {u_rls.s1_p_check_fail$_DFF_PP0_/Q}
eco_tap     u_r23_p_reset_n/B {u_rls.s6_q_negative$_DFF_PP0_/Q}
eco_drive   u_r23_p_reset_n/Y r23_p_reset_n

eco_cell    u_r23_write_p0_28 sg13g2_and2_1 {u_rls.s0_p0_wdata[28]$_DFF_P_/D}
eco_tap     u_r23_write_p0_28/A {u_rls.s0_p0_wdata[28]$_DFF_P_/D}
eco_connect u_r23_write_p0_28/B r23_p_reset_n
eco_drive   u_r23_write_p0_28/X r23_write_p0_28
eco_move    {u_rls.s0_p0_wdata[28]$_DFF_P_/D} r23_write_p0_28

eco_cell    u_r23_write_p0_29 sg13g2_and2_1 {u_rls.s0_p0_wdata[29]$_DFF_P_/D}
eco_tap     u_r23_write_p0_29/A {u_rls.s0_p0_wdata[29]$_DFF_P_/D}
eco_connect u_r23_write_p0_29/B r23_p_reset_n
eco_drive   u_r23_write_p0_29/X r23_write_p0_29
eco_move    {u_rls.s0_p0_wdata[29]$_DFF_P_/D} r23_write_p0_29

eco_cell    u_r23_write_p1_28 sg13g2_and2_1 {u_rls.s0_p1_wdata[28]$_DFF_P_/D}
eco_tap     u_r23_write_p1_28/A {u_rls.s0_p1_wdata[28]$_DFF_P_/D}
eco_connect u_r23_write_p1_28/B r23_p_reset_n
eco_drive   u_r23_write_p1_28/X r23_write_p1_28
eco_move    {u_rls.s0_p1_wdata[28]$_DFF_P_/D} r23_write_p1_28

eco_cell    u_r23_write_p1_29 sg13g2_and2_1 {u_rls.s0_p1_wdata[29]$_DFF_P_/D}
eco_tap     u_r23_write_p1_29/A {u_rls.s0_p1_wdata[29]$_DFF_P_/D}
eco_connect u_r23_write_p1_29/B r23_p_reset_n
eco_drive   u_r23_write_p1_29/X r23_write_p1_29
eco_move    {u_rls.s0_p1_wdata[29]$_DFF_P_/D} r23_write_p1_29

eco_cell    u_r23_write_p1_60 sg13g2_and2_1 {u_rls.s0_p1_wdata[60]$_DFF_P_/D}
eco_tap     u_r23_write_p1_60/A {u_rls.s0_p1_wdata[60]$_DFF_P_/D}
eco_connect u_r23_write_p1_60/B r23_p_reset_n
eco_drive   u_r23_write_p1_60/X r23_write_p1_60
eco_move    {u_rls.s0_p1_wdata[60]$_DFF_P_/D} r23_write_p1_60

eco_cell    u_r23_write_p1_61 sg13g2_and2_1 {u_rls.s0_p1_wdata[61]$_DFF_P_/D}
eco_tap     u_r23_write_p1_61/A {u_rls.s0_p1_wdata[61]$_DFF_P_/D}
eco_connect u_r23_write_p1_61/B r23_p_reset_n
eco_drive   u_r23_write_p1_61/X r23_write_p1_61
eco_move    {u_rls.s0_p1_wdata[61]$_DFF_P_/D} r23_write_p1_61

# Restart: decode the captured P word of a restarted channel, each register bit
# loaded once
eco_cell    u_r23_restart_valid sg13g2_and2_1 {u_rls.s0_p_capture_valid$_DFF_PP0_/Q}
eco_tap     u_r23_restart_valid/A {u_rls.s0_restart$_DFF_PP0_/Q}
eco_tap     u_r23_restart_valid/B {u_rls.s0_p_capture_valid$_DFF_PP0_/Q}
eco_drive   u_r23_restart_valid/X r23_restart_valid

eco_cell    u_r23_word0_n sg13g2_inv_1 {u_rls.s0_p_capture_word[0]$_DFF_PP0_/Q}
eco_tap     u_r23_word0_n/A {u_rls.s0_p_capture_word[0]$_DFF_PP0_/Q}
eco_drive   u_r23_word0_n/Y r23_word0_n

eco_cell    u_r23_word0 sg13g2_inv_1 {u_rls.s0_p_capture_word[0]$_DFF_PP0_/Q}
eco_connect u_r23_word0/A r23_word0_n
eco_drive   u_r23_word0/Y r23_word0

eco_cell    u_r23_word1_n sg13g2_inv_1 {u_rls.s0_p_capture_word[1]$_DFF_PP0_/Q}
eco_tap     u_r23_word1_n/A {u_rls.s0_p_capture_word[1]$_DFF_PP0_/Q}
eco_drive   u_r23_word1_n/Y r23_word1_n

eco_cell    u_r23_word1 sg13g2_inv_1 {u_rls.s0_p_capture_word[1]$_DFF_PP0_/Q}
eco_connect u_r23_word1/A r23_word1_n
eco_drive   u_r23_word1/Y r23_word1

eco_cell    u_r23_word2_n sg13g2_inv_1 {u_rls.s0_p_capture_word[2]$_DFF_PP0_/Q}
eco_tap     u_r23_word2_n/A {u_rls.s0_p_capture_word[2]$_DFF_PP0_/Q}
eco_drive   u_r23_word2_n/Y r23_word2_n

eco_cell    u_r23_word2 sg13g2_inv_1 {u_rls.s0_p_capture_word[2]$_DFF_PP0_/Q}
eco_connect u_r23_word2/A r23_word2_n
eco_drive   u_r23_word2/Y r23_word2

eco_cell    u_r23_restart_word0_n sg13g2_nand4_1 {u_rls.g_entry[0].s5_entry[28]$_DFF_P_/D}
eco_connect u_r23_restart_word0_n/A r23_restart_valid
eco_connect u_r23_restart_word0_n/B r23_word2_n
eco_connect u_r23_restart_word0_n/C r23_word1_n
eco_connect u_r23_restart_word0_n/D r23_word0_n
eco_drive   u_r23_restart_word0_n/Y r23_restart_word0_n

eco_cell    u_r23_restart_word1_n sg13g2_nand4_1 {u_rls.g_entry[6].s5_entry[28]$_DFF_P_/D}
eco_connect u_r23_restart_word1_n/A r23_restart_valid
eco_connect u_r23_restart_word1_n/B r23_word2_n
eco_connect u_r23_restart_word1_n/C r23_word1_n
eco_connect u_r23_restart_word1_n/D r23_word0
eco_drive   u_r23_restart_word1_n/Y r23_restart_word1_n

eco_cell    u_r23_restart_word2_n sg13g2_nand4_1 {u_rls.g_entry[11].s5_entry[28]$_DFF_P_/D}
eco_connect u_r23_restart_word2_n/A r23_restart_valid
eco_connect u_r23_restart_word2_n/B r23_word2_n
eco_connect u_r23_restart_word2_n/C r23_word1
eco_connect u_r23_restart_word2_n/D r23_word0_n
eco_drive   u_r23_restart_word2_n/Y r23_restart_word2_n

eco_cell    u_r23_restart_word3_n sg13g2_nand4_1 {u_rls.g_entry[15].s5_entry[28]$_DFF_P_/D}
eco_connect u_r23_restart_word3_n/A r23_restart_valid
eco_connect u_r23_restart_word3_n/B r23_word2_n
eco_connect u_r23_restart_word3_n/C r23_word1
eco_connect u_r23_restart_word3_n/D r23_word0
eco_drive   u_r23_restart_word3_n/Y r23_restart_word3_n

eco_cell    u_r23_restart_word4_n sg13g2_nand4_1 {u_rls.g_entry[18].s5_entry[28]$_DFF_P_/D}
eco_connect u_r23_restart_word4_n/A r23_restart_valid
eco_connect u_r23_restart_word4_n/B r23_word2
eco_connect u_r23_restart_word4_n/C r23_word1_n
eco_connect u_r23_restart_word4_n/D r23_word0_n
eco_drive   u_r23_restart_word4_n/Y r23_restart_word4_n

eco_cell    u_r23_restart_word5_n sg13g2_nand4_1 {u_rls.g_entry[20].s5_entry[28]$_DFF_P_/D}
eco_connect u_r23_restart_word5_n/A r23_restart_valid
eco_connect u_r23_restart_word5_n/B r23_word2
eco_connect u_r23_restart_word5_n/C r23_word1_n
eco_connect u_r23_restart_word5_n/D r23_word0
eco_drive   u_r23_restart_word5_n/Y r23_restart_word5_n

# Restart: clear the bits of the diagonal entries loaded from a restarted channel's capture
eco_cell    u_r23_entry0_28 sg13g2_and2_1 {u_rls.g_entry[0].s5_entry[28]$_DFF_P_/D}
eco_tap     u_r23_entry0_28/A {u_rls.g_entry[0].s5_entry[28]$_DFF_P_/D}
eco_connect u_r23_entry0_28/B r23_restart_word0_n
eco_drive   u_r23_entry0_28/X r23_entry0_28
eco_move    {u_rls.g_entry[0].s5_entry[28]$_DFF_P_/D} r23_entry0_28

eco_cell    u_r23_entry0_29 sg13g2_and2_1 {u_rls.g_entry[0].s5_entry[29]$_DFF_P_/D}
eco_tap     u_r23_entry0_29/A {u_rls.g_entry[0].s5_entry[29]$_DFF_P_/D}
eco_connect u_r23_entry0_29/B r23_restart_word0_n
eco_drive   u_r23_entry0_29/X r23_entry0_29
eco_move    {u_rls.g_entry[0].s5_entry[29]$_DFF_P_/D} r23_entry0_29

eco_cell    u_r23_entry6_28 sg13g2_and2_1 {u_rls.g_entry[6].s5_entry[28]$_DFF_P_/D}
eco_tap     u_r23_entry6_28/A {u_rls.g_entry[6].s5_entry[28]$_DFF_P_/D}
eco_connect u_r23_entry6_28/B r23_restart_word1_n
eco_drive   u_r23_entry6_28/X r23_entry6_28
eco_move    {u_rls.g_entry[6].s5_entry[28]$_DFF_P_/D} r23_entry6_28

eco_cell    u_r23_entry6_29 sg13g2_and2_1 {u_rls.g_entry[6].s5_entry[29]$_DFF_P_/D}
eco_tap     u_r23_entry6_29/A {u_rls.g_entry[6].s5_entry[29]$_DFF_P_/D}
eco_connect u_r23_entry6_29/B r23_restart_word1_n
eco_drive   u_r23_entry6_29/X r23_entry6_29
eco_move    {u_rls.g_entry[6].s5_entry[29]$_DFF_P_/D} r23_entry6_29

eco_cell    u_r23_entry11_28 sg13g2_and2_1 {u_rls.g_entry[11].s5_entry[28]$_DFF_P_/D}
eco_tap     u_r23_entry11_28/A {u_rls.g_entry[11].s5_entry[28]$_DFF_P_/D}
eco_connect u_r23_entry11_28/B r23_restart_word2_n
eco_drive   u_r23_entry11_28/X r23_entry11_28
eco_move    {u_rls.g_entry[11].s5_entry[28]$_DFF_P_/D} r23_entry11_28

eco_cell    u_r23_entry11_29 sg13g2_and2_1 {u_rls.g_entry[11].s5_entry[29]$_DFF_P_/D}
eco_tap     u_r23_entry11_29/A {u_rls.g_entry[11].s5_entry[29]$_DFF_P_/D}
eco_connect u_r23_entry11_29/B r23_restart_word2_n
eco_drive   u_r23_entry11_29/X r23_entry11_29
eco_move    {u_rls.g_entry[11].s5_entry[29]$_DFF_P_/D} r23_entry11_29

eco_cell    u_r23_entry15_28 sg13g2_and2_1 {u_rls.g_entry[15].s5_entry[28]$_DFF_P_/D}
eco_tap     u_r23_entry15_28/A {u_rls.g_entry[15].s5_entry[28]$_DFF_P_/D}
eco_connect u_r23_entry15_28/B r23_restart_word3_n
eco_drive   u_r23_entry15_28/X r23_entry15_28
eco_move    {u_rls.g_entry[15].s5_entry[28]$_DFF_P_/D} r23_entry15_28

eco_cell    u_r23_entry15_29 sg13g2_and2_1 {u_rls.g_entry[15].s5_entry[29]$_DFF_P_/D}
eco_tap     u_r23_entry15_29/A {u_rls.g_entry[15].s5_entry[29]$_DFF_P_/D}
eco_connect u_r23_entry15_29/B r23_restart_word3_n
eco_drive   u_r23_entry15_29/X r23_entry15_29
eco_move    {u_rls.g_entry[15].s5_entry[29]$_DFF_P_/D} r23_entry15_29

eco_cell    u_r23_entry18_28 sg13g2_and2_1 {u_rls.g_entry[18].s5_entry[28]$_DFF_P_/D}
eco_tap     u_r23_entry18_28/A {u_rls.g_entry[18].s5_entry[28]$_DFF_P_/D}
eco_connect u_r23_entry18_28/B r23_restart_word4_n
eco_drive   u_r23_entry18_28/X r23_entry18_28
eco_move    {u_rls.g_entry[18].s5_entry[28]$_DFF_P_/D} r23_entry18_28

eco_cell    u_r23_entry18_29 sg13g2_and2_1 {u_rls.g_entry[18].s5_entry[29]$_DFF_P_/D}
eco_tap     u_r23_entry18_29/A {u_rls.g_entry[18].s5_entry[29]$_DFF_P_/D}
eco_connect u_r23_entry18_29/B r23_restart_word4_n
eco_drive   u_r23_entry18_29/X r23_entry18_29
eco_move    {u_rls.g_entry[18].s5_entry[29]$_DFF_P_/D} r23_entry18_29

eco_cell    u_r23_entry20_28 sg13g2_and2_1 {u_rls.g_entry[20].s5_entry[28]$_DFF_P_/D}
eco_tap     u_r23_entry20_28/A {u_rls.g_entry[20].s5_entry[28]$_DFF_P_/D}
eco_connect u_r23_entry20_28/B r23_restart_word5_n
eco_drive   u_r23_entry20_28/X r23_entry20_28
eco_move    {u_rls.g_entry[20].s5_entry[28]$_DFF_P_/D} r23_entry20_28

eco_cell    u_r23_entry20_29 sg13g2_and2_1 {u_rls.g_entry[20].s5_entry[29]$_DFF_P_/D}
eco_tap     u_r23_entry20_29/A {u_rls.g_entry[20].s5_entry[29]$_DFF_P_/D}
eco_connect u_r23_entry20_29/B r23_restart_word5_n
eco_drive   u_r23_entry20_29/X r23_entry20_29
eco_move    {u_rls.g_entry[20].s5_entry[29]$_DFF_P_/D} r23_entry20_29

# Points where the routed release 1.0 differs from the RTL of release 1.1:
# the P memories' data pins and the registers that take delta (bits 28 and 29)
u_p_mem0.u_mem.A_DIN[28]
u_p_mem0.u_mem.A_DIN[29]
u_p_mem1.u_mem.A_DIN[28]
u_p_mem1.u_mem.A_DIN[29]
u_p_mem1.u_mem.A_DIN[60]
u_p_mem1.u_mem.A_DIN[61]
u_rls.s0_p0_wdata[28]$_DFF_P_:data
u_rls.s0_p0_wdata[29]$_DFF_P_:data
u_rls.s0_p1_wdata[28]$_DFF_P_:data
u_rls.s0_p1_wdata[29]$_DFF_P_:data
u_rls.s0_p1_wdata[60]$_DFF_P_:data
u_rls.s0_p1_wdata[61]$_DFF_P_:data
u_rls.g_entry[0].s5_entry[28]$_DFF_P_:data
u_rls.g_entry[0].s5_entry[29]$_DFF_P_:data
u_rls.g_entry[6].s5_entry[28]$_DFF_P_:data
u_rls.g_entry[6].s5_entry[29]$_DFF_P_:data
u_rls.g_entry[11].s5_entry[28]$_DFF_P_:data
u_rls.g_entry[11].s5_entry[29]$_DFF_P_:data
u_rls.g_entry[15].s5_entry[28]$_DFF_P_:data
u_rls.g_entry[15].s5_entry[29]$_DFF_P_:data
u_rls.g_entry[18].s5_entry[28]$_DFF_P_:data
u_rls.g_entry[18].s5_entry[29]$_DFF_P_:data
u_rls.g_entry[20].s5_entry[28]$_DFF_P_:data
u_rls.g_entry[20].s5_entry[29]$_DFF_P_:data

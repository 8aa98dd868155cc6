# INPUT HOLD WITH IDEAL EDGES
# The six inputs of release 1.2 whose hold slack with ideal input edges is under 3 ps at
# some corner, the same in all four modes. Two fail (apb_pwdata[9] -1.45 ps at the fast
# corner, scan_in[14] -0.58 ps at the slow one), and the other four stay within the 2 ps by
# which the timing models may differ from flat timing. Each path is the port's input buffer
# and the first register, so the delay cell goes at that register's pin.
#
# register                                          pin  cell                 port
u_apb.pwdata_q[9]$_DFF_P_                           D    HB1xp67_ASAP7_75t_R  apb_pwdata[9]
g_lane[0].u_lane.u_prep.u_map.g3_valid[0]$_DFF_P_   SI   HB1xp67_ASAP7_75t_R  scan_in[14]
u_apb.paddr_q[8]$_DFF_P_                            D    HB1xp67_ASAP7_75t_R  apb_paddr[8]
u_apb.pwdata_q[19]$_DFF_P_                          D    HB1xp67_ASAP7_75t_R  apb_pwdata[19]
u_apb.pwdata_q[30]$_DFF_P_                          D    HB1xp67_ASAP7_75t_R  apb_pwdata[30]
u_apb.pwdata_q[16]$_DFF_P_                          D    HB1xp67_ASAP7_75t_R  apb_pwdata[16]

# Endpoints whose function the clip guard changes but which random patterns
# seldom reach: a CLIP_GUARD read into the spare status slot, and a refused
# CLIP_GUARD write counted in TABLE_WRITES_IGNORED (event counter 6). The
# equivalence check of the patched base against the patched RTL names any
# that is missing.
u_control.spare_data[0]$_DFF_PP0_/D
u_control.spare_data[1]$_DFF_PP0_/D
u_control.spare_data[2]$_DFF_PP0_/D
u_control.spare_data[3]$_DFF_PP0_/D
u_control.spare_data[4]$_DFF_PP0_/D
u_control.g_count[6].count[0]$_DFFE_PP0P_/D
u_control.g_count[6].count[1]$_DFFE_PP0P_/D
u_control.g_count[6].count[2]$_DFFE_PP0P_/D
u_control.g_count[6].count[3]$_DFFE_PP0P_/D
u_control.g_count[6].count[4]$_DFFE_PP0P_/D
u_control.g_count[6].count[5]$_DFFE_PP0P_/D
u_control.g_count[6].count[6]$_DFFE_PP0P_/D
u_control.g_count[6].count[7]$_DFFE_PP0P_/D
u_control.g_count[6].count[8]$_DFFE_PP0P_/D
u_control.g_count[6].count[9]$_DFFE_PP0P_/D
u_control.g_count[6].count[10]$_DFFE_PP0P_/D
u_control.g_count[6].count[11]$_DFFE_PP0P_/D
u_control.g_count[6].count[12]$_DFFE_PP0P_/D
u_control.g_count[6].count[13]$_DFFE_PP0P_/D
u_control.g_count[6].count[14]$_DFFE_PP0P_/D
u_control.g_count[6].count[15]$_DFFE_PP0P_/D

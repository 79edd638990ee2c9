# Endpoints whose function the clip guard changes but which random patterns
# seldom reach: a CLIP_GUARD read into the spare status slot, and a refused
# CLIP_GUARD write counted in TABLE_WRITES_IGNORED (event_count bits 16 to
# 31). The equivalence check of the patched base against the patched RTL
# names any that is missing.
u_control.spare_data[0]$_DFFE_PP0P_/D
u_control.spare_data[1]$_DFFE_PP0P_/D
u_control.spare_data[2]$_DFFE_PP0P_/D
u_control.spare_data[3]$_DFFE_PP0P_/D
u_control.spare_data[4]$_DFFE_PP0P_/D
u_control.event_count[16]$_DFFE_PP0P_/D
u_control.event_count[17]$_DFFE_PP0P_/D
u_control.event_count[18]$_DFFE_PP0P_/D
u_control.event_count[19]$_DFFE_PP0P_/D
u_control.event_count[20]$_DFFE_PP0P_/D
u_control.event_count[21]$_DFFE_PP0P_/D
u_control.event_count[22]$_DFFE_PP0P_/D
u_control.event_count[23]$_DFFE_PP0P_/D
u_control.event_count[24]$_DFFE_PP0P_/D
u_control.event_count[25]$_DFFE_PP0P_/D
u_control.event_count[26]$_DFFE_PP0P_/D
u_control.event_count[27]$_DFFE_PP0P_/D
u_control.event_count[28]$_DFFE_PP0P_/D
u_control.event_count[29]$_DFFE_PP0P_/D
u_control.event_count[30]$_DFFE_PP0P_/D
u_control.event_count[31]$_DFFE_PP0P_/D

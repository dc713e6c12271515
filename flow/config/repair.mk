# Slew and load repair keeps this share of each Liberty and SDC limit in
# hand, in percent. Sign-off extracts the slow corner with maximum RC, about
# 11% above the flow's own extraction (u_vclock.s8_path_sum[4] in
# signoff-01 read 269 fF in the flow and 296 fF in sign-off), and a net that
# detailed routing takes round a macro row comes out longer than its global
# route. 20% covers both with room to spare.
export REPAIR_SLEW_MARGIN = 20
export REPAIR_CAP_MARGIN = 20

# Targets of the routed bank: its SLVT share alone (the core's utilization
# is judged at the top, flat)
export TARGET_MAX_SLVT_SHARE = 0.28

# Targets of the routed bank: its SLVT share alone (the core's utilization
# is judged at the top, flat)
export TARGET_MAX_SLVT_SHARE = 0.28

# Port groups and blocks of the hold buffer breakdown
export BREAKDOWN_PORT_GROUPS = bw_ br_ rst_n
export BREAKDOWN_BANK_CELL = 

# Targets of the routed top, counted flat with every bank: utilization of
# about 53% of the core, SLVT share, channels and the sensor's keep-out
export TARGET_MIN_UTILIZATION = 0.50
export TARGET_MAX_UTILIZATION = 0.56
export TARGET_MAX_SLVT_SHARE = 0.28
export TARGET_MAX_CHANNEL = 12.0
export TARGET_SENSOR_HALO = 5.0

# The top's grid reaches M9, and its supplies come from bumps, which only
# sign-off's table places
export CHECK_MAX_SUPPLY_LAYER = M9
export CHECK_GRID_TERMINALS = 0

# Port groups and blocks of the hold buffer breakdown
export BREAKDOWN_PORT_GROUPS = wr0_ wr1_ rq0_ rq1_ hd0_ hd1_ reg_ rst_n sens_rst_n
export BREAKDOWN_BANK_CELL = pb_bank

run,level,stage reached,timed against,wns_ns,tns_ns,hold_ns,overflow_tracks,drc,std_cell_area_um2,cells,record
r01,pb_bank,grt,flow constraints (ports 70%),-0.041,-0.091,,2366,,,,r01_first_layout.rst
r02,pb_bank,grt failed,flow constraints (ports 70%),-0.032,,,congestion stop,,,,r02_port_register_fence.rst
r03,pb_bank,grt failed,flow constraints (ports 70%),0.004,0.000,0.016,congestion stop,,,,r02_port_register_fence.rst
r04,pb_bank,grt failed,flow constraints (ports 70%),-0.007,-0.007,0.016,congestion stop,,,,r02_port_register_fence.rst
r05,pb_bank,route,flow constraints (ports 80%),-0.117,-3.485,0.001,3868,34,,,r05_port_margin.rst
r06,pb_bank,route,flow constraints (ports 80%),-0.107,-2.620,0.001,,1244,,,r06_sram_edges.rst
r07,pb_bank,route,functional mode,-0.003,-0.003,-0.003,,0,,,r06_sram_edges.rst
r08,pb_bank,abstract,functional and shift modes,-0.004,-0.004,0.001,1885,0,3326,22645,r08_full_run.rst
r09,pb_bank,checks,broken inputs,,,,,,,,r09_checks_on_broken_inputs.rst
r10,pb_bank,grt,functional mode (inputs at least 50 ps),-0.003,-0.003,0.020,,,,,r10_hold_buffers.rst
r11,pb_bank,grt,functional mode (HB cells free),-0.046,-0.079,0.001,,,,,r10_hold_buffers.rst
r12,pb_bank,abstract,functional mode (hold margin 10 ps),-0.020,-0.152,0.0004,,0,,,r10_hold_buffers.rst
t06,pb_top,grt,flow constraints (global routes),-0.123,-31.537,-0.018,5,,,,pb_top_t06_kept_links.rst
t07,pb_top,place,flow constraints (ideal clocks),-2.088,-927.590,,,,,,pb_top_t06_kept_links.rst
t08,pb_top,grt,flow constraints (global routes),-0.136,-47.427,-0.011,4361,,,,pb_top_t06_kept_links.rst
t09,pb_top,grt,flow constraints (global routes),-0.015,-0.079,-0.016,2321,,,,pb_top_t06_kept_links.rst
t10,pb_top,route,flow constraints (global routes),0.002,0.000,-0.027,1833,94,8259,69617,pb_top_t06_kept_links.rst
t11,pb_top,route,flow constraints (extracted),0.016,0.000,-0.020,1871,0,7797,63316,pb_top_t06_kept_links.rst
t12,pb_top,finish,functional mode (extracted),0.009,0.000,-0.008,1871,0,,,pb_top_t06_kept_links.rst
t13,pb_top,finish,functional mode (extracted),0.012,0.000,-0.009,1871,0,8238,68406,pb_top_t06_kept_links.rst
t14,pb_top,finish,functional mode (extracted),0.001,0.000,0.003,2250,0,8311,68814,pb_top_t06_kept_links.rst
r13,pb_bank,abstract,functional and shift modes,0.022,0.000,-0.004,3290,0,3416,23673,r13_routed_repair.rst
t15,pb_top,finish,functional mode (flow extraction),-0.007,-0.007,,,0,,,s01_signoff.rst
s01,pb_bank,signoff,sign-off (all modes and corners),0.034,0.000,-0.002,,0,3416,,s01_signoff.rst
s01,pb_top,signoff,sign-off (all modes and corners),0.005,0.000,0.014,,0,9019,78122,s01_signoff.rst
r14,pb_bank,abstract,functional and shift modes (extracted),0.022,0.000,0.020,,0,3600,24667,s02_signoff.rst
t16,pb_top,finish,functional mode (flow extraction),-0.001,-0.001,0.002,,0,,,s02_signoff.rst
t17,pb_top,finish,functional mode (flow extraction),0.001,0.000,0.021,,0,8940,74570,s02_signoff.rst
t18,pb_top,finish,functional mode (flow extraction),0.017,0.000,0.021,,0,9340,78484,s02_signoff.rst
s02,pb_bank,signoff,sign-off (all modes and corners),0.022,0.000,0.020,,0,3495,,s02_signoff.rst
s02,pb_top,signoff,sign-off (all modes and corners),0.003,0.000,0.020,,0,9162,78484,s02_signoff.rst
r15,pb_bank,abstract,functional and shift modes (extracted),0.015,0.000,0.020,,0,3319,21405,s03_signoff.rst
t19,pb_top,finish,functional mode (flow extraction),0.030,0.000,0.020,,0,,,s03_signoff.rst
t20,pb_top,finish,functional mode (flow extraction),0.018,0.000,0.020,,0,8114,64857,s03_signoff.rst
t21,pb_top,finish,functional mode (flow extraction),0.045,0.000,0.020,,0,,,s03_signoff.rst
s03,pb_bank,signoff,sign-off (all modes and corners),0.015,0.000,0.020,,0,3214,,s03_signoff.rst
s03,pb_top,signoff,sign-off (all modes and corners),0.019,0.000,0.019,,0,7936,64857,s03_signoff.rst
s04,pb_bank,signoff,sign-off (all modes and corners),0.015,0.000,0.020,,0,3214,,s04_signoff.rst
s04,pb_top,signoff,sign-off (all modes and corners),0.020,0.000,0.019,,0,8022,65937,s04_signoff.rst
s05,pb_bank,signoff,sign-off (all modes and corners),0.015,0.000,0.020,,0,3214,21405,s05_rebuild.rst
s05,pb_top,signoff,sign-off (all modes and corners),0.020,0.000,0.019,,0,8022,65937,s05_rebuild.rst
s06,pb_bank,signoff,sign-off (all modes and corners),0.015,0.000,0.020,,0,3214,21405,s06_release.rst
s06,pb_top,signoff,sign-off (all modes and corners),0.020,0.000,0.019,,0,8022,65937,s06_release.rst
s07,pb_bank,signoff,sign-off --release (all modes and corners),0.015,0.000,0.020,,0,3214,21405,s07_release.rst
s07,pb_top,signoff,sign-off --release (all modes and corners),0.020,0.000,0.019,,0,8022,65937,s07_release.rst
h1,pb_bank,grt,flow constraints (global routes),,,,,,,,h01_hold_recovery.rst
h2,pb_bank,signoff,slack and electrical only,0.027,0.000,0.006,,,,,h01_hold_recovery.rst
h2,pb_top,signoff,slack and electrical only,0.031,0.000,0.005,,,,,h01_hold_recovery.rst
h3,pb_top,signoff,slack and electrical only,0.043,0.000,0.003,,,,,h01_hold_recovery.rst
h4,pb_bank,signoff,slack and electrical only,0.028,0.000,0.005,,,,,h01_hold_recovery.rst
h4,pb_top,signoff,slack and electrical only,0.067,0.000,0.001,,,,,h01_hold_recovery.rst
h5,pb_bank,finish,functional mode (flow extraction),0.025,0.000,0.006,,,,,h01_hold_recovery.rst
h6,pb_top,finish,functional mode (flow extraction),0.042,0.000,0.005,,,,,h01_hold_recovery.rst
h7,pb_top,signoff,slack and electrical only,0.070,0.000,0.002,,,,,h01_hold_recovery.rst
h8,pb_bank,signoff,sign-off --record (all modes and corners),0.028,0.000,0.005,,0,2977,18352,h01_hold_recovery.rst
h8,pb_top,signoff,sign-off --record (all modes and corners),0.070,0.000,0.002,,0,7279,56548,h01_hold_recovery.rst
s08,pb_bank,signoff,sign-off --release (all modes and corners),0.028,0.000,0.005,,0,2977,18352,s09_release.rst
s08,pb_top,signoff,sign-off --release (all modes and corners),0.070,0.000,0.002,,0,7280,56555,s09_release.rst
s09,pb_bank,signoff,sign-off --release (all modes and corners),0.028,0.000,0.005,,0,2977,18352,s09_release.rst
s09,pb_top,signoff,sign-off --release (all modes and corners),0.070,0.000,0.002,,0,7280,56555,s09_release.rst
g01,pb_bank,signoff (1.1 layout),sign-off slack at 833 ps,-0.107,,0.005,,,,,g01_cycle_at_833.rst
g01,pb_top,signoff (1.1 layout),sign-off slack at 833 ps,-0.097,,0.002,,,,,g01_cycle_at_833.rst
b1,pb_bank,grt,flow constraints at 833 ps (1.0 GHz shares),-0.066,-9.385,0.002,,,,,g02_closure_at_833.rst
b2,pb_bank,grt,flow constraints at 833 ps,-0.051,-2.778,0.001,,,,,g02_closure_at_833.rst
b3,pb_bank,routed,sign-off slack at 833 ps,0.020,0.000,0.002,,,,17891,g02_closure_at_833.rst
b4,pb_bank,routed,sign-off slack at 833 ps,0.017,0.000,0.007,,,,19430,g02_closure_at_833.rst
b5,pb_bank,grt failed,flow constraints at 833 ps,,,,congestion stop,,,,g02_closure_at_833.rst
b6,pb_bank,routed,sign-off power and drop at 833 ps,,,,,,,19315,g02_closure_at_833.rst
b7,pb_bank,grt failed,flow constraints at 833 ps,,,,congestion stop,,,,g02_closure_at_833.rst
b8,pb_bank,routed,sign-off slack at 1.0 GHz,0.030,0.000,0.005,,,,18199,g02_closure_at_833.rst
t1,pb_top,grt,flow constraints at 833 ps (1.1 bank views),-0.210,-104.145,0.002,,,,,g02_closure_at_833.rst
t2,pb_top,grt,flow constraints at 833 ps,-0.148,-26.586,0.002,,,,,g02_closure_at_833.rst
t3,pb_top,routed,sign-off slack at 833 ps,0.014,0.000,-0.009,,,,57926,g02_closure_at_833.rst
m1,pb_top,routed,sign-off slack at 833 ps,0.012,0.000,0.002,,,,57106,g02_closure_at_833.rst
m2,pb_top,routed,sign-off slack at 833 ps,0.015,0.000,0.001,,,,57696,g02_closure_at_833.rst
m3,pb_top,routed,sign-off slack at 833 ps,0.027,0.000,0.006,,,,57782,g02_closure_at_833.rst
m4,pb_top,routed,sign-off power and drop at 833 ps,,,,,,,58544,g02_closure_at_833.rst
g03,pb_bank,signoff,sign-off --record (all modes and corners),0.030,0.000,0.005,,0,3013,18199,g02_closure_at_833.rst
g03,pb_bank_1200,signoff,sign-off --record at 833 ps,0.013,0.000,0.005,,0,3013,18199,g02_closure_at_833.rst
g03,pb_top,signoff,sign-off --record (all modes and corners),0.189,0.000,0.004,,0,7578,58544,g02_closure_at_833.rst
g03,pb_top_1200,signoff,sign-off --record at 833 ps,0.022,0.000,0.004,,0,7578,58544,g02_closure_at_833.rst
s10a,pb_top,signoff stopped,sign-off --release (stopped in the top's sign-off),,,,,,,,s10_release.rst
s10,pb_bank,signoff,sign-off --release (all modes and corners),0.030,0.000,0.005,,0,3013,18199,s10_release.rst
s10,pb_bank_1200,signoff,sign-off --release at 833 ps,0.013,0.000,0.005,,0,3013,18199,s10_release.rst
s10,pb_top,signoff,sign-off --release (all modes and corners),0.189,0.000,0.004,,0,7578,58544,s10_release.rst
s10,pb_top_1200,signoff,sign-off --release at 833 ps,0.022,0.000,0.004,,0,7578,58544,s10_release.rst
g04,pb_bank,abstract,rebuild of g03's layout with the new stage keys (same DEF); windows at 1000 and 833 ps,0.030,0.000,0.005,,,3013,18199,g04_released_layouts.rst
g04,pb_top,abstract,rebuild of g03's layout with the new stage keys (same DEF); windows at 1000 and 833 ps,0.189,0.000,0.004,,,7578,58544,g04_released_layouts.rst
s11a,pb_top,signoff stopped,sign-off --release (stopped in the top's sign-off; check.log held an absolute path),,,,,,,,s11_release.rst
s11,pb_bank,signoff,sign-off --release (all modes and corners),0.030,0.000,0.005,,0,3013,18199,s11_release.rst
s11,pb_bank_1200,signoff,sign-off --release at 833 ps,0.013,0.000,0.005,,0,3013,18199,s11_release.rst
s11,pb_top,signoff,sign-off --release (all modes and corners),0.189,0.000,0.004,,0,7578,58544,s11_release.rst
s11,pb_top_1200,signoff,sign-off --release at 833 ps,0.022,0.000,0.004,,0,7578,58544,s11_release.rst
g05a,pb_top,signoff,sign-off --record (all modes and corners),0.188,0.000,0.004,,0,7492,58588,g05_unseen_checks.rst
g05a,pb_top_1200,signoff,sign-off --record at 833 ps,0.021,0.000,0.004,,0,7492,58588,g05_unseen_checks.rst
g05b,pb_top_1200,signoff failed,sign-off --record at 833 ps,0.022,0.000,-0.002,,0,7534,58090,g05_unseen_checks.rst
g05c,pb_top_1200,signoff failed,sign-off --only slack at 833 ps,0.020,0.000,-0.000,,,,,g05_unseen_checks.rst
g06,pb_top_1200,signoff,sign-off --record at 833 ps,0.017,0.000,0.003,,0,7609,59019,g06_routed_eco.rst
g06,pb_top,signoff,sign-off --record (all modes and corners),0.184,0.000,0.003,,0,7609,59019,g06_routed_eco.rst
s12,pb_bank,signoff,sign-off --release (make signoff on a clean clone),0.030,0.000,0.005,,0,3013,18199,s12_release.rst
s12,pb_bank_1200,signoff,sign-off --release at 833 ps,0.013,0.000,0.005,,0,3013,18199,s12_release.rst
s12,pb_top,signoff,sign-off --release (make signoff on a clean clone),0.184,0.000,0.003,,0,7609,59019,s12_release.rst
s12,pb_top_1200,signoff,sign-off --release at 833 ps,0.017,0.000,0.003,,0,7609,59019,s12_release.rst
s13,pb_bank,signoff,sign-off --release (make signoff on a clean clone),0.030,0.000,0.005,,0,3013,18199,s13_release.rst
s13,pb_bank_1200,signoff,sign-off --release at 833 ps,0.013,0.000,0.005,,0,3013,18199,s13_release.rst
s13,pb_top,signoff,sign-off --release (make signoff on a clean clone),0.184,0.000,0.003,,0,7609,59019,s13_release.rst
s13,pb_top_1200,signoff,sign-off --release at 833 ps,0.017,0.000,0.003,,0,7609,59019,s13_release.rst

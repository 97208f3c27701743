# Timing of a saved stage against each sign-off mode's constraints, at the
# slow and fast corners. The flow itself times its own constraints, which
# leave scan_en free and ask more of the ports.

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(TIMING_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# After the tree, port delays count from its mean arrival.
set ::clock_tree_built $::env(TIMING_TREE)

foreach sdc $::env(MODE_SDC_FILES) {
    set mode [lindex [split [file rootname [file tail $sdc]] _] end]
    set file $::env(TIMING_OUT)_$mode.rpt
    read_sdc $sdc
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    if {$::env(TIMING_PARASITICS) eq "spef"} {
        read_spef [file rootname $::env(TIMING_ODB)].spef
    } else {
        estimate_parasitics -$::env(TIMING_PARASITICS)
    }
    report_tns > $file
    report_wns >> $file
    report_worst_slack -max >> $file
    report_worst_slack -min >> $file
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 >> $file
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $file
}

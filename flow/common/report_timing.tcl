# Timing summary of a stage, at every corner, into the reports folder

proc report_stage_timing {stage {parasitics placement}} {
    set file $::env(REPORTS_DIR)/${stage}_timing.rpt
    estimate_parasitics -$parasitics
    report_tns > $file
    report_wns >> $file
    report_worst_slack -max >> $file
    report_worst_slack -min >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {fanout cap slew} -digits 1 >> $file
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
}

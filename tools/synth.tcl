# Synthesis of one level with gatesyn, run from the Makefile

set top $::env(DESIGN_NAME)
set out $::env(SYNTH_OUT)

set_thread_count $::env(NUM_CORES)

# Slow corner libraries, standard cells first for the time unit
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Registers stay as the RTL names them, with the stored value's polarity,
# so that sign-off's checks and the equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules kept as units of the layout. Each instance keeps its borders but
# is sized with the timing of the whole design.
if {[info exists ::env(SYNTH_KEEP_MODULES)] && [llength $::env(SYNTH_KEEP_MODULES)]} {
    set_keep_hierarchy -in_place {*}$::env(SYNTH_KEEP_MODULES)
}

read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
write_register_record $out/registers.txt
write_netlist $out/$top.v

# Flat timing across both levels: what the bank's own constraints add to the top's (times in ps)

# SRAM derates
# The SRAM models have a typical view only, so the bank gives their delays
# 10% and their setup and hold checks 10% more at every corner. The same
# holds flat. An empty list would derate the whole design, so stop instead.
set srams [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram_*"]
if {![llength $srams]} {
    error "no SRAM found for the derates"
}
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams
set_timing_derate -early -cell_check 1.10 $srams
set_timing_derate -late -cell_check 1.10 $srams

# Worst setup and hold slack of the top from the hand-off's own files

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

foreach lib [setting CHECK_LIBS] {
    read_liberty $lib
}
foreach macro {pb_bank pvt_sensor} {
    if {[llength [get_lib_cells -quiet */$macro]] == 0} {
        error "no timing view of $macro"
    }
}
read_verilog [setting CHECK_NETLIST]
link_design pb_top
read_spef [setting CHECK_SPEF]
read_sdc [setting CHECK_SDC]

set out [open [setting CHECK_OUT] w]
foreach {side name} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        error "no $name path"
    }
    puts $out "$name [format %.4f [get_property $path slack]] [get_full_name [get_property $path endpoint]]"
}
close $out

# Routed top at one corner: kit and macro views, the routed DEF and
# sign-off's parasitics of that corner

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

foreach lef [setting HANDOFF_LEFS] {
    read_lef $lef
}
foreach lib [setting HANDOFF_LIBS] {
    read_liberty $lib
}
foreach macro {pb_bank pvt_sensor} {
    if {[llength [get_lib_cells -quiet */$macro]] == 0} {
        error "no timing view of $macro"
    }
}
read_def [setting HANDOFF_DEF]

# Instance names hold '/', so the SPEF is read with its own divider.
set spef [setting HANDOFF_SPEF]
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1

# Slews and loads that the routed top presents at each bank's pins, from
# the hand-off's netlist, parasitics and functional SDC at one corner

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

foreach lib [setting PLACE_LIBS] {
    read_liberty $lib
}
read_verilog [setting PLACE_NETLIST]
link_design pb_top
read_spef [setting PLACE_SPEF]
read_sdc [setting PLACE_SDC]

set banks [get_cells -filter "ref_name == pb_bank" *]
if {[llength $banks] != 8} {
    error "[llength $banks] pb_bank instances, 8 expected"
}

set out [open [setting PLACE_OUT] w]
foreach bank [lsort [lmap cell $banks {get_full_name $cell}]] {
    foreach pin [get_pins $bank/*] {
        set port [get_property $pin lib_pin_name]
        set direction [get_property $pin direction]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        if {$direction eq "input"} {
            set slews {}
            foreach property {slew_min_rise slew_max_rise slew_min_fall slew_max_fall} {
                set value [get_property $pin $property]
                if {$value eq ""} {
                    error "no $property at [get_full_name $pin]"
                }
                lappend slews $value
            }
            puts $out "in $bank $port $slews"
        } elseif {$direction eq "output"} {
            set total [$net capacitance [sta::cmd_scene] max]
            puts $out "out $bank $port [expr {$total * 1e15}]"
        }
    }
}
close $out

# Proof of the scan ports' multicycle paths in the top's functional mode
#
# The functional SDC gives the paths from scan_in and to scan_out the five
# cycles of a shift. That holds if scan_in reaches nothing but scan inputs
# (SI), every scan flop and clock gate takes its scan enable (SE) from the
# scan_en port alone, and scan_out is driven only from flops. Then no data
# from scan_in is taken while scan_en is low, and scan_out only changes with
# a flop. Run with CHECK_LIBS, CHECK_NETLISTS (the top's first) and
# CHECK_TOP in the environment. Exits 1 on any miss, and on any error.

set failures 0
proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

if {[catch {
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    foreach netlist $::env(CHECK_NETLISTS) {
        read_verilog $netlist
    }
    link_design $::env(CHECK_TOP)
} message]} {
    puts "FAIL: $message"
    exit 1
}

# scan_in reaches only scan inputs
set scan_inputs [get_ports scan_in*]
set ends [get_fanout -from $scan_inputs -endpoints_only -flat]
foreach end $ends {
    if {[get_property $end lib_pin_name] ne "SI"} {
        fail "scan_in reaches [get_full_name $end], which is no scan input"
    }
}
if {[llength $ends] < [llength $scan_inputs]} {
    fail "[llength $scan_inputs] scan inputs reach only [llength $ends] scan flops"
}
puts "scan_in: [llength $scan_inputs] ports reach [llength $ends] endpoints"

# Every scan enable comes from scan_en
set enables [get_pins -hierarchical -filter "lib_pin_name == SE"]
set from_port [dict create]
foreach pin [get_fanout -from [get_ports scan_en] -flat] {
    dict set from_port [get_full_name $pin] 1
}
set stray 0
foreach pin $enables {
    if {![dict exists $from_port [get_full_name $pin]]} {
        if {[incr stray] <= 10} {
            fail "[get_full_name $pin] does not come from scan_en"
        }
    }
}
foreach start [get_fanin -to $enables -startpoints_only -flat] {
    if {[get_full_name $start] ne "scan_en"} {
        fail "the scan enables also come from [get_full_name $start]"
    }
}
if {![llength $enables]} {
    fail "no scan enable pin found"
}
puts "scan_en: [llength $enables] scan enables, [expr {[llength $enables] - $stray}] of them from the port"

# scan_out is driven only from flops
set outputs [get_ports scan_out*]
set starts [get_fanin -to $outputs -startpoints_only -flat]
foreach start $starts {
    if {[get_property $start lib_pin_name] ne "CLK"} {
        fail "scan_out is driven from [get_full_name $start], which is no flop"
    }
}
if {[llength $starts] < [llength $outputs]} {
    fail "[llength $outputs] scan outputs come from only [llength $starts] flops"
}
puts "scan_out: [llength $outputs] ports driven from [llength $starts] flops"

if {$failures} {
    puts "check_scan_paths: $failures misses"
    exit 1
}
puts "check_scan_paths: clean"

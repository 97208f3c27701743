# Worst slack of every endpoint of one layout, in one mode, at one corner

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc optional {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
}

proc driver_loaded {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            return 0
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
        return [expr {[llength $loads] + [llength $outputs] > 0}]
    }

    # The timer gives a port no net, so its loads are found in the layout.
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} {
        error "unannotated driver $name is neither a pin nor a port"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            return 1
        }
    }
    foreach other [$net getBTerms] {
        if {[$other getIoType] eq "OUTPUT"} {
            return 1
        }
    }
    return 0
}

if {[catch {

# Session
set libs [setting MARGIN_LIBS]
set lefs [setting MARGIN_LEFS]
set def [setting MARGIN_DEF]
set sdc [setting MARGIN_SDC]
set side [setting MARGIN_SIDE]
set out [setting MARGIN_OUT]
set spef [optional MARGIN_SPEF]
if {$side ni {min max}} {
    error "MARGIN_SIDE is $side, not min or max"
}
set inputs [list {*}$libs {*}$lefs $def $sdc]
if {$spef ne ""} {
    lappend inputs $spef
} else {
    set rc [setting MARGIN_RC]
    lappend inputs $rc
}
foreach file $inputs {
    if {![file readable $file]} {
        error "missing file $file"
    }
}

# Layout
suppress_message STA 1212
foreach lib $libs {
    read_liberty $lib
}
foreach lef $lefs {
    read_lef $lef
}
read_def $def

# Parasitics
# They are loaded ahead of the constraints because the port delays count
# from the mean clock arrival at the flops, which the wires move.
if {$spef ne ""} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    if {$divider eq ""} {
        error "no *DIVIDER line in $spef"
    }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
} else {
    # A new global route of the saved layout ran for over 20 minutes on
    # the bank, and the flow's route.guide left 3155 of its drivers only
    # partly annotated, so the estimate is taken from placement.
    source $rc
    estimate_parasitics -placement
}

# Annotation
# A driver without parasitics is only allowed where its net has no load,
# as at unused outputs. A partly annotated net fails the run.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially} $annotation -> partial]} {
    error "cannot read report_parasitic_annotation"
}
if {$partial > 0} {
    error "$partial drivers are annotated only in part"
}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} continue
    set name [string trim $line]
    if {$section ne "unannotated" || $name eq ""} continue
    if {[driver_loaded $name]} {
        error "$name drives loads and has no parasitics"
    }
}

# Constraints
set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Endpoints
# One path comes per endpoint and path group, so an endpoint reached from
# two clocks keeps the worse one.
set worst {}
foreach end [sta::find_timing_paths -path_delay $side -endpoint_path_count 1 -group_path_count 100000000] {
    set pin [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
        dict set worst $pin [list $slack [$end check_role] [get_full_name [get_property $end startpoint]]]
    }
}
if {![dict size $worst]} {
    error "no constrained endpoint"
}

# Table
set file [open $out.part w]
puts $file "# def\t$def"
puts $file "# parasitics\t[expr {$spef ne "" ? $spef : "estimate_parasitics -placement"}]"
puts $file "# sdc\t$sdc"
puts $file "# side\t$side"
puts $file "# unannotated\t$unannotated"
puts $file "endpoint\tslack_ps\tcheck\tstartpoint"
dict for {pin values} $worst {
    lassign $values slack role start
    puts $file [format "%s\t%.3f\t%s\t%s" $pin $slack $role $start]
}
close $file
file rename -force $out.part $out
puts "hold_margin: [dict size $worst] endpoints, worst $side slack [format %.1f [tcl::mathfunc::min {*}[lmap values [dict values $worst] { lindex $values 0 }]]] ps"

} message]} {
    puts "hold_margin: FAIL $message"
    exit 1
}

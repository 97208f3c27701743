# Extraction of a released layout with every coupling capacitance kept

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

if {[catch {

set odb [setting CB_ODB]
set session [setting CB_SIGNOFF_SESSION]
set spef [setting CB_SPEF]
foreach file [list $odb $session] {
    if {![file readable $file]} {
        error "missing file $file"
    }
}

# Rules and cut resistances as sign-off's own extraction set them
set stream [open $session]
set text [read $stream]
close $stream
if {![regexp -line {^set ::so::rules "([^"]+)"$} $text -> rules]} {
    error "no rules file found in $session"
}
if {![regexp -line {^set ::so::cuts \[list (.*)\]$} $text -> cut_text]} {
    error "no cut resistances found in $session"
}
set cuts [string map {\" {}} $cut_text]
if {![llength $cuts] || [llength $cuts] % 2} {
    error "cut resistances in $session do not pair up: $cuts"
}
if {[regexp -- {-coupling_threshold} $text]} {
    error "$session sets its own coupling threshold, which this extraction does not follow"
}
if {![file readable $rules]} {
    error "missing file $rules"
}
puts "coupling_extract: rules $rules"
puts "coupling_extract: cuts $cuts"

read_db $odb
dict for {layer ohms} $cuts {
    set found [[ord::get_db_tech] findLayer $layer]
    if {$found eq "NULL"} {
        error "no layer $layer in $odb"
    }
    $found setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules -coupling_threshold 0
write_spef $spef

# The layout is flat, so every '/' in a name is part of it. The divider is
# declared as '|', as in sign-off's own SPEF, so that no reader takes those
# names apart as hierarchy. The line keeps its length, so it is changed in
# place.
set stream [open $spef r+]
set head [read $stream 4096]
set at [string first "\n*DIVIDER /\n" $head]
if {$at < 0} {
    close $stream
    error "no '*DIVIDER /' line near the start of $spef"
}
seek $stream [expr {$at + [string length "\n*DIVIDER "]}]
puts -nonewline $stream |
close $stream

} message]} {
    puts "coupling_extract: ERROR $message"
    exit 1
}
puts "coupling_extract: done, $spef"

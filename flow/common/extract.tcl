# Extraction of the finished level as sign-off makes it, for its timing views

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The kit's technology LEF gives the cuts no resistance. Sign-off sets the
# platform's via values (V9 takes V8's), so the views see the same vias.
set cuts {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)

# The layout is flat. Where a name holds '/', the SPEF declares the divider
# '|', as sign-off's own does, so that no reader takes the name apart as
# hierarchy and leaves its net without parasitics: read with '/', the top's
# ECO timing found hold at FF 4.2 ps short at crossbar registers that
# sign-off passes. The line keeps its length, so it is changed in place.
proc has_slash {objects} {
    foreach object $objects {
        if {[string first / [$object getName]] >= 0} {
            return 1
        }
    }
    return 0
}
set block [ord::get_db_block]
if {[has_slash [$block getNets]] || [has_slash [$block getInsts]]} {
    set stream [open $::env(EXTRACT_SPEF) r+]
    set head [read $stream 4096]
    set at [string first "\n*DIVIDER /\n" $head]
    if {$at < 0} {
        close $stream
        error "no '*DIVIDER /' line near the start of $::env(EXTRACT_SPEF)"
    }
    seek $stream [expr {$at + [string length "\n*DIVIDER "]}]
    puts -nonewline $stream |
    close $stream
}

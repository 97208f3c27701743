# Shared start of the layout checks: settings, misses, and the layout to check

set failures 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

# Reads the kit's LEFs and the DEF named by the environment variable given,
# and stops with a miss on any error
proc read_layout {def_variable} {
    if {[catch {
        foreach lef $::env(KIT_LEFS) {
            read_lef $lef
        }
        read_def $::env($def_variable)
    } message]} {
        puts "FAIL: $message"
        exit 1
    }
}

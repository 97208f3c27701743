# Bank power grid: rails on M1 and M2, straps on M5 and M6, pins on M6

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M5 straps at a pitch that puts one pair in each SRAM corridor, so that
# the rails of the corridor rows are fed; rails cannot reach past the SRAMs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set corridors {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
        lappend corridors [expr {[[$inst getBBox] xMax] / double($dbu) + $::env(SRAM_CORRIDOR) / 2.0}]
    }
}
set corridors [lsort -real -unique $corridors]
if {[llength $corridors] != 2} {
    utl::error FLW 950 "expected two corridor columns, found [llength $corridors]"
}
set strap_width 0.12
set strap_spacing 0.072
set corridor_step [expr {[lindex $corridors 1] - [lindex $corridors 0]}]
set pitch [expr {round($corridor_step / round($corridor_step / 5.4) * 1000) / 1000.0}]
set pair_middle [expr {$strap_width + $strap_spacing / 2.0}]
set offset [expr {fmod([lindex $corridors 0] - $pair_middle - $core_left, $pitch)}]
set offset [expr {round($offset * 1000) / 1000.0}]

define_pdn_grid -name bank -voltage_domains CORE -pins M6
add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M5 -width $strap_width -spacing $strap_spacing -pitch $pitch -offset $offset

# A corridor's rows end at the SRAMs on both sides, so their rails are fed
# from the middle pair only, and the clock buffers on those row ends drew
# VSS 0.55% down at 1.0 GHz, over the bank's 0.5%. Each corridor gets a
# pair near either edge too. Straps at half the pitch everywhere overflowed
# M5 in global routing.
set edge_reach [expr {$::env(SRAM_CORRIDOR) / 2.0 - 0.45}]
foreach side {-1 1} {
    set edge_offset [expr {fmod([lindex $corridors 0] + $side * $edge_reach - $pair_middle - $core_left, $corridor_step)}]
    add_pdn_stripe -grid bank -layer M5 -width $strap_width -spacing $strap_spacing -pitch $corridor_step \
        -offset [expr {round($edge_offset * 1000) / 1000.0}]
}
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# SRAM supply pins are M4 bars across the macro, joined to the M5 straps
# that run over it.
define_pdn_grid -name srams -voltage_domains CORE -macro -orient {R0 MY} -halo {0 0 0 0} -default
add_pdn_connect -grid srams -layers {M4 M5}

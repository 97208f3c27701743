# After synthesis: bank beats stay in their own links, and the per-bank
# register copies stand apart

set block [ord::get_db_block]
set faults 0

proc plain {name} {
  string map {\\ {}} $name
}

# Bank beats
# Every load of a bank's beat, parity-error and bad-handle outputs must lie
# in one of that bank's two crossbar links. A cell elsewhere would join
# the words of two banks in the strip.
set banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pb_bank"} {
    continue
  }
  incr banks
  regexp {g_bank\[(\d+)\]} [plain [$inst getName]] -> bank
  set own "u_egress_xbar.g_port\\\[\[01\]\\\].g_link\\\[$bank\\\].u_link/*"
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {![regexp {^bd_(data|parity_error|bad_handle)} [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] eq $inst} {
        continue
      }
      incr loads
      set name [plain [[$load getInst] getName]]
      if {![string match $own $name]} {
        if {[incr faults] <= 10} {
          puts "check_netlist: [[$iterm getMTerm] getName] of bank $bank reaches $name"
        }
      }
    }
  }
  if {$loads == 0} {
    puts "check_netlist: the beat of bank $bank reaches no link"
    incr faults
  }
}
if {$banks == 0} {
  puts "check_netlist: no pb_bank instance"
  incr faults
}

# Register copies
# Each must stand as a register of its own with loads, or a tree would
# cross the strip from a merged copy.
set copies {reset_pin_n u_ingress0.reset_n u_ingress1.reset_n u_handle_return.reset_n
  u_read_issue.reset_n u_regs.reset_n u_sensor_if.reset_n}
for {set bank 0} {$bank < $banks} {incr bank} {
  lappend copies "bank_reset_n\[$bank\]"
  lappend copies "u_write_bus.g_tap\[$bank\].u_tap/select\[0\]"
  lappend copies "u_write_bus.g_tap\[$bank\].u_tap/select\[1\]"
  foreach port {0 1} {
    lappend copies "u_egress_xbar.g_port\[$port\].g_link\[$bank\].u_link/select_stage5"
  }
}
foreach port {0 1} {
  foreach half {west_reset_n east_reset_n out_reset_n} {
    lappend copies "u_egress_xbar.g_port\[$port\].$half"
  }
}

set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set name [plain [$inst getName]]
    regsub {\$_[A-Z0-9_]+$} $name {} name
    dict set registers $name $inst
  }
}
foreach copy $copies {
  if {![dict exists $registers $copy]} {
    puts "check_netlist: no register $copy"
    incr faults
    continue
  }
  set output [[dict get $registers $copy] findITerm QN]
  if {[$output getNet] eq "NULL" || [[$output getNet] getITermCount] < 2} {
    puts "check_netlist: register $copy drives nothing"
    incr faults
  }
}

if {$faults} {
  error "check_netlist: $faults faults in the synthesized netlist"
}
puts "check_netlist: $banks banks reach only their own links, [llength $copies] register copies stand"

# Sorts the hold buffers of one database (AREA_DB) by the path they delay:
# the source of each chain of hold buffers (an input port, by group, or a
# cell's output, by kind) and the pins it drives (a scan flop's SI or D, a
# macro input, a clock gate, another cell, an output port). Writes one line
# per buffer, "name master area source sink", to AREA_OUT.
read_db $::env(AREA_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The repair names its buffers hold*; some registers of the RTL start so too.
proc is_hold {inst} {
  return [expr {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}
proc area {inst} {
  set m [$inst getMaster]
  return [expr {double([$m getWidth]) * [$m getHeight] / $::dbu / $::dbu}]
}
proc port_group {name} {
  foreach {pattern group} {scan_in* scan_in scan_en* scan_en scan_mode* scan_mode band* band cfg_* cfg \
                           m_axis_* m_axis rst* reset} {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return other
}
proc cell_kind {inst} {
  set m [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  foreach {pattern kind} {SDF* flop DFF* flop DLL* latch ICG* clock_gate BUF* buffer HB* buffer INV* inverter TIE* tie} {
    if {[string match $pattern $m]} {
      return $kind
    }
  }
  return logic
}
# Source of the chain that holds inst: walk up through hold buffers
proc source_of {inst} {
  set seen 0
  while {[is_hold $inst] && $seen < 1000} {
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return "port:[port_group [$bterm getName]]"
        }
      }
      return none
    }
    set inst [$driver getInst]
    incr seen
  }
  return "[cell_kind $inst]:[[$driver getMTerm] getName]"
}
# Sinks below inst: walk down through hold buffers
proc sinks_of {inst} {
  set kinds {}
  set pending [list $inst]
  while {[llength $pending]} {
    set cur [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [[$cur findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend pending $load
        continue
      }
      set kind [cell_kind $load]
      if {$kind eq "flop"} {
        set kind flop:[[$iterm getMTerm] getName]
      } elseif {$kind eq "macro"} {
        set kind macro
      }
      if {$kind ni $kinds} {
        lappend kinds $kind
      }
    }
    foreach bterm [$net getBTerms] {
      if {"port:[port_group [$bterm getName]]" ni $kinds} {
        lappend kinds "port:[port_group [$bterm getName]]"
      }
    }
  }
  return [join [lsort $kinds] +]
}
set out [open $::env(AREA_OUT) w]
set count 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  puts $out [format "%s %s %.6f %s %s" [$inst getName] [[$inst getMaster] getName] [area $inst] [source_of $inst] [sinks_of $inst]]
  incr count
}
close $out
if {$count == 0} {
  error "$::env(AREA_DB) holds no hold buffer"
}
puts "hold_buffers: $count hold buffers"

# Read the abstract LEF back and list its pins: VIEWS_LEF=file VIEWS_OUT=file openroad -exit scripts/views/check_lef.tcl
source flow/settings.tcl
read_lef $tech_lef
read_lef $::env(VIEWS_LEF)

set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL"} {
  error "$::env(VIEWS_LEF) holds no macro $design_name"
}
set width [$master getWidth]
set height [$master getHeight]
set output [open $::env(VIEWS_OUT) w]

# Pins on the outline, supplies on M9 only
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  puts $output "port $name [string tolower [$mterm getIoType]] [string tolower $type]"
  set layers {}
  set on_edge 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lappend layers $layer
      if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width || [$box yMax] == $height} {
        set on_edge 1
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$type in {POWER GROUND}} {
    if {$layers ne "M9"} {
      puts $output "fault supply pin $name on [join $layers ,], not on M9 alone"
    }
  } elseif {!$on_edge || [llength $layers] != 1 || [lindex $layers 0] ni [list $pin_layer_horizontal $pin_layer_vertical]} {
    puts $output "fault signal pin $name on [join $layers ,] does not touch the outline on $pin_layer_horizontal or $pin_layer_vertical"
  }
}

# Obstructions on every signal layer
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} {
    puts $output "fault no obstruction on $layer"
  }
}
if {"M9" in $blocked} {
  puts $output "fault an obstruction on M9 covers the supply pins"
}
close $output

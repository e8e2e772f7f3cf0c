# Read a timing model back and list its pins: VIEWS_LIB=file VIEWS_OUT=file openroad -exit scripts/views/check_liberty.tcl
source flow/settings.tcl
read_liberty $::env(VIEWS_LIB)
set cell [get_lib_cells */$design_name]

# A bus is listed once whole and once by its bits: keep the bits.
set directions {}
set buses {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  dict set directions $name [get_property $pin direction]
  if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
    dict set buses $bus 1
  }
}
set output [open $::env(VIEWS_OUT) w]
dict for {name direction} $directions {
  if {![dict exists $buses $name]} {
    puts $output "port $name $direction"
  }
}
close $output

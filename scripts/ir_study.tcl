# Static IR drop of one supply net, for designing the power grid
# STUDY_DB=db.odb STUDY_POWER=instances.tsv STUDY_SOURCES=sources.toml STUDY_NET=VDD \
#   [STUDY_GRID=1] [STUDY_IDEAL="M8 M9 V8"] [STUDY_OUT=folder] openroad -exit scripts/ir_study.tcl
# STUDY_POWER is a sign-off power report (instance, cell, ..., total watts);
# the macros draw the specification's estimates in place of its figures.
# STUDY_REPORTED_MACROS adds the estimates to the report's macro figures,
# as the sign-off run of that report did.
# STUDY_GRID rebuilds the grid of flow/power_grid.tcl on the database first.
# STUDY_IDEAL gives the named layers almost no resistance, so that the drop
# with and without them splits the total into its parts.
source flow/settings.tcl
set_thread_count 4
read_db $::env(STUDY_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net_name $::env(STUDY_NET)
set out [expr {[info exists ::env(STUDY_OUT)] ? $::env(STUDY_OUT) : "build/ir_study"}]
file mkdir $out

# Grid
if {[info exists ::env(STUDY_GRID)] && $::env(STUDY_GRID)} {
  pdngen -ripup
  source flow/power_grid.tcl
}

# Sheet and cut resistances
# The kit gives resistance per micron at each layer's minimum width
# (setRC.tcl), which makes ohms per square. It gives none for M8 and M9,
# which are taken at M7's figure.
set per_micron {M1 7.04175E-02 M2 4.62311E-02 M3 3.63251E-02 M4 2.03083E-02 M5 1.93005E-02 M6 1.18619E-02 M7 1.25311E-02}
set per_cut {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
set ideal [expr {[info exists ::env(STUDY_IDEAL)] ? $::env(STUDY_IDEAL) : {}}]
dict for {layer kohms} $per_micron {
  set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
  dict set sheet $layer [expr {$kohms * 1000 * $width}]
}
dict set sheet M8 [dict get $sheet M7]
dict set sheet M9 [dict get $sheet M7]
dict for {layer ohms} [dict merge $sheet $per_cut] {
  if {$layer in $ideal} {
    set ohms 1e-6
  }
  [$tech findLayer $layer] setResistance $ohms
}
dict set per_cut V9 [dict get $per_cut V8]
[$tech findLayer V9] setResistance [dict get $per_cut V9]

# Instance power
set macro_watts {fakeram_256x64 1.6e-3 fakeram7_256x32 1.0e-3 fakeregfile_128x64 1.4e-3}
set file [open $::env(STUDY_POWER)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name cell
  dict set watts $name [lindex [split $line \t] end]
}
close $file
set total 0.0
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master] && [info exists ::env(STUDY_REPORTED_MACROS)]} {
    set power [expr {[dict get $watts $name] + [dict get $macro_watts $master]}]
  } elseif {[dict exists $macro_watts $master]} {
    set power [dict get $macro_watts $master]
  } elseif {[dict exists $watts $name]} {
    set power [dict get $watts $name]
  } else {
    continue
  }
  psm::set_inst_power $inst [sta::cmd_scene] $power
  set total [expr {$total + $power}]
  incr matched
}
puts [format "study: %d instances draw %.2f mW" $matched [expr {$total * 1e3}]]

# Feed points
# The net's own pins become plain wires, and the bump pads' points on the
# M9 straps become its only pins.
set file [open $::env(STUDY_SOURCES)]
set text [read $file]
close $file
if {![regexp "sources.$net_name = \\\[(\[^\n\]*)\\\]" $text -> points]} {
  error "no sources for $net_name in $::env(STUDY_SOURCES)"
}
set points [regexp -all -inline {\[\"M9\", ([0-9.]+), ([0-9.]+)\]} $points]
set net [$block findNet $net_name]
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER {set_pdnsim_net_voltage -net [$other getName] -voltage 0.7}
    GROUND {set_pdnsim_net_voltage -net [$other getName] -voltage 0}
  }
}
set wire [odb::dbSWire_create $net ROUTED]
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $bpin
  }
}
set bterm [lindex [$net getBTerms] 0]
if {$bterm eq ""} {
  set bterm [odb::dbBTerm_create $net study_source]
}
set bpin [odb::dbBPin_create $bterm]
set half [expr {round(0.8 * $dbu)}]
set m9 [$tech findLayer M9]
set sources 0
foreach {all x y} $points {
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  odb::dbBox_create $bpin $m9 [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
  incr sources
}
$bpin setPlacementStatus FIRM
puts "study: $net_name fed at $sources points, ideal layers: [expr {[llength $ideal] ? $ideal : {none}}]"

analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv

# Worst instances
set file [open $out/$net_name.voltage.csv]
gets $file
set worst {}
while {[gets $file line] >= 0} {
  lassign [split $line ,] name pin layer x y volts
  set drop [expr {$net_name eq "VDD" ? 0.7 - $volts : $volts}]
  lappend worst [list $drop $name $x $y]
}
close $file
set worst [lsort -real -decreasing -index 0 $worst]
foreach entry [lrange $worst 0 4] {
  lassign $entry drop name x y
  puts [format "study: worst %.2f mV (%.2f%%) at %s (%s, %s)" [expr {$drop * 1e3}] [expr {$drop / 0.007}] $name $x $y]
}

# a layout that must drop into the place of a released one: its floorplan is made as usual, then every
# signal pin is put back where the released abstract has it, with the same layer and shape
source $::env(ICE_FLOW_DIR)/floorplan.tcl

set block [ord::get_db_block]
set lef [open $::env(ICE_PIN_LEF) r]
set shapes [dict create]
set pin ""
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set pin_layer $layer
  } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    if {[dict exists $shapes $pin]} { utl::error FLW 950 "pin $pin has more than one shape in $::env(ICE_PIN_LEF)" }
    dict set shapes $pin [list $pin_layer $x0 $y0 $x1 $y1]
  }
}
close $lef

set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $shapes $name]} { utl::error FLW 951 "port $name has no pin in $::env(ICE_PIN_LEF)" }
  lassign [dict get $shapes $name] layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  dict unset shapes $name
  incr placed
}
if {[dict size $shapes]} { utl::error FLW 952 "released pins that are no port of the design: [dict keys $shapes]" }
utl::info FLW 953 "$placed pins placed as in $::env(ICE_PIN_LEF)"

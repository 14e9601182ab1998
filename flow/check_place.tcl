foreach lib $::env(ICE_SLOW_LIBS) { read_liberty $lib }
read_db $::env(ICE_DB)
read_sdc $::env(ICE_SDC)
source $::env(ICE_PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# every endpoint constrained, every register clocked
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
puts $setup_text
if {[regexp {\S} $setup_text]} { lappend failures "check_setup in $::env(ICE_MODE) is not clean" }

# macros: placed, locked, R0 or MX, on the grid, inside the core, apart from each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} { lappend failures "macro $name is not fixed" }
  if {[$inst getOrient] ni {R0 MX}} { lappend failures "macro $name is turned [$inst getOrient]" }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "macro $name is off the manufacturing grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "macros checked: [llength $macros]"

# legal placement of all cells
if {[catch {check_placement -verbose} message]} { lappend failures "check_placement: $message" }

# supplies: every supply pin on its net, and each net's grid reaches its pins
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} { puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
if {$open_pins} { lappend failures "$open_pins supply pins are not connected" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "check_power_grid $net: $message" }
}

foreach failure $failures { puts "CHECK FAILED: $failure" }
if {[llength $failures]} { exit 1 }
puts "check_place $::env(ICE_MODE): clean"

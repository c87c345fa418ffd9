source flow/common.tcl
read_db $flow_dir/10_final.odb
set corner [lindex $corners 0]
set first [expr {$corner eq [lindex $::env(VIEW_CORNERS) 0]}]
file mkdir $flow_dir/views
set ::clock_tree_built 1

# shift constraints
# written in a session of their own, since read_sdc adds to the constraints already loaded
if {$::env(VIEW_MODE) eq "shift"} {
  read_sdc constraints/shift.sdc
  write_sdc $flow_dir/views/msch_shift.sdc
  exit
}

# parasitics at this session's corner
source flow/extract.tcl
extract_routed $flow_dir/views/msch_$corner.spef

read_sdc constraints/func.sdc
if {$first} {
  write_sdc $flow_dir/views/msch_func.sdc
}

# timing view
# one corner a session, since with several loaded every view gets the slow clock-to-output. The inputs'
# driving cell is taken off, or it would count into every arc once more at the integrating level
set_drive 0 [all_inputs]
write_timing_model -library_name msch_$corner $flow_dir/views/msch_$corner.lib

if {!$first} {
  exit
}

# abstract and pin order, once
write_abstract_lef -bloat_occupied_layers $flow_dir/views/msch.lef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {[$box yMin] == [$die yMin]} {
    set side south
    set position $x
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
    set position $x
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
    set position $y
  } else {
    set side east
    set position $y
  }
  lappend pins [list $side $position [$bterm getName] [string tolower [$bterm getIoType]] $layer $x $y]
}
set order [open $flow_dir/views/msch_pins.txt w]
puts $order [format "%-6s %-28s %-6s %-5s %10s %10s" side pin dir layer x_um y_um]
foreach side {north east south west} {
  foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $side]] {
    lassign $pin side position name direction layer x y
    puts $order [format "%-6s %-28s %-6s %-5s %10.3f %10.3f" $side $name $direction $layer $x $y]
  }
}
close $order

# The floorplan's check that every pin stands where the pin table puts it,
# run on the floorplan database against the table, and against a table
# written from a die 1.44 um narrower (as release 1.5's first outline was
# 1.44 um wider than release 1.3's), where every east pin must be found moved

source flow/thornback_dpd/setup.tcl
foreach script [lsort [glob flow/common/*.tcl]] {
  source $script
}
read_stage floorplan
set block [ord::get_db_block]
set table [read_pin_table $pin_table_file]
set die [$block getDieArea]
set east {}
foreach row $table {
  set name [lindex $row 0]
  if {[[[lindex [[$block findBTerm $name] getBPins] 0] getBBox] xMax] == [$die xMax]} {
    lappend east $name
  }
}
set found [pins_off_table $block $table]
puts "outline as built: [llength $table] pins, [llength $east] on the east edge, [llength $found] moved"
if {[llength $east] == 0 || [llength $found]} {
  puts "FAIL: the floorplan's pins should all stand where the table puts them, some on the east edge"
  exit 1
}

# A table written from an outline 1.44 um narrower: the east pins' centres
# stand 1.44 um further west than the layout's
set narrower [lmap row $table {
  lassign $row name layer x y width height
  if {$name in $east} { set x [format %.3f [expr {$x - 1.44}]] }
  list $name $layer $x $y $width $height
}]
set moved [pins_off_table $block $narrower]
puts "table of a die 1.44 um narrower: [llength $moved] pins moved"
if {[lsort $moved] ne [lsort $east]} {
  puts "FAIL: the check should find exactly the [llength $east] east pins moved"
  exit 1
}
puts "pin table check: passes the floorplan and finds every east pin of another outline's table moved"

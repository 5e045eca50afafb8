# PICTURE OF THE TOUCHED REGION
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(MACRO_LEF) { read_lef $lef }
read_def $::env(CLIP_FINAL).def
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# The window holds every new cell, with some of its surroundings.
set names {}
set handle [open $::env(CLIP_ECO_DIR)/new_cells.tsv]
gets $handle
while {[gets $handle line] >= 0} { lappend names [lindex [split $line \t] 0] }
close $handle
set box {}
foreach name $names {
    set inst_box [[$block findInst $name] getBBox]
    set corners [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
    if {$box eq ""} {
        set box $corners
    } else {
        set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
                     [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
    }
}
lassign $box x0 y0 x1 y1
set margin [expr {5.0 * $dbu}]
set window [list [expr {($x0 - $margin) / $dbu}] [expr {($y0 - $margin) / $dbu}] \
                [expr {($x1 + $margin) / $dbu}] [expr {($y1 + $margin) / $dbu}]]
puts "picture: [llength $names] new cells within $window um"

# save_image draws only inside the window's event loop.
gui::show "source eco/clip/picture_view.tcl" false

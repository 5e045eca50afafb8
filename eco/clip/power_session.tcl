# SESSION OF THE POWER TRIALS
# The routed CLIP layout (or a trial's result) at SS and FF in func, on
# sign-off's extraction of the CLIP layout, with the clock network walked
# from the clock ports to every register and macro clock pin (clock gates
# are part of it). Each trial sources this and writes its result to
# CLIP_POWER_OUT.
set out $::env(CLIP_POWER_OUT)
file mkdir $out

define_corners slow fast
foreach lib $::env(CLIP_LIB_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(CLIP_LIB_FAST) { read_liberty -corner fast $lib }
foreach lib $::env(LIB_MACRO) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $::env(CLIP_POWER_START)
source flow/constraints.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
read_spef -corner slow $::env(CLIP_POWER_SPEF)
read_spef -corner fast $::env(CLIP_POWER_SPEF)
set block [ord::get_db_block]
set db [ord::get_db]

proc worst {delay scene} {
    set worst {}
    foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

set pending {}
foreach port {clk pclk} { lappend pending [[$block findBTerm $port] getNet] }
array set held {}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[info exists held($name)] || [[$inst getMaster] isBlock]} continue
        if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} continue
        set held($name) 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
}
puts [format "clip power: clock network of %d cells; start setup slow %.2f ps, hold fast %.2f ps" \
          [array size held] [worst max slow] [worst min fast]]

# A twin of another flavour with the same outline and pin shapes, so that
# no wire moves; "" where the kit has none.
proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shapes [list [$mterm getName] [lsort $boxes]]
    }
    return [lsort $shapes]
}
array set twin {}
proc twin_of {master_name flavour} {
    global db twin
    set key $master_name/$flavour
    if {[info exists twin($key)]} { return $twin($key) }
    set found ""
    if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem]} {
        set master [$db findMaster $master_name]
        set other [$db findMaster $stem$flavour]
        if {$other ne "NULL" && [get_lib_cells -quiet */$stem$flavour] ne ""
            && [$other getWidth] == [$master getWidth] && [$other getHeight] == [$master getHeight]
            && [pin_shapes $other] eq [pin_shapes $master]} {
            set found $stem$flavour
        }
    }
    set twin($key) $found
    return $found
}
proc master_of {name} { return [[[ord::get_db_block] findInst $name] getMaster] }
proc set_master {name master_name} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master_name] 0]
}

proc save_trial {} {
    global out
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
    report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded > $out/setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded > $out/hold.rpt
    puts [format "clip power: result setup slow %.2f ps, hold fast %.2f ps" [worst max slow] [worst min fast]]
    write_db $out/final.odb
    write_def $out/final.def
}

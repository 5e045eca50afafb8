set out $::env(FLOW_DIR)

# DESIGN
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(MACRO_LEF) { read_lef $lef }
source flow/libraries.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC_FUNC)
source $::env(RC_SETUP)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# MEASURE
# The outline follows the synthesized cells, each flop counted at the size of
# its scan twin, and the macros.
set scan_map {}
foreach pair $::env(SCAN_CELL_MAP) {
    lassign [split $pair :] plain scan
    dict set scan_map $plain $scan
}
proc master_area {master dbu} {
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set cell_area 0.0
set scan_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros [format {{"name": "%s", "master": "%s", "width": %.4f, "height": %.4f}} \
            [$inst getName] [$master getName] \
            [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
        continue
    }
    set area [master_area $master $dbu]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> base flavor] && [dict exists $scan_map $base]} {
        set twin [$db findMaster [dict get $scan_map $base]_$flavor]
        set scan_area [expr {$scan_area + [master_area $twin $dbu] - $area}]
    }
}
set ports [lmap bterm [$block getBTerms] { format {"%s"} [$bterm getName] }]
set site NULL
foreach lib [$db getLibs] {
    if {[set found [$lib findSite $::env(SITE)]] ne "NULL"} { set site $found }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set handle [open $out/floorplan_measure.json w]
puts $handle "\{\"cell_area\": $cell_area, \"scan_area\": $scan_area,"
puts $handle " \"site_width\": $site_width, \"row_height\": $row_height,"
puts $handle " \"macros\": \[[join $macros {, }]\],"
puts $handle " \"ports\": \[[join $ports {, }]\]\}"
close $handle

# PLAN
exec python3 flow/plan.py $out/floorplan_measure.json $out/floorplan_plan.tcl $out/floorplan_plan.json
source $out/floorplan_plan.tcl

# OUTLINE
initialize_floorplan -site $::env(SITE) -rows $::plan::rows -sites $::plan::sites -core_space $::plan::margin
source $::env(TRACKS_SETUP)
align_tracks

# MACROS
foreach entry $::plan::macros {
    lassign $entry name x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set halo [expr {round($::plan::halo * $dbu)}]
    $inst setHalo $halo $halo $halo $halo
}

# PIN CHANNELS
# The channel in front of each macro's pin edge is kept free of logic by a soft
# blockage, so the pin wiring and, later, the hold buffers at the macro inputs
# find room there. A partial blockage would leave the taps under it illegal.
foreach box $::plan::channels {
    create_blockage -region $box -soft
}

# TAPS
set halo_rows [expr {$::plan::halo}]
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo_rows -halo_width_y $halo_rows

# SCAN FLOPS
source flow/scan_swap.tcl

# EAST STRIP
# The first and last registers of the receive ports are held in the east strip,
# since the port budget leaves 329 ps inside the block at each end.
proc is_flop {inst} { regexp {^(DFF|SDF)} [[$inst getMaster] getName] }
proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}
# The port registers of the frame unit, behind at most two gates (the reset
# gate and a buffer).
proc flops_after {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
            if {[string match u_frame.* [$inst getName]]} { lappend found [$inst getName] }
        } elseif {$depth > 0 && [set next [output_net $inst]] ne "NULL"} {
            lappend found {*}[flops_after $next [expr {$depth - 1}]]
        }
    }
    return $found
}
proc flop_before {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst]} { return [list [$inst getName]] }
        if {[is_repeater $inst]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { return [flop_before [$input getNet]] }
            }
        }
    }
    return {}
}
set strip_cells {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(rx_valid|rx_i|rx_q)} $name]} {
        lappend strip_cells {*}[flops_after [$bterm getNet] 2]
    } elseif {[regexp {^(clean_valid|clean_i|clean_q)} $name]} {
        lappend strip_cells {*}[flop_before [$bterm getNet]]
    }
}
set strip_cells [lsort -unique $strip_cells]
set region [odb::dbRegion_create $block east_band]
lassign $::plan::east_band x1 y1 x2 y2
odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
set group [odb::dbGroup_create $region east_strip_registers]
foreach name $strip_cells {
    $group addInst [$block findInst $name]
}
puts "east strip: [llength $strip_cells] port registers"

# REGISTER FILE AND LANE OPERANDS
# A read goes from the entry registers through the 16-to-1 mux to the lane's
# operand register in one cycle, with no exception, and its routed net must
# stay under 60 um: both ends are held in one box at the die centre.
set centre_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_flop $inst] && ([string match u_kernel.u_regfile.* $name] ||
                            [regexp {^u_kernel\.g_lane.*\.u_lane\.sample_[iq]} $name])} {
        lappend centre_cells $inst
    }
}
set region [odb::dbRegion_create $block register_file]
lassign $::plan::regfile_box x1 y1 x2 y2
odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
set group [odb::dbGroup_create $region register_file_operands]
foreach inst $centre_cells { $group addInst $inst }
puts "register file: [llength $centre_cells] entry and operand registers at the centre"

# SAVE
write_db $out/2_floorplan.odb
write_def $out/2_floorplan.def
report_design_area

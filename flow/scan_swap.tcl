# Every flop becomes its scan twin, keeping its name, place and nets. SE goes to
# scan_en now; SI stays open until the chains are stitched after placement.
set scan_map {}
foreach pair $::env(SCAN_CELL_MAP) {
    lassign [split $pair :] plain scan
    dict set scan_map $plain $scan
}
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: the design has no scan_en net"
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> base flavor]} continue
    if {![dict exists $scan_map $base]} {
        if {[regexp {^(DFF|DHL|DLL)} $base]} { lappend left [$inst getName] }
        continue
    }
    set twin [$db findMaster [dict get $scan_map $base]_$flavor]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$new findITerm $pin] connect $net
    }
    [$new findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops now scan flops"
if {[llength $left]} {
    error "scan swap: flops without a scan twin: [lrange $left 0 9]"
}

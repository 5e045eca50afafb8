set out $::env(CLIP_ECO_DIR)
set mode $::env(ECO_MODE)

# ECO LAYOUT ON SIGN-OFF'S EXTRACTION
define_corners slow fast
foreach lib $::env(CLIP_LIB_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(CLIP_LIB_FAST) { read_liberty -corner fast $lib }
foreach lib $::env(LIB_MACRO) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $::env(CLIP_FINAL).odb
source flow/constraints.tcl
set ::clock_tree_built 1
read_constraints $::env(ECO_SDC)
read_spef -corner slow $::env(CLIP_SPEF)
read_spef -corner fast $::env(CLIP_SPEF)

# SLACK AT BOTH CORNERS
set summary [open $out/reports/$mode.txt w]
foreach {delay scene} {max slow min slow max fast min fast} {
    set worst {}
    set failing 0
    foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        incr failing
    }
    foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    puts $summary [format "%s %s %s worst slack %.2f ps, %d failing ends" $mode [expr {$delay eq "max" ? "setup" : "hold"}] $scene $worst $failing]
}
close $summary
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $out/reports/${mode}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $out/reports/${mode}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/${mode}_electrical.rpt

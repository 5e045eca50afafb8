# POWER TRIAL 2: THRESHOLD FLAVOUR OF THE CLOCK TREE'S LAST BUFFERS
# The clock network switches every cycle, so its buffers draw the most power
# for each cell. Every buffer of the network that drives a clock pin of a
# register or a clock gate is swapped for its RVT twin (same outline and
# pins, so no wire moves). The trial shows what this saves and what it does
# to setup and hold; the CLIP ECO keeps the release's tree, so sign-off's
# frozen check is run on the result as well (make clip-power-frozen).
source eco/clip/power_session.tcl

set swapped {}
foreach name [lsort [array names held]] {
    set inst [$block findInst $name]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^BUF.*_ASAP7_75t_(L|SL)$} $master_name]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set leaf 0
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { set leaf 1; break }
    }
    if {!$leaf} continue
    set other [twin_of $master_name R]
    if {$other eq ""} continue
    set_master $name $other
    lappend swapped "$name\t$master_name\t$other"
}
set file [open $out/swaps.tsv w]
puts $file "instance\tfrom\tto"
foreach row $swapped { puts $file $row }
close $file
puts "clip power: [llength $swapped] clock buffers that drive clock pins swapped to RVT"
save_trial

# Cell report

# Count cells by top module and by Vt flavour
# Instance names carry the kept module path, so the first path element names the module.
set modules {}
set flavour_count {}
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set path [split [$inst getName] /]
    set module [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
    dict incr modules $module
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr flavour_count $flavour
    incr total
}
set report [open $build_dir/reports/cells.txt w]
foreach channel [list stdout $report] {
    puts $channel [format "%-40s %8s" module cells]
    foreach module [lsort [dict keys $modules]] {
        puts $channel [format "%-40s %8d" $module [dict get $modules $module]]
    }
    puts $channel [format "%-40s %8d" total $total]
    foreach flavour [lsort [dict keys $flavour_count]] {
        set count [dict get $flavour_count $flavour]
        puts $channel [format "Vt %-37s %8d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
    }
}
close $report

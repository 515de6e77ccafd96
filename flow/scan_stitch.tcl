# Scan chain stitching

# Order the scan flops along a serpentine
# Flops are taken in horizontal bands from south to north, west to east in even bands and
# back in odd ones, and the path is cut into chains of equal length.
set band [ord::microns_to_dbu $scan_band]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]

# Stitch only the chains after those that run through partitions
set first_chain [expr {[info exists scan_first_chain] ? $scan_first_chain : 0}]
set chains [expr {[llength [get_ports scan_in*]] - $first_chain}]
set total [llength $flops]

# Find or make the net on a pin
proc pin_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Stitch each chain from its scan_in port to its scan_out port
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set port [expr {$first_chain + $chain}]
    set input [$block findBTerm "scan_in\[$port\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$port\]"]
        $input connect $previous
    }
    foreach entry [lrange $flops $first $last] {
        set inst [lindex $entry 2]
        [$inst findITerm SI] connect $previous
        set previous [pin_net [$inst findITerm QN]]
    }

    # Take the port off its tie net and drop a tie cell left without loads
    set output [$block findBTerm "scan_out\[$port\]"]
    set old [$output getNet]
    $output disconnect
    $output connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
        foreach iterm [$old getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
    }
    puts "Scan: chain $port has [expr {$last - $first + 1}] flops"
}

# Hold at the NoC inputs with a delay cell
# Sourced in the clock tree stage between setup and hold repair, where the settings name the
# inputs. A NoC input's earliest arrival is the port's own, while its register is clocked at
# the end of the tree, so each such path needs most of the tree's insertion delay in front of
# its register. Built from the flow's general buffers that took three to four cells an input.
# The delay cell, which the platform keeps out of every other use, gives as much as three of
# them in one. In each pass every input that still misses the hold margin and keeps the setup
# room gets one delay cell in front of all the loads behind its port buffer; the general hold
# repair that follows closes what remains. The registers keep their clock: no leaf is moved
# early for them.

set noc_hold_master [get_lib_cells */$noc_hold_buffer]
unset_dont_use $noc_hold_master
set noc_hold_added 0
set noc_hold_ports [get_ports $noc_hold_inputs]
for {set pass 0} {$pass < $noc_hold_cells} {incr pass} {
    set added 0
    foreach port $noc_hold_ports {
        set name [get_full_name $port]
        set hold_path [find_timing_paths -from $port -path_delay min]
        if {$hold_path eq "" || [get_property $hold_path slack] >= $hold_margin} continue
        set setup_path [find_timing_paths -from $port -path_delay max]
        if {$setup_path ne "" && [get_property $setup_path slack] < $noc_hold_setup_room} continue
        set bterm [$block findBTerm $name]
        set net [$bterm getNet]
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [string match portbuf_* [[[lindex $loads 0] getInst] getName]]} {
            set inst [[lindex $loads 0] getInst]
            set net [[$inst findITerm Y] getNet]
            set loads [$net getITerms]
        } else {
            error "NoC hold: $name has no port buffer"
        }
        lassign [$inst getLocation] x y
        set pins {}
        foreach iterm $loads {
            if {[$iterm isInputSignal]} {
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        insert_buffer -buffer_cell $noc_hold_buffer -load_pins $pins \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name hold_noc_${pass}_$added -net_name hold_noc_net_${pass}_$added
        incr added
    }
    puts "NoC hold: pass $pass put $added delay cells in front of NoC input registers"
    incr noc_hold_added $added
    estimate_parasitics -placement
    if {!$added} break
}
set_dont_use $noc_hold_master
puts "NoC hold: $noc_hold_added delay cells at [llength $noc_hold_ports] NoC inputs"

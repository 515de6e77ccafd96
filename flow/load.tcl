# OpenROAD set-up

source flow/platform.tcl
set design $::env(DESIGN)
set build_dir $::env(OUT_DIR)
source flow/$design/settings.tcl
file mkdir $build_dir/reports
source $platform_dir/liberty_suppressions.tcl

# Read timing views at both corners
define_corners {*}$corners
foreach corner $corners {
    foreach flavour $flavours {
        foreach file [cell_libraries $corner $flavour] {
            read_liberty -corner $corner $file
        }
    }
    foreach file [cell_libraries $corner RVT] {
        if {[regexp {_(INVBUF|SEQ)_} $file]} {
            read_liberty -corner $corner $file
        }
    }
    foreach macro $macros {
        read_liberty -corner $corner [macro_lib $macro $corner]
    }
}

# Prepare a linked design for repair and estimates
# New cells come from LVT. SLVT and RVT stay out until a path needs them. The tool takes
# dont-use marks only once a design is linked. The fanout limit is the flow's own and makes
# repair build trees on the scan enable and other broad nets, where a slew limit alone
# strings buffers in a chain.
proc prepare_design {} {
    foreach pattern $::dont_use_cells {
        set_dont_use [get_lib_cells */$pattern]
    }
    set_dont_use [get_lib_cells */*_ASAP7_75t_R]
    set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
    set_max_fanout $::max_fanout [current_design]
    source $::platform_dir/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_global_routing_layer_adjustment $::signal_layers $::routing_adjustment
}

# Put a buffer between every port and the logic
# An input must reach only buffers or inverters, and an output must be driven by one, so that
# the port sees one known pin and the logic behind it sees one known driver. Scan stitching
# and repair can leave a port bare, so this runs after each of them; it buffers only bare
# ports and leaves the others alone. An input's buffer takes all of the port's loads; an
# output's buffer drives the port alone, so that logic which reads the same net is not routed
# by way of the die edge. A net that carries the port's own name stays with the port, and its
# driver moves to the new net: moved off it, the port would share its name with a net inside,
# and the written netlist joins the two into a loop (a partition's scan output in the cluster).
# The buffer starts at the port, inside the core, and is legalized with the other new cells.
proc buffer_bare_ports {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::port_buffer]
    set core [$block getCoreArea]
    set buffered {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$bterm getName] eq $::clock_port} continue
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set bare 0
        if {$input} {
            foreach iterm [$net getITerms] {
                if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                    set bare 1
                }
            }
        } else {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
                set bare 1
            }
        }
        if {!$bare} continue
        set name [string map {[ _ ] _} [$bterm getName]]
        set buffer [odb::dbInst_create $block $master portbuf_$name]
        set port_net [odb::dbNet_create $block portnet_$name]
        if {$input} {
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $port_net
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $port_net
        } elseif {[$net getName] eq [$bterm getName]} {
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $port_net
            }
            [$buffer findITerm A] connect $port_net
            [$buffer findITerm Y] connect $net
        } else {
            $bterm connect $port_net
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $port_net
        }
        lassign [$bterm getFirstPinLocation] found x y
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend buffered [$bterm getName]
    }
    puts "Port buffers: [llength $buffered] bare ports buffered[expr {[llength $buffered] ? ": [join [lrange $buffered 0 9] {, }]" : ""}]"
}

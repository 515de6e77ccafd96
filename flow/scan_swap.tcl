# Scan flop swap

# Swap every flop for its scan twin
# Yosys maps to DFFHQN (DFFLQN on a falling edge), whose twins SDFH and SDFL have the same
# D, CLK and QN pins and add SI and SE. A flop without a twin stops the flow.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} continue
    if {[string match ICG* $master_name] || [string match D?Lx* $master_name]} continue
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge strength flavour]} {
        error "Scan: [$inst getName] is a $master_name, which has no scan twin"
    }
    set twin [$db findMaster SDF${edge}x${strength}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan: $swapped flops swapped for scan flops"

# ASAP7 platform

# Locate the kit where the flow installed it
if {[info exists ::env(FLOW_HOME)]} {
    set flow_home $::env(FLOW_HOME)
} else {
    set flow_home /opt/orfs/flow
}
set platform_dir $flow_home/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

# Technology and cell layouts
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Corners by role
set corners {SS FF}
set corner_role(SS) slow
set corner_role(FF) fast

# Name the Liberty files of one Vt flavour at one corner
proc cell_libraries {corner flavour} {
    global lib_dir
    set files {}
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend files $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    return $files
}

# Flavours in use
# LVT carries the logic, flops and clock buffers, and SLVT is held back for repair (at most a
# quarter of the cells). Of RVT only the buffers and sequential cells are read, for the port
# driver and the clock gate that the RTL instantiates by name. Its FF corner files do not
# match their SS twins in every arc.
set main_flavour LVT
set main_suffix L
set flavours {LVT SLVT}

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, and the flops with asynchronous set or reset have none either.
# Scan flops come in by swap after synthesis, and clock gates only from the RTL.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set synth_dont_use_cells [concat $dont_use_cells SDF*]

# Macro views by master name
proc macro_lef {name} {
    return $::lef_dir/$name.lef
}
proc macro_lib {name {corner ""}} {
    return $::lib_dir/$name.lib
}

# Clock port, and the buffer put between a bare port and the logic
set clock_port clk
set port_buffer BUFx4_ASAP7_75t_$main_suffix

# Hardened partitions that a level instantiates, none by default
set partitions {}

# Flow defaults that a level may change
# The core inset keeps the cell rails off the die edge, where they would become supply pins.
set max_fanout 16
set core_offset_x 0.0

# Repair margins on the slew and capacitance limits, percent
set slew_margin 20
set cap_margin 10

# Supply nets
set power_net VDD
set ground_net VSS

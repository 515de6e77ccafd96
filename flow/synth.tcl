# Synthesis

yosys -import

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
source flow/platform.tcl
source flow/$design/settings.tcl
file mkdir $out_dir/reports

# Read cells and macros as black boxes
foreach flavour [concat $flavours RVT] {
    foreach file [cell_libraries SS $flavour] {
        read_liberty -lib -overwrite $file
    }
}
set kit_macros [lmap macro $macros {expr {$macro in $partitions ? [continue] : $macro}}]
foreach macro $kit_macros {
    read_liberty -lib -overwrite [macro_lib $macro]
}

# Read hardened partitions as black boxes from their RTL ports
foreach partition $partitions {
    read_verilog -lib -sv rtl/$partition.v
}

# Read the RTL
foreach file $::env(RTL_FILES) {
    read_verilog -defer -sv $file
}
hierarchy -check -top $design

# Elaborate and keep the main modules
# Module boundaries stay in the netlist so that every cell name carries its module for the
# reports. Wrappers and small helpers are flattened into their parents.
synth -top $design -run :fine
set keep_selection [list A:top %n]
foreach pattern $flatten_modules {
    lappend keep_selection *$pattern %d
}
setattr -mod -set keep_hierarchy 1 {*}$keep_selection
synth -top $design -flatten -noabc -run coarse:fine
synth -top $design -noabc -run fine:check
opt -purge

# Name each flop after the register it holds
# Flops that keep the RTL register's name let the final netlist be matched to the RTL
# register by register; without this, memories and merged bits come out with generated names.
splitnets
yosys rename -wire -move-to-cell t:*DFF*

# Map flops
set dont_use_args {}
foreach pattern $synth_dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
set sequential_lib [lindex [cell_libraries SS $main_flavour] end]
dfflibmap -liberty $sequential_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for delay at the clock period
set liberty_args {}
foreach file [cell_libraries SS $main_flavour] {
    lappend liberty_args -liberty $file
}
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$main_suffix"
puts $channel "set_load 3.0"
close $channel
abc -script $flow_home/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
    -constr $constraint_file -D $clock_period_ps

# Tidy the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$main_suffix H -locell TIELOx1_ASAP7_75t_$main_suffix L
insbuf -buf BUFx2_ASAP7_75t_$main_suffix A Y
opt_clean -purge

# Report cells by module
set stat_args $liberty_args
foreach file [concat [cell_libraries SS RVT] [lmap macro $kit_macros {macro_lib $macro}]] {
    lappend stat_args -liberty $file
}
tee -o $out_dir/reports/synth_check.txt check -assert -mapped
tee -o $out_dir/reports/synth_stat.txt stat -top $design {*}$stat_args

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

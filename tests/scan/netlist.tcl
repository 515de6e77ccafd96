# Scan netlist and cell models

yosys -import
source flow/platform.tcl
set work $::env(SCAN_WORK)
set level $::env(SCAN_LEVEL)
set kit_models [glob tests/models/fakeram*.v]

# Write cell models from the Liberty functions
# Clock gates are described by a state table, which read_liberty skips. Their model comes
# from tests/models with the SRAMs.
foreach flavour {LVT SLVT RVT} {
    foreach file [cell_libraries SS $flavour] {
        read_liberty -ignore_miss_func -overwrite $file
    }
}
write_verilog -noattr $work/cells.v
design -reset

# Read the cells as black boxes for their pin directions
foreach flavour {LVT SLVT RVT} {
    foreach file [cell_libraries SS $flavour] {
        read_liberty -lib -overwrite $file
    }
}
foreach file $kit_models {
    read_verilog -lib $file
}

# Read the level and any partition netlists under it
foreach file $::env(SCAN_NETLISTS) {
    read_verilog $file
}
hierarchy -check -top $level
write_json $work/netlist.json

`verilator_config
lint_off -file "*/yosys/ecp5/cells_bb.v"
lint_off -rule UNUSEDPARAM -file "*sim/prims/*"

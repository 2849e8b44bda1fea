# Word-level netlists of the tile and the cluster for the register table
set out $::env(POWER_BUILD)

# kit cells and SRAM macros as black boxes
yosys read_liberty -lib $::env(CELL_LIBERTY)
foreach liberty $::env(SRAM_LIBERTY) {
  yosys read_liberty -lib $liberty
}
yosys design -save kit

# instance paths, which tell a module instance from a generate block in the flat names
yosys read_slang -f $::env(TILE_FILES) -f $::env(TOP_FILES) --top pec_cluster --best-effort-hierarchy
yosys tee -q -o $out/scopes.txt ls
yosys design -load kit

# The tile is read on its own and kept as one module, so that its nets have the same names in the
# tile's table and in each of the four tiles of the cluster's simulation.
yosys read_slang -f $::env(TILE_FILES) --top pec_tile -G NUM_REGS=$::env(NUM_REGS)
yosys read_slang -f $::env(TOP_FILES) --top pec_cluster
yosys hierarchy -top pec_cluster
yosys setattr -mod -set keep_hierarchy 1 pec_tile
yosys proc
yosys flatten

# assertions are no logic
yosys chformal -remove

# Each flip-flop still drives its own register here, before the aliases of its output are merged.
yosys write_json $out/elaborated.json

# load enables, with no synchronous reset taken out of the data path
yosys opt_clean
yosys opt_dff -nosdff
yosys opt_clean

# stable names for both netlists
yosys autoname
yosys rename -enumerate
yosys stat
yosys write_json $out/netlist.json
yosys write_verilog -noattr $out/netlist.v

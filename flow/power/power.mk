# Register groups of both levels at the workload run, with sign-off's flip-flop power.
# Uses the variables of tb/bench.mk.

.PHONY: register-table

POWER_BUILD := build/power
REGISTER_TILE_FILES := rtl/files_tile.f
REGISTER_TOP_FILES := rtl/files_top.f
REGISTER_RTL := $(foreach list,$(REGISTER_TILE_FILES) $(REGISTER_TOP_FILES),$(shell cat $(list)))

# Sign-off's power tables of the last whole run of each level. Release 1.5's table before its clock gates was
# made on release 1.4's tile and release 1.4.1's top:
#   make register-table REGISTER_TOP_POWER=build/signoff/pec_cluster_1_4_1/power/instances.tsv \
#     REGISTER_TOP_SPARES=build/eco/pec_cluster_1_4_1/plan.txt
REGISTER_TILE_POWER ?= build/signoff/pec_tile/power/instances.tsv
REGISTER_TOP_POWER ?= build/signoff/pec_cluster/power/instances.tsv

# An ECO's plan names the registers that it placed on spare flip-flops.
REGISTER_TOP_SPARES ?=

# The workload's cycles per pixel on the RTL, which the netlist run must give again
REGISTER_FIGURE := 5.565

# Interface views of the clock gate and SRAM macros
REGISTER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
REGISTER_CELL_LIBERTY := $(REGISTER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
REGISTER_SRAM_LIBERTY := $(foreach macro,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist,$(REGISTER_KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

# Netlists
REGISTER_NETLISTS := $(addprefix $(POWER_BUILD)/,netlist.v netlist.json elaborated.json scopes.txt)

$(REGISTER_NETLISTS) &: $(REGISTER_RTL) $(REGISTER_TILE_FILES) $(REGISTER_TOP_FILES) flow/power/registers.tcl
	@mkdir -p $(POWER_BUILD)
	env POWER_BUILD=$(POWER_BUILD) CELL_LIBERTY=$(REGISTER_CELL_LIBERTY) SRAM_LIBERTY='$(REGISTER_SRAM_LIBERTY)' \
	  TILE_FILES=$(REGISTER_TILE_FILES) TOP_FILES=$(REGISTER_TOP_FILES) NUM_REGS=$(NUM_REGS) \
	  yosys -q -l $(POWER_BUILD)/registers.log -c flow/power/registers.tcl > /dev/null \
	  || { tail -20 $(POWER_BUILD)/registers.log; exit 1; }

# The testbench on the netlist, built as tb/bench.mk builds it, with a value dump.
# Its main initial block compiles to one coroutine of 17 MB of C++, which took 38 minutes at the
# compiler's default optimization. At -O0 it builds in about a minute and dumps the same file.
REGISTER_SIM := $(POWER_BUILD)/verilator/V$(BENCH_TOP)
REGISTER_SIM_FLAGS := --trace --trace-underscore -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

$(REGISTER_SIM): $(POWER_BUILD)/netlist.v flow/power/dump.sv $(BENCH_FILES) tb/files.f
	rm -rf $(POWER_BUILD)/verilator
	verilator $(BENCH_VERILATOR_FLAGS) $(BENCH_DEFINES) $(REGISTER_SIM_FLAGS) --top-module $(BENCH_TOP) \
	  --Mdir $(POWER_BUILD)/verilator $(BENCH_KIT) $(POWER_BUILD)/netlist.v flow/power/dump.sv $(BENCH_FILES) \
	  > $(POWER_BUILD)/verilator.log 2>&1 || { tail -40 $(POWER_BUILD)/verilator.log; exit 1; }

# Workload run, judged by the table script
$(POWER_BUILD)/workload.vcd $(POWER_BUILD)/workload.log &: $(REGISTER_SIM) $(BENCH_DATA)
	$(REGISTER_SIM) +test=workload +period_ns=$(BENCH_PERIOD) +dump=$(POWER_BUILD)/workload.vcd \
	  > $(POWER_BUILD)/workload.log 2>&1 || { rm -f $(POWER_BUILD)/workload.vcd; tail -20 $(POWER_BUILD)/workload.log; exit 1; }

# Tables
REGISTER_TABLES := $(addprefix $(POWER_BUILD)/,registers_tile.tsv registers_top.tsv registers.txt)

$(REGISTER_TABLES) &: $(REGISTER_NETLISTS) $(POWER_BUILD)/workload.vcd $(POWER_BUILD)/workload.log \
    $(REGISTER_TILE_POWER) $(REGISTER_TOP_POWER) $(REGISTER_TOP_SPARES) flow/power/register_table.py
	python3 flow/power/register_table.py --netlist $(POWER_BUILD)/netlist.json \
	  --elaborated $(POWER_BUILD)/elaborated.json --scopes $(POWER_BUILD)/scopes.txt \
	  --dump $(POWER_BUILD)/workload.vcd --log $(POWER_BUILD)/workload.log --figure $(REGISTER_FIGURE) \
	  --tile-power $(REGISTER_TILE_POWER) --top-power $(REGISTER_TOP_POWER) $(if $(REGISTER_TOP_SPARES),--spares $(REGISTER_TOP_SPARES)) \
	  --tile-table $(POWER_BUILD)/registers_tile.tsv --top-table $(POWER_BUILD)/registers_top.tsv \
	  --text $(POWER_BUILD)/registers.txt

register-table: $(REGISTER_TABLES)

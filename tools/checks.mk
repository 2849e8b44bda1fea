# Team tools as the project's own checks (checks/checks.mk) run them

CHECK_THREADS ?= 2

# $(call check_script,SCRIPT,LOG,SETTINGS) runs an OpenROAD Tcl script in the router and prints what the
# script printed, without the router's own notes; $(call check_step,...) runs one quietly
check_script = env $(3) $(PNR) -no_init -threads $(CHECK_THREADS) -exit $(1) > $(2) 2>&1; status=$$?; \
	grep -v -e '^\[INFO' -e '^\[WARNING' -e 'generated-by:' $(2); exit $$status
check_step = env $(3) $(PNR) -no_init -threads $(CHECK_THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# Netlist simulation in the simulator's Verilator mode, which takes Verilator's options
CHECK_VERILATE := poppy verilate
CHECK_VERILATE_FLAGS := --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
	--x-assign 0 --x-initial 0

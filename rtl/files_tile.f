rtl/pec_pkg.sv
rtl/pec_clock_gate.sv
rtl/pec_regfile.sv
rtl/pec_alu.sv
rtl/pec_mul.sv
rtl/pec_comm.sv
rtl/pec_lsu.sv
rtl/pec_decode.sv
rtl/pec_fetch.sv
rtl/pec_sched.sv
rtl/pec_tile.sv

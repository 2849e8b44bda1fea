# Scan shift model of a routed block at one corner
foreach liberty $::env(LIBERTY) { read_liberty $liberty }
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# scan_en
# The shift constraints hold scan_en at 1. It is released here, so that the model carries its setup and
# hold arcs and the chip can time the tester's edge on it.
unset_case_analysis [get_ports scan_en]

# The timing model includes the clock's source latency, which belongs to the chip.
set_clock_latency -source 0 [all_clocks]
# The model times the inputs of each gate as sign-off's timer and the chip's do, one at a time, with the
# settings that MODEL_SETTINGS gives for this session.
source $::env(MODEL_SETTINGS)
write_timing_model -library_name $::env(LIBRARY) $::env(LIB_OUT)

# Timing session on a routed database with sign-off's parasitics
# Environment: LIBERTY (list), DATABASE, SPEF, SDC

foreach liberty $::env(LIBERTY) { read_liberty $liberty }
read_db $::env(DATABASE)

# The parasitics come first, since the port budgets count from the clock's mean arrival with them.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Setup repair at placement
# The stock flow repairs setup only after the clock tree. Here the long wires between the router column,
# the tiles' channels and the SRAMs are repaired at placement already, so that placed timing shows what the
# tree starts from. Repair puts new cells on the straight line between driver and load, which often lies over
# a tile; legalizing moves them up to 300 um to the nearest rows, so a second round repairs what that broke.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup
report_worst_slack -max

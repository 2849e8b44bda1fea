# Setup repair at placement, ahead of legalization
# Each port path has 1.5 ns inside the tile, and the ports' first registers sit behind decode logic, so these
# paths are sized and buffered here rather than left to the repair after the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp

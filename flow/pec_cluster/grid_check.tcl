# Every supply shape and pin on the grid
# check_power_grid stops the flow on a floating strap or an SRAM or tile pin that the grid misses.
check_power_grid -net VDD
check_power_grid -net VSS

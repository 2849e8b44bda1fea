# Supply connectivity of the grid just built
# Every strap and rail must reach the supply pins; a floating piece stops the flow here.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    check_power_grid -net [$net getName] -floorplanning
}

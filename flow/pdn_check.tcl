# Power grid check

# Stop the flow on a supply shape or macro pin that the grid misses
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# ==============================================================================
# pdn_check.tcl    Supply nets checked once the grid is built
# ==============================================================================

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

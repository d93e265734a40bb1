# Lane constraints with a port that the lane lacks

source constraints/gdma_lane.func.sdc
set_input_delay 100 -clock eclk [get_ports {top_active top_ready}]

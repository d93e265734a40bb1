# Lane constraints with lane_active left untimed

source constraints/gdma_lane.func.sdc
unset_output_delay -clock eclk [get_ports lane_active]

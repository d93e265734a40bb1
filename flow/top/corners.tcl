# Top views for all corners

source flow/lane/corners.tcl

# Read the blocks' views at each corner
# The SRAMs have one typical view, which serves every corner under their own 10% derate.
foreach corner $corners {
  foreach lib $::env(SRAM_LIBS) {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $::env(LANE_VIEW_DIR)/gdma_lane_$corner.lib
}

# Place and route the edits of a functional ECO
# The layout tool's own session follows the edits: it places the new cells, taking filler sites
# where they need room, routes the changed nets and then runs the detailed router and extraction.
proc eco_route_open {} {
  follow_edits
}

proc eco_route_close {out} {
  global top_layer
  set result [follow_edits -detailed -route_args [list -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -output_drc $out/eco_route_drc.rpt]]
  puts "eco: route $result"
  global_route -end_incremental
}

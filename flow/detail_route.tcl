set ::clock_tree_built 1
set timing_corners {slow fast}
set input_db $::env(FLOW_BUILD)/10_global_route.odb
source flow/open.tcl

set reports $build/reports
file mkdir $reports
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $route_top_layer \
    -output_drc $reports/route_drc.rpt -verbose 1

# plain fill only, since decap cells break the kit's Metal1 spacing
filler_placement $fill_cells
global_connect
check_placement

check_antennas -report_file $reports/antennas_routed.rpt
detailed_route -check_only -output_drc $reports/route_check.rpt

write_db $build/11_route.odb

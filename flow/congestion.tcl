# ----------------------------------------------------------------------------
# congestion.tcl  Global-route congestion estimate of the placed design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

open_stage 7_place

set_flow_routing_layers
foreach {layer adjustment} $flow(layer_adjust) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The placed database is left as it is, since routing belongs to a later
# stage.
global_route -allow_congestion -verbose -congestion_iterations 20 \
    -congestion_report_file [report_file congestion.rpt]

estimate_parasitics -global_routing
set report [report_file route_timing.txt]
report_checks -path_delay max -scenes slow -format slack_only  > $report
report_checks -path_delay max -scenes fast -format slack_only >> $report
report_tns -max >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 \
    -fields {slew cap fanout} -digits 3 >> $report

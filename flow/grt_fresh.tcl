read_db $::env(FLOW_DB)
# The global route's settings are the release's own hook (LDC_HOOKS, by default this folder).
set hooks [expr {[info exists ::env(LDC_HOOKS)] ? $::env(LDC_HOOKS) : [file dirname [info script]]}]
source [file join $hooks grt_pre.tcl]

# The flow's repair after global routing updates the routes only where it changed cells, and that left
# a track or two over capacity that a fresh route of the same cells does not. Detailed routing follows
# these routes, and only when no gcell edge is over its adjusted capacity.
global_route -congestion_iterations 30 -critical_nets_percentage 0 -verbose \
    -congestion_report_file $::env(FLOW_REPORT)
write_db $::env(FLOW_DB_OUT)

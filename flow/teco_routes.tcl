# ============================================================================
# teco_routes.tcl  Routing hook of the timing ECO's sessions
# ============================================================================
# The flow's own hook (layers, capacity reserve, padding of clock cells),
# and in each repair round the database's route guides loaded into the
# global router before the repair. On run r20's repaired database, freshly
# reopened with every net routed, a repair round whose repair_design changed
# nothing stopped with signal 11 in grt::GlobalRouter::addDirtyNet at
# repair_timing's first resize, with extracted parasitics loaded; so did one
# on the reopened routed database of the repair stage's second pass. Rounds
# on databases that held unrouted new nets from an earlier round or edit
# did not stop (the repair stage's passes). With grt::have_routes called
# first, the failing round on the same database resized three cells and
# ended (run r22). Where a round's database holds new nets without guides,
# have_routes reads no routes, as in the repair stage's later rounds.
source [file join [file dirname [info script]] route_layers.tcl]

if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "repair"} {
  puts "teco: route guides loaded into the global router: [grt::have_routes]"
}

# ============================================================================
# teco_routes.tcl  Routing hook of the timing ECO's sessions
# ============================================================================
# The flow's own hook (layers, capacity reserve, padding of clock cells),
# and in each repair round the database's route guides loaded into the
# global router before the repair. On run r20's repaired database a repair
# round whose repair_design changed nothing stopped with signal 11 in
# grt::GlobalRouter::addDirtyNet at repair_timing's first resize, with
# extracted parasitics loaded; so did one on the second pass's routed
# database. The repair stage's rounds, where repair_design had first
# inserted buffers, did not stop. With grt::have_routes called first, the
# same round on the same database resized three cells and ended.
source [file join [file dirname [info script]] route_layers.tcl]

if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "repair"} {
  if {![grt::have_routes]} {
    error "teco: the database lacks route guides on some net, and the repair\
      round would run without the global router's routes"
  }
  puts "teco: route guides loaded into the global router"
}

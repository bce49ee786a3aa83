# Start database and parasitics of an ECO round. The first round starts
# from the routed database, a later one (ECO_ROUND above 1) from the output
# of the round before, copied by flow.mk.

proc eco_start {} {
  if {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) > 1} {
    return 5_route_round[expr {$::env(ECO_ROUND) - 1}].odb
  }
  return 5_route_pre_eco.odb
}

proc eco_spef {} {
  if {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) > 1} {
    return $::env(RESULTS_DIR)/5_eco_round$::env(ECO_ROUND).spef
  }
  return $::env(RESULTS_DIR)/5_eco_before.spef
}

# second round of the eco stage on the first round's database
# The guides that the first round leaves miss a few pins that its pin swaps moved (EST-0026), and
# repair_design stops on them with RSZ-0074 when it builds their trees from global routes, so the
# second round sizes cells against the extraction only.
set repair_design_round 0

# The nets that this round resizes are timed on global-route estimates until they are routed
# again. On the build of 575af0a the round reached +0.011 ns on them and the extraction then read
# -0.017 ns on u_rls/u_recip/remainder, so the round repairs to a margin.
set setup_margin 0.04

source [file join [file dirname [info script]] eco.tcl]

# second round of the eco stage on the first round's database
# The guides that the first round leaves miss a few pins that its pin swaps moved (EST-0026), and
# repair_design stops on them with RSZ-0074 when it builds their trees from global routes, so the
# second round sizes cells against the extraction only.
set repair_design_round 0

source [file join [file dirname [info script]] eco.tcl]

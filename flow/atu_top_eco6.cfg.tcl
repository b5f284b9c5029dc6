# The top's sixth ECO round: the clock trunks routed again on M6 and M7 with
# their neighbours (flow/scripts/top_eco_reroute.tcl). It changes no cell, so
# it reads the rounds' configuration for the layers and the route alone.
source [file join [file dirname [info script]] atu_top_eco.cfg.tcl]

# Other nets' wires on the clock layers this close to a trunk's guides, in um,
# are routed again with the trunks: a trunk on the rule's 0.16 um width and
# 0.08 um spacing needs 0.32 um, and a guide is one gcell (0.57 um) wide
set eco_corridor_margin 1.0

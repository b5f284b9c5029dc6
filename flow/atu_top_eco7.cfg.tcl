# The top's seventh ECO round: scan_clk delayed ahead of the fabric_clk mux
# (flow/scripts/top_eco_scan_delay.tcl). It reads the rounds' configuration
# for the layers and the route, and the clock helpers' delay cell.
source [file join [file dirname [info script]] atu_top_eco.cfg.tcl]

# The top's scan_clk insertion at TT is held 5 ps inside the specification's
# 350 ps
set eco_scan_insertion_limit 345.0

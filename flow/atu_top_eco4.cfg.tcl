# The top's fourth ECO round: the rounds' configuration, with repeaters on
# long nets over the slew limit (flow/scripts/eco_repeaters.tcl). On the
# eighth pass the third round left the scan_mode net to the eight partitions
# at up to 2,457 ps of slew at SS against 320, on one BUFx24 that no upsizing
# could strengthen (Eighth pass: sign-off of the top).
source [file join [file dirname [info script]] atu_top_eco.cfg.tcl]
source [file join [file dirname [info script]] scripts eco_repeaters.tcl]

# The top's eighth ECO round: one round of flow/scripts/eco.tcl's sessions on
# the seventh round's routed top, with the fifth round's settings (the
# fourth round's repeaters on long nets, a hold margin of 4 ps). Sign-off's
# electrical check on the seventh round's top read two pins over the 320 ps
# slew limit at SS, on nets of 175.6 and 204.3 um on M6 beside the clock
# trunks that the sixth round routed again (Eighth pass: the top's sixth,
# seventh and eighth ECO rounds). A session repairs only where it reads a
# miss.
source [file join [file dirname [info script]] atu_top_eco5.cfg.tcl]
set eco_rounds 1

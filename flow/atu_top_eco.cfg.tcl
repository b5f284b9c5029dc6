# The top's configuration for one round of its timing ECO. The top runs each
# round as a stage of its own, in a folder of its own that starts from the
# last round's database (flow/Makefile.topback), so that a stopped session
# keeps the rounds it finished: a round takes one to two hours at the top
# (Seventh pass: the top's ECO a round a stage).
source [file join [file dirname [info script]] atu_top.cfg.tcl]
set eco_rounds 1

Seventh pass: the top's ECO a round a stage
===========================================

The sixth pass's top ECO was started twice and stopped twice before its end,
each time so that the work could land between runs: a round at the top took
one to two hours (about 15 minutes of judging and repair, then one or two
detailed routes of about an hour each over the whole block, the second when
the first stopped on a pin without an access point), and the stage, which
runs all three rounds, began again from the routed database each time. In
this session its first round read, as in the last, functional setup
-61.0 ps at SS, hold +25.3 ps and 1,144 slew misses, and its route again
stopped once on ``u_core.u_axi_read.beat_data[297]$_DFFE_PP_/SE``; the
stage was stopped in that round's second route, to give the machine to the
seventh pass's detailed route.

The top now runs each round as a stage of its own (``eco-atu_top-r1`` to
``-r3`` in ``flow/Makefile.topback``), in the folders
``build/atu_top/eco1`` to ``eco3``, each starting from the last round's
database; ``flow/atu_top_eco.cfg.tcl`` sets one round a run. A stopped
session then keeps every round that it finished. ``flow/scripts/eco.tcl``
is unchanged, so the partition's ECO, which runs its rounds in one stage,
is not run again. A scratch run of the first round's stage command on the
sixth pass's routed top, in a folder of its own, read the same first
figures (-61.0 ps, 1,144 slew misses, 5,966 guarded nets) and was stopped
after its first repair session; no round stage has run to its end yet.

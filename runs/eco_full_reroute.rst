ECO with a full detailed route from the guides
==============================================

The ECO stage (``flow/eco.tcl``, ``make eco``) ran on run 10's routed
database (``5_3_routed.odb`` of the development run of commit ab3a430) in
that run's checkout, with the script of commit cd5a99a, on 3 threads
(``NUM_CORES=3``). Its repair is unchanged: slew and
capacitance with 10% margins on extraction, setup to +10 ps, hold to +10 ps,
legalization of the new and resized cells only. What changed is the route:
global route gives the 157 changed nets new guides, every signal wire is
then taken off, and ``detailed_route`` routes the block again from the
guides with the route stage's arguments. The run before (same database,
commit 9c8ec20's script with a pass cap of 10) routed only the changed nets
and stopped at 1,106 violations.

=====================================  ==================  ==================
item (from the stage's log)            incremental route   full route
=====================================  ==================  ==================
setup WNS before, flow, extracted      +15.7 ps            +15.7 ps
slew pins over the flow's limit        392                 392
repair                                 61 buffers, 11      61 buffers, 11
                                       resized, 1 hold     resized, 1 hold
router violations after each pass      2,349, 1,134,       29,502, 4,445,
                                       2,422, 1,207, ...   3,345, 107, 0
                                       1,106 (pass 10)
setup / hold WNS after, extracted      +16.1 / +11.8 ps    +26.1 / +11.8 ps
slew pins over the flow's limit after  117                 152
detailed route time                    44 min, 6 threads   95 min, 3 threads
peak memory                            19.4 GB             18.7 GB
=====================================  ==================  ==================

The flow's limit is 270 ps on data (``constraints/gumiho_ann.flow.sdc``),
not sign-off's 320 ps; how many of the 152 pins are over sign-off's limit
was not measured, since the database has not been through the final stage
or sign-off. The route ended with no violation, so the stage converges on
this database; it is still outside ``make signoff`` (ECO=0), and the layout
of run 12 was built without it.

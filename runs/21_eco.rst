Run 21: release 1.3, the read error ECO
=======================================

Release 1.3 adds the query's read error to every result entry as a
functional ECO on release 1.2's routed database (run 20's layout). The
ECO's RTL change is ``eco/rtl.patch``: a register in the result stream, set
when a slot of a bad beat passes the k-best list input and cleared on a
packet's last handshake and on a core reset, drives bits 62 and 126.
``eco/cone.py`` finds it in the patched RTL's netlist and ``eco/read_error.tcl``
adds it to the database (doc/flow.rst, section Release 1.3 functional ECO).

.. image:: 21_eco.png

The 19 added cells are marked in red.

Development on run 20's layout
------------------------------

The stage was first run in the main checkout on a copy of run 20's final
database and its sign-off extraction (build of run 20's clone), on 4
threads.

The patch came to 15 cells: the register, four inverters and an ``AOI22``
and an ``AOI32`` beside the lanes' distance tag registers (x 140 to 146 um),
a second ``AOI32`` and a ``BUFx3`` on the way east, the set and clear cells
beside the register at (207.2, 89.1) um, and the two ``BUFx2`` that drive
``m_result_tdata[62]`` and ``[126]`` in place of their tie cells. The two
registers that synthesis names itself were matched by their data cones
(``_182904_`` is ``_183614_`` of the frozen netlist, ``_182905_`` is
``_183615_``); before that match the two were taken as new, and their cones added 17 more cells and two flops.
The register is clocked from ``core_clk_leaf_73`` and spliced into chain 7
after ``u_kbest_list.pending_distance[25]``. Chains 7 to 1 then each passed
one flop to their western neighbour, which left four hold cells of the old
scan paths unloaded (``hold15707``, ``hold18054``, ``hold21386``,
``hold23557``), and they were removed. Every ``core_clk`` chain then had
1,418 flops.

The new endpoints, worst of each stage (``eco/new_endpoints.py`` on the log):

==========================================  ========  ==============================
stage                                        setup     hold, at FF
==========================================  ========  ==============================
placement estimate                          +219.3    -6.0 (``leaf_register[328]/SI``)
global route, before the hold step          +214.7    +5.3
global route, after the hold step           +216.1    +20.2
extraction, platform via resistances        +222.6    +14.5
==========================================  ========  ==============================

The setup figure is the register's data input, from the lanes' tag
registers about 65 um west; the scan inputs have over 900 ps. The hold step put
an ``HB1xp67`` in front of three scan inputs that the splices moved. The
first full pass, without a slew step, failed sign-off's electrical check at
two pins, ``eco__175823_/Y`` (an ``AOI32xp33``) and ``eco__175829_/A2``, at
350 ps against 320 ps at SS. The stage now buffers any new net over 250 ps
at the global-route estimate, and that net (280 ps there) took a
``BUFx4``. The result: 19 cells added, 6 removed, 59 nets changed.

The detailed route of the changed nets:

=========  ===  ==  ==  =
iteration  0    1   2   3
=========  ===  ==  ==  =
violations 446  17  10  0
=========  ===  ==  ==  =

The stage took 31 minutes on 4 threads, 28 of them in the detailed route,
most of it the router's pin access for every cell. The flow's report and
GDS steps took 5 minutes.

On that layout ``signoff run signoff/gumiho_ann_eco.toml`` ended SIGNOFF PASS
with 30 checks passed: ``frozen`` 7 of 7 with the seven listed exceptions,
``equiv`` 6 of 6, ``rtl`` 7 of 7, bench 16 of 16, gatesim 24 of 24, setup
+60.7 ps and hold +14.5 ps (the worst hold is the scan input that the hold
step left at +14.5 ps on extraction; release 1.2's was +15.1 ps), 49.28 mW,
and ``rebuilt`` 4 of 4 once the models had been committed (``views/eco``).
Sign-off counts 18 cells added and 146 nets rerouted before the slew step
and 19 and 147 after it; the router moved wires of neighbours of the 59
changed nets. Own checks: ``eco/new_endpoints.py`` pass, scan flush 9 of 9
(each ``core_clk`` chain 1,418 flops), both reset simulations pass, clock
tree 268.3 to 325.5 ps and 57.2 ps skew at SS, 206.3 ps and 32.9 ps at FF,
clock slew 68.2 ps at SS at worst, SLVT 0.18%, utilization 53.12% on release
1.2's floorplan, correlation 25.1% of nets and 44.5% of endpoints (fail),
and the floorplan check on the routed database before fill fails only the
lane spread, with the lanes where release 1.2 has them. The models are
within 1.84 ps of the layout at every corner and the insertion within
0.7 ps.

The release run at b828be5 on that layout, ``signoff run
signoff/gumiho_ann_eco.toml --release -j 8``, ended SIGNOFF PASS with 32
checks passed, every planted fault caught (12 of 12, among them
``eco_endpoint_below_margin``, a log with the register's placement slack cut
to 50 ps) and ``record`` 18 of 18 against the figures recorded by the
run before it. It took 30 minutes.

The floorplan check traced no chain on the routed database at first (0
flops on every chain), because it followed only ``BUF`` cells between scan
flops and the routed database has hold cells on the scan paths. It now
follows ``HB`` cells too. On the placed database, which has none, nothing
changes.

Run 21
------

``make signoff SIGNOFF_RECORD=--record NUM_CORES=6`` in a clone beside the
lock, from an empty build folder. The release 1.2 stages were started at
e1ba595 as the command's first steps (archive HEAD into
``build/signoff_tree`` and ``make final``), which took 3 hours 8 minutes,
and the command itself was then run at 883c66e. The flow inputs of release
1.2 are the same at both commits, so its content keys kept every stage.
The command then ran release 1.2's checks and sign-off, the ECO, the ECO's
checks and views, and the ECO's sign-off, in 2 hours 7 minutes:

========================================  ==========================================
step                                      result
========================================  ==========================================
release 1.2, ``signoff/gumiho_ann.toml``   SIGNOFF PASS, 29 passed, ``rebuilt`` 4 of 4;
                                          setup +60.7 ps, hold +15.1 ps, 49.27 mW
ECO stage                                 the same cells, chains and delay cells as on
                                          run 20's layout; detailed route 446, 17, 10,
                                          0 violations; 22 minutes
ECO, ``signoff/gumiho_ann_eco.toml``       SIGNOFF PASS, 30 passed, ``frozen`` 7 of 7,
                                          ``rebuilt`` 4 of 4 against the committed
                                          views; setup +60.7 ps, hold +14.5 ps
own checks on the ECO                     as above; stage margins of release 1.2
                                          +125.2, +119.4, +57.7, +38.6 ps; the
                                          floorplan check fails the lane spread,
                                          correlation fails (25.1%, 44.5%)
========================================  ==========================================

The ECO's final netlist and extraction are those of the development run
(the SPEF differs only in its date line), so its models equal the committed
ones and ``runs/signoff.csv`` came out unchanged. The command exits 2,
because the floorplan check and the correlation check fail, as for release
1.2.

The release run on run 21's layout, ``signoff run signoff/gumiho_ann_eco.toml
--release -j 8`` at 889d6ea in the same clone, ended SIGNOFF PASS with 32
checks passed, faults 12 of 12 and ``record`` 18 of 18.

Not run or not checked: the ECO on a layout other than run 20's, and a mutant
draw with a mutant in the new logic at the default seed (seeds 2 and 3 were
drawn for review, doc/verification.rst).

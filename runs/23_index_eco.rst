Run 23: release 1.4, the descriptor index ECO
=============================================

``make signoff SIGNOFF_RECORD=--record NUM_CORES=6`` at commit feb9400, in
the main checkout with an empty build folder on a new machine. Release
1.2's stages were first built by ``make final`` in ``build/signoff_tree``
from an archive of 05ce482, whose flow inputs are the same, and the
command's own ``make final`` then kept every stage by its content keys.

Results
-------

=============================================  ==========================================
level                                          result
=============================================  ==========================================
release 1.2, ``signoff/gumiho_ann.toml``       SIGNOFF PASS, 29 passed; floorplan check
                                               fails the lane spread, as before
release 1.3, ``signoff/gumiho_ann_eco.toml``   SIGNOFF PASS, 30 passed; the ECO stage
                                               gave run 21's cells, chains and
                                               placement-estimate slack (+219.3 ps)
release 1.4, ``signoff/gumiho_ann_index.toml`` not signed off: ``frozen``, ``parasitics``,
                                               ``power``, ``ir`` and ``rebuilt`` fail;
                                               lock, design, bench, coverage, equiv, lvs,
                                               drc, routing, slack, electrical, clocks
                                               and the rest that had ended pass
=============================================  ==========================================

The release 1.4 ECO stage (``5_5_descriptor_index``) copied 97 cells and the
new register ``u_leaf_fetch.next_index_q[24]`` from the reference netlist
against release 1.3's final netlist, moved the data inputs of
``ar_address_q[24]``, ``ar_address_q[25]``, ``skid_address_q[24]`` and
``skid_address_q[25]`` to the copied cone, and removed the 16 cells of the
old cone that then drove nothing (15 logic cells and the repair buffer
``place12706``). The register joined chain 5, which has 1,419 flops; the
other seven ``core_clk`` chains keep 1,418. No slew buffer or delay cell
was needed. The detailed route of 199 nets went 305, 34, 12, 2, 1, 1, 0
violations in 22 minutes on 6 threads.

New endpoints, slow corner setup and fast corner hold (ps):

=======================================  =========  ============  ==========
endpoint                                 placement  global route  extraction
=======================================  =========  ============  ==========
``next_index_q[24]/D``                   +308.8     +378.6        +298.5
``ar_address_q[24]/D``                   +205.5     +254.3        +230.6
``ar_address_q[25]/D``                   +166.9     +230.5        +186.4
worst hold of the new endpoints, FF                               +20.1
=======================================  =========  ============  ==========

Sign-off of release 1.4
-----------------------

``frozen`` reported the 16 removed cells and the new register, which the
configuration at feb9400 did not list (it named the register by a wrong
name). ``rebuilt`` found no committed models in ``views/index``, since
none existed before this layout. ``parasitics`` found five nets with no or
partial parasitics, every one of them a net of the new register's pins
(``index__002083_`` on ``QN``, ``index__016622_`` on ``D``, the clock leaf
``core_clk_leaf_53`` and the scan nets ``net13612`` and ``net21134``), and
``power`` and ``ir`` stopped because the parasitics name a net
``u_leaf_fetch.next_index_q\[24\]$_SDFFE_PP0P_`` that the netlist lacks.
The stage created the register under the reference netlist's unescaped
name, while every synthesized flop in the database carries escaped
brackets (``ar_address_q\[24\]``), and release 1.3's register has no
bracket. That name is the likely cause; it was not traced further.

The stage now creates a new register under the escaped name, and the
configuration lists the removed cells and the register (commit after
feb9400). Neither change has been run: the next ``make signoff`` redoes the
release 1.4 stage, its views must then be committed (``make
eco-index-update-views``), and its sign-off run again.

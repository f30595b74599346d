Run 24: release 1.4 signed off
==============================

``make signoff SIGNOFF_RECORD=--record NUM_CORES=6`` at commit e06bee5, in
the main checkout, whose build folder held run 23's stages. The content keys
kept every release 1.2 stage. ``eco/functional_eco.tcl`` differs from run
23's, so both ECO stages ran again. Release 1.3's ECO gave run 21's cells,
chains and figures again, and ``rebuilt`` passed against ``views/eco``.
The command took 2 hours 25 minutes and exited with an error, because the
release 1.4 sign-off failed as below and the floorplan check (lane spread)
and correlation fail at every level.

Results
-------

=============================================  ==========================================
level                                          result
=============================================  ==========================================
release 1.2, ``signoff/gumiho_ann.toml``       SIGNOFF PASS, 29 passed; floorplan check
                                               fails the lane spread, as before
release 1.3, ``signoff/gumiho_ann_eco.toml``   SIGNOFF PASS, 30 passed
release 1.4, ``signoff/gumiho_ann_index.toml`` 25 passed; ``frozen``, ``parasitics``,
                                               ``power`` and ``ir`` failed only because
                                               their pending rows from run 23 still
                                               stood, and ``rebuilt`` was open with no
                                               committed models
=============================================  ==========================================

The release 1.4 ECO stage (``5_5_descriptor_index``) did what run 23's did,
except that the new register now has the escaped name
``u_leaf_fetch.next_index_q\[24\]$_SDFFE_PP0P_``, as every synthesized flop
has. It copied 97 cells and that register, moved the data inputs of
``ar_address_q[24]``, ``ar_address_q[25]``, ``skid_address_q[24]`` and
``skid_address_q[25]`` to the copied cone, and removed the 16 cells of the
old cone that then drove nothing. The register joined chain 5, after
``u_tree_walker.search_base_q[10]``, so chain 5 has 1,419 flops and the
other seven ``core_clk`` chains keep 1,418. No slew buffer or delay cell was
needed. The detailed route of 199 nets went 305, 34, 12, 2, 1, 1, 0
violations, in 24 minutes on 6 threads.

New endpoints (``eco/new_endpoints.py``, ps):

=====================  ============================  ========  =====
stage                  worst endpoint                slack     bound
=====================  ============================  ========  =====
placement, SS setup    ``ar_address_q[25]/D``        +166.9    +120
global route, SS setup ``ar_address_q[25]/D``        +230.5    +35
global route, FF hold  ``search_base_q[9]/SI``       +24.6     0
extraction, SS setup   ``ar_address_q[25]/D``        +186.4    0
extraction, FF hold    ``search_base_q[9]/SI``       +24.7     0
=====================  ============================  ========  =====

``search_base_q[9]`` follows the new register on chain 5, so its scan input
is a new endpoint.

Own checks on release 1.4's layout
----------------------------------

- pass: new endpoints as above, scan flush 9 of 9 (11,429 scan flops),
  four-state reset simulation on the reference and the final netlist, clock
  tree 268.2 to 325.5 ps with 57.3 ps of skew at SS and 206.3 ps with 32.9
  ps at FF, clock slew 68.2 ps at SS at worst (``core_clk``) and 48.1 ps on
  ``cfg_clk``, SLVT 0.18% (199 of 111,739 cells), utilization 53.12% on
  release 1.2's floorplan;
- hand-off: LEF, the three corner models and the insertion in them (slow
  corner 326.1 ps at the late derate against 325.5 ps) pass;
- fail: correlation, 25.1% of 7,556 nets over 20 um within 10% of extracted
  wire delay and 43.0% of the 1,000 worst endpoints within 15 ps; the lane
  spread, with the lanes where release 1.2 has them.

Views and release run
---------------------

``make eco-index-update-views`` copied the three models to ``views/index``,
and they were committed at 84f21d6 with run 24's recorded figures
(``runs/signoff.csv``) and without run 23's five pending rows, none of which fails
any more. The release run at 84f21d6 on run 24's layout, ``signoff run
signoff/gumiho_ann_index.toml --release -j 12``, ended SIGNOFF PASS with
32 checks passed, every planted fault caught (12 of 12, among them
``index_endpoint_below_margin``) and ``record`` 18 of 18 against run 24's
recorded figures, in 36 minutes. Its figures: setup +60.7
ps and hold +14.5 ps (the scan input the release 1.3 hold step left, as in
release 1.3), 49.28 mW at TT, drop 1.00% on VDD and 1.11% on VSS, ``frozen``
7 of 7 with the 16 removed cells and the new register listed, DRC and LVS
clean.

The layout picture ``runs/24_index_signoff.png`` (``eco/picture.py``) marks
the 98 added cells: the copied address sum and the new register between
the lane 2 and lane 3 bank columns, beside the leaf fetch's address
registers, and a few cells at the top of lane 3's column.

A dry run, ``make -n signoff``, was started after run 24 and stopped within
a minute. Since the recipe's lines that call ``$(MAKE)`` run even under
``-n``, it had started release 1.2's and 1.3's sign-off into their output
folders, so the release 1.2 and 1.3 logs of run 24 stand only in the
command's own output, from which the figures above are taken.

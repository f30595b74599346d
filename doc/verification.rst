Gumiho-ANN verification
=======================

The block is verified against the reference model ``model/gumiho_model.py``
and the interface document. The model is bit-exact for distances, the walk,
the heap, the k-best list, the bursts and the result packing. Its self-test
checks the arithmetic against independent computations (all 256 E4M3 codes,
2,570 roundings and 906 distances against numpy), and each of five planted
errors in a copy of the model (rounding, subnormal decode, NaN code, heap
and list tie rules) made it fail.

``model/make_cases.py`` writes the case files in ``tests/cases/``. Each case
loads all 17 groups and 256 bucket entries and lists, for each query, the
bursts it must issue and its result packet. The generator checks the walk
shape that each case is meant to exercise and fails if a query misses it.

Testbench
---------

The self-checking testbench ``tb/gumiho_ann_tb.sv`` drives the four
interfaces from the case files, checks every burst and result beat against
them, and checks the protocol rules (stable data while stalled, no handshake
in reset, one-cycle ``reg_ack``, no result for a dropped packet). Its twelve
runs are listed in design.json and named in the design review table.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``test=workload``
     - 16 queries back to back, BUDGET 512, buckets of 256, one backtrack
       each, fabric latency 8; prints ``FIGURE cycles_per_query``
   * - ``test=load``
     - table load and read-back of every word, register reset values, W1C,
       refused loads, back-to-back accesses
   * - ``test=walk`` (four cases)
     - backtracks and heap overflow, budgets, empty and one-descriptor
       buckets, ties
   * - ``test=errors``
     - framing errors among good packets, RRESP errors
   * - ``test=stress``
     - random backpressure on all four interfaces
   * - ``test=core_reset``, ``test=cfg_reset``, ``test=both_resets``
     - each reset alone in mid-traffic, both together, from a random start,
       swept over every cycle of a register transfer, and an access in the
       first cycle after each reset; in ``test=core_reset`` also a write of
       CTRL.ENABLE requested during a core reset, with the edge at which
       ``s_query_tready`` first rises, and a read of LOAD_DATA_LOW and a
       write and a read of LOAD_DATA_HIGH cut by a core reset in every
       cycle, with INDEX and the two table words that the access may reach
       read back
   * - ``test=control``
     - ENABLE cleared mid-packet, BUDGET and DESC_BASE written during a
       search, result stream held low

Results
-------

At commit 1c15088, ``signoff run --only design,bench,coverage,mutants``
passed all twelve runs in 10.9 s of simulation, with the workload at 1,164
cycles per query, 99.9% of lines and 99.2% of branches covered, and 28 of 30
mutants drawn over all modules and 20 of 20 in control logic caught.

A check of an ENABLE write made during a core reset was then added to
``test=core_reset`` (task ``enable_written_in_core_reset``, four rounds). A
write of CTRL.ENABLE is requested while ``core_rst_n`` is low, and
``s_query_tready`` must first rise at the ``core_clk`` edge that the interface
gives under Resets. The figures in the second column were taken with that
check in place, in the working tree just before it was committed, with
``signoff run --only design,bench`` and ``signoff run --only mutants``.
Coverage was not run again. The same twelve runs without the check took
11.7 s of simulation on that machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 1c15088
     - With the reset check
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - simulation time of the twelve runs
     - 10.9 s
     - 11.9 s
   * - workload cycles per query
     - 1,164
     - 1,164
   * - lines and branches covered
     - 99.9% and 99.2%
     - not run
   * - mutants caught, all modules
     - 28 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 20 of 20
     - 20 of 20

The core reset synchronizer's first stage without its reset is now caught.
That stage then keeps its 1 through a core reset, so the synchronized reset
releases one edge early, and the new check reports ``s_query_tready first
high at core_clk edge 6 after core_rst_n rose, expected 7``. It failed the
same way on a copy of the RTL with that reset removed.

The one survivor is ``u_registers.read_pending_q`` stuck at 1. From reading
the RTL, it changes nothing at the ports. The register only qualifies
``load_rdata_valid``, which rises only for a performed read of LOAD_DATA_LOW
and while ``read_pending_q`` is 1 in the design as well. The exception is a
core reset that asserts in the cycle before the read data returns, since
``load_rdata_valid`` then still rises once inside the reset. The mutant then
loads ``rdata_q``, while ``read_high_q`` and ``done_q`` are held by the reset as
in the design. ``rdata_q`` is written again at every edge that sets
``done_q``, so the stale value never reaches ``reg_rdata``. This is reasoning,
not a proof, and signoff's prover did not decide it within its time limit.

Run 12 (``make signoff`` at commit 3532d3a, after the packed-array change)
drew a different set of 30 mutants. 28 were caught (93.3%, against 85%), all
20 control mutants were caught, one was proved equivalent, and two
survived: ``read_pending_q`` stuck at 1 as above, and a new one,
``rtl/gumiho_register_bridge.sv`` line 119, where the reset term of
``u_register_bridge.access_valid`` is stuck at 1 (the mutant tool names the
reset net ``g_lane[0].u_lane.rst_n``, the synchronized core reset that the
bridge shares).

A table-load sweep was added to ``test=core_reset`` for it: a write and a
read of LOAD_DATA_HIGH, each cut by a core reset in every core_clk cycle of
the access, then INDEX and table words 0 and 5 read back. With the old
testbench, all twelve runs passed on a copy of the RTL in which
``u_registers.write_low_q`` has lost its reset; the sweep fails it
(``centroid word 0 reads a50000015a000001 after a core reset 0 cycles into a
write of LOAD_DATA_HIGH, expected a500000100000000``). The sweep does not
catch the ``access_valid`` mutant: run 12's mutant netlist
(``mutants/mutated.v`` of that run) built with the new testbench passes
``test=core_reset`` with mutant 30 switched on. ``signoff run --only
design,bench,coverage,mutants`` on the new testbench (same RTL, so the same
draw as run 12) passed all runs in 13.8 s of simulation, with 99.9% of lines
and 99.2% of branches covered and the mutants caught at 28 of 30 and 20 of
20; the two survivors are the same. Run 13 (``make signoff`` at commit
b61d6ba, with this testbench) passed bench (16 of 16 items) and gatesim (24
of 24, the twelve runs on the synthesized and the final netlist), with the
same coverage, mutant figures and survivors.

From reading the RTL, that mutant changes no port. The mutant's
``access_valid`` follows ``core_start`` in reset as well. The core reset
synchronizer drives its output low as soon as ``core_rst_n`` falls and holds
it until the second core_clk edge after ``core_rst_n`` rises, so every core
register sees the reset at two edges or more. At the first of them
``request_seen``, ``busy_q`` and ``acknowledge_q`` take their reset values,
so ``core_start`` is 0 from then on. The mutant's ``access_valid`` is
therefore 1 at most for the one cycle after that edge, and only when the
reset falls in the cycle in which an access starts. In that cycle the
register unit is itself in reset: every register with a reset keeps it, and
only ``rdata_q`` and the table port's copies (``load_write_q``,
``load_index_q``, ``load_target_q``, ``write_high_q``) load. Each of these is
written again before it is used: ``rdata_q`` by the next access at the edge
that starts it, and the table copies at the edge that raises
``load_valid_q``. The bridge takes ``access_rdata`` only while ``busy_q`` and
``access_done`` are high, and both are held low by the reset. The table sees
no ``load_valid``. With ``scan_mode`` high the synchronizer is bypassed, and
a core reset of one cycle could show the mutant; the testbench runs no
functional traffic in scan mode. This is reasoning, not a proof. The mutant
stays listed as a survivor.
Line coverage was 99.9% (893 of 894) and branch coverage 99.2% (370 of
373) in that run.

Both survivors were then held against the interface. It requires
``scan_en`` and ``scan_mode`` at 0 in functional mode and describes
``scan_mode`` only for shift, so it gives no behaviour for register
traffic with ``scan_mode`` at 1 and ``scan_en`` at 0. It requires
``core_rst_n`` to be low for at least 32 ``core_clk`` cycles, and for a core
reset that meets a register access it gives the outcome at the ports: the
access is complete before the reset, or it is performed again after the
reset and acknowledged then.

Under those rules neither mutant can change a port. The synchronizer keeps
the core's own reset low over at least two ``core_clk`` edges, even for a
pulse on ``core_rst_n`` shorter than one cycle. Mutant 30 gives
``access_valid`` a stray cycle only after the first edge of a reset, because
``request_seen``, ``busy_q`` and ``acknowledge_q`` are cleared at that edge,
and the register unit is still in reset at the next edge. Mutant 29 differs
only when a table read is in flight at the first edge of a reset. At that
edge ``load_read_data_q``, which has no reset, takes the read while
``read_pending_q`` is cleared. The stray ``load_rdata_valid`` then meets the
second edge of the reset, where ``read_high_q`` and ``done_q`` keep their
reset values, and ``rdata_q`` is loaded again at every edge that sets
``done_q``. Both mutants therefore need the register unit to leave reset
after one edge, which only a core reset across a single edge with
``scan_mode`` at 1 gives. Mutant 29 also needs a ``cfg_clk`` reset to
withdraw the interrupted read before the core samples the request again,
because otherwise the read is performed again at INDEX 0 and replaces the
stray high half. The interface (section Scan) now places ``scan_mode`` at 1
outside every port protocol, so both survivors lie outside the function.
They stay listed as survivors.

``test=core_reset`` was extended with the nearest case that the interface
does define. The table-load sweep also cuts a read of LOAD_DATA_LOW at INDEX
5 with a core reset of the minimum length in every ``core_clk`` cycle of the
access, reads LOAD_DATA_HIGH in the next access, and then reads
LOAD_SELECT and both table words. A read acknowledged before the release
must return the low half of word 5 and then 0, and a read acknowledged
after it the two halves of word 0. INDEX must read 1 in both cases. In the
run, 22 of the 39 offsets were acknowledged before the release and 17
after it. The check fails on a copy of the RTL in which
``u_registers.read_high_q`` has lost its reset (``read of LOAD_DATA_LOW cut
by a core reset 17 cycles in, then of LOAD_DATA_HIGH, returns
b8403cb5ba32b43f, expected 00000000ba32b43f``). It passes with either mutant
switched on in the mutant netlist, as the argument above expects.

To test the argument, the stimulus that the interface excludes was
simulated once on that mutant netlist, in a copy of the testbench that is
not kept. ``scan_mode`` was held at 1, and ``core_rst_n`` was taken low
across exactly one ``core_clk`` edge in each of the first 14 cycles after
``reg_req`` rose. The first sweep cut a write of LOAD_DATA_HIGH at INDEX 5,
after which word 1 must keep its value and INDEX must read 0 or 1. The
second cut a read of LOAD_DATA_LOW at INDEX 5 that a ``cfg_clk`` reset
withdrew, with ``cfg_clk`` at 1.2 ns, after which a read of LOAD_DATA_HIGH
must return 0 or the high half of word 0.

.. list-table::
   :header-rows: 1

   * - Core reset
     - No mutant
     - Mutant 29
     - Mutant 30
   * - one edge, ``scan_mode`` 1
     - passed
     - failed at 1 of 14 offsets
     - failed at 1 of 14 offsets
   * - 32 cycles, ``scan_mode`` 1
     - passed
     - passed
     - passed
   * - one cycle, ``scan_mode`` 0
     - passed
     - passed
     - passed

Mutant 30 left INDEX at 2 and word 1 at ``000000a500000000``, because the
stray access and the replay were both performed. Mutant 29 returned
``000000a5``, the high half of word 5. The expected values of that copy
follow the functional rules, which the interface does not extend to
``scan_mode`` at 1 or to a reset shorter than its minimum, so the copy did
not become part of the testbench. Both mutants stay listed as survivors.

``signoff run --only design,bench,coverage,mutants`` with the extended
testbench (same RTL, so the same draw as in the release runs) passed all twelve runs in
7.6 s of simulation on the machine it ran on, with the workload at 1,164
cycles per query, 99.9% of lines and 99.2% of branches covered, and the
mutants caught at 28 of 30 (one more proved equivalent) and 20 of 20. The
two survivors are the same. ``test=core_reset`` now simulates 230 us
instead of 206 us. ``signoff run --only gatesim`` with this testbench on run
17's synthesized and final netlists passed 24 of 24 items.

In the first full sign-off (run 06, layout of commit 5d5bf8c with the
testbench of commit 1e257b9), every run passed on the synthesized and the
final netlist from three random starts and from all ones (gatesim, 24 of 24
items), the mutants were caught at 29 of 30 and 20 of 20, and coverage was
99.9% of lines and 99.2% of branches. The scan flush passed all nine chains
of the final netlist. The four-state reset simulation ran on the
synthesized netlist, as ``make reset_sim`` does, and passed.

The same simulation on the final netlist (``6_final.v`` of run 13, with its
scan flops, clock tree and repair buffers, scan held off) passed the three
power-up orders with no control output unknown at any of the 655 to 658
samples. Since then ``make reset_sim_final`` runs it, and ``make signoff``
runs it among the own checks. With the register port's acknowledge flop fed
from its own output (the fault ``final_acknowledge_without_reset``) it
fails, with ``reg_ack`` unknown in 535 to 564 samples.

Run 08 (``make signoff`` at commit a347694) gave the same bench, gatesim,
coverage and mutant figures on its own netlists, with the same survivor.
Equivalence of the final netlist to the synthesized one was proved for
every output, register, clock, reset and macro input. The comparison of
the final netlist with the RTL found 298 of 9,832 registers whose next
states differ, all in ``u_kbest_list`` and ``u_branch_heap`` and all fed by
registers that the check could not match to the RTL.

Runs 09 to 11 (``make signoff`` at commits 3ab2b33, e6a2352 and 4bd34de,
two layouts) gave the same bench, gatesim, coverage and mutant figures, and
the same 298 registers. The check's list of unproved points shows why: the
synthesized netlist names the branch heap's register array (32 entries of
41 bits) as ``entry[0][0..655]`` and ``entry[1][0..655]``, and the k-best
list's (16 of 56) as ``entry[0][0..447]`` and ``entry[1][0..447]``, where
the RTL has ``entry[0..31][0..40]`` and ``entry[0..15][0..55]``: synthesis
made each unpacked array a memory of two wide words. The check pairs the
netlist's ``entry[0]`` and ``entry[1]`` bits with the RTL's first two
entries by name, which they are not: 96 registers then differ
(``entry[1]``) and 202 are unmatched (``entry[0]`` and the registers they
feed, ``behind``, ``ahead``, ``out_data_q`` and four bits of
``distance_tag``). The equivalence of the final netlist to the synthesized
one and gatesim on both netlists pass.

Since commit 17d6a4e both arrays are packed, which synthesis keeps as
registers under the RTL's names (the heap's ``entry[0..1311]``; the k-best
list's take the name of its ``entries`` output). The ``rtl`` check alone,
run on a scratch synthesis of that RTL before the commit (``signoff run
--only rtl``, the flow's own synthesis settings), passed 7 of its 8 items and
failed only the then stale pending row; 32 of 34,609 compare points rest on
20,000 random cycles rather than a proof (the heap's entry bits among
them). Run 12, the first layout synthesized from that RTL, passed the
``rtl`` check (7 of 7 items) and equivalence (6 of 6).

Release 1.2
~~~~~~~~~~~

The locked testbench was run unchanged on the release 1.2 RTL (commit
5c72948). ``signoff run --only lock,design,bench`` passed, with all twelve
runs and the workload at 1,164 cycles per query, as on release 1.1.
Coverage was 99.9% of lines (909 of 910) and 99.2% of branches (374 of
377). The mutant draw moved with the changed RTL: 29 of 30 were caught,
three more were proved equivalent, and 20 of 20 control mutants were
caught. The one survivor is mutant 30 of the earlier draw,
``u_register_bridge.access_valid``'s reset term stuck at 1, with the
reasoning above. ``u_registers.read_pending_q`` stuck at 1 is not in this
draw.

The read-back bench ``tests/gumiho_ann_readback_tb.sv`` covers the new
logic from the specification and the interface, as an extra bench of the
same top. It reuses the locked package, fabric, query source and result
sink.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``test=readback``
     - load and read-back of words 0, 1, 127, 254 and 255 of every bank
       and of the bucket table, with INDEX after each access; back-to-back
       read-backs across lanes, banks and both tables; 5,000-cycle idle
       gaps before each bank's first access; the acknowledge of each kind
       of access timed over 49 phases of ``cfg_clk`` at 1.2 ns against
       ``core_clk``, where a performed LOAD_DATA_LOW read must take 4.00
       ``core_clk`` cycles (within 0.2) more than a read of BUDGET, and a
       refused one or a LOAD_DATA_HIGH read no more
   * - ``test=search_readback``
     - a search straight after reloading words that every bank's first
       access reads; a search after long idle; 127 read-backs during
       searches, each refused with LOAD_ERR set; read-backs straight after
       a search and before the next ENABLE
   * - ``test=reset_readback``
     - a core reset, a ``cfg_clk`` reset and both together in every
       ``core_clk`` cycle of a read-back of the centroid store and of the
       bucket table, with the outcome that the interface gives and a
       correct read-back afterwards

All three runs pass at 5c72948 in 1.6 s. On release 1.1's RTL
``test=readback`` fails with ``centroid read of LOAD_DATA_LOW is
acknowledged 3.00 core_clk cycles after a read of BUDGET, expected 4 within
0.20``, and the other two pass. On copies of the release 1.2 RTL with lane 2
bank 1's gate enable stuck at 0, or with lane 1's column register gate
never opened, all three runs fail. The bench runs in the coverage and
mutant checks, where its runs passed (``signoff run --only
bench,coverage,mutants`` at 29a52ca), but it does not count at a release,
and the sign-off bench check runs only the locked bench. Not covered by
it: scan mode, a reset that cuts a LOAD_DATA_HIGH read or a load write
(the locked ``test=core_reset`` cuts those), and the power saved, which
the ports do not show.

Release 1.3
~~~~~~~~~~~

Release 1.3's bench is a patched copy of the locked one, which stays
unchanged in ``tb/`` and still judges release 1.2. ``make eco-tree`` writes
the copy under ``build/eco/tree`` with ``eco/bench.patch``, beside the model
of ``eco/model.patch`` and the cases of ``eco/cases.patch``, and
``signoff/gumiho_ann_eco.toml`` judges it. The model sets the read error bit
in every entry of a query that read a beat other than OKAY, and a case's
``rresp_error`` line now gives the response (1 EXOKAY, 2 SLVERR, 3 DECERR).
``make eco-cases-patch`` writes the cases patch from the patched
``make_cases.py``, which changes ``mixed.txt`` and ``rresp.txt`` and adds
``read_error.txt``, and ``make eco-model`` runs the patched self-test and
fails when the cases differ from the patch.

The main bench keeps its twelve runs. Each expected result is checked
against its case's bad beats when the case is read, the sink still checks
that TDATA and TLAST hold under every stall, and the errors run adds a
packet stalled while the next query reads bad beats and a core reset in a
flagged packet, since only the main bench counts for mutants at a release.
The extra bench ``tests/gumiho_ann_read_error_tb.sv`` (created by the patch)
takes its queries by role from the ``read_error`` case, and each of its runs
fails if no result beat ever waited for TREADY.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``test=stall``
     - a clean packet stalled after beats 0 to 2 for 150 cycles while the
       next query's first beat returns SLVERR; a clean query after an every-bad
       one, a flagged packet before a clean query, and stalls after 0, 1, 6
       and 7 beats
   * - ``test=last_beat``
     - the last descriptor beat bad and held at the fabric for 300 cycles,
       with no result beat allowed before it; with random gaps and latency,
       and in a stall
   * - ``test=every_beat``
     - every beat bad, in a row, among clean queries and beside a
       ``BUDGET`` 0 query
   * - ``test=responses``
     - SLVERR, DECERR and EXOKAY each alone; ``STATUS.READ_ERR`` still set
       after a clean packet, and cleared by a write of 1 during a search
       whose packet still carries the bit
   * - ``test=core_reset +seed=5``
     - core resets in a flagged packet after 0 to 7 beats and in a search
       after a bad beat, then a clean query that must carry 0
   * - ``test=cfg_reset +seed=6``
     - ``cfg_clk`` resets during a search with a bad beat and in stalled
       packets, flagged and clean
   * - ``test=stress +seed=7``, ``+seed=8``
     - three passes in shuffled order with query, AR and R gaps, latency 1
       to 48 and random sink stalls

``signoff run signoff/gumiho_ann_eco.toml --only lock,design,bench`` passes
at ab50343, 16 of 16 items. Before the patches, the locked bench on the
patched RTL failed only ``test=errors`` (query 0, beat 0: expected
``80000aeb...``, seen ``c0000aeb...``). Coverage is 99.9% of lines (922 of 923)
and 99.2% of branches (380 of 383). The default mutant draw catches 29 of 30
and 20 of 20 control mutants, with three proved equivalent. The survivor
is mutant 30 of release 1.2, the register bridge's ``access_valid`` reset
term. That draw holds no mutant in the new logic, so two more were drawn
for review (``--only mutants --seed 2`` and ``--seed 3``). Seed 2 passes
with three survivors. Seed 3 misses the bar at 22 of 30 with ten survivors,
none in the new logic, and release 1.2's configuration gives the same ten
at that seed; its one mutant of the new logic (``slot_error`` stuck at 1)
is caught. The seed-3 survivors are listed here and were not chased.

Each of these one-line faults in a copy of the patched RTL was caught: the
flag not cleared on the last beat (the main errors, stress and reset runs
and all eight extra runs fail), a bad slot let through during a stall (the
RTL assertion fires; without it the stall run reports TDATA changed while
the beat waited), bit 62 of the low entry stuck at 0, the flag without its
reset, and the flag set by every slot. A clear one cycle late is not
caught, because no slot reaches the list input within 15 cycles of a last
handshake (design review E8), so the ports cannot show it. Not covered by
a bench run: a query that meets only count-0 buckets (the model's
self-test has one), and bits 62 and 126 while TVALID is low, which the
interface leaves free. ``make ci-eco`` runs the bench and the coverage
check in CI, and the coverage check runs the extra benches and fails on a
run that does not pass, which the bench check alone leaves out.

Release 1.4
~~~~~~~~~~~

Release 1.4's copy (``make eco-index-tree``, ``build/eco_index/tree``) takes
release 1.3's patches and then ``eco/index.patch`` for the RTL,
``eco/index_model.patch``, ``eco/index_bench.patch`` and
``eco/index_cases.patch``, and ``signoff/gumiho_ann_index.toml`` judges it.
The model already forms ``DESC_BASE + 64k`` modulo 2^32 with the index
unmasked, so only ``make_cases.py`` changes. It writes
``descriptor_index.txt``, whose bursts and results come from the model, and
the bench patch points the copy's bench at the copy's cases.
``make eco-index-cases-patch`` writes the cases patch, and
``make eco-index-model`` fails when the cases differ from it.

Each query of the case scans one bucket that passes index 2^24.

.. list-table::
   :header-rows: 1

   * - ``DESC_BASE``
     - Bucket (first index, count), ``BUDGET``
     - Bursts (address, ARLEN)
   * - 0
     - 0xFFFFFF, 2; 2
     - ``3fffffc0 00``, ``40000000 00``
   * - 0x800
     - 0xFFFFF0, 40; 40
     - ``40000400 0f``, ``40000800 0f``, ``40000c00 07``
   * - 0xC0000000
     - 0xFFFFF0, 40; 40
     - ``fffffc00 0f``, ``00000000 0f``, ``00000400 07``
   * - 0xFFFFF000
     - 0xFFFFF0, 40; 40
     - ``3fffec00 0f``, ``3ffff000 0f``, ``3ffff400 07``

The main bench keeps its twelve runs, so the case runs as an extra bench of
the main bench's top (``test=walk +case=descriptor_index``). On release
1.3's RTL it fails at the second burst of the first query (``AR 00000000
ARLEN 0, case expects 40000000 ARLEN 0``), and each of the other three
queries alone fails at its second burst. With the mend every run passes.
``make ci-index`` runs the bench and the coverage check, which runs the
case, in CI. The coverage check was seen to fail on release 1.3's RTL with
that message.

Clock slew
----------

The flow SDC limits the slew on clock paths to 70 ps
(``set_max_transition -clock_path``). ``scripts/clock_slew.tcl`` measures
that limit on the final layout at every pin of both clock trees, and
``make clock_slew`` runs it at the slow, typical and fast corners in the
functional and the shift mode. Each of the six runs is a session of its
own with one thread, and ``make signoff`` runs them among the own checks.

A session reads the final database, the Liberty files of its corner, the
mode's SDC and the flow's extracted parasitics (``6_final.spef``, which the
final stage writes with OpenRCX and the platform's rules). The platform has
one set of extraction rules, so the same SPEF is read at every corner.
Signoff's own extraction, which also sets the via resistances, is not
read, because the own checks run before signoff. With ``SLEW_SPEF`` empty
the script estimates the parasitics from placement with the flow's layer R
and C instead, and the tree stage is judged that way.

The network is traced on the netlist from each clock port, through every
buffer, inverter and other combinational cell and through the clock input
of each clock gate. Every input and output pin of the cells passed is
measured, together with the pins where the trace stops: register and SRAM
clock pins and the tree builder's dummy loads. Each pin is read at the
worse of its rise and fall slew. The run fails on any pin over 70 ps, and
also when a register or SRAM clock pin that the timer clocks is not on the
trace, when a traced pin has no slew, or when a clock gate or one of the
13 SRAMs is on neither tree. Each session prints, for each clock, its pin
count, the worst pin and the number over the limit, lists every pin over
with its net and fanout, and ends with ``CLOCK SLEW PASS`` or ``CLOCK SLEW
FAIL``.

Run 13's final layout has 12,356 pins on ``core_clk`` and 120 on
``cfg_clk``. Those of ``core_clk`` are 11,020 register and 13 SRAM clock
pins, both pins of 455 clock gates, 380 buffer pins and the inputs of 33
inverters, which are all dummy loads of the tree builder. The layout fails
at every corner, with the same figures in both modes.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` worst
     - ``core_clk`` pins over
     - ``cfg_clk`` worst
     - ``cfg_clk`` pins over
   * - slow
     - 102.9 ps
     - 19
     - 98.1 ps
     - 1
   * - typical
     - 101.5 ps
     - 18
     - 64.6 ps
     - 0
   * - fast
     - 105.1 ps
     - 18
     - 48.1 ps
     - 0

Every pin over is an input of a tree buffer, and no register or SRAM clock
pin is over. On ``core_clk`` they are the inputs of the tree builder's
cluster buffers (``BUFx12f``) on three of the eight last nets of its
H-tree: ``clknet_3_0_0_core_clk_root`` (10 of its 12 loads, up to 102.9 ps,
174 um of wire, 108 um of it on M5), ``clknet_3_3_0_core_clk_root`` (4 of
11, 81.0 ps, 130 um mostly on M6 and M7) and ``clknet_3_7_0_core_clk_root``
(5 of 9, 80.4 ps, 121 um on M6 and M7). Each is driven by a ``BUFx24`` at
32 to 40 ps, so the slew is lost in the wire. The builder ends the H-tree
once a branch holds at most 15 clusters, which left 8 to 12 cluster buffers
on each last branch. On ``cfg_clk`` the pin's own net runs 79 um, mostly on
M6, from the port to the first tree buffer (98.1 ps at SS). The typical
and fast corners read nearly the same slews on ``core_clk`` because the
wire sets them. Signoff's clock check reads only the 11,106 register
clock pins, at the typical corner, and passed this layout (48.0 ps at most,
against 60 ps).

On run 13's tree database (``4_cts.odb``) with placement parasitics, the
script read 114 pins over at SS: 25 cluster buffer inputs on ``core_clk``
(up to 134.8 ps) and the ``cfg_clk`` pin net (125.5 ps), one clock gate
output and 87 register clock pins on three leaf buffers and that gate copy
(up to 86.8 ps). The global route hook and the ECO later resized or split
those leaves.

Run 17's final layout, with the tree built for the limit, has 12,441 pins
on ``core_clk`` and 132 on ``cfg_clk``, and passes at every corner with the
same figures in both modes.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` worst
     - ``cfg_clk`` worst
   * - slow
     - 65.4 ps, the clock pin of ``u_registers.read_high_q[0]``
     - 48.6 ps, ``clkbuf_4_7_0_cfg_clk_root``
   * - typical
     - 50.0 ps, a lane clock gate copy
     - 42.8 ps
   * - fast
     - 49.7 ps, the same gate copy
     - 41.4 ps

The fault ``weak_clock_buffer`` swaps the first ``cfg_clk`` tree buffer
that drives more than one load to ``HB1xp67``, the weakest buffer of the
kit, in a copy of the final database. The script is then run at the fast
corner on both clocks. On run 17's layout the fault put
``clkbuf_0_cfg_clk_root`` on ``HB1xp67``, and its 16 loads read 407.8 ps
(``CLOCK SLEW FAIL: fast corner, func mode``), while the same command on
the unchanged layout passes with 49.7 ps on ``core_clk`` and 41.4 ps on
``cfg_clk``. Until run 17 the fault ran on ``cfg_clk`` alone, because
``core_clk`` failed at every corner on run 13's layout.

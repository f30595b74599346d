Clock trunk layers at global route
==================================

What was run
------------
A trial of global route alone on the tree stage's database of the
development run of commit faea728 (the same placement and tree), twice, with
the flow's layer R and C and a layer adjustment of 0.25 on M2 to M7:

- the clock range of that commit, ``set_routing_layers -clock M3-M7``;
- ``set_routing_layers -clock M6-M7``.

Each was followed by ``estimate_parasitics -global_routing`` and the clock
tree check's own count (the arrival at every core_clk flop and SRAM clock
pin, from the pin's first load, late, at SS, with the flow's constraints).
The scratch script was a copy of scripts/clock_tree.tcl with the global
route added; it is not committed.

Results
-------
================================  ===============  ===============
at SS, global-route parasitics     -clock M3-M7     -clock M6-M7
================================  ===============  ===============
core_clk earliest                  282.6 ps         262.0 ps
core_clk latest                    365.9 ps         327.2 ps
core_clk median                    322.1 ps         292.8 ps
pins over 350 ps                   134              0
skew                               83.3 ps          65.2 ps
================================  ===============  ===============

The routed and extracted layout of that development run gave 286.6 to
369.9 ps and 83.3 ps, so the global-route figures of the M3 to M7 case stand
within 4 ps of extraction.

Guide lengths by layer, in um, for some of the H-tree's nets:

===========================  ==========================  ==========================
net                          -clock M3-M7                -clock M6-M7
===========================  ==========================  ==========================
core_clk_root (pin to root)  M3 91                       M7 88
clknet_0_core_clk_root       M3 12, M4 72                M6 77
clknet_3_3_0_core_clk_root   M3 113, M4 49               M6 68, M7 93
clknet_3_0_0_core_clk_root   M3 149, M4 81, M5 9         M6 106, M7 128
===========================  ==========================  ==========================

The last H-tree level (clknet_3_*) fans out to 8 to 13 cluster buffers over
up to 230 um of wire. On M3 and M4 the worst of them,
clknet_3_3_0_core_clk_root, had 50.9 ps of wire delay and a 154 ps slew at
the far cluster buffer in the routed layout of the development run, which
put the latest leaf 45 ps behind the earliest through that level alone.
cfg_clk's nets to its registers stayed on M1 to M3 in both cases: the range
applies to the nets that drive no register.

Decision
--------
flow/global_route.tcl sets the clock range to M6 and M7 from this commit on.
The tree stage still estimates clock wires with the fitted clock value of
28.8 ohm/um, so its own figures stay pessimistic for the trunk; changing
the estimate would change the flow's set-up and redo synthesis.

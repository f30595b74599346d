Clock tree and global route of the frozen RTL
==============================================

The release run of commit 5d5bf8c (RTL dcdb5a4) reached detailed
placement with the same figures as run 05 (WNS +6.4 ps, TNS 0, hold
-7.1 ps), since the flow repeats exactly at a fixed thread count. Its clock
tree and global route showed two causes of lost slack, which were then
measured on copies of its databases in scratch sessions at the slow corner,
one corner loaded, without repair. Those sessions were scripts of this
pass and were not kept; the figures are estimates.

The tree's latency
------------------

After the tree the flow's session gave a setup skew of 306 ps between a
late register and a lane clock gate's clock pin, and hold repair inserted
8,924 buffers. ``scripts/clock_tree.tcl`` on ``4_cts.odb`` (placement
parasitics, clock wires on M5, 5% derates) gave::

    clock_tree: core_clk earliest 361.9 ps at g_lane[0].u_lane.stage1_centroid[109]$_DFF_P_/CLK
    clock_tree: core_clk latest 440.8 ps at u_centroid_store.g_lane[3].g_bank[0].u_bank.u_macro/clk
    clock_tree: core_clk insertion 440.8 ps at most, 11046 pins over 350 ps
    clock_tree: core_clk skew 78.9 ps (limit 80 ps)

Every register is over the limit of 350 ps. The expanded clock path of the
latest register shows three delay buffers (about 100 ps) that the tree
builder put between the root buffer and the register tree::

     2   21.5   25.3   27.5   38.0 ^ core_clk_root_buffer/Y (BUFx16f_ASAP7_75t_L)
     1    6.5   14.6   43.8   81.8 ^ delaybuf_12_core_clk/Y (BUFx24_ASAP7_75t_L)
     1    6.5   13.7   30.1  112.0 ^ delaybuf_13_core_clk/Y (BUFx24_ASAP7_75t_L)
     1    6.5   13.6   29.9  141.9 ^ delaybuf_14_core_clk/Y (BUFx24_ASAP7_75t_L)
     1    3.2   11.7   29.0  170.9 ^ clkbuf_regs_0_core_clk/Y (BUFx24_ASAP7_75t_L)

They balance the ungated registers against the 13 clock gates, each of which
drives 512 to 1,418 flops through a subtree of its own that starts at the
gate, at 210 to 318 ps. The gate is therefore copied by location before the
tree is built (``flow/clock_gate_split.tcl``), and each copy drives about
``GATE_GROUP_SIZE`` flops. From the same placed database:

.. list-table:: core_clk register clock arrivals, slow corner (ps, from the clock port)
   :header-rows: 1

   * - gates
     - copies
     - earliest
     - median
     - 95%
     - latest
   * - as synthesized
     - 0
     - 379.8
     - 416.9
     - 436.4
     - 447.4
   * - one for 160 flops
     - 55
     - 329.3
     - 359.8
     - 378.2
     - 418.1
   * - one for 80 flops
     - 111
     - 358.3
     - 391.4
     - 418.9
     - 441.2
   * - one for 40 flops
     - 227
     - 333.3
     - 371.7
     - 382.4
     - 417.7

The builder's response is not monotonic in the group size, so the cause is
not settled. A group of 160 gave the lowest median and was taken into the
flow. No setting of the builder itself (cluster size and diameter, buffer
list, levels) was tried.

The clock's routing layers
--------------------------

The flow held the clock nets to M5 to M7 at global route. Global routes of
the release's ``4_cts.odb`` with its clock layers and with M2 to M7 (func
constraints, global-route parasitics, no repair) gave:

.. list-table::
   :header-rows: 1

   * - clock layers
     - WNS (ps)
     - TNS (ns)
     - wire (um)
     - overflow
   * - M5 to M7
     - -266.3
     - -19.06
     - 870,006
     - 0
   * - M2 to M7
     - -161.7
     - -5.97
     - 862,504
     - 0

The same database under placement parasitics gave -21.1 ps and -0.08 ns
with the platform's clock wire values. On the first pass a trunk net of
70 um between three buffers had 52 fF of wire after global routing against
12 fF from placement, a detour of about four times. Clock nets now take
M2 to M7 at global route, and the trunks keep their spacing rule.

Not checked
-----------

The group size of 160 and the M2 to M7 clock layers were tried only on
the release's databases. Run 07 is the first flow run with both.

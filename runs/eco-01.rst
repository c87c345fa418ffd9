=====================================================================================
eco-01: the timing ECO on route L, the routed SPEF's net names, and a leaf balance
=====================================================================================

The ECO stage was run on a copy of route L's flow directory (route-07), with the stage's command lines
outside make on six threads, since the stage's content stamps follow the scripts of the flow's
earlier stages. Timing is at ss_100C_1v60 unless a corner is named.

Nets named after their driver
-----------------------------

The route's timing report and the ECO read the routed SPEF, in which 2,273 nets (the clock tree,
delay and fanout tree nets) have the name of the cell that drives them. The SPEF reader takes such a
net's inner node for a pin of that cell and drops it::

  [WARNING STA-1652] build/flow/reports/route_ss_100C_1v60.spef line 302310, pin clock_tree_0_0_1_0_1_1_1_0:483 not found.

Those nets were read with no wire (clock_tree_0_0_1_0_1_1_1_0: pin capacitance 0.132 pF, wire 0),
and clk_core's registers arrived between 2.271 and 4.260 ns instead of 5.233 and 5.905 ns. The final
stage already renamed these nets for Verilog, so the clock report on the final database was right.
Every routed extraction now renames them first (``rename_nets_apart`` in flow/common.tcl). Route L's
reports, read again:

================  ===================  ===================
L, routed         names as routed      names apart
================  ===================  ===================
clk_core setup    -0.930 (TNS -56.24)  -1.005 (TNS -83.98)
clk_core hold     -0.368 (143 failing) +0.216
clk_fab hold      -0.138               +0.184
clk_mem setup     -1.813               -0.922
clk_core hold ff  -0.235 (518 failing) -0.028 (10 failing)
================  ===================  ===================

The figures with the names apart equal sign-off's in signoff-04 (setup -1.005 ns, hold at ff
-0.028 ns).

The ECO as it stood
-------------------

On the names as routed, the ECO repaired 225 hold endpoints at ss that were not there (77 buffers),
resized 1,544 cells for setup, and gave 2,024 nets to the router. The router stopped twice on
RESET_B pins (u_read_buffer.g_client[1].lap[20]_reg, then u_port2.write_head[3]_reg, 35 and 36
nets freed), and its third attempt went from 27,323 markers after its first iteration to 14,891
after its second; it was stopped there after 25 minutes.

Leaf balance on the routed parasitics
-------------------------------------

The ECO now balances the clock leaves before its repairs, in a session of its own. Each delay cell
goes in at its leaf driver's input; the net that fed the leaf driver keeps its routed section of the
SPEF with the pin handed to the new cell, and only the short net from the cell to the leaf driver is
estimated. A cell that takes its leaf past the latest one is taken out again.

==========================  ======  ========
L at ss                     routed  balanced
==========================  ======  ========
leaves' latest, spread      0.556   0.236
latest leaf                 5.905   5.905
clk_core skew               0.672   0.484
clk_fab skew                0.604   0.382
clk_core mean arrival       5.515   5.733
==========================  ======  ========

196 delay cells stayed in (19 were taken out again), and 307 nets lost their wires. The step took
119 s.

Repair and reroute
------------------

In one session the ECO stopped after the repair's legalization on a corrupted script word::

  Error: eco.tcl, 221 invalid command name "continme]"

so the repair runs in a second session on the balanced database. It started from the balance's end
(setup -1.093 ns, hold +0.217 ns), repaired setup to -1.078 ns (TNS -929 to -530, 1,561 endpoints,
the worst at u_port2.cg_core_write_c16's enable), found no hold miss, and gave 2,345 nets to the
router. The same two RESET_B pins stopped it, and its markers went 30,238, 16,224, 15,136, 11,814,
10,457, 10,329 and 10,286 over the first seven iterations, nine in ten of them shorts on met1 to met3.
It was stopped there.

The balance alone, routed
-------------------------

The balanced database was routed in a session of its own with the ECO's reroute and without the
repair: 307 nets, then 35 and 36 more when the same two RESET_B pins stopped the router. Its markers
went 2,995, 1,657, 1,593, 1,124 and 1,008, and stood at 858 from the fourteenth iteration to the
64th (775 shorts, 82 spacing, 1 cut short; 154 of them against a delay cell's net, the rest between
nets that the reroute did not change). It took 1,486 s, and 20 nets break the antenna rules (17 on
the route). The clock report and the timing report were then run on it with a fresh extraction:

============================  ===============  ===============
L                             routed           balance, routed
============================  ===============  ===============
clk_core skew, ss             0.672            0.604
clk_fab skew, ss              0.604            0.409
clk_mem skew, ss              0.310            0.280
worst crossing, ss            0.531            0.372
latest register, ss           5.905            6.053
clk_core skew, ff             0.269            0.269
clk_fab skew, ff              0.222            0.170
scan_clk skew, shift, ss      0.672            0.604
clk_core setup, ss            -1.005 (216)     -1.029 (239)
clk_mem setup, ss             -0.922 (1,930)   -1.120 (2,049)
clk_fab setup, ss             -0.009 (1)       -0.040 (1)
clk_core hold, ff             -0.028 (10)      -0.031 (8)
clk_fab hold, ff              -0.001 (1)       +0.019
slew over the limit, ss / ff  223 / 1          223 / 1
============================  ===============  ===============

Every crossing now passes at ss, and clk_fab's skew with it; clk_core misses the 0.6 ns by 4 ps. The
routed wires of the handed nets and the new short nets put the latest register 0.148 ns later than
the balance's estimate, which held it at 5.905 ns. clk_mem's setup lost 0.2 ns: the balance delayed
core_phase_reg's clock from 5.34 to 5.65 ns, and its enables reach most of the clock gates (worst
-1.12 ns at u_port2.cg_core_write_c16). In the shift mode the clk_mem tree's mean arrival rose from
7.598 to 7.842 ns while the pclk tree's stayed at 4.851 ns.

The 485 nets named in those markers then lost their wires and were routed again from that database
in a session of its own: 6,612 markers after the first iteration, 1,854, 1,438, 676, 346, 237, 214,
176, 159, 61, 40, 27, 26, 26, 1, 1 and none after the 17th (1,119 s, no DRT-1231 stop, 22 nets
breaking the antenna rules, no antenna round). flow/reroute.tcl now follows a route that ends with
markers with up to two such rounds in its own session; that form has not been run end to end. The
clean database, extracted afresh:

============================  ===============  ===============
L                             routed           balance, clean
============================  ===============  ===============
clk_core skew, ss / ff        0.672 / 0.269    0.612 / 0.266
clk_fab skew, ss / ff         0.604 / 0.222    0.409 / 0.170
clk_mem skew, ss / ff         0.310 / 0.116    0.281 / 0.108
worst crossing, ss / ff       0.531 / 0.209    0.369 / 0.158
latest register, ss           5.905            6.060
clk_fab_out, ss               5.541            5.850
clk_core setup, ss            -1.005 (216)     -1.023 (236)
clk_mem setup, ss             -0.922 (1,930)   -1.121 (2,055)
clk_core hold, ss / ff        +0.216 / -0.028  +0.174 / -0.038
slew over the limit, ss / ff  223 / 1          223 / 1
============================  ===============  ===============

What is open
------------

- The reroute of a routed database in a session of its own stalls: 858 markers with the balance
  alone, over 10,000 with the repair. Both stop first on the same two RESET_B pins, which no change
  touched. Routing the nets named in the markers again cleared the balance's; the repair's reroute
  has not been run with that round.
- clk_core's skew at ss misses 0.6 ns by 12 ps on the clean database.
- The balance's estimate of the handed nets and the short nets lets the latest register rise after
  routing (0.148 ns), and it does not weigh the leaves that launch critical paths.
- The repair runs at ss only; hold at ff (-0.031 ns) is not repaired by the ECO.
- The pclk balance of the global route stage was not run again after the leaf balance, so the
  shift mode's offset between the two trees grew by 0.244 ns.

==========================================================
route-02: the first pass to GDS on the final RTL
==========================================================

The RTL of 45f635f (LOOKAHEAD_DEPTH 7) was placed again with the new floorplan, stitched, given the
placed clock tree and routed. Two routes were run from the same placement. Route A had the stock
tree of route-01; it was used to find the routing problems and its database was not kept. Route B
has the placed tree and is the database that sign-off judged.

Floorplan
---------

route-01 overflowed at the top edge of RB1, where buffers of the RB2 and RB3 port-1 data were
legalised into the pin row beside the macro (``wire14458`` at y = 1,729 um, 3 um above the
edge). The read-buffer column now spreads down to the south band with channels of 114.8 um, and
rows are cut 12 um around every macro. Global route then ends with no overflow:

=========  ==========  ==========  ========  ========
Layer      Resource    Demand      Usage     Overflow
=========  ==========  ==========  ========  ========
met1          969,328     285,430    29.45%         0
met2        1,134,745     333,785    29.41%         0
met3          853,509     197,277    23.11%         0
met4          566,873      78,849    13.91%         0
=========  ==========  ==========  ========  ========

The congestion map (grt_congestion.png) is hottest in the middle, where the window and arbiter
sit, and along the north band. Placement gave 71,831 cells (46.5% utilization with taps and
macros) and met timing at ss with ideal clocks (clk_core +0.030 ns, clk_mem +0.506 ns).

Clock tree
----------

The stock builder had moved the root mux from beside the clk_mem pin to the centre of its sinks
(0.11 pF on the port net, 0.91 ns for port and mux) and added seven clkbuf_16 levels at about
0.3 ns each. The stage now places the tree: a clkbuf_16 beside the mux drives the trunk to the
centre of the 4,034 clock gates, and eight clkinv_16 levels, each halving the gates across the
longer side of their box, end at 128 leaves. make clock-report on route B's global-route database:

==============================  ==========  ==========  ==========
Item                            ss          ff          Limit
==============================  ==========  ==========  ==========
insertion, registers            3.115 ns    1.273 ns    3.5 ns
insertion, clk_fab_out          3.031 ns    1.223 ns    3.5 ns
skew clk_core                   0.446 ns    0.192 ns    0.6 ns
skew clk_mem                    0.328 ns    0.140 ns    0.6 ns
skew scan_clk (shift)           0.467 ns    0.199 ns    0.6 ns
clk_mem to clk_core crossing    0.221 ns    0.095 ns    0.4 ns
clk_core to clk_fab crossing    0.218 ns    0.095 ns    0.4 ns
==============================  ==========  ==========  ==========

Route A's stock tree gave 4.085 ns of insertion on the same placement. Hold repair at ff after the
tree inserted 667 buffers in route B.

Timing through global route
---------------------------

Route B at ss (hold at ff after the tree), in ns:

==========  ==================  ====================  ==================
Clock       after the tree      global route          hold, after tree
==========  ==================  ====================  ==================
clk_core    +0.038              -0.994 (111)          +0.062 at ff
clk_mem     +0.003              -0.021 (9)            +0.071 at ff
clk_fab     +0.883              -0.133 (1)            +0.044 at ff
pclk        +14.890             +14.701               +0.058 at ff
==========  ==================  ====================  ==================

Without repair at global route, route A read -2.132 ns on clk_core. The detours around the macros
load weak drivers (``place11251``, a buf_1, drove 92 fF at 1.69 ns of slew). The stage now repairs
twice on the routed parasitics, but each repair's own view ends near -0.13 ns, and most of the miss
comes back when the changed nets are rerouted. The worst path runs from ``u_arbiter.block_write_reg``
through about 25 cells to ``issue_entry[47]_reg``, with two nets above 0.1 pF on buf_1 and sdfrbp_1
drivers. The same report lists slew of up to 2.54 ns at the Q1 and Q0 ``din0`` pins against 1.5 ns.

Detailed route
--------------

Route A reached no router marker after the first detailed route (about 70 minutes on 8 threads),
but 273 nets broke the antenna rules. Diodes and a second route, of about 45 minutes, left 53, and
the stage then stopped with an error and kept no database. The stage now repairs antennas once,
writes the database and reports what is left; route B was restarted with it.

Route B's first detailed route ended with no marker after 17 iterations (about 65 minutes on 8
threads), with 263 nets breaking the antenna rules. After diodes the second route also ended with no
marker, after 79 minutes, and 54 nets still broke the rules. The stage then stopped on its own
summary, where an odb wire length came back as a pointer rather than a number (``expected integer
but got "_..._p_uint64_t"``), before the database was written. No routed database, GDS or whole
sign-off run of this placement exists. The stage now writes the database ahead of the summary,
which no longer sums wire length, and keeps a copy of the first route as 9_route_first.odb.

The second route takes longer than the first. Each antenna round costs a complete detailed route
here, so the next pass should cut the antenna breaks at global route (a larger ratio margin there)
rather than after the detailed route.

Not run on this placement: the detailed-route timing reports, fill and GDS, make views, scan-sim on
a final netlist, and ``make signoff``.

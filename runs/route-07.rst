==========================================================================================
route-07: the tree split at the macro wall, a scan clock trunk, and a balance on the route
==========================================================================================

Routes K and L start from route-06 J's scan database (J's placement, equal to G's). K changes the
clock tree stage and the global route, L the global route only. Both were built by ``make`` on four
threads (fourteen for the detailed route), each in a worktree of its own with J's earlier stages
copied in with their content stamps; the trials below ran on J's databases, each in a session of its
own.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - Source
     - Stages
   * - K
     - J's synthesis, floorplan, placement and scan databases (route-06), copied with their stamps
     - tree and global route by ``make`` with the scripts of b3b2043; stopped at global route
   * - L
     - the same, and J's tree database (``make`` rebuilt it from the script of 736e0e6 to the same
       bytes)
     - global route by ``make`` with the scripts of b3b2043, equal to those of 736e0e6; the tree's
       content stamp was refreshed by hand for 736e0e6's script before the detailed route and final
       stage by ``make`` at 736e0e6

What set J's routed skew
------------------------

The clock arrivals of every tree cell and register of J were read at ss in three states: the tree
stage's placement estimate, a fresh global route of J's global-route database, and sign-off's
extraction of the final layout. The registers spread over 0.501 ns at the tree stage and 1.484 ns on
the routed layout (4.041 to 5.525 ns). The upper levels were faster on the routed wires than
estimated (about 0.28 ns at the fifth level); the spread came from a few branches whose nets ran far
longer than their pin boxes:

===================================  ===========  =============  ===============================
Net of J's tree                      Pin box, um  Routed, um     Where
===================================  ===========  =============  ===============================
clock_tree_0_0_1_1_1_0_1             520          1,692          y 1,760 to 2,260, across the wall
clock_tree_0_0_1_1_1                 550          1,411          y 1,814 to 2,342, across the wall
===================================  ===========  =============  ===============================

The top row of macros (both queues between the top write and read buffers, y 1,812.96 to 2,229.50 um)
stands across the core below the north band, open only at three gaps (x 753 to 1,003, 1,483 to 1,563
and 2,042 to 2,293 um). The tree split its gates along the longer side of their box, so branches held
gates on both sides of that wall; the estimate took each such net straight across it, while the router,
with the macros' layers and pins in the way, went round through a gap. The latest register's branch
crossed twice and came 0.62 ns later on the routed wires than at the tree stage, and the worst setup
path of signoff-03 (``u_port0.column_read_pointer_reg`` to ``axi0_rdata[59]_reg``, -0.833 ns)
launched on that branch at 5.26 ns and captured at 4.01 ns.

A fresh global route of J's database did not predict the routed arrivals any better than the tree
stage (residual standard deviation 0.234 ns against 0.197 ns): a full route is not the route that the
detailed router follows. Only the route whose guides are kept can be balanced on.

Tree trials
-----------

Each trial ran the tree stage on J's scan database and was judged first on a fresh global route of the
tree database, then by the tree stage's repair as ``make`` runs it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Trial
     - Tree stage, ss
     - Result
   * - split at the macro wall (trial R)
     - root's 4,490 gates split 3,303 south and 1,187 north; balance 358 cells, leaves' spread 0.338 ns,
       latest 5.057 ns (J: 262 cells, 0.320, 4.948)
     - kept; on K's first route the leaves spread 0.729 ns against 1.535 ns with J's tree
   * - enable trees: each net that reaches 96 or more clock-gate enables through its buffers rebuilt as
       a balanced buffer tree (``core_phase``: 1,006 enables, 29 buffers replaced by 63)
     - first form, every load behind the tree: ``clk_mem`` -2.641 ns (2,994 endpoints) with the
       wall split and -2.495 ns without, after the tree stage's repair; second form, enables only: before repair 1,622 failing paths through
       ``core_phase_reg`` (J 1,312), worst -3.262 ns (J -3.295)
     - dropped: the gates' other enables, made by logic from the phase, stay on long repair chains
   * - scan clock trunk and shift pclk balance (trial T)
     - one clkbuf_16 over 1,926 um to the root mux; five clkbuf_4 on the pclk mux's scan input,
       0.076 ns left
     - kept; the shift mode's trees at the tree stage: pclk registers 6.291 ns, the others 6.932 ns
       (J: 4.911 and 7.121 ns)

Every tree stage run as ``make`` runs it ended worse than J's after its repair: -2.641 ns on
``clk_mem`` (wall split and the first enable trees), -2.495 ns (the first enable trees alone), -2.350
ns (wall split, scan trunk and the second enable trees) and -2.153 ns over 674 endpoints (wall split
and scan trunk, which is K), against J's -0.336 ns over 305, with the gearbox's ``cg_core_late_low``
clones worst. The setup repair
stopped at its 1,600th move at -1.676 ns (J: 3,502 moves, -0.341 ns) after building a chain of 26
buf_1 on the enable net of those gates. K's tree database is the trial without enable trees; ``make``
rebuilt it from the committed script to the same bytes (``7_cts.odb`` and ``7_cts_tree.odb`` md5
equal).

Global route
------------

Both trees went through the new global route, each on four threads in a worktree of its own: K on
its own tree database, and L on J's (``make`` rebuilt J's tree from the script of 736e0e6 to the
same bytes). For their first 35 minutes two test sessions, left running by mistake, shared their four
cores each, which lengthened both route steps. The route step's first form stopped at the first design repair after the balance::

  [ERROR EST-0104] inconsistent parasitics state

The balance makes its delay cells in the database directly; a test on a tree database reproduced the
stop with two balance rounds, and passed when the parasitics were estimated once from the placement
before the repair rounds' own global-route estimate, which the stage now does.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Step, ss
     - K (split tree)
     - L (J's tree)
     - J (route-06)
   * - first route, setup
     - -3.105 ns, TNS -1,089.5 ns
     - -1.910 ns, TNS -785.8 ns
     - -1.910 ns, TNS -785.8 ns
   * - leaves' spread on the first route, before and after the balance
     - 0.729 to 0.372 ns (260 cells), latest 5.266 to 5.472 ns
     - 1.535 to 0.441 ns (675 cells), latest 5.948 to 6.130 ns
     - no balance
   * - round 1 design repair (20% margins, wires over 1 mm)
     - 17,051 slew misses found, 4,243 buffers, 15,507 cells resized, +3.4% area
     - 17,051 found, 4,195 buffers, 15,519 resized, +3.4% area
     - 5,424 found, 1,536 buffers
   * - round 1 setup repair, end
     - -3.428 ns, 3,392 endpoints (gearbox gate enables)
     - -0.994 ns, 2,265 endpoints
     - -0.862 ns, 1,385 endpoints
   * - round 2 setup repair, end
     - -3.298 ns, 3,569 endpoints
     - -1.146 ns, 2,723 endpoints
     - not read
   * - antenna repair on the guides
     - 2,882 + 71 diodes
     - 2,847 + 62 diodes
     - 3,356 diodes
   * - route step, time
     - 4,695 s
     - 4,610 s
     - 2,133 s

The design repair's margins found three times J's slew misses and took the route step to twice J's
time, and setup after its rounds ended about 0.3 ns worse than J's. K's tree database carried the
tree stage's buf_1 chain into the global route, which the setup repair, run without buffer removal,
could not undo; L went on to the detailed route.

The stage report after the final step routes every net afresh, and so does not see the balanced clock
routes: on L it read clk_core -1.277 ns (549 endpoints) with hold -0.616 ns, clk_fab -0.910 ns and
clk_mem -1.431 ns (2,211). The detailed route follows the saved guides, on which the balance was made.

Where J's slew misses came from
-------------------------------

Sign-off's slews on J (signoff-03) were reproduced within 1.1 ps by reading its ss extraction into a
flow session, and each of the 2,061 pins over 0.5 ns was traced back to the first state in which it
was over, using a fresh global route of each database:

====================================================  =====
First over                                            Pins
====================================================  =====
end of the route step (8_grt_route.odb)               471
after the antenna repair, cell pins                   135
after the antenna repair, diode pins                  200
only on the detailed route                            1,255
====================================================  =====

The route step's last design repair had left no miss, but the setup repair after it resized 858 cells
and added 288 buffers, and hold, placement and the reroute followed with no slew check. Per pin the
routed slew was 1.07 times the global route's estimate at the median and 1.21 times at the 95th
percentile. By cause, 899 pins sat on 250 short nets behind drivers of size 2 or less, estimated just
under the limit (median 0.48 ns); 242 were on nine clock nets (seven leaf inverters driving 35 or 36
gates over 1.4 to 2.1 mm, four of them across the macro wall), which the repair does not touch; 144
on 1.0 to 1.3 mm repeater nets, eleven of them across the wall; 19 on output ports about 1 mm from
their buffers. Of all nets, 2% of those of 400 to 1,000 um failed, 17.6% of those of 1.0 to 1.2 mm
and 65% of the longer ones. Each diode on a failing net counts as a failing pin, although the diodes
add only about 5% of a net's load. Hence the margins, the wire length limit and the repair after the
timing repair (flow/global_route.tcl). Not checked: the tt corner, the shift mode, and three gearbox
registers left at 0.67 to 0.76 ns.

Detailed route of L
-------------------

The detailed route (14 threads, 3,319 s for the stage) began with 104,783 violations (J 107,601) and
ended its first route with no router marker. The antenna round found 277 nets over a ratio (J 308),
added 741 diodes and routed again, again with no marker, and left 17 nets: the round that J's route
stage could not finish (route-06) ran through here. The final stage wrote fill and GDS.

The routed clock, from the project's clock report on L's final database with the extraction read in,
against J's (signoff-03):

==========================================  ==========  ==============  ==============
Item                                        Limit       L, ss           J, ss
==========================================  ==========  ==============  ==============
insertion to registers                      3.5 ns      5.905           5.525
insertion to clk_fab_out                    3.5 ns      5.541           4.878
skew clk_core (min / mean / max)            0.6 ns      0.672 (5.233 /  1.488 (4.037 /
                                                        5.515 / 5.905)  4.425 / 5.525)
skew clk_fab                                0.6 ns      0.604           0.710
skew clk_mem                                0.6 ns      0.310           0.346
skew pclk                                   0.6 ns      0.168           0.158
crossing clk_mem to clk_core                0.4 ns      0.450           0.702
crossing clk_mem to clk_fab                 0.4 ns      0.432           0.756
crossing clk_core to clk_mem                0.4 ns      0.347           0.318
crossing clk_core to clk_fab                0.4 ns      0.503           0.964
crossing clk_fab to clk_core                0.4 ns      0.531           0.963
skew scan_clk (shift mode)                  1.2 ns      0.672           1.488
==========================================  ==========  ==============  ==============

At ff every item passes (clk_core skew 0.269 ns, insertion 2.227 ns). The balance on the first
route's wires held through the detailed route: ``clk_core`` skew went from 1.488 to 0.672 ns and the
worst crossing from 0.964 to 0.531 ns. It raised every leaf toward a target that the global route's
estimate put too late (6.130 ns there, 5.905 ns routed), so the insertion grew by 0.38 ns. The flow's
own routed report at ss found ``clk_core`` hold misses (-0.368 ns over 143 endpoints), the worst
capturing behind ten delay cells on a leaf that the global route's estimate had put about 1 ns early (six of its cells came from the global route). That report read the clock tree's nets without their wires; read again with the nets' names apart from their cells, it gives hold +0.216 ns at ss (runs/eco-01.rst). In the shift mode the ``pclk`` tree arrived at 4.851 ns and
the others at 7.598 ns, since L has J's tree and no scan clock trunk.

What follows
------------

- The balance on the first route works, but its target is the global route's estimate of the latest
  leaf, which runs about 0.2 ns late against the routed wires on detoured branches; a target
  corrected by that ratio, or a balance that never raises the latest leaf beyond the tree stage's,
  would keep the insertion. The pclk balance must follow the global route's balance, which raised
  the mean clk_core arrival by 1.09 ns and left the pclk registers behind in the shift mode.
- The tree split at the macro wall and the scan clock trunk (trial K) answer the largest detours and
  the scan port skew, but need a tree stage whose setup repair does not build buffer chains on the
  gate enables: the gate enables (1,768 of signoff-04's 2,180 setup misses) want their own buffer
  trees, including the enables made by logic from the phases.
- The design repair margins cost setup and time; a lower margin on short nets of small drivers,
  where most of J's misses were, may do as well.

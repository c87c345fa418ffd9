=====================================================================================
route-06: a balanced clock tree, global route in steps, and diodes at failing gates
=====================================================================================

Route J is the first route built by ``make`` alone from synthesis to the GDS, at the makefile's
eight threads (fourteen for the detailed route), on the RTL of 2e1d1d6 (65,804 synthesized cells).
Its placement and scan database are byte for byte those of route-05 G, which had been placed by
hand on four threads: the placement does not depend on the thread count. The trials below ran on G's
databases, each in a session of its own on four threads.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - Source
     - Stages
   * - J
     - synthesis to placement of e3b1361 (8 threads, 2,492 s for placement); tree of 582c111; global
       route of 19464de; detailed route and final of 8225a1f
     - every stage by ``make`` in the checkout of its commit (see the note on stamps below)

Clock tree: what set the skew
-----------------------------

In signoff-02 the worst setup path (-0.818 ns, ``u_cmd_queue.stage_entry[42]_reg`` to
``u_window.wait_count[23]_reg``) launched at 4.787 ns and captured at 3.501 ns: 1.286 ns of the
1.365 ns ``clk_core`` skew. The same skew set the shift mode's input hold misses, since the tester's
inputs are timed from the mean arrival, and the scan_clk port skew. On G's tree database at ss, with
the placement estimate, the 128 leaf inverters' outputs spread from 3.469 to 4.228 ns, each gate
added 0.34 to 0.63 ns, and within one leaf the gates' outputs spread by 0.136 ns at the median and
0.218 ns at most. The spread comes from the tree's levels, whose drivers sit at their sinks'
centroids with branch wires of unequal length, more than from the leaves.

Tree trials
-----------

Each trial rebuilt the tree stage (``flow/cts.tcl``, before hold and setup repair) on G's scan
database, and was judged by the clock report on that tree database.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 12 18

   * - Trial
     - Delay cells
     - ss skew clk_core
     - ss insertion
     - ff skew clk_core
     - crossings at ss
   * - G's tree (route-05)
     - 0
     - 1.031
     - 4.838
     - 0.460
     - 0.256 to 0.449, four over 0.4
   * - top-down, every level, fixed step (0.513 ns measured)
     - 21
     - leaves' latest spread 0.966 to 0.910
     - n/a
     - n/a
     - not run
   * - top-down, one cell at a time per child
     - 56
     - leaves' latest spread 0.848 to 1.509
     - n/a
     - n/a
     - not run
   * - leaves only, target the latest leaf of each round
     - 1,024
     - 0.707
     - 6.486
     - 0.192
     - all pass
   * - leaves only, target the latest leaf before any cell (adopted)
     - 262
     - 0.516
     - 4.995
     - 0.202
     - all pass, 0.388 at most

The top-down forms failed because a lower level's cells moved its branch's latest register after the
level above had been matched to it, and because the first cell of a branch, behind a long branch
wire, moved it by about 0.5 ns where 0.3 ns was assumed. Chasing the latest leaf of each round
let every overshoot become the next target. The adopted form keeps the target fixed, puts a clkbuf_2
in only where its measured (or assumed 0.6 ns) effect stays within 1.25 times the gap, and a
clkbuf_16 (about 0.15 ns) for the rest.

A gate-sizing trial, giving gates of four registers or fewer that were early in their leaf the next
smaller sdlclkp, made 972 changes and moved those gates earlier, not later (median -0.016 ns for
sdlclkp_4 to _2 and -0.038 ns for _2 to _1, the smaller input load speeding the leaf), and was
dropped.

The clock-pin slew misses of signoff-02 (643 pins over 150 ps at tt) were all behind 56 sdlclkp_4
clones driving nine to twelve registers and two pclk leaf buffers; no clone of eight or fewer was
over. Clones now drive at most eight (4,470 gates on G's placement against 4,254), and the pclk tree
clusters its sinks within 60 um.

Global route in steps
---------------------

Two findings on G's databases decided the global route's new form:

- A full route writes its congestion report even when its extra passes end with no overflow. The
  form of route-05 that repaired after every full route read that report as an overflow: its full
  route after round two had ended with a total overflow of 0 (``GRT-0096``), 2 min 57 s, and was
  followed by another, and so on. With a trial hold step, a full route that ended with no overflow
  left a report of two congested cells. The overflow of a full route is now its own error, and the
  report is cleared before every reroute whose report is read.
- Hold at tt in a session of its own on G's global-route database: from the guides read back with
  the database, -0.536 ns over 542 endpoints, and the hold repair stopped in the router
  (``[ERROR GRT-0183] Net net421: heap underflow during 3D maze routing.``); with the placement
  estimate +0.104 ns with no miss; after routing every net again in the session (3 min 28 s),
  -0.167 ns over 58 endpoints, against -0.136 ns over 26 at sign-off (signoff-02). 86 hold buffers
  took it to +0.050 ns, and their reroute took 5 s. In the shift mode at ff the same step found
  -0.320 ns over 488 endpoints and ended at -0.127 ns with 50 buffers (``RSZ-0064``, scan data
  pins of port 1).

The first form of J's global route therefore ran a route step (the first route and two repair rounds
at ss), then a hold step for each of the tree stage's five hold rounds, each routing every net again,
and a final step that routed again and repaired at ss once more. J's route step ended with no
overflow after its second round (2,133 s); its setup repair ended its rounds at -0.862 and -1.125 ns
(1,385 and 1,721 endpoints). The hold steps then found, after their own full routes:

=============================  ==========================  =================================  ========
Step                           before                      after                              cells
=============================  ==========================  =================================  ========
func, ff                       -0.400 ns, 280 endpoints    -0.145 ns (``RSZ-0064``)           49
func, tt                       -1.150 ns, 1,340            -0.414 ns (``RSZ-0064``)           9, 98 resized
shift, ff                      -0.462 ns                   +0.031 ns; -0.351 after a full     42
                                                           route for an overflowed reroute
shift, tt                      -0.096 ns                   +0.056 ns                          11
shift, ss                      +0.237 ns                   no repair                          0
=============================  ==========================  =================================  ========

The func tt step's worst path was ``u_cmd_queue.stage_entry[13]_reg`` into the Q0 SRAM's din0[13]:
launched at 2.372 ns and captured at 3.842 ns at tt, behind a leaf whose branch wire of about 450 um
the global route had loaded with 0.47 pF. Each full route moves the clock wires as well (the shift ff
step lost 0.38 ns of hold to its second full route), so hold repaired in one session does not hold in
the next. The final step then started from setup at -3.483 ns at ss (TNS -2,724.1, 3,923 endpoints,
``u_port1.write_burst_end_valid[0]_reg``), its reroutes overflowed twice, and its second round's
setup repair went from -1.815 to -3.920 ns (``u_port1.read_active_reg``). That form was stopped there
(commit 613e13e): the stage is now the route step and a final step that repairs the antennas on the
route step's saved guides in a session of its own, writes the database, and only then routes every
net again for its report. Hold at tt and ff and in the shift mode is repaired at the tree stage only,
as in route-05.

Antennas
--------

The 24 nets that route-05 G left breaking the antenna rules include ``net24228`` (ratio 631.24 on
met3 at ``_056382_/A2``), which carries no diode. A trial on G's routed database, in a session of its
own, put a diode beside each of the 32 failing gate pins and routed again: the count stayed at 24,
and the check did not list the new diodes on their nets, whose wires the router had kept. With the
nets' wires taken off as well, so that each is routed again whole, the same trial ended with 2 nets
(``net1335``, the enable of the ``u_gearbox.cg_mem_read`` clones, ratio 473.89 on met1, and a net at
1,816.70 on met3). That trial's reroute, in a session of its own, stopped once on pins without access
(``DRT-1231``, 38 nets routed again) and ended with 267 router markers; the stage itself routes in
the session of its first route, as the antenna round does. The stage now runs the diode round up to
twice.

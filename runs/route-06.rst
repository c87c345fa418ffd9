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
     - synthesis to placement by ``make`` at e3b1361 (8 threads, 2,492 s for placement); tree by
       ``make`` at 582c111; global route step by ``make`` with the script of 19464de, whose route
       step is that of 613e13e
     - global route's final step of 613e13e, its recipe's command run by hand; detailed route by
       ``make`` at 613e13e (14 threads), which stopped in its diode round; the first route's
       database taken on by hand to the final stage (see below)

The checkouts changed under the running make (582c111 to 19464de during the tree stage, 613e13e
before the final global-route step), so the content stamps of the stages were refreshed by hand
before each later make; every stage output was made by scripts whose content equals that of the
commit named for it. Later commits change the global route and the route stage (commit ce8360c).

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

Route J
-------

Tree stage, at ss with the placement estimate (``make``'s own report, after hold and setup repair),
against G:

=========  =====================  ====================
Clock      J setup WNS / TNS      G setup WNS / TNS
=========  =====================  ====================
clk_core   -0.005 / -0.01         -0.307
clk_fab    +0.006                 -0.084
clk_mem    -0.336 / -23.08 (305)  -0.681 / -103.1
=========  =====================  ====================

The clock report on J's tree database passed every item but the insertion at ss: ``clk_core`` skew
0.501, ``clk_fab`` 0.325, ``clk_mem`` 0.390, pclk 0.140, scan_clk 0.501 ns, crossings 0.181 to
0.381 ns; insertion 4.974 ns to registers and 4.755 ns to ``clk_fab_out``. At ff every item passed
(skew 0.200, insertion 2.058 ns). The tree stage's hold rounds added 968 buffers in the functional
mode at ff and 2,968 in the shift mode at ff (G: 805 and 2,214).

Global route: the route step's first route (178 s) estimated -1.910 ns at ss (``rbuf_tail[0]_reg``
to the RB3 macro), TNS -785.8 ns, against G's -2.016 and -996.7; its two rounds added 1,536 and 172
buffers for slew and ended with no overflow (2,133 s). The final step repaired the antennas on the
saved guides (3,356 diodes in five iterations, 2 nets left) and routed again for its report:

=========  ===================================  ===================================
Clock      J, end of global route               G, end of global route
=========  ===================================  ===================================
clk_core   -0.702 / -49.72 (296); hold -0.079   -1.624 / -213.05 (420); hold -0.384
clk_fab    -0.911 / -4.69 (20)                  -0.514 / -1.45 (11); hold -0.233
clk_mem    -0.881 / -499.07 (1,580)             -0.863 / -385.98 (1,338)
=========  ===================================  ===================================

Detailed route (14 threads): the first route ended with no router marker (107,601 violations at
the first iteration against G's 92,833, about 50 minutes). The antenna round took the nets that
break a rule from 308 to 21 (790 diodes). The diode round at failing gates then stopped the stage::

  Error: detail_route.tcl, 36 DRT-0206

(``checkConnectivity error``), so no 9_route.odb was written; the log of that session was then
overwritten by a ``make views`` that had been queued behind the route and was stopped. The round is
taken out of the stage (commit ce8360c). The first route's database (9_route_first.odb, no marker,
before the antenna round) was taken on by hand to the routed report and the final stage with their
recipes' commands, and judged whole as signoff-03; its antenna nets are those of the first route.

The flow's own routed report at ss, against G's:

=========  =====================  =====================
Clock      J                      G
=========  =====================  =====================
clk_core   -0.443 / -1.24 (9)     -0.488 / -14.89
clk_fab    +0.061                 +0.164
clk_mem    -1.162 / -331.62       -0.878
=========  =====================  =====================

J's clk_mem misses are the clock gates' enables from ``core_phase_reg``: the balance delays the leaf
of ``core_phase_reg`` with the others, while a gate's enable must arrive before the gate's own clock,
which comes one gate level before the registers'. The phase registers want an early clock; the
balance should leave their leaves out, or take the gates' clock pins as its target.

What the balance did on the routed block
----------------------------------------

The project's clock report on J's final database (signoff-03, extraction read into the timer),
against G's (signoff-02):

==========================================  ==========  ==============  ==============
Item                                        Limit       J, ss           G, ss
==========================================  ==========  ==============  ==============
insertion to registers                      3.5 ns      5.525           4.787
insertion to clk_fab_out                    3.5 ns      4.878           4.553
skew clk_core (min / mean / max)            0.6 ns      1.488 (4.037 /  1.365 (3.422 /
                                                        4.425 / 5.525)  3.968 / 4.787)
skew clk_fab                                0.6 ns      0.710           0.889
skew clk_mem                                0.6 ns      0.346           0.447
skew pclk                                   0.6 ns      0.158           0.149
crossing clk_mem to clk_core                0.4 ns      0.702           0.771
crossing clk_mem to clk_fab                 0.4 ns      0.756           0.775
crossing clk_core to clk_mem                0.4 ns      0.318           0.331
crossing clk_core to clk_fab                0.4 ns      0.964           0.854
crossing clk_fab to clk_core                0.4 ns      0.963           0.898
skew scan_clk (shift mode)                  1.2 ns      1.488           1.365
==========================================  ==========  ==============  ==============

At ff every item passes (clk_core skew 0.595, insertion 2.130 ns). The balance narrowed the bulk
of the spread (J's mean sits 0.388 ns above its earliest register, G's 0.546), but its latest
register came 0.55 ns later on the routed wires than at the tree stage (4.974 ns): the balance reads
the placement estimate of the branch wires, while the global route detours the clock branches
through the congested north band and centre (the func tt path above: 0.47 pF on a 450 um branch).
The tree stage's figures therefore do not survive routing, and a balance on the global route's
wires, or clock branches routed ahead of the signal nets, is the next step.

Keeping the phase registers' leaf out of the balance was tried at the tree stage on G's placement:
``core_phase_reg``'s clock arrived 0.25 ns earlier (4.576 to 4.323 ns) and the gate-enable paths
gained the same (worst -3.295 to -3.043 ns and TNS -1,185.2 to -847.9 ns before repair), with the
leaves' spread 0.509 ns instead of 0.320. Hanging the phase registers' gate two levels up the tree,
where the polarity is the same, would give about two levels more; neither is in the flow yet. An
early phase register meets the crossing rule badly, though: ``fab_phase_reg`` to the ports'
``fab_start_reg`` is a crossing whose two flops must see clocks within 0.4 ns; whether
``core_phase_reg``, whose worst paths are gate enables, can take one was not checked.

Sign-off of J
-------------

J was judged whole as signoff-03 (runs/signoff-03.rst): SIGNOFF OPEN with 25 checks passing and the
same four open as in signoff-02. Against G: hold misses about halved in depth and the shift mode's
hold passes at ss; clock-pin slew misses 14 pins against 643; setup -0.844 ns against -0.818 ns,
now led by the clock gates' enables; slew over the limit at 2,090 pins at ss against 2,249, although
J's global route ended on a repaired route, so the misses come from the detailed route's wires and
the antenna diodes rather than from an unrepaired full route; the routed clock skew and insertion
are worse (above); antennas 308 nets, those of the first route. route-06_final.png is J's layout.

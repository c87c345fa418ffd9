===============================================================================
route-13: why the global route's repair stalled, and the router's own reserves
===============================================================================

Route-12 left no global route figure: the first design repair of round 1 in runs X, Y and Z ran for
hours inside the global router (runs/route-12.rst). This record finds the cause on route-12 Z's
tree-stage database (7_cts.odb of Z's build, RTL and flow of main at 8117c37 up to the tree stage) with
short probes, each an OpenROAD session of its own at ss_100C_1v60 with the flow's constraints, wire
values and routing layers, four threads unless said otherwise. The probe scripts were not committed;
what each did is in the table.

The per-change cost of the repair
---------------------------------

Every change that ``repair_design`` or ``repair_timing`` makes on global-route parasitics (a repeater,
a resized driver) routes the changed nets again through the router's incremental update before the
next parasitic estimate, whether or not the script opened an incremental session (probe c, with no
``-start_incremental``, showed the same stacks). Stacks read with gdb in every probe that repaired on
routes::

  rsz::RepairDesign::makeRepeater -> rsz::Resizer::resizeToTargetSlew
    -> est::EstimateParasitics::ensureWireParasitic -> grt::GlobalRouter::updateDirtyRoutes
    -> grt::GlobalRouter::findRouting -> grt::FastRouteCore::run
    -> Graph2D::updateCongestionHistory / FastRouteCore::getOverflow2Dmaze / check2DEdgesUsage

``updateCongestionHistory`` is called only inside the router's congestion iterations, which run while
any overflow stands anywhere on the grid, and each of them scans the whole grid. The number of
iterations is the one that the session's last full route configured: the OpenROAD source
(``GlobalRouter::initFastRoute`` and ``configFastRoute``, called by a full route and by
``startIncremental`` only when the router is not yet initialized) sets it there, and
``-congestion_iterations 0`` given with ``-start_incremental`` (probe d) or infinite capacity set after
it (probe e) left the stacks unchanged. So with a standing overflow every change of the repair re-ran
the first route's 50 iterations over the grid. Route-11 W's first route had ended with no overflow,
and its rounds took about 85 minutes each.

Why the overflow stood
----------------------

Z's first route with the flow's reserves (met1 0.25, met2 to met4 0.05, the placement's) ended after
its 50 iterations with 5 gcells one track over (total overflow 20), at the top edge of the Q1 queue
macro (x 1,815 to 1,932 um, y 2,229 to 2,249 um). The macro's pins sit in a 1.06 um strip along that
edge (dout0 on met4 at a 6.8 um pitch, din0 and the address pins beside them), and the gcell row that
holds them also holds 0.8 um of the macro, whose obstruction leaves 0 to 3 vertical tracks in it;
where two pins share a gcell of one track, the overflow cannot go. The iterations that tried took
other nets round the north band: the worst setup at ss on that route was -4.992 ns, against -1.780 ns
on a route of the same database with no overflow (probe m). Read net by net (probe n), the net of
``place18953`` (a buf_8 above Q1 driving six loads up to 940 um apart) had 0.166 pF of wire on the
placement estimate and 1.123 pF on the route of 50 iterations, and Q0's ``din0[20]``, driven from
``wire33410`` below the macro, 0.072 pF and 0.735 pF. Both routes leave about 21,000 pins over 0.5 ns
of slew (21,485 and 20,676) against none on the placement estimate: the routed wires go round the
macros that the placement estimate crosses, which is why the route step repairs at all.

Probes
------

=====  ==================================================  ========================================
Probe  What changed against the flow's route step           Result
=====  ==================================================  ========================================
a      none: first route of 50 iterations, then the         first route 10 min 40 s, 5 gcells over
       design repair in an incremental session (the         (total 20), -4.992 ns, 21,485 slew pins;
       congestion iterations of 17e89d8)                    the repair had not ended after 66 min
                                                            and was stopped
b      design repair with the route margins (slew and       repair 47 s (962 buffers, 8,203 sized);
       capacitance 20%, wires of 1 mm) on the placement     first route 275 gcells over (total
       estimate before the first route                      607), -6.407 ns, 3,116 slew pins
c      as b, the repair on routes with no incremental       the same stacks as b; stopped
       session opened by the script
d      ``-start_incremental -congestion_iterations 0``      the updates still ran the congestion
                                                            iterations (stacks); stopped
e      ``grt::set_infinite_cap 1`` after the session        the same; stopped
       opened
f      as b without the wire length limit                   first route 162 gcells over (total
                                                            257), -3.630 ns, 3,229 slew pins
g      first route of 10 iterations                         102 s, 176 gcells over (total 204),
                                                            -1.879 ns; the repair had not ended
                                                            after 32 min and was stopped
h      ``-grid_origin {0 800}`` on the first route          the same route as a
i      ``pin_access`` before the first route (407 s)         10 gcells over (total 21), -8.251 ns
j      reserves met1 0.25, met2 0, met3 0.05, met4 0        9 min 8 s, 2 gcells over (total 10)
k      reserves met1 0.20, met2 to met4 0                   2 min 35 s, 18 iterations, no overflow
l      as k, with b's repair before the first route         no overflow, -1.609 ns, 2,369 slew pins
m      as k, the first route only                           -1.780 ns, 20,676 pins over slew, 5 over
                                                            capacitance
n      per-net report on the placement estimate and on      see above
       a's first route (three threads)
o      as k; the first round's repair reads the routes as   round of repair and reroute in 161 s:
       a parasitic file and estimates the nets that it      13,218 slew misses repaired on the
       changes from the placement, as the ECO does          routes' file (37 s); after the changed
                                                            nets' reroute, with no overflow, 664
                                                            pins over slew, 7 over capacitance,
                                                            -0.935 ns, TNS -74.7 ns
q      as k; four nets and the unannotated drivers read     see below the table (two threads)
       on the estimates and read back from the file
=====  ==================================================  ========================================

Probes a to i and n ran the flow's reserves; k, l and m stopped after the first route. The slew and
setup figures are on the router's estimates (``estimate_parasitics -global_routing``), which are more
pessimistic than the same routes read back as a parasitic file (probe o: 14,058 pins over slew and
-1.221 ns read back, against 20,671 and -1.781 ns on the estimates). Net by net the two agree (probe
q, k's route: ``net18952`` 0.2418 pF and 0.633 ns at its loads on the estimates, 0.2392 pF and 0.626
ns read back; three other nets within 1%), and the 4,901 drivers that the file leaves unannotated are
unloaded outputs (4,205 Q_N pins), tie cells and unused ports; where the design-wide difference comes
from was not found.

Probe f's repair on its routes (162 gcells over) had not ended after 2 h 37 min when it was stopped.

Changes
-------

Each is named in its commit with the probe behind it.

- 721e75c: the global route and the ECO's global route use reserves of their own,
  flow/route_settings.tcl (met1 0.20, none on met2 to met4); the placement keeps the reserves of
  flow/settings.tcl. ``-congestion_iterations`` is no longer given with ``-start_incremental``, where
  it had no effect (17e89d8's change, route-12).
- df1c6f4: each repair round writes the routes' parasitics to a file (``estimate_parasitics
  -global_routing -spef_file``), estimates every net from the placement and reads the file over it, so
  that the nets that the repair changes are estimated from the placement and no change waits for the
  router; the round's changed nets are routed at its end as before. The route step renames the nets
  that carry an instance's name first, since the parasitic file's reader drops their wires.
- 125b7cf: after the rounds, a closing setup and hold repair on the router's own estimates, whose
  changes are routed through the incremental update.

Runs
----

All on copies of route-12 Z's build folder (its databases through the tree stage, whose stamps match
main's scripts), ``make grt`` from a checkout of the branch named.

=====  ==================================  ==================================================
Run    Branch and threads                  Outcome
=====  ==================================  ==================================================
r15    main (8117c37), four                first route 5 gcells over at 670 s, clock balance at
                                           991 s; the first round's design repair had not
                                           ended after about 50 min and was stopped
r16    the repair on a route of ten        estimate route 176 gcells over at 93 s; the first
       congestion iterations, the saved    round had not ended after about 55 min and was
       route a full route after it         stopped; not kept
       (4a6603b), four
r17    721e75c, four                       first route with no overflow at 145 s; the first
                                           design repair had not ended after about 50 min
                                           and was stopped
r18    721e75c with a design repair on     first route with no overflow; the first design
       the placement estimate before the   repair on the routes had not ended after about
       first route (59ee374), four         40 min and was stopped; not kept
r19    df1c6f4, eight                      route step in 577 s (below)
r20    125b7cf, six                        (below)
=====  ==================================  ==================================================

r15 and r16 ran side by side on the same four cores (the flow pins a stage to cores 0 to
NUM_THREADS-1), and so did r17 and r18, so their times are longer than each would take alone; the
probes, which were not pinned, showed the same stacks and times of the same order.

Global route figures
--------------------

From each run's grt stage report (``flow/stage_report.tcl`` on the report's full route, the router's
estimates, ss, functional mode), against route-11 W's (runs/route-11.rst) and route-12 Z's tree stage:

===========================  ================  ================  ================  ================
ss, func                     W (route-11)      Z tree stage      r19               r20
===========================  ================  ================  ================  ================
route step                   5,878 s           n/a               577 s             1,082 s
antenna and report step      211 s             n/a               287 s             526 s
clk_core setup WNS / TNS     -0.549 / -4.22    +0.358            -1.125 / -116.2   -0.239 / -6.09
clk_core failing endpoints   42                0                 488               99
clk_fab setup WNS            -0.603 (44)       +0.419            +0.161            +0.177
clk_mem setup WNS / TNS      -0.158 / -0.19    -0.038            -0.501 / -5.32    -0.617 / -1.54
hold WNS                     +0.255            +0.327            +0.183            +0.175
pins over 0.5 ns of slew     100               not read          616               638
pins over capacitance        3                 not read          4                 5
report route overflow        not read          n/a               10 gcells by 1    12 gcells by 1
===========================  ================  ================  ================  ================

r20's worst paths: clk_core, ``insert_source_row[9]`` to the window's wait counts (-0.24 ns) and port
1's column pointer to its drain-active select copy (-0.18 ns); clk_mem, the gearbox's
``late_high_needed`` to the DFI write data registers at the south pins (-0.62 ns, ten endpoints), the
path that Z's tree stage left at -0.038 ns. Port 0's read data, W's worst clk_fab path, meets (clk_fab
+0.177 ns): the select copies of route-12 are judged here for the first time. Against W, r20 is 0.31
ns better on clk_core and 0.78 ns on clk_fab, 0.46 ns worse on clk_mem, and has six times the slew
misses: the rounds repair slew against the routes read back as a file, which time them faster than
the router's estimates, and the closing repair on the estimates repairs setup and hold only.

route-13_grt_congestion.png is r20's routing congestion on the report's full route (the flow's
``congestion_picture``, scaled to 800 pixels wide): the band above the queue macros, the channels
between them and the window and arbiter cluster at the centre are the fullest.

State at this record
--------------------

r19's and r20's global route databases were sent to the detailed route (``make route``, eight and seven
threads, on different cores) with the misses above, against the flow's rule of about 0.1 ns, to see
whether the lower reserves route as before and to have a routed route-12 database within the session.
Router violations at the end of each iteration, as far as they had come when this record was written:

=========  ===========================================================================
Run        Violations after iterations 0, 1, 2, ...
=========  ===========================================================================
W          109,376; 62,438; 59,399; 9,826; 1,375; 224; 37; 34; 34; 0 (33 min 31 s, ten
           threads, runs/route-11.rst)
r19        137,692; 81,764; 75,798; 17,970; 4,552; 2,555; 1,816; 1,580; 1,394; 1,019;
           790; 754; 561; 267; 194; 183 (iteration 16 running at 14:39, 2 h 26 min after
           the start; about 14 minutes an iteration for the first four on eight threads)
r20        137,865; 80,898; 76,317; 17,906; 5,169; 2,687; 1,954; 1,603; 1,265; 1,056;
           817; 712; 441; 343 (iteration 14 running, seven threads)
=========  ===========================================================================

r19 converges more slowly than W from its fourth iteration on: the lower reserves leave the detailed
router more to resolve, mostly shorts and spacing on met1 and met2 (r19's ninth iteration: 775 met1
and 269 met2 shorts, 186 and 100 spacing violations, of 1,394). Neither had finished; their outcome,
and whether the reserves need to come back up on met1 and met2 while met3 and met4 keep none, is for a
later record.

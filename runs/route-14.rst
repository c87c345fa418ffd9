=================================================================================
route-14: four function faults at the ports mended, and the layout of the result
=================================================================================

Four faults were seen at the block's ports on the RTL of 6c06f44: reads hung when TRDDATA_EN plus
tphy_rdlat was 30, each ENABLE pause dropped a refresh that had fallen due and restarted the
interval, two more hits than HIT_LIMIT allows issued after an age-limit opening, and ``apb_pready``
rose while ``rst_n`` was low. Each is mended at its cause, and each has a case in the bench that
fails on the RTL of 6c06f44 and passes on the mended RTL. The block is then laid out again from
synthesis (run B).

The mends
---------

============================  ==========================================  ===========================================
Fault                         Cause                                       Mend
============================  ==========================================  ===========================================
reads hang at T = 30          The gearbox's read order FIFO of 16         17 entries, in a one-hot ring with the head
(T = TRDDATA_EN +             entries: an entry written at the clk_core   counting to 16 (7259911). An entry lives
tphy_rdlat)                   edge m + 1 for a RD in cycle m is used      from m + 1 to m + T + 4 (odd T) or m + T + 5
                              at m + T + 4 or m + T + 5, and the 17th     (even T), and RDs are at least two clk_mem
                              read overwrote it at m + 33                 cycles apart, so 17 entries hold T up to 31.
                                                                          An assertion fires when an entry is written
                                                                          while it holds an unused read
refresh lost across ENABLE    The bank tracker cleared its interval       The interval runs while REFRESH_EN is 1 from
pauses                        count and pending refresh whenever          the first ENABLE, and up to 15 refreshes are
                              ENABLE was 0                                owed and issued after a pause (1491bf6,
                                                                          f78b54f)
HIT_LIMIT + 3 columns after   The suspension's columns were counted in    The columns are counted in P0, and the P0 of
an age-limit opening          P1, so the suspension ended one P0 late,    the last one marks the bank closing
                              and the closing bit set by the age check    (55df5ef). The other clients' hits to the
                              masked hits one P0 after that               bank wait until the ACT's client has issued
                                                                          its column, so the overdue entry's column
                                                                          comes first at HIT_LIMIT 0 too
``apb_pready`` during         The bridge finished on an acknowledge       ``pclk_core_rst_n``, the clk_core reset seen
``rst_n``                     that its synchronizer had captured before   on pclk (asserted with rst_n, released on
                              core_rst_n cleared it, and nothing on the   the second pclk edge after it), holds the
                              pclk side saw the clk_core side's reset     finish and clears ``apb_pready`` (f6feb49)
============================  ==========================================  ===========================================

The first form of the refresh mend let the interval run from reset, so fifteen refreshes were owed at
the end of the DRAM initialization; the traffic that this moved made ``test=resets`` fail on the
reference model's rule for a byte that a reset cut (the RTL was right; see the README's known
weaknesses), and the workload figure fell from 81.2% to 81.0%. The interval now starts with the first
ENABLE, and both are as before.

The bench's cases
-----------------

Each case was written from the documents at the ports, folded into an existing run (the bench has
twelve runs, sign-off's limit). Built with mk/sim.mk's Verilator command on rtl/ of 6c06f44 (``git
archive 6c06f44 rtl``) and the bench of 4a964f9, each fails with these lines, and on the mended RTL
every run passes:

================  =====================================================================================
Run               Line on the RTL of 6c06f44
================  =====================================================================================
read_latency      ``read return at TRDDATA_EN + tphy_rdlat = 30 (TRDDATA_EN 1, tphy_rdlat 29): 0 of 4
                  reads of 64 beats done 5024 ns after their AR, 128 RDs driven`` (TRDDATA_EN 2 and 15
                  the same)
refresh_hits      ``refresh across ENABLE pauses, enabled stretches below tREFI: 0 REF in 13.3 x tREFI
                  from 83055.0 ns, more than eight behind`` and ``no REF for 13.3 x tREFI, at most 9
                  allowed``; with pauses of four tREFI, ``2 REF in 11.6 x tREFI from 99567.0 ns, more
                  than eight behind``
age_limit         ``HIT_LIMIT 0: 3 column commands to row 1 of bank 0 between an ACT that the age limit
                  opened and the next PRE, at most 1`` (4, 7 and 12 at HIT_LIMIT 1, 4 and 9)
apb_resets        ``apb_pready while clk_core is in reset: high 88.0 ns after rst_n fell`` (read and
                  write)
================  =====================================================================================

On the mended RTL the HIT_LIMIT case sees at most 1, 2, 5 and 10 columns per opening at HIT_LIMIT 0,
1, 4 and 9 (row 1 opened 32, 16, 7 and 4 times), and the refresh case 13 REF in 13.3 tREFI and 16 in
16.7 tREFI. Three guards that the new cases rely on, which the RTL of 6c06f44 does not break, have
broken inputs of their own in tests/cases/bench_faults.txt (``read_spread``, ``refresh_ahead``,
``age_off``), and ``make sim-faults`` sees all fourteen inputs fail with their messages.

Sign-off's mutants check on the mended RTL then caught 27 of 30 drawn mutants; the new survivor made
bank 7's age check ignore its suspension (``u_arbiter.suspend[7]`` stuck at 0 in the closing term),
which no case exercised, since the HIT_LIMIT case ran on bank 0 and only bounded the columns from
above. The case now runs on every bank and requires an opening with HIT_LIMIT above 0 and hits waiting
to serve at least two columns before the next PRE (9bdc057). With the mutant applied by hand, bank 7
fails with ``HIT_LIMIT 1: each opening of row 1 of bank 7 by the age limit served one column while
its read waited, so the age check was not suspended``, and the same mutant on bank 3 likewise; the
check then caught 28 of 30 (19 of 20 in control logic), the survivors being route-12's three. Two
rules of the reference model were found to give false failures on intermediate forms of the RTL and
now judge by DFI command order (a33763e, b2ea340; ``read_order`` is a new broken input), so
``make sim-faults`` has fifteen inputs. ``test=age_limit`` stays fragile across seeds on its case of
misses against a streaming row, before the mends as after (README, known weaknesses).

The count's timing
------------------

Counted in P0, the grant's bank went from the end of the column pick through the count to the
suspension, count and closing registers. Run B's first placement (B1) missed clk_core by 2.442 ns
over 137 endpoints, every one in the arbiter, where route-12's RTL met it by 0.789 ns::

  u_arbiter.hold_mask[17]_reg/CLK -> ... -> u_arbiter.suspend[2]_reg/D   arrival 13.41, required 10.97

The grant's bank now reaches only the closing bits, through one gate, and the count and the
suspension take it a cycle later from a register and are rebuilt at the start of each P0 (cc9fa07).
The DFI command traces of all twelve bench runs are the same as with the first form, command for
command and cycle for cycle. Run B's placement with this form (B2) still misses clk_core by 1.809 ns
over 132 endpoints (TNS -116.56 ns): the path now ends at a closing copy, whose bank's grant has to
reach the eight clients' copies across the window's width in the P0 that made it::

  u_arbiter.closing_mask_copy[5]_reg/CLK -> ... -> u_arbiter.closing_mask_copy[40]_reg/D   arrival 12.75, required 10.94

The pick reaches the grant at about 10.5 ns, and the bank's closing bit then takes another 2.2 ns
through the bank select, the closing term and the buffers to the copies. A count that closes the
bank in the P0 of its last column needs that P0's winner's bank at every client's closing copies by
the next P0, so this form costs about 2.6 ns against route-12's RTL at placement, which the layout
carries (see below).

A form that counted in P1 and stopped the row's hits in every second P0 while one column was left met
the count but changed the order in which overdue misses got their ACTs: ``test=age_limit`` then saw
one miss wait 94.5 core cycles against the bound of 84 (138.5 with seed 3), and it was dropped. A
second such form, tried in a scratch copy of the RTL and not committed, stopped the row's hits only in
the P0 after one in which a hit to the bank was ready while one column was left; every other run
passed, and ``test=age_limit`` failed on the same miss at 94.5 cycles. Both forms close the bank one
P0 after the last column's grant instead of in its P0, which moves the whole schedule of that case;
the case's bound rests on overdue misses being served in rotation, which the turn-order ACT pick does
not guarantee (README, known weaknesses), so the case does not settle which form serves the
specification best.

Global route reserves
---------------------

Run A is route-12's RTL (6c06f44) through the tree stage on this machine, whose placement figures
equal route-12 Z's (clk_core +0.789 ns, clk_fab +1.868 ns, 70,943 synthesized cells). First routes of
its tree database, at ss, three threads each:

=====  =============================================  =============================================
Probe  Reserves                                       Result
=====  =============================================  =============================================
p2     met1 0.25, met2 to met4 0.05, no reserve in    stopped: the router's resource table read 85 to
       the gcells along each macro's pin edges        185 times the layers' real resources (met1
       (``set_global_routing_region_adjustment``)     1,441,195 derated to 122,904,235)
p3     met1 0.30, met2 0.10, met3 and met4 0.05,      the same table; stopped
       the same regions
p4     met1 0.25, met2 0.05, none on met3 and met4    297 s, no overflow, -3.094 ns, 20,892 pins over
                                                      slew
p5     met1 0.30, met2 0.10, none on met3 and met4    still over after 42 of 50 iterations; stopped
=====  =============================================  =============================================

A's global route stage with p4's reserves routed the first route with no overflow, but the reroute
after the first repair round overflowed in 61 gcells by up to two tracks, and the full route after
it took 24 minutes and left one gcell one track over, which each change of the closing repair on the
router's estimates would have routed round again. A was stopped there, and the reserves stay
route-13's (met1 0.20, none on met2 to met4), whose stage took 27 minutes in r20.

Run B
-----

Run B is the mended RTL (cc9fa07) built by ``make`` from synthesis in a build folder of its own,
seven threads to the tree stage and ten for the global route, with the flow of 5733a51 and then
821e4c6 for the global route. At ss on the stages' own reports:

=====================  ====================  ==============  ==============  =========================
Stage                  clk_core WNS / TNS    clk_fab         clk_mem         Other
=====================  ====================  ==============  ==============  =========================
placement (3,387 s)    -1.809 / -116.56      +1.046          +0.701          72,947 synthesized cells,
                       (132)                                                 93,119 placed, 50.7%
tree stage             -0.553 / -19.28 (63)  +0.050          +0.025          hold met
first route            -2.538, TNS -714.17                                   no overflow, 195 s
route step (router     -2.037, TNS -294.04   -0.510          -0.251          hold met; 23 gcells one
estimates)             in all                                                track over
stage report           -1.926 / -351.29      -0.558 (4)      -1.532 (60)     hold met; 112,526 cells
                       (746)                                                 with diodes
=====================  ====================  ==============  ==============  =========================

Its first global route stage (flow of 5733a51) stopped: the reroute after the first repair round
left 3 gcells one track over, the one after the second 23, and the full route that followed kept the
same 23 after its 100 iterations, more than the 20 that the stage left to the detailed route::

  grt: repair round 2, reroute, 23 gcells over by at most 1 tracks at 1059 s
  grt: full route after repair round 2, 23 gcells over by at most 1 tracks at 1764 s
  Error: global_route.tcl, 286 global route overflow full route after repair round 2

The gcells lie in the north band above the queue macros and at Q1's pin row, where their capacities
are 0 to 2 tracks (runs/route-14_grt_congestion.png, the report's route). The stage now leaves up
to 30 gcells to the detailed route, and with an overflow standing its closing repair reads the
routes back as the rounds do, since on the router's estimates every change would run the full
route's congestion iterations again (821e4c6). The second stage ran through in 1,330 s and 833 s.

Setup at global route is far from the 0.1 ns that a detailed route should start from. The route
step's worst clk_core endpoints are port 0's select copy (``read_burst_get_select_copy[1]``,
-2.037 ns) and the row pick's ``act_pick_entry_q`` (-1.666 ns); the stage report, which routes every
net again, adds ``rbuf_ready[0]`` to ``rbuf_tail[6]`` (-1.926 ns) and a clk_mem path from
``u_clocks.phase_run`` to ``u_port3.fab_phase`` (-1.532 ns), and reports 899 lines of slew misses,
led by Q0's ``din0[9]`` at 2.46 ns. Route-13 r20 ended its global route at -0.239 ns on route-12's
RTL with the same reserves and no overflow. Two causes are seen: the exact count's grant bank, which
the tree stage's repair brought to -0.553 ns but which holds the pick's paths near the limit, and the
overflow in the north band, whose reroutes take the nets there round the congestion. The detailed
route was started on B's database (fourteen threads) for its convergence. It ran again from the start
in a new session, with the same counts through its third iteration, which shows the route repeating
at a fixed thread count. Router violations at the end of each iteration:

==========  ==================================================================================
Iterations  Violations
==========  ==================================================================================
0 to 5      149,972; 92,859; 86,122; 19,616; 7,257; 3,585
6 to 11     2,616; 2,017; 1,835; 1,710; 1,155; 922
12 to 17    530; 380; 330; 285; 278; 758
18 to 22    392; 282; 101; 77; 47
23 to 31    47; 44; 40; 40; 10; 10; 8; 8; 8
32 to 45    8; 5; 5; 5; 5; 4; 4; 4; 4; 3; 3; 3; 3; 3
46 to 54    3; 3; 3; 3; 3; 3; 3; 1; 0
==========  ==================================================================================

From the eleventh iteration on, one worker held each iteration for 10 to 25 minutes on one thread
(iteration 16: 32 min elapsed, 38 min of processor time), while the other thirteen threads stood
idle. Route-13's r19 had 183 violations after sixteen iterations, and W reached 0 after nine with
the placement's reserves.

The first route ended with no violation after 54 iterations, in 6 h 47 min (22 h 43 min of processor
time), with 467 nets over the antenna rules, and wrote 9_route_first.odb. The stage's antenna round
then put in 1,141 diodes, placed the design again and routed it again, starting at 37,759 markers;
it was stopped with the session at 12,529 after two iterations.

B's route and antenna steps
---------------------------

The route stage is now two sessions with a stamp each (da6a029): the first route
(flow/detail_route.tcl, whose commands are those of the former stage's first part) and the antenna
step (flow/route_antenna.tcl). B's 9_route_first.odb was taken as the first route's database: its
stamp was written by ``make`` for the new step and the database touched after it, by hand, in B's
build folder. The antenna step reads it back, routes globally for guides, routes again the 167 nets
whose wires end on a worker's edge at a pin (1,267 markers after the first iteration, none after the
seventh), and runs the antenna rounds that the eco's route step used, with every other cell kept
where it is. The repair takes the wires off every net that takes a diode, so the round routes 547
nets in full, and its route began at 37,685 markers, as the former round's did; the placement that
the former round added had not been the cause. A probe with every cell locked around the repair
showed that the repair moves no cell of the routed design on its own.

Run C: the placement's reserves at global route
-----------------------------------------------

Run C took B's tree database into the global route with met1 0.25 and met2 0.05 kept back and none on
met3 and met4 (the probe p4 reserves of run A), to see whether the detailed route converges faster
with the placement's reserves now that the stage leaves a small overflow to the detailed route and
reads its routes back while one stands (branch rc, 552c506, eight threads). Its first route stopped
the stage::

  grt: first route, 19 gcells over by at most 3 tracks at 515 s
  Error: global_route.tcl, 300 global route overflow first route

Sixteen of the 19 gcells lie in the row at y = 2,228.7 to 2,235.6 um, Q1's pin row, with capacities
of 0 to 3 tracks, where met2's 5% reserve takes the last track; the other three are in the north band.
On A's placement the same reserves had routed the first route with no overflow. The reserves stay
route-13's, and C is not merged. The pin row's capacity comes from the macro row's height against the
6.9 um gcells, which only a floorplan change moves.
The round's route then went 37,685, 14,824, 12,605, 5,450, 3,140, 2,381, 1,847, 1,479, 1,119, 891,
501, 463, 297, 292 and 287 markers over its first fifteen iterations, the later ones 15 to 20 minutes
each with one worker on one thread. It was stopped after about 2 h 25 min, since its end, the eco
and a sign-off could not follow inside the session. No database of B with antenna rounds exists.

Run B0: B's first route through the eco, antenna nets left
----------------------------------------------------------

B0 is a copy of B's build folder taken through the same commit with ``make -o build/flow/1_synth.v
final NUM_THREADS=4 ROUTE_THREADS=14 ANTENNA_ROUNDS=0`` (ee1872f), which reads the first route back and
leaves every antenna net to sign-off. ``-o`` keeps B's netlist: the RTL since 97e4a82 differs from B's
only in the age-limit count assertion, which synthesis removes, but a synthesis of it gives another
netlist (74,073 cells against 72,937, since ABC's mapping moves with the elaborated names), so the
flow's content stamps would have started again from the floorplan. Sign-off's equivalence check of
the current RTL against B's netlist and the final netlist passes. Stage times: route step 1,202 s
(the read-back reroute of 167 split nets), routed reports 118 and 125 s, the eco's route step
1,697 s, final 33 s.

=====================  ======================  ==============  ==============  ======================
B0, flow reports       clk_core WNS / TNS      clk_fab         clk_mem         Other
=====================  ======================  ==============  ==============  ======================
routed, ss             -1.566 / -120.17 (323)  +0.258          -0.242 (53)     hold met, 467 antenna
                                                                               nets, 0 markers
after the eco, ss      -1.566 / -120.39 (323)  +0.258          -0.242 (54)     hold +0.265
after the eco, ff      +1.853                  +1.641          +1.870          hold +0.020
after the eco, tt      +1.434                  +1.329          +1.348          hold +0.074; clock pins
                                                                               0 of 14,309 over 150 ps
                                                                               (148.85 ps)
=====================  ======================  ==============  ==============  ======================

The eco's steps (eco_steps.txt)::

  slew func ss_100C_1v60: 15 cells added (3 taken out again), 8 resized, 48 nets to route again
  slew func ss_100C_1v60: pins over the slew or capacitance limit: 515 before, 398 after
  hold func ff_n40C_1v95: 24 cells added (0 taken out again), 0 resized, 44 nets to route again; setup 1.641 to 1.641, hold -0.057 to 0.020 ns
  hold shift ff_n40C_1v95: 11 cells added (1 taken out again), 0 resized, 22 nets to route again; setup 15.669 to 15.669, hold -0.007 to 0.004 ns
  hold shift tt_025C_1v80: 10 cells added (0 taken out again), 0 resized, 20 nets to route again; setup 13.845 to 13.845, hold -0.002 to 0.022 ns
  route func ss_100C_1v60: routed, 0 router markers, 0 nets routed again for markers or pin access, 471 antenna nets

The worst setup paths at ss are port 0's column read pointer into its read select copies
(``read_burst_get_select_copy[1]``, -1.57 ns), the issued entry into the row pick's
``act_pick_entry_q`` (-0.97 ns) and the window's clock gate enables from their phase copies (-0.24
ns). The eco repairs no setup.


Sign-off of B0 (signoff-10) ends SIGNOFF FAIL: 26 checks pass, among them equivalence of the current
RTL with B's netlist, the bench and gate-level runs (81.2%), clocks, DRC and LVS; antenna fails on
471 nets; slack (setup -1.566 ns over 377 endpoints, shift hold -0.045 ns at 8 pclk endpoints at ss)
and electrical (520 slew pins at ss) stay open (runs/signoff-10.rst). The layout picture is
runs/route-14_final.png: the same macro ring as W, with the logic spread across the centre and the
north band above the queue macros dense with wiring.

What B and B0 leave open: the mended count's timing (port 0's read select copies and the row pick);
the antenna rounds on this placement, which need either fewer long nets over the ratio at global
route or more time than a session gives; and the slew that the eco's slew step cannot reach with the
few repeaters it keeps.

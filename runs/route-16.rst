=========================================================================
route-16: the global route's reserves for the detailed route's convergence
=========================================================================

Route-15 left the RTL of 7d8d147 without a routed layout: its detailed route on this floorplan
followed route-14 B's counts, which took 54 iterations and 6 h 47 min to reach 0 violations, longer
than a run of the flow can take. Route-11 W, the last layout that routed within a run, reached 0
violations after nine iterations in 33 min with the global route's reserves at met1 0.25 and 0.05 on
met2 to met4. Route-13 lowered them to met1 0.20 and none on the other layers, so that the first
global route ended with no overflow at the Q1 macro's pin row, and the first routes since (route-13
r19 and r20, route-14 B, route-15 D) converged slowly, mostly on met1 and met2 shorts and spacing
(route-13). Route-16 puts reserves back on met1 and met2 and lays the RTL of 7d8d147 out by
``make``.

Run and build
-------------

One build folder from synthesis through the tree stage: ``make cts NUM_THREADS=4`` at 5f3274b (RTL
of 7d8d147), in an empty folder. Its stages gave the figures of route-15 D2 to the last digit (the
same RTL and scripts, D2 at one thread): 74,078 synthesized cells, 94,168 placed, 50.9%, clk_core
-1.077 / -32.27 ns over 71 endpoints at placement, -0.264 / -0.69 ns over 5 after the tree stage,
hold +0.050 ns at ff. The placement took 4,922 s at four threads (D2 2,356 s at one).

Copies of that folder then took the global route with three sets of reserves (branches of b97008c,
the flow's small overflow rule raised to 3 tracks in each, since the pin row's gcells have 0 to 3
tracks):

=====  ==================================================  ==========================================
Trial  Reserves at the global route                        Result
=====  ==================================================  ==========================================
v1     met1 0.25, met2 to met4 0.05 (W's)                  first route 44 gcells over by up to 2
                                                           tracks at 1,120 s; the stage stops
v2     met1 0.25, met2 and met3 0.05, met4 0               first route 8 gcells over by 1 track at
                                                           998 s (-6.463 ns on the router's
                                                           estimates); round 1's reroute 206 gcells
                                                           over by up to 4 tracks, and its full route
                                                           ran on; stopped
v3     met1 0.25, met2 0.05, met3 and met4 0               first route with no overflow at 386 s
                                                           (-3.038 ns on the estimates); rounds 1 and
                                                           2 leave 2 and 6 gcells one track over;
                                                           route step 1,533 s
=====  ==================================================  ==========================================

v3 is c18cb55 (``make build/flow/9_route_first.odb NUM_THREADS=4 ROUTE_THREADS=14``; the global
route ran in the same make with ROUTE_THREADS=7 given, which no global route stamp holds).

v3's global route
-----------------

=====================  ==========================  ==========================
Route step, ss, func   route-15 D2 (met1 0.20)     v3 (met1 0.25, met2 0.05)
=====================  ==========================  ==========================
clk_core               -1.057, TNS -112.23         -1.039, TNS -106.10
worst endpoints        ``grant_col_valid``,        ``grant_col_client[2]``,
                       ``grant_col_client[2]``,    ``grant_col_valid``
                       port 0's select copy
clk_fab                +0.179                      -0.245 (``u_port1.read_skid[8]``)
clk_mem                -0.207 (``scan_out[3]``)    -0.172 (``scan_out[3]``)
gcells over            9 by one track              6 by one track
=====================  ==========================  ==========================

The antenna repair on the saved guides put in 4,370 diodes in its first pass and 129 in the next
three, and 1,100 jumpers. The stage report, which routes every net again with 100 congestion
iterations, ended with 1 gcell over after 1,744 s and took the nets round the congestion:
clk_core -5.080 / -942.48 ns over 1,147 endpoints, clk_fab -4.514 ns, and 1,089 lines of slew
misses led by ``axi2_rdata[0]`` at 9.51 ns. D2's stage report had -1.168 ns. The detailed route
follows the route step's saved guides, not the report's route, so the report's figures say how far
a full route from scratch detours with these reserves and not what the layout will be.

Detailed route
--------------

v3's first detailed route (``make``, fourteen threads, started at 17:52 UTC). Router violations at
the end of each iteration, against route-14 B (fourteen threads, met1 0.20, none on the other
layers), route-15 D (the same on the RTL of 2b31f85) and route-11 W (ten threads, met1 0.25 and 0.05
on met2 to met4):

==========  ==========  ==========  ==========  ==========
Iteration   W           B           D           v3
==========  ==========  ==========  ==========  ==========
0           109,376     149,972     138,845     133,530
1           62,438      92,859      85,397      75,229
2           59,399      86,122      79,531      70,805
3           9,826       19,616      18,188      14,006
4           1,375       7,257       6,986       4,908
5           224         3,585       4,217       2,989
6           37          2,616       2,996       2,483
7           34          2,017       2,404       2,212
8           34          1,835       2,241       1,949
9           0           1,710       1,672       1,699
10          (ended)     1,155       1,077       1,347
11                      922         881         816
12                      530         465         471
13                      380         449         398
==========  ==========  ==========  ==========  ==========

v3's iterations took 16.4, 11.9, 12.0, 13.5, 6.4, 4.9, 5.4, 6.4, 8.5, 11.8, 9.4, 10.3, 14.8 and
15.2 minutes, after 6 min of pin access and setup. The fifteenth stood at 372 violations at 90% after
30 min, with one thread busy of fourteen, as in B's later iterations. The higher reserves take
about a fifth off B's counts through the sixth iteration, and from the seventh on v3 follows B's
counts within about a fifth either way, as D did. The remaining violations are
met1 and met2 shorts and spacing: after the ninth iteration, 968 met1 shorts, 434 met2 shorts, 200
met1 and 169 met2 spacing violations, 120 met3 shorts and 45 met3 spacing violations of 1,949. The
router put 2,996 mm of wire on met1, 3,302 mm on met2, 1,620 mm on met3 and 590 mm on met4, so met1,
which also holds every cell's pins and the rails, carries more than a third of the wire. v3's first
global route used 38.7% of met1's capacity after its reserve, 36.4% of met2's, 23.7% of met3's and
14.1% of met4's.

v3's end
--------

v3's first route was stopped in its fifteenth iteration at 21:08 UTC, 3 h 16 min after its start,
at 398 violations after fourteen iterations; on B's counts it had about four and a half hours to go,
so the antenna rounds, the ECO, the final stage and sign-off could not follow within the session,
and no database of it was written. The committed RTL still has no routed layout. The trial reserves
are not merged: they take the early iterations lower but not the later ones, and a full global route
from scratch detours far more with them.

Trial v4: met1 0.45
-------------------

Since met1 carries the detailed route's late shorts, v4 (a branch of c18cb55, met1 0.45, met2 0.05,
none on met3 and met4) took route-16's tree database into the global route on one core while v3's
detailed route ran. Its first route ended after 2,258 s with 2,352 gcells over by up to 9 tracks,
and the stage stopped. The router moved some horizontal demand from met1 (405,730 to 334,883) to
met3 (228,546 to 317,123), but met1 stood at 45.2% of its smaller capacity with 1,136 in overflow,
met2 at 1,002 and met3 at 572. That most of met1's demand stayed suggests that it is the cells' own
pin access, local to their gcells, though this was not measured; either way a met1 reserve of that
size does not route this placement.

A detailed route that goes on in a later session
------------------------------------------------

The first route writes its database only at its end, so a route that a session's end stops leaves
nothing. A probe on the gcd example of the installed flow scripts (sky130hd, one thread, outside this
project) checked whether the detailed router goes on from a database that a shorter route wrote. Two
iterations (``-droute_end_iter 1``) ended at 112 violations and wrote their database; a new session
read it and ran ``detailed_route`` again, which kept the wires, started at 112 violations and reached
0 after five iterations (112, 112, 112, 1, 0), against 154, 112, 116, 20 and 0 for one route from
the global route. The two results differ by 0.5% in wire length (11,549 against 11,496 um) and by 3
vias of 3,086. So the flow could split the first route into stages that each write their database,
and a later session could go on from the last one if the build folder outlives the session. This
was not tried on msch.

What the runs leave open: the late violations of the detailed route are met1 and met2 shorts and
spacing, the global route's reserves move the early counts and not the late ones, and a met1 reserve
high enough to take load off met1 overflows the first route. The placement's local density on met1
and met2 (the cells' pins) is the next place to look, for example through the placement's density or
padding, which changes the placement and needs a full run from the placement on to judge.

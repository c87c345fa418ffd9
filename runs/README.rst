====
Runs
====

One row for each run of the flow that decided something. Timing is at ss_100C_1v60 with placement
parasitics and ideal clocks, and hold at ff_n40C_1v95. Cells are placed standard cells without taps,
fill and macros. Runs that reached no routing have no overflow or DRC count.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage
     - Depth
     - Synthesized cells
     - Placed cells
     - Utilization
     - clk_core WNS / TNS (ns)
     - clk_mem WNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - place-01
     - working tree before the first RTL commit
     - placement
     - 8
     - 52,229
     - 64,627
     - 47.1%
     - -6.683 / -1058.05
     - -0.028
     - not read
     - n/a
     - n/a
     - 727,826
   * - place-02
     - working tree during the pick-path rework
     - placement
     - 8
     - about 69,000
     - 73,367
     - 46.5%
     - -0.179 / -0.21
     - +0.387
     - not read
     - n/a
     - n/a
     - 702,233
   * - place-03
     - RTL of 7021d5e, flow of 03d7c7d
     - placement
     - 8
     - 69,392
     - 74,031
     - 46.6%
     - -0.097 / -0.14
     - +0.395
     - +0.05
     - n/a
     - n/a
     - 697,909
   * - place-04
     - the commit that adds this row
     - placement
     - 7
     - 66,065
     - 70,421
     - 46.5%
     - -0.101 / -0.39
     - +0.228
     - +0.04
     - n/a
     - n/a
     - 665,713

   * - place-05
     - f38a377, CI run on a clean checkout
     - placement
     - 7
     - 67,513
     - 71,610
     - 46.5%
     - +0.283 / 0
     - +0.340
     - +0.04
     - n/a
     - n/a
     - 672,284
   * - route-01
     - the commit that adds this row, on the database of place-04
     - global route
     - 7
     - 66,065
     - 70,421 before the tree
     - 46.5% before the tree
     - -0.326 / -3.69 after the tree
     - -0.105 after the tree
     - +0.048 at ff, -0.480 on scan_out[0]
     - 57
     - not routed
     - not read
   * - route-02 B
     - RTL of 45f635f, flow of 92f1f85
     - global route
     - 7
     - 67,513
     - 71,831 before the tree
     - 46.5% before the tree
     - -0.994 / -43.88 at global route
     - -0.021
     - +0.044 at ff after the tree
     - 0
     - 0 router markers (signoff-01)
     - 3,529,203 with macros
   * - signoff-01
     - route-02 B routed and finished, flow of a3c3c7b
     - whole sign-off
     - 7
     - 67,503
     - 86,052 with fill and taps (sign-off's count)
     - 48.2% (sign-off's count)
     - -9.254 over all clocks / -15,980 over all endpoints, sign-off extraction
     - -3.581 (flow's extraction, corrected)
     - -0.232 at ff in func; -2.013 at ss in shift
     - 0
     - 0 (sign-off drc); 54 antenna nets
     - 799,960 cells (sign-off's figure)
   * - route-03
     - RTL of 45f635f, flow of c484679 reading flow/layer_rc.tcl
     - global route
     - 7
     - 67,513
     - 78,411 before the tree
     - 47.3% before the tree
     - -1.403 / -272.08 at placement; -0.839 / -31.35 after the tree; -2.381 / -167.58 at global route
     - -0.631 at placement; -0.437 after the tree; -2.216 at global route
     - +0.001 at ff after the tree
     - 0 (first global route)
     - n/a
     - 734,708 cells

   * - route-04 B
     - RTL of 45f635f, flow of 51a7938 (no regions)
     - global route (stopped on 76 overflows)
     - 7
     - 67,513
     - 83,144 before the tree
     - 48.8% before the tree
     - -1.343 / -47.46 at placement
     - -0.155 at placement
     - n/a
     - 76 (first global route)
     - n/a
     - 845,258 cells
   * - route-04 A
     - RTL of 2e1d1d6, flow of 03fa024 with regions
     - placement
     - 7
     - 65,804
     - 87,778
     - 50.2%
     - -1.470 / -228.77
     - -1.423
     - n/a
     - n/a
     - n/a
     - 943,704 cells
   * - route-04 D
     - RTL of 45f635f, flow of 03fa024 with regions
     - placement
     - 7
     - 67,513
     - 90,565
     - 50.0%
     - -3.628 / -705.34
     - -0.750
     - n/a
     - n/a
     - n/a
     - 930,516 cells
   * - route-04 B1
     - B's placement, tree stage of c9c1813, no global-route reserve on met3 and met4
     - global route (stopped on GRT-0228 in repair)
     - 7
     - 67,513
     - 83,144 before the tree
     - 48.8% before the tree
     - -0.813 / -11.05 after the tree; -2.406 / -1659.2 at the first global route
     - -0.863 after the tree
     - +0.051 at ff after the tree
     - 0 (first global route)
     - n/a
     - 845,258 cells before the tree
   * - route-04 E
     - RTL of 2e1d1d6, flow of 753f5dc and 6841a3d
     - global route (stopped on congestion in the first repair round)
     - 7
     - 65,804
     - 80,364 before the tree
     - 49.0% before the tree
     - +0.378 at placement; +0.068 after the tree; -2.466 / -769.7 after the first global-route repair
     - -0.145 at placement; -0.356 after the tree
     - +0.053 at ff after the tree
     - 0 (first global route)
     - n/a
     - 855,412 cells before the tree
   * - route-05 F
     - E's placement and tree (route-04); global route of 1529c03 and 1ab9e88
     - global route (stopped in its second repair round)
     - 7
     - 65,804
     - 80,364 before the tree
     - 49.0% before the tree
     - -3.393 / -1967.9 (all clocks) at the first global route; -2.466 after the first repair round
     - -1.863 at the first global route
     - +0.055 at ss after the first repair round
     - 0 (first global route); overflow after the first reroute
     - n/a
     - 855,412 cells before the tree
   * - route-05 G
     - RTL of 2e1d1d6, routability-driven placement (1198c36), global route of 4abb59c, route and final of b7d2a2b
     - final (GDS), sign-off run signoff-02
     - 7
     - 65,804
     - 82,349 before the tree
     - 49.3% before the tree
     - -0.172 at placement; -0.307 after the tree; -2.016 / -996.7 (all clocks) at the first global route; -1.624 / -213.05 at the end of global route; -0.488 / -14.89 routed (flow extraction)
     - -0.681 at placement and after the tree; -0.863 at global route; -0.878 routed (flow extraction)
     - +0.113 at ff routed (flow extraction)
     - 0
     - 0 router markers
     - 878,867 cells before the tree
   * - route-06 J
     - RTL of 2e1d1d6; placement of e3b1361 (identical to G's); leaf-balanced tree of 582c111; global route of 613e13e; detailed route of 613e13e stopped in its diode round, first route taken on by hand
     - final (GDS), sign-off run signoff-03
     - 7
     - 65,804
     - 82,349 before the tree
     - 49.3% before the tree
     - -0.172 at placement; -0.005 / -0.01 after the tree; -1.910 / -785.8 (all clocks) at the first global route; -0.702 / -49.72 at the end of global route; -0.443 / -1.24 routed (flow extraction)
     - -0.336 after the tree; -0.881 at global route; -1.162 / -331.62 routed (flow extraction, the clock gates' enables)
     - hold met at ff after the tree
     - 0
     - 0 router markers (first route)
     - 878,867 cells before the tree
   * - route-07 K
     - RTL of 2e1d1d6; J's placement; tree split at the macro wall with a scan clock trunk (b3b2043); global route of b3b2043
     - global route (stopped there)
     - 7
     - 65,804
     - 82,349 before the tree
     - 49.3% before the tree
     - -0.287 / -1.08 after the tree; -3.105 / -1,089.5 (all clocks) at the first global route; -3.298 after the route step's second round
     - -2.153 after the tree (a buf_1 chain on a gearbox gate enable); -3.318 / -3,106.12 at the end of global route
     - hold met at ff after the tree
     - 0
     - n/a
     - 878,867 cells before the tree
   * - route-07 L
     - RTL of 2e1d1d6; J's placement and tree (rebuilt to the same bytes by 736e0e6); global route, detailed route and final stage by make at 736e0e6
     - final (GDS), sign-off run signoff-04
     - 7
     - 65,804
     - 82,349 before the tree
     - 49.3% before the tree
     - -0.005 / -0.01 after the tree; -1.910 / -785.8 (all clocks) at the first global route; -1.146 after the route step's second round; -1.277 / -215.95 on the report's fresh route; -0.930 / -56.24 routed (flow extraction); -1.005 / -749.2 (all clocks) in signoff-04
     - -0.336 after the tree; -1.431 / -878.20 on the report's fresh route; -1.813 / -637.82 routed (flow extraction, the clock gates' enables)
     - hold met at ff after the tree; -0.028 func ff and -0.245 shift ff in signoff-04
     - 0
     - 0 router markers
     - 878,867 cells before the tree
   * - route-08 P
     - RTL of 0ab2135 (phase copies, insert hit for both sources); ``make views`` on a clean clone of 0ab2135, eight threads
     - global route (stopped on EST-0104 in the pclk balance)
     - 7
     - 66,258
     - 83,622 before the tree
     - 49.6% before the tree
     - -1.273 / -48.45 at placement; -0.295 / -0.50 after the tree; -3.215 / -1,368.3 (all clocks) at the first global route
     - -0.385 at placement; -1.108 / -165.56 after the tree (a window entry's enable behind 20 buf_1 from the setup repair)
     - hold met at ff after the tree
     - n/a
     - n/a
     - 898,955 cells before the tree
   * - route-08 Q
     - P's placement and scan database; multicycle from clk_core to the clk_core gate enables; tree and global route by make at 63c6247, four threads
     - global route (a fallback, not routed)
     - 7
     - 66,258
     - 83,622 before the tree
     - 49.6% before the tree
     - -0.431 / -0.57 after the tree; -2.891 / -1,327.8 (all clocks) at the first global route
     - -0.253 / -4.50 after the tree
     - hold met at ff after the tree
     - round 2 reroute overflowed; stopped
     - n/a
     - 898,955 cells before the tree
   * - route-08 R
     - P's placement and scan database; the multicycle and the tree split at the macro wall; tree, global route, detailed route and final stage by make at 81cf838 (tree, global route) and 5f02bcd (detailed route, final stage)
     - final (GDS), sign-off run signoff-05
     - 7
     - 66,258
     - 83,622 before the tree
     - 49.6% before the tree
     - -0.079 / -0.12 after the tree; -2.744 / -998.5 (all clocks) at the first global route; -1.028 / -118.72 on the report's fresh route; -0.895 / -87.15 routed (flow extraction, clock nets read with their wires)
     - -0.846 / -12.49 after the tree (``scan_out[3]``); -1.078 / -72.95 on the report's fresh route; -0.746 / -104.97 routed (flow extraction)
     - hold met at ff after the tree; -0.068 clk_core and -0.040 clk_mem at ff routed (flow extraction)
     - 0
     - 0 router markers
     - 898,955 cells before the tree
   * - route-09 S
     - RTL of 634c6c2 (the AXI port's client bits from its index); ``make views`` on a clean clone of 03dae6e (tie cell per clone, leaves by count, wall repeater, repeated trunk), fast-forwarded to fadaafc (pclk balance offset) and 6d09e43 (antenna rounds) before the stages that read them, eight threads, fourteen for the detailed route
     - hand-off views, sign-off run signoff-06
     - 7
     - 66,378
     - 84,447 before the tree
     - 49.7% before the tree
     - -0.520 / -17.41 at placement; -0.204 / -0.62 after the tree; -0.724 / -18.31 on the report's fresh route; -0.396 / -3.33 routed (flow extraction)
     - -0.372 at placement; -0.688 / -76.17 after the tree; -0.909 / -99.89 on the report's fresh route; -0.786 / -81.00 routed (the DFI read-valid input, ``scan_out[3]``)
     - hold met at ff after the tree; -0.024 clk_core at ff routed (flow extraction)
     - 0
     - 0 router markers
     - 907,718 cells before the tree
   * - route-10 T
     - RTL of d3a8934 (DFI read data and valid registered at the pins); ``make views`` on a clean clone of 0c6f7e7 (DFI input registers beside their pins, scan pins level with their chains), eight threads; stopped as the detailed route began
     - global route (route-10.rst)
     - 7
     - 66,224
     - 83,697 before the tree
     - 49.6% before the tree
     - -0.399 / -1.61 at placement; -0.084 / -0.09 after the tree; -2.194 / -627.90 on the report's fresh route (the north branch detoured)
     - +0.908 at placement; -0.005 / -0.01 after the tree; -0.512 / -0.88 on the report's fresh route (``scan_out[5]``)
     - met after the tree; -0.306 clk_core and -0.599 clk_fab at ss on the report's fresh route
     - 0 after the last of three full routes
     - n/a
     - 901,127 cells before the tree
   * - route-10 U
     - T's tree database; ``make grt`` on a clean clone of 1f0540a (a small reroute overflow left to the detailed route), eight threads
     - global route (route-10.rst)
     - 7
     - 66,224
     - 83,697 before the tree
     - 49.6% before the tree
     - -0.953 / -141.7 (all clocks) on the saved routes
     - -0.111 on the saved routes (window gate enables)
     - +0.141 at ss on the saved routes
     - 1 gcell over by one track, left to the detailed route
     - n/a
     - 901,127 cells before the tree
   * - route-10 U, routed
     - U's global route; ``make final ROUTE_THREADS=10`` on its clean clone fast-forwarded to d199640 (flow files as 1f0540a's), ten threads for the detailed route
     - final (GDS), sign-off run signoff-07 (route-10.rst, signoff-07.rst)
     - 7
     - 66,214
     - 83,697 before the tree
     - 49.6% before the tree
     - -0.814 / -67.99 routed (flow extraction; sign-off -0.814 over 284 endpoints)
     - -0.337 / -3.45 routed (flow extraction)
     - +0.150 at ss, -0.055 clk_core and -0.073 clk_fab at ff routed (flow extraction)
     - 1 gcell over by one track, left to the detailed route
     - 0 router markers, 0 antenna nets
     - 901,127 cells before the tree
   * - route-11 V
     - RTL of d9eeb4f (per-client copies of the arbiter's bank masks and the window's thresholds, registered read buffer ready bit); ``make place`` and ``make grt`` on a clean clone, four threads; stopped in the global route's second round (GRT-0232)
     - global route, second repair round (route-11.rst)
     - 7
     - 69,763
     - 86,953 before the tree
     - 50.0% before the tree
     - +0.197 at placement; +0.014 after the tree; -1.826 / -804.2 (all clocks) at the first route; -0.399 after the first round's timing repair
     - +0.817 at placement; +0.032 after the tree
     - +0.327 after the tree
     - 2 gcells over by one track after the first round
     - n/a
     - 933,923 cells before the tree
   * - route-11 W
     - V's placement and scan database; tree stage of e3491ad (north driver under the wall); ``make grt``, eight threads
     - global route (route-11.rst)
     - 7
     - as V
     - 86,953 before the tree
     - 50.0% before the tree
     - +0.014 after the tree; -1.827 / -635.0 (all clocks) at the first route; -0.761 / -127.8 (all clocks) on the saved routes
     - +0.032 after the tree; 0.000 on the saved routes
     - +0.259 after the tree; +0.236 at ss on the saved routes
     - 8 gcells over by one track, left to the detailed route
     - n/a
     - 933,923 cells before the tree
   * - route-11 W, routed
     - W's global route; ``make final NUM_THREADS=8 ROUTE_THREADS=10`` on W's clone (e3491ad), ten threads for the detailed route
     - final (GDS), sign-off run signoff-08 (route-11.rst, signoff-08.rst)
     - 7
     - 69,763
     - 86,953 before the tree
     - 50.0% before the tree
     - -0.346 / -18.29 routed (flow extraction); sign-off -0.667 over 158 endpoints (all clocks, clk_fab leads)
     - -0.115 / -0.72 routed (flow extraction)
     - +0.250 at ss, -0.008 clk_core at ff routed (flow extraction)
     - 8 gcells over by one track, left to the detailed route
     - 0 router markers, 0 antenna nets
     - 933,923 cells before the tree
   * - route-11 X
     - branch r12 (8a0027c, the bank tracker's ready and open bits copied per client) with 83aff65 merged (0b1ed30); ``make grt`` on a clean clone, four threads; stopped at its first global route
     - first global route (route-11.rst)
     - 7
     - 70,747
     - 87,447 before the tree
     - 50.1% before the tree
     - +0.516 at placement; +0.120 after the tree
     - +0.473 at placement; +0.002 after the tree
     - +0.386 after the tree
     - 2 gcells over by one track at the first route (stops the stage)
     - n/a
     - 938,928 cells before the tree
   * - route-11 W, ECO (route-12)
     - W's routed database; ``make final NUM_THREADS=4 ROUTE_THREADS=10`` on W's clone with a7b8804 (the ECO in the chain) applied, four threads
     - ECO and final (GDS), sign-off run signoff-09 (route-12.rst, signoff-09.rst)
     - 7
     - 69,753
     - 86,953 before the tree
     - 50.0% before the tree
     - -0.346 / -18.30 on the ECO database (flow extraction); sign-off -0.667 over 158 endpoints (all clocks, clk_fab leads)
     - -0.115 / -0.72 (flow extraction)
     - +0.022 at ff in both modes (sign-off); +0.289 at ss
     - n/a
     - 0 router markers, 0 antenna nets
     - 1,272,860 in the final netlist (sign-off)
   * - route-12 X
     - X's placement and tree (route-11); ``make grt`` on X's clone at eb9b4d2, then again at 8e57ed0 (three congestion iterations per incremental update), four threads
     - global route: first route stood with 2 gcells one track over; stopped in round 1's design repair after 2 h 38 min; the second start was still in it at landing (route-12.rst)
     - 7
     - 70,747
     - 87,447 before the tree
     - 50.1% before the tree
     - +0.516 at placement; +0.120 after the tree; -4.915 / -2,210.5 (all clocks) at the first route
     - +0.002 after the tree
     - +0.386 after the tree
     - 2 gcells over by one track at the first route, left to the detailed route
     - n/a
     - 938,928 cells before the tree
   * - route-12 Y
     - e7f3708 (r13: read data select copies); ``make grt`` on a clean clone, four threads; global route started again at 200b42e
     - global route: stopped in round 1's design repair after about 1 h 40 min; the second start was still in it at landing (route-12.rst)
     - 7
     - 70,943
     - 87,211 before the tree
     - 50.1% before the tree
     - +0.286 at placement; +0.028 after the tree; -2.392 / -743.2 (all clocks) at the first route
     - -0.423 (1 endpoint) at placement; 0.000 after the tree
     - +0.288 after the tree
     - none at the first route
     - n/a
     - 934,424 cells before the tree
   * - route-12 Z
     - 6eef021 (r14: the select copies held beside the column registers in placement); ``make place``, ``make cts``, ``make grt`` on a clean clone, four threads
     - tree stage; global route started at landing (route-12.rst)
     - 7
     - 70,943
     - 87,710 before the tree
     - 50.2% before the tree
     - +0.789 at placement; +0.358 after the tree
     - -0.620 (2 endpoints) at placement; -0.038 (1) after the tree
     - +0.327 after the tree
     - n/a
     - n/a
     - 943,208 cells before the tree
   * - route-13 r19
     - df1c6f4 (the router's own reserves, the repair rounds on the routes read back as a parasitic file); ``make grt`` on a copy of route-12 Z's build folder, eight threads
     - global route in 577 s and 287 s (route-13.rst); detailed route started
     - 7
     - 70,943
     - 105,714 at global route, diodes included
     - not read
     - -1.125 / -116.23 at global route (router's estimates)
     - -0.501 (30 endpoints)
     - +0.183
     - none on the first route; 10 gcells by one track on the report's route
     - n/a
     - 1,228,152 cells at global route
   * - route-13 r20
     - 125b7cf (r19 with a closing setup and hold repair on the router's estimates); ``make grt`` on a copy of route-12 Z's build folder, six threads
     - global route in 1,082 s and 526 s (route-13.rst); detailed route started, seven threads
     - 7
     - 70,943
     - 105,778 at global route, diodes included
     - not read
     - -0.239 / -6.09 at global route (router's estimates); clk_fab +0.177
     - -0.617 (10 endpoints)
     - +0.175
     - none on the first route; 12 gcells by one track on the report's route
     - n/a
     - 1,229,567 cells at global route
   * - route-14 A
     - 2725e21 (route-12's RTL of 6c06f44); ``make cts`` on this machine, seven threads; then ``make grt`` with met1 0.25 and met2 0.05 (route-14.rst)
     - global route stopped after its first repair round's full route (2,092 s)
     - 7
     - 70,943
     - not read
     - 50.2%
     - +0.789 / 0.00 at placement (Z's figures); clk_fab +1.868
     - -0.620 (2 endpoints) at placement
     - not read
     - none on the first route; 61 gcells by up to 2 tracks after the first round's reroute; 1 gcell after the full route
     - n/a
     - 943,208 cells at placement
   * - route-14 B1
     - ca1bdd0 (the four mends, the age-limit count in P0); ``make cts``, seven threads
     - placement; stopped in the tree stage
     - 7
     - 72,626
     - 94,277
     - 50.8%
     - -2.442 / -217.56 at placement (137 endpoints, all in the arbiter); clk_fab +1.292
     - +0.680
     - not read
     - n/a
     - n/a
     - 989,498 cells at placement
   * - route-14 B2
     - cc9fa07 RTL (the count's grant bank to the closing bits only) with the flow of 5733a51, and 821e4c6 for the global route; ``make cts`` and ``make grt``, seven and ten threads
     - global route in 1,330 s and 833 s (the stage with 5733a51 stopped on its overflow at 1,764 s); first route (fourteen threads) with 0 violations after 54 iterations in 6 h 47 min, 467 antenna nets; its antenna round (da6a029 to ee1872f) stood at 287 markers after fifteen iterations and was stopped (runs/route-14.rst)
     - 7
     - 72,947
     - 93,119 at placement, 112,526 at global route with diodes
     - 50.7% at placement
     - -1.809 / -116.56 at placement (132 endpoints, all in the arbiter); -0.553 / -19.28 after the tree; -1.926 / -351.29 at global route (746); clk_fab +1.046, +0.050, -0.558
     - +0.701, +0.025, -1.532 (60 endpoints)
     - met at every stage
     - none on the first route; 23 gcells by one track after the second round, left to the detailed route
     - n/a
     - 983,287 cells at placement
   * - route-14 B0
     - B2's first route; ``make -o build/flow/1_synth.v final NUM_THREADS=4 ROUTE_THREADS=14 ANTENNA_ROUNDS=0`` at ee1872f on a copy of B's build folder, four threads
     - ECO and final (GDS), sign-off run signoff-10 (route-14.rst, signoff-10.rst)
     - 7
     - 72,937
     - 112,590 in the final netlist
     - 50.7% at placement
     - -1.566 / -120.39 (323) on the ECO database (flow extraction); sign-off -1.566 over 377 endpoints (all clocks); clk_fab +0.258
     - -0.242 / -5.31 (54) (flow extraction)
     - +0.020 at ff (flow); sign-off: met in func, shift -0.045 at ss (8 pclk endpoints)
     - n/a
     - 0 router markers, 471 antenna nets (no antenna round)
     - 1,286,440 in the final netlist (sign-off)
   * - route-15 D, first stage
     - ``make grt NUM_THREADS=12`` at 9b1eb90 (RTL of 2b31f85) from synthesis in an empty build folder, twelve threads
     - global route; the closing repair's buffering took the route step to -4.411 (route-15.rst)
     - 7
     - 73,754
     - 93,468 at placement
     - 50.7% at placement
     - placement -2.033 / -38.13 (66); tree -0.922 / -5.82 (24); stage report -4.458 / -1,634.83
     - placement -0.731 (1); tree +0.015; stage report -0.341 (53)
     - tree +0.053 at ff; stage report +0.322 at ss
     - 12 gcells one track over, left to the detailed route
     - n/a
     - 981,279 at placement
   * - route-15 D
     - D's tree database; ``make grt`` then ``make final NUM_THREADS=12 ROUTE_THREADS=14`` at a60541d (closing repair without buffering on routes read back)
     - global route; first detailed route stopped after eighteen iterations (route-15.rst)
     - 7
     - 73,754
     - 93,468 at placement
     - 50.7% at placement
     - route step -1.481 / -369.67; stage report -1.503 / -366.58 (638)
     - stage report -0.373 / -3.92 (49)
     - stage report +0.335 at ss
     - 12 gcells one track over, left to the detailed route
     - 1,125 router violations after the seventeenth iteration when stopped
     - 981,279 at placement
   * - route-15 D2
     - ``make grt NUM_THREADS=1`` at 7d8d147's RTL with a60541d's flow, from synthesis in an empty build folder, one thread
     - global route (route-15.rst)
     - 7
     - 74,078
     - 94,168 at placement
     - 50.9% at placement
     - placement -1.077 / -32.27 (71); tree -0.264 / -0.69 (5); route step -1.057 / -112.23; stage report -1.168 / -135.97 (482)
     - placement +0.571; tree +0.018; route step -0.207 (``scan_out[3]``); stage report -0.123 (39)
     - tree +0.050 at ff, +0.363 at ss
     - 9 gcells one track over, left to the detailed route
     - n/a
     - 996,424 at placement
   * - route-16 tree
     - ``make cts NUM_THREADS=4`` at 5f3274b (RTL of 7d8d147), from synthesis in an empty build folder, four threads
     - tree stage (route-16.rst); the figures are route-15 D2's to the last digit
     - 7
     - 74,078
     - 94,168 at placement
     - 50.9% at placement
     - placement -1.077 / -32.27 (71); tree -0.264 / -0.69 (5)
     - placement +0.571; tree +0.018
     - tree +0.050 at ff
     - n/a
     - n/a
     - 996,424 at placement
   * - route-16 v1
     - route-16 tree's database; ``make`` at a branch of b97008c (reserves met1 0.25, met2 to met4 0.05 at global route; 3 tracks over allowed), four threads
     - stopped on the first route's overflow at 1,120 s
     - 7
     - 74,078
     - as route-16 tree
     - as route-16 tree
     - not read
     - not read
     - not read
     - 44 gcells by up to 2 tracks on the first route
     - n/a
     - not read
   * - route-16 v2
     - as v1 with none on met4 (met1 0.25, met2 and met3 0.05)
     - global route stopped in the full route after repair round 1
     - 7
     - 74,078
     - as route-16 tree
     - as route-16 tree
     - first route -6.463 / -1,368.8 on the router's estimates
     - not read
     - not read
     - 8 gcells by one track on the first route; 206 by up to 4 tracks after round 1's reroute
     - n/a
     - not read
   * - route-16 v3
     - as v1 with met1 0.25 and met2 0.05 only (c18cb55, branch v3); ``make build/flow/9_route_first.odb NUM_THREADS=4 ROUTE_THREADS=14``
     - global route; first detailed route stopped in its fifteenth iteration (398 violations after fourteen, 3 h 16 min, fourteen threads), following route-14 B's counts (route-16.rst)
     - 7
     - 74,078
     - as route-16 tree
     - as route-16 tree
     - route step -1.039 / -106.10; stage report -5.080 / -942.48 (1,147)
     - route step -0.172 (``scan_out[3]``); stage report -0.137 (44)
     - not read at ff; +0.245 at ss in the stage report
     - 6 gcells one track over, left to the detailed route
     - 398 router violations after fourteen iterations; no database written
     - not read
   * - route-16 v4
     - as v3 with met1 0.45 (branch v4 of c18cb55), one core beside v3's detailed route
     - stopped on the first route's overflow at 2,258 s
     - 7
     - 74,078
     - as route-16 tree
     - as route-16 tree
     - not read
     - not read
     - not read
     - 2,352 gcells by up to 9 tracks on the first route
     - n/a
     - not read
   * - route-14 C
     - B2's tree database; ``make grt NUM_THREADS=8`` at 552c506 (branch rc: met1 0.25 and met2 0.05 kept back at global route, none on met3 and met4), eight threads
     - stopped on the first route's overflow at 515 s
     - 7
     - 72,947
     - 93,119 at placement
     - 50.7% at placement
     - B2's up to the tree stage
     - B2's up to the tree stage
     - B2's up to the tree stage
     - 19 gcells by up to 3 tracks on the first route, 16 of them in Q1's pin row
     - n/a
     - not read
   * - eco-02
     - route-09 S's routed database and extractions; flow/eco_fix.tcl as committed with its record, steps outside make, four threads
     - ECO edit steps; reroute stopped at 514 router markers
     - 7
     - 66,378
     - 104,441 after routing, 17 buffers added
     - not read
     - not read by clock; -0.786 for all clocks before and after the edit steps (S's extraction, the changed nets estimated)
     - not read by clock
     - -0.024 to +0.022 at ff on the edit steps' timing; not routed
     - n/a
     - 514 router markers when stopped
     - not read
   * - eco-03
     - route-09 S's routed database and extractions; ``make eco`` at dd247d2 with the earlier stages held as built, four threads
     - ECO edit steps and reroute; 9_eco.odb of dd247d2 has the 13 new nets open, the route step of 9655d4a stopped in its antenna round (DRT-0352)
     - 7
     - 66,378
     - 104,441 in S, 14 cells added (8 repeaters, 5 hold buffers, 1 diode)
     - not read
     - -0.396 / -3.95 on dd247d2's database with 13 nets open (flow extraction; S -0.396 / -3.33)
     - -0.783 / -80.96 on the same database (S -0.786 / -81.00)
     - +0.014 clk_core at ff on the same database (S -0.024)
     - n/a
     - 0 router markers in both routes, 13 nets open in the first
     - not read

Records: place-01.rst to place-05.rst, route-01.rst, route-02.rst, signoff-01.rst, route-03.rst,
route-04.rst, route-05.rst, signoff-02.rst, route-06.rst, signoff-03.rst, route-07.rst, signoff-04.rst, eco-01.rst,
route-08.rst, signoff-05.rst, route-09.rst, signoff-06.rst, eco-02.rst, route-10.rst, eco-03.rst,
signoff-07.rst, route-11.rst, signoff-08.rst, route-12.rst, signoff-09.rst, route-13.rst, route-14.rst, signoff-10.rst, route-15.rst and route-16.rst. final.png is the routed layout of route-05 G
(signoff-02); place.png is G's placement (J's is the same) and grt_congestion.png the congestion of G's global route.
route-06_final.png is the routed layout of route-06 J (signoff-03), route-07_final.png that of route-07 L
(signoff-04), route-08_final.png that of route-08 R (signoff-05), route-09_final.png that of route-09 S
(signoff-06), route-10_final.png that of route-10 U (signoff-07) and route-11_final.png that of
route-11 W (signoff-08), route-14_final.png that of route-14 B0 (signoff-10). route-13_grt_congestion.png is the congestion of route-13 r20's global
route, and route-15_grt_congestion.png that of route-15 D's.

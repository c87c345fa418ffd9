=====================================================================
eco-03: the targeted ECO without moved or wider cells, on route-09 S
=====================================================================

Route-09 S has a few misses that need no new placement: one hold endpoint at ff, eight clock pins at tt,
34 pins over the slew limit at ss and one antenna net. The targeted ECO of eco-02 repaired them with
repeaters, wider drivers, a moved clock gate and hold buffers, and its reroute stood at about 500 router
markers. This form of ``make eco`` (flow/eco_fix.tcl, flow/reroute.tcl) keeps every placed cell where it
is and at its width: the slew step adds repeaters only, the hold steps add buffers, and the clock gates
are left alone. The final stage still reads 9_route.odb.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Step
     - Corner, mode
     - What it does
   * - slew
     - ss, func
     - ``repair_design`` with a 5% margin; a driver that it sized to a wider master goes back to its own
   * - hold
     - ff and tt, func and shift
     - ``repair_timing -hold`` to a margin of 0.02 ns, at most 0.05% of the cells as buffers
   * - legalization
     - every edit step
     - only new cells move; a new buffer placed more than 20 um from its point is taken out again
   * - route
     - ss
     - a global route of the whole design for guides, then the nets whose wires end on a worker's edge
       inside a pin lose theirs, the detailed route, a check for open nets, up to three antenna rounds
   * - reports
     - ss, ff, tt
     - the flow's routed reports on a fresh extraction, and the slew at every clock pin at tt

Causes and fixes
----------------

Markers of eco-02. Its last marker report (514 markers, 478 shorts and 36 spacing, on met1 and met2)
clusters at the cells that the edit steps moved or widened, not at the new nets' own routes:

==================================  =======  =======================================================
Window (um)                         Markers  Edited cells in it
==================================  =======  =======================================================
x 850 to 950, y 500 to 620          46       the moved clock gate ``u_arbiter.cg_core_ctrl_c1``
x 1,270 to 1,340, y 1,320 to 1,420  42       ``_073873_``, a211oi_2 to a211oi_4, moved 20 um
x 1,980 to 2,060, y 1,780 to 1,850  57       ``_077808_``, sized up in place
x 1,800 to 1,920, y 880 to 1,130    83       ``place25234`` and ``_093424_`` sized up, ``wire47859``
x 720 to 830, y 1,580 to 1,860      57       five buf_16 repeaters on write buffer data nets
==================================  =======  =======================================================

These five windows hold 285 of the 514 markers. The rest lie on nets that the second round of that
route had taken up because a marker named them.

A wider or moved cell covers pins and wires of neighbours that kept their routes, and the router has to
tear those up one marker at a time. The test enable net of the moved gate (net39897, 21 pins) alone
carried 83 markers. In this form the clock gate stays, and the six drivers that ``repair_design``
sized to a wider master are set back (one, of equal width, keeps its new master). The three repeaters
that the placer had put 110 to 135 um from their points, and a fourth 30 um off, are taken out again,
so their nets keep the wires they had.

Stops on pins without an access point. Both stops of eco-02 were on RESET_B pins of scan registers
that no step touched::

  [ERROR DRT-1231] Pin u_read_buffer.g_client\[1\].lap\[36\]_reg/RESET_B does not have access point

The wire of that pin's net, read from S's database, has two pieces that meet at y = 1,497.300 um, which
is the edge between two of the first iteration's workers (seven gcells of 6.9 um, 48.3 um). The pin
reaches 5 nm across that edge (y 1,496.735 to 1,497.305 um) and its access point lies below it. The
worker above finds a piece ending on the pin inside its own box, but no access point of the pin in
the box, and the router stops. ``u_port0.wbuf_tail[0]_reg/RESET_B`` is the same case on the edge at
x = 1,014.300 um. The route step now takes the wires off every net whose wire has a point on such an
edge inside one of its pins before the detailed route: 139 nets on S, found in 13 s, both of eco-02's
nets among them. They are routed again from their guides.

Open nets without a marker. The first ``make eco`` of this form ended with 0 markers, yet 13 nets of
its 9_eco.odb had no wires: the output nets of the 8 repeaters and the 5 hold buffers. The incremental
global route (``global_route -start_incremental`` and ``-end_incremental`` around the marked nets), run
in a session with no global route before it, printed nothing and gave these new nets no guides, and the
detailed router left them open without a marker. Nets that only changed their pins kept their old
guides and were routed. The new nets of the earlier attempts below, and of eco-02, had no guides either, so their marker counts
say nothing about those nets. The route
step now runs a global route of the whole design (with ``-allow_congestion``), which leaves the wires of
the routed nets alone, and stops the ECO when a net with two or more pins has no wires after a route.

Route attempts
--------------

Each attempt ran in its own session on four threads pinned to four cores, on a copy of S's routed
database and its ss, ff and tt extractions.

.. list-table::
   :header-rows: 1
   :widths: 18 22 10 10 25 15

   * - Attempt
     - Edits
     - Nets without wires
     - Nets split at a pin
     - Markers after each iteration
     - End
   * - eco-02, third route
     - 12 repeaters, 7 wider drivers, the moved gate, 5 hold buffers
     - 64, and 71 more after two stops
     - kept
     - 1,186, then 492 from the fourth iteration on; its nets named in markers routed again: 2,475, 830,
       704, 544, 518, then 514
     - stopped
   * - hold buffers alone
     - 3 hold buffers at ff in func, 2 in shift
     - 10
     - 139
     - 1,032, 86, 66, 0
     - 1 antenna net; the diode's reroute had 0 markers after its first iteration when the session was
       stopped to free the cores
   * - repeaters and hold buffers, steps run by hand
     - 8 repeaters, 1 driver of equal width, 5 hold buffers
     - 30
     - 139
     - 1,059, 77, 0
     - 1 antenna net; stopped in the antenna round's pin access to free the cores for ``make eco``
   * - ``make eco`` at dd247d2
     - as above
     - 30
     - 139
     - 1,059, 92, 77, 0
     - 0 markers; one antenna round (one diode beside ``_098302_``), 0 markers after it and 1 antenna
       net left; 9_eco.odb written, but with the 13 new nets open
   * - route step again at 9655d4a, on the same edits, by hand
     - as above
     - 30
     - 139
     - 1,154, 98, 70, 0
     - 0 markers, no open net, 2 antenna nets; in the antenna round the router stopped on
       ``[ERROR DRT-0352] Input route guides are congested.`` and 9_eco.odb was not written

A first hold-only session with the former route step was stopped during its pin access, once the cause
of the stops had been found. The hold step at ff in the functional mode inserts five buffers when the
slew step has run before it (+0.022 ns) and three without it (-0.017 ns), and without the slew step the shift mode's
step at ff added two more, which took the same endpoint to +0.022 ns.

Results
-------

``make eco`` ran at dd247d2 in a build folder holding copies of S's routed database, its synthesized
netlist and its ss and ff extractions, with the other stages held as built (``make eco -o
build/flow/9_route.odb -o build/flow/1_synth.v NUM_THREADS=4 FLOW_CPUS=11-14``). It wrote 9_eco.odb
after 25 minutes of routing. Its summary::

  slew func ss_100C_1v60: 6 drivers sized to a wider master set back
  slew func ss_100C_1v60: 8 cells added (4 taken out again), 1 resized, 20 nets to route again; setup -0.786 to -0.786, hold 0.082 to 0.082 ns
  hold func ff_n40C_1v95: 5 cells added (0 taken out again), 0 resized, 10 nets to route again; setup 1.328 to 1.328, hold -0.024 to 0.022 ns
  route func ss_100C_1v60: 30 nets without wires to route
  route func ss_100C_1v60: 139 nets with a wire split on a worker's edge at a pin routed again
  route func ss_100C_1v60: routed, 0 router markers, 0 nets routed again for markers or pin access, 1 antenna nets
  route func ss_100C_1v60: antenna round 1: 1 nets before, 1 after, 0 router markers

That database has the 13 new nets open, so the right column below is not a routed result: the new
nets carry no parasitics, and every path through a repeater or hold buffer is timed without its output
wire. The route step at 9655d4a, which routes those nets, stopped in its antenna round, so no routed
report of a complete ECO database exists. The figures are the flow's routed reports in the functional
mode on a fresh extraction of each database.

====================================  ==============================  ==============================
Item                                  S, routed                       first make eco, 13 nets open
====================================  ==============================  ==============================
router markers                        0                               0
hold at ff, clk_core                  -0.024 ns (1 endpoint)          +0.014 ns
hold at tt, clk_core                  +0.025 ns                       +0.080 ns
hold at ss, clk_core                  +0.191 ns                       +0.302 ns
setup at ss, clk_mem                  -0.786 ns, -81.00 ns, 242       -0.783 ns, -80.96 ns, 242
setup at ss, clk_core                 -0.396 ns, -3.33 ns, 30         -0.396 ns, -3.95 ns, 40
setup at ss, clk_fab                  -0.184 ns, -0.35 ns, 2          -0.184 ns, -0.35 ns, 2
pins over 0.5 ns at ss                34                              29
pins over the limits at ff            0                               0
clock-pin slew at tt                  150.13 ps at 8 of 13,424 pins   150.13 ps at 8 of 13,424 pins
antenna nets (flow's check)           1, net37776, 435.94 at          1, net37776, 570.65 at
                                      ``_098302_/A1`` (sign-off)      ``access_write_data[6]_reg/SCD``
cells added                           none                            8 repeaters, 5 hold buffers,
                                                                      1 diode
====================================  ==============================  ==============================

Setup rows give the worst slack, the total and the count of failing endpoints.

What failed and what was not checked
------------------------------------

- The ECO has no complete routed database on S. With the whole global route, the first route of the
  changed and split nets ends with 0 markers and no open net, but ``repair_antennas`` in the antenna
  round routes globally once more and the detailed router then refuses the guides
  (``[ERROR DRT-0352] Input route guides are congested.``). The whole global route ran with
  ``-allow_congestion`` and ended with
  ``[WARNING GRT-0115] Global routing finished with congestion.`` A way round (the antenna round on
  the first route's guides, or diodes without a new global route) was not tried.
- The figures in the results come from a database with 13 open nets and are not routed results.
- The clock-pin slew at tt is not fixed. The clock gate stays where it is, so the eight pins behind
  ``u_arbiter.cg_core_ctrl_c1`` still read 150.13 ps against 150 (the check step on 9_eco.odb). No other
  fix was tried.
- 29 pins stay over the slew limit at ss. The two D nets of ``enq_entry[130]`` and ``[131]`` (24 pins
  with their diodes) and ``u_write_buffer.u_wb2.u_macro/din0[6]`` keep S's wires, because the placer
  put their buf_16 repeaters 30 to 135 um from their points and the step took them out. The drivers set
  back (``place25234``, ``_073873_``) leave four pins at 0.50 to 0.51 ns. A smaller repeater, which
  might find a site nearer, was not tried. The slew step's own count after its edits (1 pin) comes from
  estimates on the nets that the repair had touched and does not hold for the nets restored.
- net37776 still breaks the side-area rule. The antenna round put a diode beside ``_098302_``, and the
  net's reroute moved the long met1 piece to its other load (570.65 at
  ``access_write_data[6]_reg/SCD`` in the flow's check, against 435.94 at ``_098302_/A1`` in S). A
  second round was not run, since the first did not lower the count.
- In the first make eco's database, clk_core setup at ss lost 0.62 ns of total slack and ten more
  endpoints fail, at the same worst slack. The 139 nets routed again for the split wires include four
  clock nets (``clock_delay_370``, ``clock_delay_91`` and two ``clock_tree`` nets) and reset fanout nets; which change moved these
  endpoints was not traced.
- Not run on 9_eco.odb: sign-off, the clock report, the shift mode's routed reports, equivalence and
  the gate-level bench. The final stage still reads 9_route.odb, so the ECO stays outside the chain to
  the layout.
- The congestion of S's global route around the marker windows of eco-02 was not read, and the first
  iteration's worker size (seven gcells) is the router's default, not read from the router.
- The steps ran on S. Route-10 T will have other misses and other nets split on worker edges, and the
  script acts on whatever it finds there.

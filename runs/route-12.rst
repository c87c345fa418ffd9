===============================================================================
route-12: the first route's small overflow, the read data select from copies
===============================================================================

Signoff-08 (route-11 W) left setup at ss at -0.667 ns over 158 endpoints. Its worst paths, read from
the sign-off's own ss report with the cells' positions on W's placement:

=========================================  =========  ==========  ======================================
Start of the failing paths (W, sign-off)    Endpoints  Worst (ns)  What the path does
=========================================  =========  ==========  ======================================
``u_port0.column_read_pointer``             5          -0.667      the read data select, formed at the
                                                                   AR pins (x about 860 um) from the
                                                                   burst records and drain state, east
                                                                   to the column registers beside the
                                                                   read buffer (x about 2,160 um), and
                                                                   the beat back west to
                                                                   ``axi0_rdata`` and the beat skid
``u_port0.column_read_pointer``             2          -0.329      the column pop, formed at the AR
                                                                   pins, east to ``column_valid``
``u_arbiter.act_pick_entry_q``              1          -0.346      the row pick into the ACT mask copies
``insert_source_bank``                      2          -0.314      the insert's bank to the window's
                                                                   wait counts
=========================================  =========  ==========  ======================================

The column registers take the read buffer's 128-bit read data, which pulls them beside the read
buffer at the east edge; port 0's burst records sit beside its AR pins at the west end of the north
edge. The read data select therefore crossed the die twice within the clk_core-to-clk_fab half of a
fabric cycle (12 ns less 0.72 ns of uncertainty): about 5 ns of select logic and wire before the
column registers' mux, 3 ns of wire back.

Changes, each named in its commit:

- f82c988: the global route's first route and every full route run with congestion allowed and are
  judged by the rule that the reroutes already had (at most 20 gcells, each at most two tracks over,
  are left to the detailed route). Route-11 X had stopped on its first route with two gcells one
  track over at the Q1 macro's top edge.
- e7f3708 (branch r13, on r12's bank tracker copies): each AXI port's read data select works from
  copies of the registers that choose the column and the half: the column pointer, the drain's active
  bit and address bit 3, the column classes, the burst get indexes and each burst record's address
  bit 3 (17 registers a port), loaded with the same next state as the originals. The record's bit 3
  is a register of its own beside its copy; kept whole, the records kept 32 address bits that
  synthesis otherwise removes, and left free, each record's bit was merged into its copy.
  flow/synth.tcl keeps the copies and the originals apart (112 cells selected).

Function (r13 at e7f3708). ``make sim-all``: the twelve runs pass, workload 81.2%, read-hit latency
7.5 core cycles, as before. ``make sim-faults``: each of the eleven broken inputs fails. Each new
assertion was seen to fail on a broken input applied alone to a copy of the RTL and run with ``make
sim TEST=workload``:

======================================  ===========================================================
Broken input (tests/cases/)             Run
======================================  ===========================================================
select_copy_fault.patch (the pointer    stops at 9,363 ns on the first select assertion
copy misses the pop)                    (rtl/msch_axi_port.sv line 1084, ``u_port1``)
select_half_fault.patch (the drain's    stops at 9,339 ns on the second select assertion (line
half copy inverted)                     1088, ``u_port1``)
bank_copy_fault.patch (one client's     stops at 9,159 ns in ``g_copy_check[2]`` of the bank tracker
open bits a cycle late, r12)            (line 347); r12's assertion had no broken input before
======================================  ===========================================================

Sign-off's function checks on r13 (``signoff run --only lock,design,bench,coverage,mutants``, three
cores): all five pass; bench 17 of 17 items, mutants 93.3% (28 of 30; the two survivors are the ones
listed since signoff-07: the write buffer's ``release_valid`` never reset and port 1's
``write_burst_get[3]`` inverted), control 95%.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Source
     - Stages
   * - X (second global route)
     - X's clone fast-forwarded to eb9b4d2 (r12 with f82c988 merged), ``make grt NUM_THREADS=4``;
       X's placement and tree stage databases kept
     - global route
   * - Y
     - ``make grt NUM_THREADS=4`` on a clean clone of e7f3708 (r13), empty build folder; its global
       route started again at 200b42e (below)
     - synthesis to the global route
   * - Z
     - ``make place``, ``make cts`` and ``make grt``, four threads, on a clean clone of 6eef021
       (branch r14: r13 with the select copies held beside the column registers in placement),
       empty build folder
     - synthesis to the global route

Placement and tree stage
------------------------

==================  ================  ================  ================  ================
ss, func            V (route-11)      X (route-11)      Y                 Z
==================  ================  ================  ================  ================
synthesized cells   69,763            70,747            70,943            70,943
placed cells        86,953            87,447            87,211            87,710
placement clk_core  +0.197            +0.516            +0.286            +0.789
placement clk_fab   +1.379            +1.015            +1.529            +1.868
placement clk_mem   +0.817            +0.473            -0.423 (1)        -0.620 (2)
tree clk_core       +0.014            +0.120            +0.028            +0.358
tree clk_fab        +0.213            +0.335            +0.276            +0.419
tree clk_mem        +0.032            +0.002            0.000             -0.038 (1)
tree hold           +0.327            +0.386            +0.288            +0.327
==================  ================  ================  ================  ================

Y's and Z's clk_mem misses are DFI write data registers at the south pins fed from the gearbox's
``late_low_needed`` through a chain of repeaters (seven in Y); Y's tree stage met it, Z's left it at
-0.038 ns at one endpoint.

Where the copies went. On Y's placement port 0's 17 copies sit at x 711 to 824 um, beside their
originals, not beside the column registers (x about 2,180 um): the placer kept them by the logic that
loads them. The select logic after them is shallower, so the path still gains. Read on the placement
estimate in a session of its own (the same script on V's and Y's placement databases, arrival from
the launching register's clock pin):

========================================  ==========  ==========
Path, placement estimate                  V           Y
========================================  ==========  ==========
select to ``axi0_rdata[48]``, arrival     8.35 ns     6.07 ns
to ``u_port0.column_valid[1]``, slack     -9.18       -8.13
========================================  ==========  ==========

(the session reads the clocks without their tree, so the slacks are for comparison only)

The ECO in the chain
--------------------

``make eco`` (flow/eco_fix.tcl, runs/eco-03.rst) had never ended on a database: on route-09 S its
antenna round stopped on DRT-0352. Run on route-11 W's routed database (W's clone at e3491ad, ``make
eco NUM_THREADS=4 ROUTE_THREADS=10``, the route stamp as routed), it ran to its end in about 30
minutes: its first route had no antenna net, so no antenna round ran.

==========================================  =============================================
Step (eco_steps.txt)                        W
==========================================  =============================================
slew at ss                                  9 repeaters placed, 6 taken out again (placed
                                            more than 20 um from their points), 12 wider
                                            drivers set back; 57 pins over a limit before,
                                            11 after on the step's own estimate
hold, func, ff                              9 buffers; -0.008 to +0.022 ns
hold, shift, ff                             25 buffers; -0.050 to +0.021 ns
hold, func, tt                              none needed (+0.080 ns)
hold, shift, tt                             5 buffers; +0.013 to +0.003 ns
route                                       100 nets without wires and 147 nets split on a
                                            worker's edge at a pin routed again: 0 router
                                            markers, 0 antenna nets
==========================================  =============================================

On the ECO database's own routed reports (the functional mode only) hold is met at ss, tt and ff
(+0.022 ns at ff), the shift mode's hold steps ended at +0.021 ns (ff) and +0.003 ns (tt), setup at ss is unchanged
(-0.667 ns, the ECO does not repair setup), and slew over 0.5 ns at ss stands at 50 pins (55 on the
routed database): the repeaters that the slew step keeps are few, and its count of 11 was an estimate
before the reroute. The two SRAM output nets over their capacitance limit are unchanged; their
buffer sits about 20 um above the pin, but the router took the stub of ``u_wb0`` ``dout1[0]`` east
along met3 for 160 um and back, and those stubs are kept from every repair. Commit a7b8804 puts the
ECO into the chain: the final stage reads 9_eco.odb.

The incremental sessions' congestion passes
-------------------------------------------

X's second global route (X's clone at eb9b4d2) and Y (e7f3708) both reached the first design repair
of round 1 and stayed in it: X for about 2 h 38 min and Y for about 1 h 40 min when they were stopped, without a
line of output after the repair's first row, where route-11 W's whole first round had taken about 85
minutes (U's 95). A stack of X's session, read with gdb while it ran::

  grt::FastRouteCore::check2DEdgesUsage()
  grt::FastRouteCore::getOverflow2Dmaze(int*, int*)
  grt::FastRouteCore::run()
  grt::GlobalRouter::findRouting(...)
  grt::GlobalRouter::updateDirtyRoutes(bool)
  est::EstimateParasitics::ensureWireParasitic(...)
  rsz::Resizer::resizeToTargetSlew(...)
  rsz::RepairDesign::makeRepeater(...)

Every repeater that the repair places routes its nets again through the incremental session, and
each such update ran the router's overflow passes over the whole grid, up to 50 of them by default,
while an overflow stood. X's first route left two gcells one track over (which f82c988 lets stand);
Y's first route had none, and Y was as slow, so an overflow must arise during the repair or the
passes are not the whole cause; this was not settled. W's sessions were opened without
``-allow_congestion`` (83aff65 came after W). Both runs were stopped; 17e89d8 opens every incremental
session with three congestion iterations (the session's end routes with the full 50), and both were
started again from their tree stage databases (``make grt``, four threads each). Stacks read 10 and
37 minutes into Y's restarted repair were still in the router's overflow scans under the repair's
parasitic updates (``getOverflow2D``, ``check2DEdgesUsage``), so the change has not shown a gain.

Z: the copies held beside the column registers
----------------------------------------------

Since Y's placement kept port 0's copies beside their originals, 6eef021 (branch r14) runs a first
global placement without timing (90 s), holds each port's 17 copies at the centre of that port's
column registers through the timing-driven placement, and sets them free for legalization. In Z the
copies ended at x 2,171 to 2,633 um, beside their column registers (port 0: 2,187 um against 2,155).
Placement took 3,180 s (Y 2,613 s). Z has the best clk_core and clk_fab of the four at placement and
at the tree stage (table above). Read on the placement estimate with the same script as above, the
select to ``axi0_rdata[48]`` arrives 6.10 ns after the launching clock pin (Y 6.07 ns): the beat still
crosses back west from the column registers' mux, and the gain is in the select logic's inputs.

State at this record
--------------------

The restarted global routes of X and Y were still in their first round's design repair when this
record was written (about 1 h 30 min in each), and Z's global route had just started. No global route
figure of route-12 exists yet, and no route-12 database was routed. Each of these runs is judged at
its global route in a later record; r12, r13 and r14 are merged with their placement and tree stage
figures as their only physical evidence.

=====================================================================================
route-10: DFI read data registered at the pins, scan pins level with their chains
=====================================================================================

Signoff-06 (route-09 S) left 268 setup endpoints at ss, 192 of them the DFI read-valid input, and
output setup at ``scan_out[3]``. Both needed a new placement. Route-10 builds the block again from
synthesis with the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Source
     - Stages
   * - T
     - ``make views`` on a clean clone of 0c6f7e7, empty build folder and empty HOME, eight threads
       (fourteen for the detailed route); the clone was not changed while make ran
     - synthesis to the global route, 181 min; stopped as the detailed route began (see below)
   * - U
     - ``make grt`` on a clean clone of 1f0540a with a copy of T's build folder up to the tree stage,
       so that only the global route ran again, eight threads
     - global route, 110 min; the route step's saved routes judged, not routed further

DFI read data at the pins
-------------------------

In signoff-06 the PHY's 2.7 ns input delay, counted from the mean clk_mem arrival (4.859 ns), left
the valid bit about 1.5 ns to reach the enables of 192 capture registers, and it took 3.0 ns::

  7.5591 ^ input external delay
  ...
  10.5783 v rbuf_wr_data[61]_reg/D (sky130_fd_sc_hd__sdfxtp_1)
  -0.8611   slack (VIOLATED)

The gearbox now registers the 64 read data bits and ``dfi_rddata_valid_w0`` at the pins and builds
the column from those registers one clk_mem cycle later (d3a8934). The placement stage sets each DFI
input's port buffer and register beside the pin after global placement (e856fb6), because global
placement pulls a register towards its loads. In T, 66 registers were placed that way (the 65 read
inputs and ``dfi_init_complete``'s first synchronizer stage). The bench's twelve runs pass, with the
workload at 81.2% (80.8% before) and the read-hit latency at 7.5 core cycles.

Scan pins
---------

The floorplan puts the sixteen scan data pins together above the APB pins, before the chains exist,
and the chains of the northern bands began and ended up to 2 mm away from them. The scan stage now
moves each chain's ``scan_in`` pin level with its first register and ``scan_out`` level with its last
(e856fb6). In T the pins lie between 348 and 2,395 um on the west edge, each within 0.2 um of its
register's level, except ``scan_in[0]``, held above the APB pins at 348 um while its first register
sits at 18 um.

Views
-----

The arcs table's figure for ``clk_fab_out`` was the port's delay from the clock generated on the
port itself (0.217 ns on S). The port report now reads the port's driver, counted from the clk_mem
pin (0c6f7e7), which gives 5.010 ns on S, the clock report's figure.

By stage
--------

=================================  ======================  ======================
ss, func                           S                       T
=================================  ======================  ======================
placement, clk_core WNS (failing)  -0.520 (110)            -0.399 (15)
placement, clk_mem WNS (failing)   -0.372 (88)             +0.908
tree stage, clk_core               -0.204 (8)              -0.084 (2)
tree stage, clk_mem                -0.688 (196)            -0.005 (1)
tree stage, latest leaf            5.129                   5.075
first global route, latest leaf    5.184 (spread 0.581)    5.577 (spread 0.999)
after the route balance            5.393 (spread 0.388)    5.826 (spread 0.353)
=================================  ======================  ======================

The placement took 2,233 s (S 1,750 s) through the same 17 routability iterations.

Global route: the north branch
------------------------------

T's first global route already put the latest register 0.39 ns later than S's (5.577 against 5.184 ns,
leaf spread 0.999 against 0.581 ns), and the balance on it placed 757 delay cells (S 367). Each of
the three repair rounds then ended in a reroute of the changed nets that overflowed, and each was
followed by a full route of every net::

  grt: repair round 1, reroute overflowed at 6139 s
  grt: full route after repair round 1, no overflow at 6470 s
  grt: repair round 2, reroute overflowed at 7070 s
  grt: full route after repair round 2, no overflow at 7324 s
  grt: repair round 3, reroute overflowed at 7512 s
  grt: full route after repair round 3, no overflow at 7751 s
  grt: the last full route has no repair after it

A full route moves the clock nets that the balance measured. In the stage report the net of the
north branch, from ``clock_tree_0_1`` in the north band (1,557, 2,298 um) to its children at
(917, 2,307) and (2,197, 2,288) um, carried 0.77 pF (S 0.39 pF), its child's input slew was 0.63 ns
and the child's delay 2.29 ns. The saved guides of that net reach down to y = 1,718 um, a detour of
about 580 um south under the congested band at the queue macros' top edge. Every register on the
north branch then arrives late:

==============================  ======================  ======================
Stage report, ss, func          S                       T
==============================  ======================  ======================
clk_core setup WNS (failing)    -0.724 (111)            -2.194 (833)
clk_fab setup                   -0.305 (2)              -1.705 (66)
clk_mem setup                   -0.909 (208)            -0.512 (13)
clk_core hold                   +0.187                  -0.306 (27)
clk_fab hold                    +0.453                  -0.599 (125)
==============================  ======================  ======================

T's worst paths run from ``insert_source_row[1]`` on the north branch into the window's wait counts
(-2.19 ns), and its hold misses are scan hops between the AXI ports' pack registers. clk_mem is now
set by ``scan_out[5]`` (-0.51 ns, its chain's last register on the north branch) and a few window
gate enables (-0.11 ns); no DFI read input is among its misses. T was stopped as its detailed route
began, since the guides carry the detour.

The stage's rule for an overflow after a reroute is changed (1f0540a): an overflow of at most 20
gcells by at most two tracks stands and is left to the detailed route, and only a larger one leads to
a full route. The report written at T's end held three gcells, each one track over at the top edge of
the Q1 macro. The route step now also writes the timing of the routes that it saves
(reports/grt_route_step.txt), because the stage report routes every net again. U runs the global route
again from T's tree database with that rule.

Run U
-----

U repeats T's global route from T's tree database with the new rule. Its first route and balance
equal T's (757 delay cells, latest 5.826 ns), and both reroutes overflowed by one track in a few
gcells, which now stand::

  grt: repair round 1, 3 gcells over by at most 1 tracks left to the detailed route at 5934 s
  grt: repair round 2, 1 gcells over by at most 1 tracks left to the detailed route at 6554 s

No full route ran, so the clock wires are the balanced ones. The north branch's guides span 65 gcell
boxes down to y = 1,821 um (T: 184 boxes down to 1,718 um). Timing on the saved routes
(reports/grt_route_step.txt), against T's stage report:

=====================  ======================  ======================
ss, func               T, stage report         U, saved routes
=====================  ======================  ======================
clk_core setup WNS     -2.194                  -0.953 (``u_arbiter.block_entries[42]``)
clk_fab setup          -1.705                  -0.825 (``axi0_rdata[46]``)
clk_mem setup          -0.512 (``scan_out[5]``)  -0.111 (window gate enables)
hold, worst            -0.599                  +0.141
setup TNS              -647.7                  -141.7
=====================  ======================  ======================

U's worst paths are the arbiter's block entries, which the second round's timing repair left at
-0.891 ns, and port 0's read data across the die, as in S. No DFI input and no scan port is among
the three worst clk_mem endpoints. U keeps clk_core and clk_fab far from the 0.1 ns that a detailed
route should start from, so it was not routed. Not checked on U: the clock report, the stage
report's fresh route (it routes every net again and would show a different clock), and the
detailed router's handling of the one gcell left over.

U, detailed route
-----------------

U was routed in the next session (`make final ROUTE_THREADS=10` on the clean clone of 1f0540a,
fast-forwarded to d199640, whose flow and constraints files equal 1f0540a's; the thread count was
lowered from 14 to 10 so that a placement could run beside it, which changes the route stage's stamp
and may change its result against a 14-thread route). This departs from the rule that a detailed
route starts only when every clock is within about 0.1 ns at global route: it was run to have a
routed and signed-off database with the DFI read input registers and the scan pin positions in it,
while the setup fixes of route-11 were placed beside it. The route took 3,944 s and ended with 0
router markers; its antenna rounds took 328 nets to 20, 20 to 3 and 3 to 0.

The route stage's own reports (routed extraction):

=====================  ======================  ======================
Routed, func           ss_100C_1v60            ff_n40C_1v95
=====================  ======================  ======================
clk_core setup         -0.814 (242)            +1.902
clk_fab setup          -0.544 (7)              +1.766
clk_mem setup          -0.337 (35)             +1.881
clk_core hold          +0.150                  -0.055 (9)
clk_fab hold           +0.234                  -0.073 (2)
=====================  ======================  ======================

The worst setup paths are those of the saved global routes: the arbiter's ``closing[4]`` to the block
entries and ``issue_entry`` (-0.814 ns) and port 0's read data (``axi0_rdata[46]``, -0.544 ns). The
slew report at ss is led by the north branch of the ``clk_mem`` tree: ``clock_tree_0_1`` drives
0.72 pF and its children's inputs see 1.07 and 1.02 ns, and the children take 1.06 ns. The router
followed the global route's guides below the queue macros (the net runs 1,280 um along the north
band, which is congested at the queue macros' top edge, and met3, the clock's horizontal layer, is
blocked over the macros). A first global route of U's tree database with the clock also on met5 gave
that net 0.23 pF, but the requirements keep met5 for power, so it is not used; route-11 W moves the
north driver under the wall instead (runs/route-11.rst). U was judged whole as signoff-07
(runs/signoff-07.rst).

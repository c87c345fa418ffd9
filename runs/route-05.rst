===========================================================================
route-05: repaired global routes of E and G, and G routed in detail
===========================================================================

Runs of the closure flow on the RTL of 2e1d1d6 (65,804 synthesized cells), with the fixed outline,
the 0.5 ns slew limit, the placed reset and scan-enable trees and the SRAM output buffers. The
stages were run by hand, one session each, in the order and with the scripts that ``make`` uses; the
thread count of each is given. Wire values are the fitted ones of flow/layer_rc.tcl throughout.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Placement and tree
     - Later stages
   * - F
     - E's placement and tree (route-04), 8 threads
     - global route of commits 1529c03 and 1ab9e88, 8 threads; stopped in its second repair round
   * - G
     - routability-driven placement (trial-g 1198c36), placement and tree on 4 threads
     - global route of 4abb59c on 8 threads, detailed route, fill and GDS of b7d2a2b, the detailed
       route on 14 threads

F: E's global route with its repair rounds
------------------------------------------

F starts from E's tree database (route-04, converted for commit 3446d5e). The first global route
had no overflow again (3 min 54 s). Before any repair, with the routed wire estimates, setup at ss
was -3.393 ns (TNS -1967.9)::

  clk_core  -3.393  issue_entry[14]_reg -> u_arbiter.deficit[70]_reg
  clk_fab   -2.728  u_port0.column_read_pointer_reg -> axi0_rdata[16]_reg
  clk_mem   -1.863  fab_phase_reg -> u_port3.cg_fab_read_skid_c10 (gate enable)

Two causes show in these paths:

- Clock skew at global route. The clk_core path launches 4.865 ns after the clock edge and captures
  at 3.830 ns: 1.035 ns of skew between two registers of the centre cluster. After the tree, with
  placement estimates, the same pair read 4.314 and 3.788 ns (0.526 ns, slack +0.276). The routed
  estimate of the clock nets is what grows.
- The AXI read data. Port 0's read-data multiplexer (``_079498_``, at 2,194.7 / 2,426.2 um) sits
  beside the read buffers in the north band's top row, and drives port 0's register at x = 763 um
  through two buffers 850 um and 580 um apart. The first of them (``place20114``, buf_6) carries
  0.695 pF at the first route (1.923 ns of slew) where the placement estimate after the tree had 0.142 pF:
  the route detours through the crowded band.

The congestion picture of that first route (4 threads, same database) is hottest over the arbiter
and window cluster and along the north band, and the bottom fifth of the core is nearly empty.

Round one of the repair fixed 5,412 slew misses (1,725 buffers, 4,859 cells resized), took setup
from -2.478 to -2.466 ns (TNS -769.7, 1,143 endpoints) and hold to +0.055 ns (19 buffers), as in
route-04. Its reroute now ends with the overflow left for a full route (commit 1529c03) instead of
stopping. Round two repaired 956 slew misses (312 buffers), and its setup repair then went from
-2.074 to -6.528 ns (axi0_rdata[63]), after passing -9.926 ns: it had removed 317 buffers, among
them those of the long read-data nets, whose new routes were then longer than estimated. The run was
stopped there, and commit 1ab9e88 leaves buffer removal out of the setup repair at global route.

G: routability-driven placement
-------------------------------

G adds the placer's routability passes to the timing-driven placement, with the router's layer
reserves set in the placement session (trial-g 1198c36), so that cells inflate where the placer's
own route estimate is crowded. Placement inflated cells by 18.30% (final weighted congestion
1.1813) and spread the centre cluster; the bottom fifth stayed nearly empty.

.. list-table::
   :header-rows: 1

   * - Stage (ss)
     - E / F
     - G
   * - placement: cells, utilization
     - 80,364, 49.0%
     - 82,349, 49.3%
   * - placement: HPWL (um)
     - 4,892,904
     - 6,140,590
   * - placement: clk_core / clk_fab / clk_mem WNS (ns)
     - +0.378 / +0.861 / -0.145
     - -0.172 / +1.789 / -0.681
   * - after the tree: clk_core / clk_fab / clk_mem WNS (ns)
     - +0.068 / +0.249 / -0.356 (19 endpoints)
     - -0.307 / -0.084 / -0.681 (580 endpoints, TNS -103.1)
   * - clock report after the tree: clk_core skew, insertion (ns)
     - 1.068, 4.834
     - 1.019, 4.824
   * - first global route: WNS / TNS (ns)
     - -3.393 / -1967.9
     - -2.016 / -996.7
   * - first global route: clk_core / clk_fab / clk_mem WNS (ns)
     - -3.393 / -2.728 / -1.863
     - -2.016 / -0.580 / -1.048
   * - first repair round: setup before and after (ns)
     - -2.478 to -2.466 (1,143 endpoints)
     - -1.597 to -0.876 (1,332 endpoints)
   * - reroute after round one
     - overflow
     - no overflow

G is worse after the tree than E, and better from the first global route on: its placement
estimate is nearer its routed one. G's worst clk_core endpoint at the first route is the read
buffer u_read_buffer.u_rb3.u_macro, its worst clk_mem endpoint a window clock gate's enable.

G's second repair round started at -1.185 ns (1,660 endpoints, axi0_rdata[40]) after the reroute
and ended at -1.027 ns (u_window.wait_count[23]); its reroute overflowed and the full route after
it had none. The antenna repair then stopped the stage::

  [INFO GRT-0015] Inserted 3398 diodes.
  [ERROR ODB-0373] Attempt to connect iterm to dont_touch net u_read_buffer_u_rb0_u_macro_dout1_12__buffered28909

The SRAM output stubs are dont_touch, and the antenna repair cannot give them a diode. The flow now
lifts the hold around each antenna repair, and writes the repaired database ahead of it; G's global
route was run again from its tree database (2,192 s on 8 threads). It repeated the figures above
to the antenna repair, which then inserted 3,398 diodes and lifted the hold from the 640 stubs.

The full route after the second round had no overflow (27.52% of met1 to met4; met1 35.18%, met2
32.17%, met3 21.83%, met4 11.76%; 9,044,582 um), but no repair followed it, so the stage ended with
these figures at ss::

  clock         setup WNS        TNS  failing   hold WNS        TNS  failing
  clk_core         -1.624    -213.05      420     -0.384      -5.13       23
  clk_fab          -0.514      -1.45       11     -0.233      -4.40       61
  clk_mem          -0.863    -385.98     1338      0.452       0.00        0
  pclk             13.696       0.00        0      0.400       0.00        0

and 1,732 pins over the 0.5 ns slew limit (up to 1.21 ns, on the port 0 and port 1 read skid
registers' inputs and an SRAM din).

A version of the stage that repairs after every full route (two to four rounds, each overflowed
reroute followed by a full route with congestion allowed, and that by another round) was run on
G's tree database (8 threads). Its first two rounds repeated G's figures; the full route after the
second round, with congestion allowed, still overflowed, where G's full route without that option
had none. Its third round repaired 341 slew misses and took setup from -1.324 to -1.043 ns (2,076
endpoints), with 120 hold buffers (+0.051 ns), and its reroute overflowed again. The session ended
in its next full route, so the version was not adopted: the stage stays as it produced G.

G was routed in detail from this database, against the rule of starting only with timing nearly
met: the release needs a routed database of the current flow, and no later global route could be
routed within the session.

G's detailed route
------------------

``flow/detail_route.tcl`` on 14 threads took 2,060 s. The first route ended with no router marker
after about 25 minutes (56,484 violations after its second iteration), with 298 nets over the
antenna rules. The antenna round inserted 809 diodes, and its second route took 6 minutes, again
with no marker. 24 nets still break the rules: the repair skips a net that already has a diode
(GRT-0243). Signal wiring: 7,276,163 um (met1 2,613,415, met2 2,841,608, met3 1,357,830, met4
463,309), 809,634 vias. The final stage placed 456,524 fill cells and renamed 1,338 nets apart from
their instances (24 s).

The flow's own routed reports, with OpenRCX and the kit's rules, one corner a session::

  route, func mode, ss_100C_1v60, ns
  clock         setup WNS        TNS  failing   hold WNS        TNS  failing
  clk_core         -0.488     -14.89       90      0.588       0.00        0
  clk_fab           0.164       0.00        0      0.560       0.00        0
  clk_mem          -0.878    -142.99      686      0.596       0.00        0
  pclk             14.455       0.00        0      0.325       0.00        0

  route, func mode, ff_n40C_1v95, ns
  clk_core          1.639       0.00        0      0.119       0.00        0
  clk_fab           1.500       0.00        0      0.113       0.00        0
  clk_mem           1.607       0.00        0      0.126       0.00        0
  pclk             17.340       0.00        0      0.054       0.00        0

The extracted routes read about 1.1 ns better on clk_core than the global route's estimate
(-1.624 ns). Sixteen pins exceed 0.5 ns of slew (at most 0.66 ns, the read skid inputs of ports 0
and 1 and an SRAM din), and one SRAM output, u_read_buffer.u_rb0 dout1[12], drives 0.09 pF against
its 0.03 pF: it is the stub that the antenna repair could not give a diode, so its route is long.
The worst paths:

- clk_core -0.49 ns: u_cmd_queue.refill_stage2_valid_reg to u_window.wait_count[23]_reg.
- clk_mem -0.88 ns: the input dfi_rddata_valid_w0 to the read-buffer write registers
  (rbuf_wr_data), through the enables of 64 and more registers: the input has 2.70 ns of external
  delay after the tree's latency, and eleven cells to its registers.

Routing a database again, and the ECO
-------------------------------------

The eco stage had stopped on DRT-1010 (non-orthogonal wires). Route B's routed database, read and
routed again alone, met no DRT-1010 in the first iteration; read, extracted in the same session and
routed, it does (the earlier reproduction). The eco stage now reads the slow SPEF that the routed
report writes in its own session. The router then stops on RESET_B pins without an access point::

  [ERROR DRT-1231] Pin u_port1.startup_count\[2\]_reg/RESET_B does not have access point
  [ERROR DRT-1231] Pin u_port1.response_skid_valid_reg/RESET_B does not have access point
  [ERROR DRT-1231] Pin u_port2.read_head\[11\]_reg/RESET_B does not have access point

flow/reroute.tcl takes the wires off the nets of every cell within 5 um of such a pin and routes
again. On route B with the eco's hold repair alone (no change was needed), the first attempt freed
95 nets, the second 28 (one more RESET_B pin), and the third routed: 1,925 markers at its first
iteration, then 1,027, 926, 736 and 730, and 730 through iteration 64. So the eco still ends with
markers and stays out of the chain to the layout; the pending row stands with these figures.

The eco stage was also run on G's routed database (6 threads), against the flow's slow SPEF of the
route: setup -0.878 ns and hold +0.307 ns at ss before, 104 cells added, 2,092 nets to route again.
The first reroute stopped on one RESET_B pin without access (u_gearbox.column_column[6]_reg), 38
nets were freed, and the second went from 50,235 markers after its first iteration to 17,940 after
its eighth, when the session ended. Its result is not known.

The antenna round was also tried in a session of its own on route B's first route (1,108 diodes, as
in signoff-01): the same RESET_B pins stopped it twice, and its route then went 25,926, 16,444,
15,817 and 14,589 markers over four iterations, no faster than the second route inside the routing
session (33,182 at its first iteration in signoff-01). It was stopped and not adopted.

Sign-off
--------

G's final database was judged whole as signoff-02 (runs/signoff-02.rst): SIGNOFF OPEN, 24 checks
passed, open antenna, slack, clocks and electrical. Setup at ss is -0.818 ns (1,199 endpoints, a
clk_core path) against -0.488 ns on clk_core in the flow's own routed report, so sign-off's
extraction reads 0.33 ns worse there. Slew at ff agrees with the flow's report (16 pins, worst
0.66 ns); at ss sign-off counts 2,249 pins over (the flow's routed electrical report is written at
ff only).

What is next
------------

- Repair after the last full global route, so that no route reaches detailed routing unrepaired
  (the slew misses of signoff-02 came from the unrepaired last route); the version tried here
  overflowed in its full routes with congestion allowed, so the full route needs its own passes
  without that option, and a repair of slew and hold only after it.
- clk_mem: the DFI read-valid input reaches the enables of the read-buffer write registers through
  eleven cells; a placed tree from the pin, or a register beside the pin, is the next change, the
  latter an RTL change with this report as its reason (the read-hit latency is 7.5 core cycles
  against 10).
- clk_core: the queue's refill stage to the window's wait counts (-0.818 ns in signoff-02).
- The clock tree: insertion, skew and crossings at ss stay over their limits (4.787 ns, 1.365 ns,
  0.898 ns); at the routed database the skew grew from 1.019 ns after the tree to 1.365 ns.
- Antennas: the 24 nets left already carry a diode, which repair_antennas does not add to; each
  needs a second diode nearer its gate or a layer change, by script.
- Hold after routing: tt and ff on scan data pins and the shift-mode AXI inputs of port 2; the
  route changes what the tree stage repaired, so only an ECO on the routed database can mend them,
  and the ECO's reroute is not yet clean.

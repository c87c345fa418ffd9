# Mooreite-MSCH

`msch` is the weighted deficit round-robin DDR2 scheduler of an automotive camera SoC. Four AXI4 ports
(camera writer, display reader, video encoder, CPU cluster) share one x16 DDR2-667 channel through
eight client queues, a lookahead window of the oldest entries of each client, a bank tracker and a
one-cycle pick, and a DFI 1:2 gearbox drives the PHY. An APB3 port holds the quanta, the DDR2 timing
and a direct command register for DRAM initialization. The block is one flat level in sky130hd with
a 83.33 MHz core clock divided from clk_mem by clock gates, and ten SRAM macros hold the queues and
the write and read data buffers.

The design is not signed off. The latest routed database judged whole is route-14 B0
(runs/route-14.rst), the mended RTL's placement, tree, global route and first route, taken through
the targeted ECO and the final stage with the antenna rounds left out, by sign-off run signoff-10
(runs/signoff-10.rst) at commit ee1872f. Signoff-10: SIGNOFF FAIL, 26 checks pass with the locked
limits compared, among them equivalence of the current RTL with the layout's netlist, `rtl`, the
bench and the gate-level bench (81.2% workload on the final netlist), `clocks`, DRC (0 violations),
LVS and crossings. Antenna fails on 471 nets, since the antenna rounds were left out. Slack and
electrical stay open on their pending rows: setup at ss -1.566 ns over 377 endpoints (port 0's read
select copies and the row pick lead), hold in the shift mode at ss -0.045 ns at 8 APB read data
endpoints, slew at 520 pins at ss and two pins over their capacitance limit. The project's clock
report misses insertion (5.246 ns against 3.5) and the clk_core to clk_fab crossing (0.404 ns against
0.4) at ss; scan-sim and the floorplan check pass; four-state cannot run, since Icarus stops while
elaborating the RTL (signoff/pending). The earlier whole runs on route-12's RTL, signoff-09 (route-11 W
after the ECO, runs/signoff-09.rst, SIGNOFF OPEN with setup at -0.667 ns) and the releases 1.1
(route-09 S, signoff-06) and 1.0 (route-05 G, signoff-02), are not signed off either, and their RTL
has the four port faults that route-14 mends.

Route-10 registers the DFI read data and valid bits at their pins (d3a8934), sets those registers
beside their pins, moves each scan chain's pins level with its ends (e856fb6) and leaves a small
global route overflow to the detailed route (1f0540a). Its run U, routed with 0 router markers and 0
antenna nets, took out S's 192 DFI setup endpoints and its `scan_out[3]` miss; U was routed although
its global route was 0.95 ns from met on clk_core, against the flow's rule of about 0.1 ns, to have a
signed-off database with these fixes (runs/route-10.rst says so).

Route-11 (runs/route-11.rst) works on U's worst paths at their cause, which are registers or selects
that one unit broadcasts to all 56 window entries across about 1,300 um of the die: each client's
entries read their own copies of the arbiter's closing bits and P1 grant masks (0ae15aa) and of the
window's wait thresholds (d9eeb4f); the read buffer's ready bit is registered, formed in the cycle
before (0ae15aa, 937c3eb); and the tree stage's north driver sits under the macro wall and feeds its
children up through the side gaps (e3491ad), since the router had taken its 1,280 um net round below
the queue macros (1.07 ns of slew in U). In run V every clock meets setup at placement and at the tree
stage, and V's first global route repair ended at -0.399 ns (U -0.955) before V stopped on GRT-0232 in
its second round; the incremental sessions now allow congestion (83aff65). Run W, V's placement with
the new tree, ends its global route at -0.761 ns (clk_core, the window's wait counts) and -0.715 ns
(clk_fab, port 0's read data) on the saved routes, with clk_mem and hold met and 386 delay cells in
the route balance against U's 757. W, routed with 0 router markers and 0 antenna nets
against the same 0.1 ns rule and for the same reason as U, has setup misses at ss down from 284 to 158
endpoints (sum 72.5 to 22.8 ns), hold misses from 132 to 7, the north branch gone from the slew
report and insertion 5.343 ns against U's 5.622; it adds two SRAM output capacitance misses.

Route-12 (runs/route-12.rst) works on signoff-08's remaining misses. The targeted ECO is in the
chain to the layout (a7b8804): on W's routed database it ran to its end with 0 router markers and 0
antenna nets and met hold at every corner in both modes, which signoff-09 confirms. Port 0's read data
select, formed at the AR pins and carried across the die to the column registers beside the read
buffer and back, now works from copies of the registers that choose the column and half (e7f3708),
held beside the column registers in placement (6eef021); the bank tracker's ready and open bits are
copied per client as well (8a0027c). The global route judges its first route by the small-overflow
rule of its reroutes (f82c988). The bench's twelve runs pass with the same figures (81.2%, 7.5
cycles) and sign-off's function checks pass on this RTL. On their placement and tree stage, runs Y
(the copies free) and Z (the copies held) meet every clock but clk_mem at one or two DFI write data
endpoints (Z: clk_core +0.789 and +0.358 ns, clk_fab +1.868 and +0.419 ns at placement and tree).
No route-12 run reached the end of its global route in this session: the first round's design repair
ran for hours inside the global router's overflow passes (route-12.rst), so route-12's merged RTL and
placement have not been judged at global route, routed or signed off; the figures above are W's.

Route-13 (runs/route-13.rst) finds why those global routes stalled. Every change that the route
step's repair made on the router's estimates was routed again through the router's incremental update,
which scans the whole grid's usage for each change and, while any overflow stands, re-runs the last
full route's 50 congestion iterations; Z's first route kept 5 gcells one track over at the Q1 macro's
pin row with the placement's layer reserves, and its passes took nets round the north band (-4.992 ns).
The global router now keeps reserves of its own (met1 0.20, none on met2 to met4; the first route of Z
ends with no overflow in 2.5 minutes), each repair round reads the routes back as a parasitic file and
estimates the nets that it changes from the placement, and a closing setup and hold repair runs on the
router's own estimates (721e75c, df1c6f4, 125b7cf). On Z's tree-stage database the global route stage
of run r20 (at 125b7cf, six threads) took 27 minutes (W's 1 h 41 min) and judges route-12's RTL and placement for the first
time: clk_core -0.239 ns over 99 endpoints (the insert's source row to the window's wait counts),
clk_fab +0.177 ns (port 0's read data, W's worst path, meets), clk_mem -0.617 ns over 10 DFI write data
endpoints, hold met, 638 pins over 0.5 ns of slew. No route-13 database has been routed to the end or
signed off; the target table's figures stay W's and U's.

Route-14 (runs/route-14.rst) mends four faults seen at the ports on the RTL of 6c06f44, each with a
case in the bench that fails on that RTL and passes on the mended one: the gearbox's read order FIFO
has 17 entries, so reads return at TRDDATA_EN plus tphy_rdlat up to 30 clk_mem cycles (16 held only
29, and reads hung at 30); the refresh interval runs across ENABLE pauses from the first ENABLE, and
up to 15 refreshes are owed and issued after a pause; after an age-limit opening at most HIT_LIMIT + 1
columns issue to the row (HIT_LIMIT + 3 did), the overdue entry's first; and `apb_pready` stays low
from the fall of `rst_n` until the clk_core side is out of reset. The exact count costs timing: the
grant's bank must reach every client's closing copies in the P0 that made it, and run B of the
mended RTL (cc9fa07, built by make from synthesis, flow of 821e4c6 for the global route) misses
clk_core by 1.809 ns at placement and 0.553 ns after the tree stage, where route-12's RTL met it by
0.789 and 0.358 ns. B's global route leaves 23 gcells one track over in the north band and at Q1's pin
row, which the stage now leaves to the detailed route (up to 30 gcells), and ends at -2.037 ns on
clk_core (port 0's select copy, the row pick) on its saved routes and -1.926, -0.558 and -1.532 ns on
clk_core, clk_fab and clk_mem in its stage report, with hold met. B's first route (fourteen threads)
went from 149,972 router violations to none in 54 iterations and 6 h 47 min, one worker holding each
later iteration on one thread, with 467 nets over the antenna rules. The route stage is now two
sessions, the first route and the antenna rounds, and the rounds keep every cell of the routed design
in place (da6a029). The repair takes the wires off each of the 547 nets that take a diode, and their
reroute stood at 287 markers after fifteen iterations, so B0 took B's first route through the ECO and
the final stage with `ANTENNA_ROUNDS=0` and was signed off as signoff-10. Run C, B's tree database
with the placement's met1 and met2 reserves at global route, stopped on its first route with 19
gcells up to three tracks over, 16 in Q1's pin row. The age-limit count assertion now takes HIT_LIMIT
at the ACT that the age limit opened (97e4a82). Synthesis removes the assertion, but a synthesis of
the changed text gives another netlist (74,073 cells against B's 72,937), so B0's chain ran with
`make -o build/flow/1_synth.v` on B's netlist of cc9fa07's RTL, and sign-off's equivalence check
holds the current RTL to it. A clean `make signoff` of this commit would synthesize and lay out the
block again from the start.

<img src="runs/route-14_final.png" width="420" alt="routed layout of msch, route-14 B0: write buffers west, read buffers east, queues north centre">

## Targets and results

Layout figures in the table come from the two latest whole sign-off runs: signoff-10
(runs/signoff-10.rst) on route-14 B0, the mended RTL, run at commit ee1872f in a checkout of the
project on B0's build folder, and signoff-09 (runs/signoff-09.rst) on route-11 W after the ECO of
route-12, route-12's RTL, run at commit a7b8804. Each was recorded by its run in runs/signoff.csv,
which now holds signoff-10's figures; release 1.1's (signoff-06, route-09 S) are in
runs/signoff-06.rst and release 1.0's (signoff-02) in runs/signoff-02.rst. Clock report figures come
from `make clock-report` on the same databases. Bench figures come from the RTL and testbench
committed with this README. SRAM timing rests on their typical-only views.

| Target | Requirement | Result, route-14 B0 (signoff-10) | Result, W after the ECO (signoff-09) |
|---|---|---|---|
| Setup at ss_100C_1v60 | met | func -1.566 ns (377 of 33,722 endpoints, 125.7 ns in all: port 0's column read pointer into its read select copies, the issued entry into the row pick's `act_pick_entry_q`, the window's clock gate enables) (miss); met at tt and ff | func -0.667 ns (158 of 32,556 endpoints, 22.8 ns in all: port 0's read pointer to its read data and column valid bits, the row pick into the ACT mask copies, the insert's source bank to the window's wait counts) (miss); met at tt and ff and in shift; recovery met |
| Hold at every corner | met | func met at ss, tt and ff; shift -0.045 ns at ss at 8 endpoints (`access_read_data` to `apb_prdata`), met at tt and ff (miss) | met in both modes at ss, tt and ff (worst +0.022 ns at ff) |
| Insertion delay, clk_mem pin to every flop and clk_fab_out | at most 3.5 ns | 5.246 ns to registers, 5.087 to clk_fab_out at ss (miss); 1.981 at ff | 5.343 ns to registers, 5.168 to clk_fab_out at ss (miss); 2.011 at ff |
| Skew within each domain | at most 0.6 ns | at ss clk_core 0.597, scan_clk 0.597, clk_fab 0.396, clk_mem 0.448, pclk 0.043 (met); all met at ff | at ss clk_core 0.658, scan_clk 0.658 (miss); clk_fab 0.480, clk_mem 0.479, pclk 0.164; all met at ff |
| Crossing flops, clk_mem against divided clocks | within 0.4 ns | 0.404 ns clk_core to clk_fab at ss (miss), the rest within 0.317; at most 0.144 at ff | 0.422 ns clk_core to clk_mem at ss (miss), the rest within 0.390; at most 0.162 at ff |
| Clock-pin slew at tt (sign-off's rule) | at most 150 ps | met (`clocks` passes; 148.85 ps, 0 of 14,309 pins over, in the flow's report) | 147.42 ps, 0 of 13,783 pins over (met) |
| Scan port skew, shift mode (sign-off's rule) | at most 1.2 ns | met | met |
| Divider phase after reset | fixed, clk_fab rises with clk_core | fixed: clk_fab_out first rises on the fifth clk_mem rising edge after the first one that samples rst_n high (clk_core on the third), the same edge in 21 resets (bench `test=reset_pulses`) | same |
| Read hit, AR handshake to DFI read command | at most 10 core cycles | 7.5 (RTL, bench `test=read_latency`) | same |
| Sustained workload | at least 80% of peak over the specification's 1 ms window | not measured over 1 ms: the bench's `test=workload` measures a 24 us window from the same opening, which gives 81.2% on the RTL and on B0's final netlist in sign-off's gate-level runs; a 24 us window measures the start and shows neither a pass nor a miss (open) | 81.2% over the 24 us window on W's final netlist |
| Die area | at most 7,450,000 um2 | 7,440,330 um2 (3,046.12 x 2,442.56 um), fixed in flow/floorplan.tcl | same |
| Static IR drop per rail | at most 3% | 0.06% on VPWR, 0.09% on VGND (1.54 mV), ideal supplies on the met5 pins | 0.057% on VPWR, 0.088% on VGND (1.58 mV) |
| DRC and LVS (sign-off) | clean | 0 DRC violations, LVS passes (SRAMs as black boxes; density not checked) | same |
| Antenna rules (sign-off) | clean | 471 nets break a rule (the antenna rounds were left out) (miss) | met: no net breaks a rule |
| Slew and capacitance (sign-off) | at most 0.5 ns, SRAM outputs at most 27.56 fF | slew 520 pins over at ss (up to 2.754 ns), 63 at tt, 22 at ff; capacitance 2 pins over at ss (`u_q0` `dout0[17]` 66.49 fF, `hold49726/X` 98.48 fF against 81.49), 1 at tt and ff (miss) | slew 50 pins over at ss (up to 0.829 ns), none at tt and ff; capacitance 2 SRAM output pins over at ss and tt, 1 at ff (miss) |
| Placed standard cells | about 38,000 | 72,937 synthesized, 112,590 cells in the final netlist with diodes, buffers and ties (miss: the arbiter, window and ports exceed their estimates) | 69,753 synthesized (miss) |
| LOOKAHEAD_DEPTH | 6 to 10, nearest 38,000 cells | 7 (6 gives 77.5% in the sustained workload), runs/place-04.rst | same |

## Status

Closed:
- specification, port interface, review table, protocol models and integration notes (doc/); RTL freeze at 45f635f, with the arbiter's pick restructured after freeze for the clk_core misses of route-03's placement (2e1d1d6, behaviour unchanged: every bench log and DFI command trace equal)
- RTL of every unit at full size, with all ten SRAM macros
- testbench: all 13 runs pass on the RTL of 97e4a82 (route-14's RTL of cc9fa07 with the age-limit count assertion mended), sign-off's bench passes its twelve runs on it (signoff-10), with 100% of lines (1,432) and 99.4% of branches (465 of 468) covered in sign-off's coverage check with the bench of 2956b2d, and mutants 28 of 30 (93.3%, bar 85%) and 19 of 20 in control logic (95%, bar 70%) in its mutants check with the bench of 9bdc057 (the bench merged at 2956b2d), whose case on every bank catches the survivor that the bench before it left (bank 7's age check ignoring its suspension, 27 of 30); every bench check that had not been seen to fail fails on its broken input (`make sim-faults`, eighteen inputs); each of route-14's four cases fails on the RTL of 6c06f44 (runs/route-14.rst); the message model passes
- route-14's four port faults mended in the RTL (reads at TRDDATA_EN plus tphy_rdlat of 30, refresh across ENABLE pauses, the HIT_LIMIT count, `apb_pready` during `rst_n`), each with a bench case that fails on the RTL of 6c06f44 and passes now (runs/route-14.rst); the documents state the rules
- the arbiter's age-limit count assertion takes HIT_LIMIT at the ACT that the age limit opened (97e4a82); `test=hit_limit_write` lowers HIT_LIMIT from 15 to 1 three columns into such an opening, which still takes 16 columns while the later ones take at most 2, and it stops on that assertion with the arbiter of d793824; tests/cases/hit_limit_fault.patch, a suspension cut short by the new HIT_LIMIT, fails its count check
- constraints for the func and shift modes; the flow from RTL to GDS with the outline fixed at 7,440,330 um2; the floorplan and scan check
- scan stitching into eight chains with a shift simulation, the placed clock tree and the clock report, each with its check on a bad input
- the routed block: route-05 G routed with no router marker, GDS and a whole sign-off run (signoff-02, recorded in runs/signoff.csv); design, size, structure, bench, equivalence, crossings, coverage, the grid, gate-level simulation, parasitics, corners, placement, mutants, power, macros, rtl, IR drop, exceptions, constraints, sdc, routing and LVS pass there, and DRC with 0 violations; scan-sim, four-state and the floorplan check pass on its final database
- route-06 J, built by `make` from synthesis through global route, judged whole as signoff-03: the same checks pass and `lock` as well (25), DRC with 0 violations; scan-sim, four-state and the floorplan check pass on its final database; the placement is independent of the thread count (J's, at eight threads, equals G's, at four, byte for byte)
- clock-pin slew: gates of at most eight registers took the misses at tt from 643 pins to 14 (signoff-03)
- route-07 L, built by `make` at 736e0e6 from J's placement and tree, judged whole as signoff-04: 25 checks pass with `lock`, DRC with 0 violations; the balance on the first global route's wires held through the detailed route (routed clk_core skew 0.672 ns against J's 1.488); the global route's design repair margins took the slew misses at ss from 2,090 pins to 223; the route stage's antenna round ran through and left 17 nets; scan-sim, four-state and the floorplan check pass on its final database
- route-08 R, with every clock gate of the divided clocks on a phase register of its own, the insert hit compared for both queue sources, the clk_core load enables timed over two clk_mem periods and the tree split at the macro wall, judged whole as signoff-05: 24 checks pass with `lock`, DRC with 0 violations, LVS, equivalence with the synthesised netlist and the gate-level bench (workload 80.8%); setup misses at ss fell from 2,180 endpoints to 485, the clock gate enables no longer among them; clock-pin slew at tt passes; scan-sim, four-state and the floorplan check pass on its final database; `make views` built its views
- route-09 S, built by `make views` on a clean clone with an empty HOME from synthesis to the hand-off views (222 min), judged whole as signoff-06: 25 checks pass with `lock`, among them `rtl` again, DRC with 0 violations, LVS, equivalence and the gate-level bench; hold at tt and the shift mode's scan port skew pass; scan-sim, four-state and the floorplan check pass on its final database; `make check-abstract` passes on its views
- hand-off views (`make views`): abstract LEF checked against the database, Liberty with AXI and clk_fab_out arcs at ss, tt and ff, SPEF, both modes' SDC, pin order tables (doc/pin_order_north.rst, doc/pin_order_south.rst) and the arcs table (doc/liberty_arcs.rst), generated from route-09 S's final database by `make view-docs` (G's, release 1.0's, until this commit); `make views` ran to its end on a clean clone for S
- the sustained workload on the routed netlist: 80.8% of peak in sign-off's gate-level runs of route-09 S's final netlist (signoff-06), as of route-05 G's (signoff-02) and route-06 J's (signoff-03), as on the RTL
- route-10 U, built by make on a clean clone through global route and routed with ten threads, judged whole as signoff-07: 26 checks pass with `lock`, among them antenna (no net breaks a rule), `rtl`, DRC with 0 violations, LVS, equivalence and the gate-level bench (81.2% workload); scan-sim, four-state and the floorplan check pass on its final database; the DFI read input and scan_out misses of S are gone
- route-11 W, route-11's RTL and tree on a new placement, routed with ten threads and judged whole as signoff-08: 26 checks pass with `lock`, every item of the clocks check among them (clock-pin slew at tt met), DRC with 0 violations, LVS, equivalence, `rtl`, antenna and the gate-level bench (81.2%); scan-sim, four-state and the floorplan check pass on its final database
- route-11 W after the targeted ECO, which is in the chain to the layout since route-12 and ran to its end on W (0 router markers, 0 antenna nets), judged whole as signoff-09: 27 checks pass with `lock`, among them `clocks`, antenna, DRC with 0 violations, LVS, equivalence, `rtl` and the gate-level bench (81.2%); hold is met at every corner in both modes; scan-sim, four-state and the floorplan check pass on its final database
- route-14 B0, the mended RTL's first route (0 router violations after 54 iterations) read back, taken through the targeted ECO (0 router markers, hold met at ff and tt in both modes on its own reports) and the final stage with the antenna rounds left out, judged whole as signoff-10: 26 checks pass with `lock`, among them equivalence of the current RTL with B's netlist, `rtl`, the bench and gate-level bench (81.2%), `clocks`, DRC with 0 violations, LVS and crossings; scan-sim and the floorplan check pass on its final database
- releases 1.0 and 1.1 (below), neither signed off

Open (signoff/pending, runs/signoff-10.rst, runs/route-14.rst, runs/signoff-09.rst, runs/route-13.rst, runs/route-12.rst, runs/route-11.rst):
- setup at ss: -1.566 ns in signoff-10 over 377 endpoints (125.7 ns in all): port 0's column read pointer into its read select copies, the issued entry into the row pick's `act_pick_entry_q` (-0.97 ns) and the window's clock gate enables (-0.24 ns); the exact HIT_LIMIT count (route-14) put the grant's bank on the pick's paths, and B missed clk_core by 1.809 ns at placement where route-12's RTL met it. W on route-12's RTL had -0.667 ns over 158 endpoints (signoff-09). The ECO repairs no setup
- hold in the shift mode at ss: -0.045 ns at 8 endpoints from `access_read_data` to `apb_prdata` (signoff-10), outside the ECO's hold rounds at ff and tt
- antenna: 471 nets break a rule on B0 (signoff-10). B's first route had 467; the antenna round routes again in full every net that takes a diode (547 nets, 1,141 diodes), and on B that reroute stood at 287 markers after fifteen iterations and 2 h 25 min, so B0 left the rounds out (`ANTENNA_ROUNDS=0`). W's route stage had taken 331 nets to none in three rounds
- slew over 0.5 ns at 520 pins at ss, 63 at tt and 22 at ff (worst 2.754 ns); capacitance over the limit at `u_q0` `dout0[17]` (66.49 fF against 27.56, a stub kept from repair) and at one hold buffer's output at ss (signoff-10); the ECO's slew step added 15 cells and left 398 pins over on its own estimate
- the clock tree: on B0's final database insertion 5.246 ns at ss against 3.5 and the clk_core to clk_fab crossing 0.404 ns against 0.4; skew now passes at ss (clk_core and scan_clk 0.597); at ff every item passes (W: 5.343, 0.658, 0.422)
- four-state: `make four-state` cannot run on the RTL since e7f3708, because Icarus stops on an internal assertion while elaborating rtl/msch_axi_port.sv:911 (one field of an element of an unpacked array of burst records written in an always_comb); it last passed on W's RTL (signoff-09)
- the sustained workload over the specification's 1 ms window is not measured; the bench measures 24 us
- `make eco` (runs/eco-03.rst, runs/route-12.rst) is in the chain to the layout since route-12 and ran to its end on W: it met hold everywhere, but its slew step kept 3 of its 9 repeaters (the others landed more than 20 um from their points), it repairs no setup and cannot reach the two SRAM output stubs. The former ECO (runs/eco-01.rst) is `make eco-broad`
- the pick-pipeline model ends on a starvation counterexample (review finding DR19); a rule that ends it in the model lengthened a lone overdue miss's wait to 407 core cycles in the RTL and was not adopted; `test=age_limit` replays the trace at the ports and has not reproduced the wait
- CI takes 32 to 65 minutes (3,269 s on the landing of d793824 and 3,908 s on the one before, most of it the placement of the mended RTL, 3,387 s in B; 2,878 s on the landing of f7d9b53; route-12's placement adds a first placement without timing, 90 s at four threads; 2,000 s in a rehearsal on a clean clone of d8daf35, 1,933 s on one of c43340d, 2,093 s on the landing of 8a2d072) against the 20 minutes aimed at: the flow through placement alone takes about 29 to 37 minutes at eight threads (1,750 s in S, 2,233 s in route-10 T with the DFI input registers, 2,448 s beside the function checks in the rehearsal of bb6b352, which passed in 2,711 s) and gains little from threads (2,086 s at four, 1,786 s at eight, the same placement)
- cells after routing: 112,590 in B0's final netlist with diodes, buffers and ties (104,441 placed in S), about three times the planned 38,000

Known weaknesses:
- The route step's repair rounds read the routes back as a parasitic file, which times the same routes
  faster than the router's own estimates (Z's first route: 14,058 pins over slew and -1.221 ns read
  back, 20,671 and -1.781 ns on the estimates), although net by net the two agree within about 1%
  (four nets read in probe q); where the design-wide difference comes from was not found, and which
  is nearer sign-off's extraction has not been measured. The closing repair on the estimates repairs setup and hold only, so route-13 r20 ends its
  global route with 638 pins over slew on the estimates (W: 100).
- The global router's reserves (met1 0.20, none on met2 to met4; flow/route_settings.tcl) are lower
  than the placement's; route-04 B's reroute had failed on GRT-0228 with none on met3 and met4,
  before the reroutes allowed congestion. With them r19's detailed route converged more slowly than
  W's (183 router violations after sixteen iterations, mostly met1 and met2 shorts). The placement's
  met1 and met2 reserves were tried again on route-14 A and overflowed after the first repair round
  (61 gcells; runs/route-14.rst), and on B's tree database (run C) its first route overflowed Q1's
  pin row, so the lower reserves stay. With them route-14 B's detailed route took about five hours
  to 47 violations and six hours to 3, which with the ECO and sign-off does not fit one working
  session; the pin row's and north band's capacity, set by the floorplan, is the cause to work on.
- signoff-08's recorded verdict is SIGNOFF FAIL, for the stale clocks row alone; the clocks check
  run alone afterwards passed, and signoff-09 is the next whole run (on W after the ECO).
- W's two SRAM output nets over their capacitance limit (142 and 32.91 fF) had been held by a
  buffer beside each pin since signoff-02; in W the router took the stub of `u_wb0` `dout1[0]` 160 um
  east along met3 and back to its buffer about 20 um above the pin. Why the router left the short
  way was not looked into.
- Route-10 U and route-11 W were sent to the detailed route with clk_core 0.95 ns and 0.76 ns short
  of met at global route, against the flow's rule of about 0.1 ns, to have routed and signed-off
  databases with their fixes within one session; both records say so.
- U was routed with ROUTE_THREADS=10 (the default is 14), which the route stage's stamp includes, so
  a `make` with the default count on U's build folder routes it again (a `make picture` did start
  that and was stopped before it wrote a database).
- Each reroute after a repair round undoes part of that round's repair: in W the worst endpoint went
  from -0.440 ns after the first round's timing repair to -1.308 ns at the second round's start. The
  route step's saved routes are what the detailed route follows.
- The per-client copies move the broadcast from the registers' outputs to their inputs: in W's first
  round the worst endpoint was a closing copy's D pin (-0.440 ns), since closing's next state comes
  from reductions over all 56 entries. Route-11's RTL synthesizes to 69,763 cells, 3,539 more than
  route-10's.
- Port 0's read data crosses the die from the column registers beside the read buffers to its pins
  on the north-west (-0.667 ns in signoff-09). Route-12's select copies shorten the select's logic
  but the beat still crosses back west from the column registers' mux (6.10 ns from the launching
  clock on Z's placement estimate against 6.07 in Y and 8.35 in V); at route-13 r20's global route
  port 0's read data meets (clk_fab +0.177 ns).
- The global route's repair rounds ran for hours in route-12 (X, Y, Z): each change re-ran the
  router's congestion iterations while an overflow stood. Route-13 takes the overflow away with the
  router's own reserves and reads the routes back as a parasitic file for the rounds (r20's stage: 27
  minutes); the closing repair on the router's estimates still routes each change through the
  incremental update (681 passes in 8.5 minutes in r20), and a design repair there would cost more.
- The read buffer's registered ready bit takes the test enable into its function, because the lap
  bits' gates are held open in the test mode; its assertion stopped `test=init_gate` in that mode
  before the term was added.
- The assertions that hold each copy equal to its original, and the read buffer's ready bit to the
  bit formed from the lap and the tail, are checked in the project's Verilator bench; whether
  sign-off's bench evaluates them was not looked into.
- The bank tracker's per-client copies (8a0027c) are merged with route-12; their run X met every
  clock at placement and at the tree stage, and its global route has not ended (runs/route-11.rst,
  runs/route-12.rst).
- `test=copy_16k` first had a floor of 40% of the port rate, which no rule of the specification
  gave, and reached 39.2%. Its floor is now the rate derived in the specification (section Rows
  that alternate in one bank) for one row change per column, 28.5%. In steady state the copy runs
  exactly at that rate, 14 core cycles per read and write pair.
- Three drawn mutants survive in sign-off's mutants check of the bench of 4546b94. By the reasons
  below none changes what is seen at the ports, although no proof was made:
  - `release_valid` of the write buffer without reset. The register then loads read_issue on every
    clk_core edge, in reset too. read_issue comes from the arbiter's column command register, which
    is held low in reset, and core_rst_n rises only after two clk_core edges in reset, at which
    release_valid has loaded that low value. While it is high in reset it only opens the clocks of
    the read data register and of the lap bits, and those bits and wbuf_rd_valid are held by their
    own reset.
  - Bit 1 of port 1's class 1 B record pointer (`write_burst_get`) inverted at the register output.
    The register holds its value through its own output, so it reloads the inverted bit and flips
    it on every clk_core edge that pushes no class 1 response, and the bit reads true on every
    second edge. A B response is pushed only in the last clk_core cycle of a clk_fab cycle, and the
    divider phase after reset is fixed, so every push reads the true pointer.
  - The `!phase_run` term of the core reset synchronizer's clock gate stuck at 0. Every stage of
    that synchronizer is cleared asynchronously while rst_n is low, and the phase counter holds
    clk_core's phase low in reset, so without the term the synchronizer is not clocked in reset but
    is already clear. After release it samples phase_run first on the first clk_core edge in both
    cases. The term only matters to a simulation that starts with the synchronizer's clear low and
    never sees it fall.
- The two survivors drawn after d3a8934 are caught. `test=read_latency` catches the term of the
  other channel's skid in a port's ID record, whose class select, when inverted, lets an idle skid
  that shows class 1 clear the class 0 hit of a burst whose ID is outstanding. On each channel in
  turn, a class 0 burst and then a burst with AxQOS 15 of the same ID are sent while the other
  channel's address lines carry AxQOS 15, and the second burst must return behind an older class 0
  burst. `test=copy_16k` catches the same-bank pair of client 3, slot 2. Its case for that slot had
  stopped forming after d3a8934, because port 1's own stream kept the client's bursts at the AR
  channel until the slots below had issued. The stream is now held during the case, tRCD is raised
  for both clients and the older bank 5 miss is placed in each of slots 3 to 6.
- The twelve bench runs took 26.4 s in sign-off's bench check with the cases of 4546b94. Route-14's
  four cases and the case on every bank add a few seconds, and sign-off's bench check noted 42 to
  50 s in all on this machine while placement or detailed routing ran beside it, over the 40 s that
  it asks for, since gate-level runs and mutants repeat the runs; no idle machine was measured.
- `test=age_limit`'s case of three clients' misses against a streaming row is fragile across seeds,
  on the RTL of 6c06f44 as on route-14's: its guard that at least half of the 24 misses waited past
  AGE_LIMIT fails at some seeds (seed 11 before the mends; 4, 5 and 10 after, where overdue misses are
  served sooner), and its bound of 84 core cycles on each miss is broken at some seeds (84.5 cycles at
  seed 15 before the mends, 86.5 at seed 16 after). The bound's derivation assumes that overdue misses
  are served one row per client in rotation, but the ACT pick takes clients in turn order from the
  turn client, and a turn client with queued misses was seen to win several ACTs in a row. The bench
  runs the default seed, where both pass; sign-off's gate-level runs reseed and can meet a failing
  seed. Neither was worked on.
- Sign-off's bench takes twelve runs at most, so `test=hit_limit_write`, the thirteenth, runs only in
  the project's own simulation (`make sim-all`, CI) and not in sign-off's gate-level, coverage and
  mutants checks.
- Refreshes owed across a pause are counted up to 15; beyond that a pause is outside the DRAM's
  allowance, and the further ones are not issued.
- The reference model's rule for bytes that a reset cut, and its same-bank read order check beside
  reads of uncertain class, gave false failures on intermediate forms of route-14's RTL (a read
  returned a cut value legitimately; a read of an ambiguous burst was taken for another client's);
  both now judge by DFI command order and skip such columns (`read_order` is the order check's broken
  input). The cut-byte rule's broken input is `cut_byte`, in which the PHY model stores the first WR
  after rst_n to each cut byte inverted. `test=resets` then fails on a read whose RD follows that WR,
  and a rule that left cut bytes open for good misses it.
- Round-robin pointers of the write and read buffer ports and the R class turn are not checked for
  fairness by any bench run.
- The gearbox is placed in the middle, since regions that held it in the south band made timing
  worse (runs/route-04.rst), and the bottom fifth of the core is nearly empty. Only the DFI input
  registers are set beside their pins (from route-10).
- The global route's estimate of clk_core was 1.1 ns worse than the flow's extraction of the routed
  wires in route-05 G, so repair at global route works on pessimistic figures there.
- The tree stage's balance reads placement estimates of the branch wires, which the global route
  detours round the top macro row and through the north band (route-06, route-07). The global
  route's balance on its first route's wires held through the detailed route, but it raises every
  leaf to a target that the global route's estimate puts too late (6.130 ns there, 5.905 ns
  routed), so it added 0.38 ns of insertion and 1.09 ns to the mean clk_core arrival, which the pclk
  tree does not follow (scan port skew 2.639 ns in the shift mode), and left some leaves late enough
  for hold misses in the flow's routed report. Both balances delay the phase registers with the others, and their outputs
  feed every clock gate's enable.
- The tree stage's setup repair builds chains of buf_1 on paths that it cannot fix: 26 cells on a
  gearbox gate enable in route-07 K, 20 on a window entry's enable in route-08 P. With the clk_core
  load enables timed over two clk_mem periods (route-08 Q and R) the chains no longer set the worst
  path, but nothing in the flow stops them.
- The multicycle from clk_core to the clk_core gate enables rests on the structure of the enables (a
  phase copy ANDed with the load enable) and on the gate checker in the project's own simulation,
  which runs in `make sim-all` and in CI; sign-off's bench does not run it, since a bench may not
  reach inside the design. No formal proof was made.
- Route-09 S was built by `make views` on a clean clone of 03dae6e that was fast-forwarded to fadaafc
  while the placement ran and to 6d09e43 before the scan stage; neither commit touches what
  synthesis or the placement reads, and each later stage read the newer scripts when it started.
  Make had computed every stage's content stamp from 03dae6e's files when it started, so S's build
  folder holds stamps that do not match the scripts that made its tree, global route, route and
  final databases: a `make signoff` at 6d09e43 on that folder began the tree stage again (stopped
  before it wrote a database), and signoff-06 ran as `make signoff-run signoff-own`. A clean
  checkout of 6d09e43 runs the same stages on the same files; that run was not made.
- The stamps are computed when make starts, not when a stage starts, so a checkout that changes
  while make runs leaves stamps that describe the older files.
- Every timing query right after the global route's leaf balance stopped on EST-0104 (inconsistent
  parasitics state) in route-08 P, Q and R's first forms, although a test of the same sequence with
  one balance round ran through; the pclk balance now follows the leaf balance's route and reads the
  placement estimate, which does not see the route's detours.
- In S all sixteen scan pins sat on the west edge between 500 and 540 um, so scan_out[3] missed its
  3.0 ns budget by 0.620 ns and the scan inputs of chains 6 and 7 by 0.35 ns (signoff-06). The scan
  stage now moves each chain's pins level with its ends (e856fb6), which no routed run has judged;
  in T's global route scan_out[5] still missed by 0.51 ns, its last register being on the detoured
  north branch.
- In S the DFI read-valid input reached 192 register enables through about 2.7 ns of logic and
  buffers (192 of signoff-06's 268 setup misses). The read inputs are now registered at their pins
  (d3a8934) and those registers placed beside the pins; in T's global route no DFI input path misses,
  but no routed run has judged them.
- The arcs table (doc/liberty_arcs.rst) gave clk_fab_out's block figure as 0.217 ns at ss until the
  port report read the port's driver (0c6f7e7); S's port reports were written again with that script
  for the table. It now shows the Liberty view's clk_fab_out arc below the block's routed latency by
  0.288 ns at ss (4.722 against 5.010 ns), 0.159 ns at tt and 0.105 ns at ff; the cause was not
  looked into.
- The flow's own routed reports read the clock tree, delay and fanout tree nets without wires until
  0804ef3 (the SPEF reader took their inner nodes for pins of the cells of the same name), so the
  flow's routed figures of route-06 and route-07 (runs/) are wrong for those nets; sign-off's figures
  and the clock report were not affected (runs/eco-01.rst).
- The global route's design repair with its margins found 17,051 slew misses in its first round
  (5,424 without them), added 3.4% of cell area and doubled the route step's time (4,610 s), and
  setup at the end of global route was about 0.3 ns worse than J's. The stage report after the final
  step routes every net again, so it does not show the balanced clock routes.
- Each full global route moves the clock wires, so hold repaired in one session at one corner does
  not hold after the next full route (route-06), and in route-10 T three full routes after the repair
  rounds detoured the north branch 580 um past the balance (clk_core -2.19 ns in the stage report).
  A small overflow is now left to the detailed route instead (1f0540a); whether the detailed route
  clears it has not been seen.
- A full global route writes its congestion report even when it ends with no overflow; the stage
  reads an overflow from its own error, and clears the report before each reroute it judges.
- Shift-mode hold costs 2,200 to 3,000 buffers at ff (2,214 in G, 2,968 in J), because chains are stitched by location before
  the tree and neighbouring flops can sit on different branches.
- The clk_fab_out pulse checks begin at the first release of rst_n, since gate-level runs start
  from random states, so the clock during the first reset is not judged; `test=reset_pulses`
  judges it in 21 later resets. These checks and the check of AXI ready while ENABLE is 0 are off
  while scan_mode is 1.
- AGE_LIMIT and DIR_LIMIT above 31 are counted in steps, between 7/8 of the limit and the limit.

## Release 1.1

Release 1.1 is commit bb6b352 (tag v1.1); this README adds the CI rehearsal of it. It rests on the routed database of
route-09 S (runs/route-09.rst), built by `make views` on a clean clone from synthesis to the hand-off
views (the clone was fast-forwarded twice before the stages that read the newer files; see Known
weaknesses), and on its whole sign-off run signoff-06 (runs/signoff-06.rst), which ends SIGNOFF OPEN, so the
release is not signed off: setup and output setup at ss, one hold endpoint at ff, clock-pin slew at
eight pins, slew at 34 pins at ss and one antenna net stand on their pending rows, and the clock
report misses insertion, clk_core and scan_clk skew and one crossing at ss, as in S's column of the
table above. `make views` builds the hand-off views from the final database: the GDS, the abstract
LEF checked against the database (`make check-abstract`), Liberty and SPEF at ss, tt and ff, both
modes' SDC as an integrator reads them, the final netlist, and the pin order and arcs tables; the
tables in doc/ come from S's views (`make view-docs`). The integration notes are doc/integration.rst.
`signoff run --release` was not run, since sign-off does not pass.

## Release 1.0

Release 1.0 is commit 9742623 (tag v1.0), whose global-route stage is the one that produced its
database. It rests on the routed database of route-05 G and its whole sign-off run signoff-02 (runs/route-05.rst, runs/signoff-02.rst), which does not pass, so the
release is not signed off: setup, hold, slew, clock and antenna misses stand as in G's column of the
table above and in runs/signoff-02.rst. `make views` builds the hand-off views from the final database: the GDS, the
abstract LEF checked against the database (`make check-abstract`), Liberty and SPEF at ss, tt and
ff, both modes' SDC as an integrator reads them, the final netlist, and the pin order and arcs
tables; those of signoff-02's database were written by the same scripts, stage by stage, and the
tables in doc/ came from them until release 1.1. `signoff run --release` was not run, since sign-off
does not pass. Route-06 J (signoff-03), route-07 L (signoff-04) and route-08 R (signoff-05) came later
and are not releases.

## Use

Tools: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD, Verilator 5,
KLayout, GNU make and the sky130A PDK in `$PDK_ROOT`. `make model` also needs rumur (Debian package
`rumur`, installed by the target).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/msch.toml --only lock,design,bench,coverage,mutants`, and the thirteen
bench runs in the project's own simulation with the clock gate checker followed by the bench's
broken-input cases (`make sim-all sim-faults`), beside the flow through placement, on the cores above its
NUM_THREADS, then `signoff run --early` on the placed database and the floorplan and scan check with
its check on a bad input side by side on the flow's cores. Each step's log is printed whole when it
ends, with its PASS or FAIL line. A rehearsal on a clean clone of commit d8daf35 with an empty HOME, alone on the machine, passed
all six steps in 2,000 s (1,811 s of it the placement). One on a clean clone of commit c43340d with an empty HOME,
alone on the machine, passed all six steps in 1,933 s (1,755 s of it the flow through placement,
whose placed database equals J's byte for byte); one of 970362e took 33 min 12 s; CI passed in 2,558 s on the landing of
e3b1361 and in 2,093 s on that of 8a2d072. The flow through placement is the long step (2,086 s for the
routability-driven placement on four threads in route-05, 2,492 s on eight in route-06, with the
same result), against the 20 minutes that the hand-off aims at; every other step ends inside it.
A rehearsal on a clean clone of bb6b352 (release 1.1) with an empty HOME passed all six steps in
2,711 s, 2,448 s of it the flow through placement, which ran beside the function checks; its
synthesised netlist and placed database equal route-09 S's byte for byte.

| Target | What it does |
|---|---|
| `make sim TEST=workload` | one bench run in Verilator (`make sim-all` for all thirteen) |
| `make sim-faults` | each broken input of tests/cases/bench_faults.txt, which must fail with its check's message (eighteen, among them `gate_phase` for the clock gate checker) |
| `make model` | both Murphi models and their variants (outside CI) |
| `make synth`, `floorplan`, `tap`, `pdn`, `place` | the flow, one database per stage under build/flow |
| `make check-floorplan` | the floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make scan`, `cts`, `grt`, `route`, `final` | scan stitching, clock tree with its leaf balance, global route (a route step, which balances the leaves again on its first route, and an antenna step), detailed route (on 14 pinned threads, ROUTE_THREADS) in two steps, the first route and its antenna rounds (ANTENNA_ROUNDS, 3), the targeted ECO (`make eco`), fill and GDS |
| `make scan-sim`, `clock-report` | shift through every chain; clock targets at ss and ff in both modes |
| `make eco` | targeted ECO on the routed database, a session for each corner and mode against its routed extraction: repeaters for slew at ss, hold at ff and tt in both modes, then a reroute of the changed nets with antenna rounds (runs/eco-03.rst); in the chain since route-12: the final stage reads its database |
| `make eco-broad` | the former ECO (runs/eco-01.rst): clock leaf balance, then a repair of the whole design, outside the chain and CI; it last ran at commit 1706dbd, on route-07 L's database |
| `make picture` | layout picture of the final database |
| `make layer-rc` | per-layer wire values fitted to sign-off's ss extraction (flow/layer_rc.tcl) |
| `make views` | GDS, abstract LEF (checked against the database), Liberty and SPEF at ss, tt and ff, netlist, both modes' SDC, pin order and arcs tables |
| `make check-abstract`, `check-abstract-selftest` | the abstract's outline, pins and obstructions against the database; the check on a bad input |
| `make view-docs VIEW_RUN=...` | the pin order and arcs tables in doc/, generated from the views of the run named |
| `make signoff` | the flow to GDS, `signoff run` whole with `--record`, then scan-sim, clock-report, four-state and the floorplan check |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `msch` |
| tb/ | testbench, reference model, PHY and DDR2 model, SRAM models, pending runs |
| model/ | Murphi models of the message flow and the pick pipeline |
| constraints/ | SDC for the func and shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the floorplan and abstract checks |
| signoff/ | sign-off configuration, locked limits and pending items |
| doc/ | specification, port interface, review table, protocol models |
| runs/ | run table, run records, layout picture |
| tests/cases/ | inputs that the project's own checks are seen to fail on |

# Mooreite-MSCH

`msch` is the weighted deficit round-robin DDR2 scheduler of an automotive camera SoC. Four AXI4 ports
(camera writer, display reader, video encoder, CPU cluster) share one x16 DDR2-667 channel through
eight client queues, a lookahead window of the oldest entries of each client, a bank tracker and a
one-cycle pick, and a DFI 1:2 gearbox drives the PHY. An APB3 port holds the quanta, the DDR2 timing
and a direct command register for DRAM initialization. The block is one flat level in sky130hd with
an 83.33 MHz core clock divided from clk_mem by clock gates, and ten SRAM macros hold the queues and
the write and read data buffers.

The design is not signed off, and the RTL committed with this README (7d8d147) has no routed
layout. Built by `make` from synthesis (route-16, runs/route-16.rst), it reaches the tree stage
with clk_core at -0.264 ns over 5 endpoints, the column pick into the grant registers, and hold met.
With the committed flow's global route reserves (met1 0.20, none on met2 to met4) the global route
ends at clk_core -1.057 ns on its saved routes (TNS -112.2 ns, route-15 D2). With met1 0.25 and met2
0.05 (route-16 v3, a trial branch) it ends at -1.039 ns (TNS -106.1 ns), and v3's first detailed
route was stopped at 398 router violations after fourteen iterations (3 h 16 min at fourteen
threads): from the sixth iteration on it followed
the counts of route-14 B, whose first route took 54 iterations and 6 h 47 min, so no antenna round,
ECO, final stage or sign-off ran on it. The latest whole sign-off is signoff-10
(runs/signoff-10.rst) on route-14 B0, whose netlist is of the RTL of 97e4a82, before the arbiter's
dropped grant. Its figures stand in the table below, in signoff/pending and under Open.
runs/README.rst is the table of all runs, and the run records beside it give the cause and fix of
each run that decided something.

<img src="runs/route-14_final.png" width="420" alt="routed layout of msch, route-14 B0: write buffers west, read buffers east, queues north centre">

## Targets and results

Layout figures in the table come from the two latest whole sign-off runs: signoff-10
(runs/signoff-10.rst) on route-14 B0, the RTL of 97e4a82 with the four port mends, run at commit
ee1872f in a checkout of the project on B0's build folder, and signoff-09 (runs/signoff-09.rst) on route-11 W after the ECO of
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
- the specification, port interface, review table, protocol models and integration notes (doc/), and
  the RTL freeze at 45f635f
- the RTL of every unit at full size, with all ten SRAM macros
- the port rules for read return at TRDDATA_EN plus tphy_rdlat of up to 30 clk_mem cycles, refresh
  across ENABLE pauses, at most HIT_LIMIT + 1 columns to a row that the age limit opened (the overdue
  entry's first), and `apb_pready` held low from the fall of `rst_n` until the clk_core side is out
  of reset, each with a bench case that fails on the RTL of 6c06f44 (runs/route-14.rst)
- the arbiter's age-limit count assertion, which takes HIT_LIMIT at the ACT that the age limit opened.
  `test=hit_limit_write` lowers HIT_LIMIT from 15 to 1 three columns into such an opening, which
  still takes 16 columns while the later ones take at most 2.
- the testbench: all thirteen runs pass on the RTL committed with this README (`make sim-all`), and
  every bench check fails on its broken input (`make sim-faults`, eighteen inputs). Of the RTL
  patches in tests/cases/, hit_limit_fault.patch (a suspension cut short by the new HIT_LIMIT) fails
  its count check, and grant_drop_fault.patch (the dropped grant kept) stops `test=age_limit` on
  `g_age_count_check`. The message model passes.
- sign-off's checks that pass on route-14 B0 in signoff-10: 26 with `lock`, among them equivalence
  of the RTL of 97e4a82 with B's netlist, `rtl`, the bench and the gate-level bench (81.2%),
  `clocks`, DRC with 0 violations, LVS and crossings. Sign-off's coverage check gives 100% of lines
  (1,432) and 99.4% of branches (465 of 468) with the bench of 2956b2d, and its mutants check 28 of
  30 (bar 85%) and 19 of 20 in control logic (bar 70%) with the bench of 9bdc057.
- constraints for the func and shift modes, the flow from RTL to GDS with the outline fixed at
  7,440,330 um2, and the floorplan and scan check
- scan stitching into eight chains with a shift simulation, the placed clock tree and the clock
  report, each with its check on a bad input
- the targeted ECO in the chain to the layout (`make eco`), between the route and the final stage
- hand-off views (`make views`): abstract LEF checked against the database, Liberty with AXI and
  clk_fab_out arcs at ss, tt and ff, SPEF, both modes' SDC, pin order tables
  (doc/pin_order_north.rst, doc/pin_order_south.rst) and the arcs table (doc/liberty_arcs.rst), the
  tables generated from route-09 S's final database by `make view-docs`
- releases 1.0 and 1.1 (below), neither signed off

Open (signoff/pending, runs/route-15.rst, runs/route-16.rst, runs/signoff-10.rst):
- a routed and signed-off layout of the RTL committed with this README (route-16 above)
- setup at ss: -1.566 ns in signoff-10 over 377 endpoints (125.7 ns in all), led by port 0's column
  read pointer into its read select copies, the issued entry into the row pick's `act_pick_entry_q`
  (-0.97 ns) and the window's clock gate enables (-0.24 ns). W before the four port mends had
  -0.667 ns over 158 endpoints (signoff-09). On the committed RTL the column pick into the grant
  registers leads (-0.264 ns after route-16's tree stage, -1.057 ns on route-15 D2's global route),
  with port 0's read select copies beside it at global route
- hold in the shift mode at ss: -0.045 ns at 8 endpoints from `access_read_data` to `apb_prdata`
  (signoff-10). The ECO now has a hold round there, which has not run on a routed database
- antenna: 471 nets break a rule on B0 (signoff-10), which was built without the antenna rounds.
  On this floorplan the rounds' reroute of the nets that take a diode did not converge within the
  time of a run (route-14 B: 287 router markers after fifteen iterations)
- slew over 0.5 ns at 520 pins at ss, 63 at tt and 22 at ff (worst 2.754 ns), and capacitance over
  the limit at `u_q0` `dout0[17]` (66.49 fF against 27.56) and at one hold buffer's output at ss
  (signoff-10)
- the clock tree on B0's final database: insertion 5.246 ns at ss against 3.5 and the clk_core to
  clk_fab crossing 0.404 ns against 0.4. Skew passes at ss (clk_core and scan_clk 0.597 ns), and every
  item passes at ff
- the detailed route of this floorplan converges slowly: route-14 B's first route took 6 h 47 min at
  fourteen threads, one worker holding each later iteration on one thread. With higher global route
  reserves on met1 and met2 (route-16 v3) the first six iterations end about a fifth lower and the
  later ones follow B's counts, most of them met1 and met2 shorts (runs/route-16.rst)
- four-state: `make four-state` cannot run, because Icarus stops on an internal assertion while
  elaborating rtl/msch_axi_port.sv:911 (one field of an element of an unpacked array of burst
  records written in an always_comb)
- the sustained workload over the specification's 1 ms window is not measured. The bench measures
  24 us.
- `make eco`'s setup step (sizing and pin swaps at ss, flow/eco_fix.tcl) and its hold round in the
  shift mode at ss have not run on a routed database. The setup step was run once on route-16 v3's
  global route database with the global route's parasitic file standing in for the routed
  extraction, to see it run to its end (6 cells resized, 28 nets to route again); that says nothing
  of what it gains on a routed layout. The slew step keeps few of its repeaters (those placed more
  than 20 um from their points are taken out), and the ECO cannot reach the SRAM output stubs, which
  are kept from repair.
- the pick-pipeline model ends on a starvation counterexample (review finding DR19). A rule that ends
  it in the model lengthened a lone overdue miss's wait to 407 core cycles in the RTL and was not
  adopted. `test=age_limit` replays the trace at the ports and has not reproduced the wait.
- CI takes 32 to 65 minutes against the 20 minutes aimed at. Most of it is the flow through
  placement (3,387 s for the mended RTL's placement in route-14 B), which gains little from threads
  (2,086 s at four, 1,786 s at eight, the same placement).
- cells: 74,078 synthesized from the committed RTL, 94,168 placed in D2, and 112,590 in
  B0's final netlist with diodes, buffers and ties, about three times the planned 38,000
- the round-robin pointers of the write and read buffer ports and the R class turn are not checked
  for fairness by any bench run

Known weaknesses:
- In the P0 after the last column of an age-limit suspension, the arbiter drops a column grant that
  falls on a hit to that bank, so that P0 issues no column and charges no deficit (specification,
  section Age limit). The bank reaches the arbiter's own closing state in the P0 of the last column,
  and the entries' copies of the closing bits one P0 later. `test=age_limit` drops 111 picks at its
  default seed. The pick-pipeline model marks the bank closing at once and does not model the dropped
  grant.
- `test=age_limit`'s case of three clients' misses against a streaming row is fragile across seeds.
  Its guard that at least half of the 24 misses waited past AGE_LIMIT fails at some seeds (4 and 5
  among those tried), and its bound of 84 core cycles on each miss has been broken at some (86.5
  cycles at seed 16 on route-14's RTL). The bound's derivation assumes that overdue misses are served
  one row per client in rotation, but the ACT pick takes clients in turn order from the turn client,
  and a turn client with queued misses can win several ACTs in a row. The bench runs the default
  seed, where both pass. Sign-off's gate-level runs reseed and can meet a failing seed.
- Refreshes owed across a pause are counted up to 15. Beyond that a pause is outside the DRAM's
  allowance, and the further ones are not issued.
- AGE_LIMIT and DIR_LIMIT above 31 are counted in steps, between 7/8 of the limit and the limit.
- `test=copy_16k` holds the copy to the rate that the specification derives for one row change per
  column (section Rows that alternate in one bank), 28.5% of the port rate. In steady state the copy
  runs exactly at that rate, 14 core cycles per read and write pair.
- Each client's window entries read their own copies of the arbiter's closing bits and P1 grant
  masks, of the window's wait thresholds and of the bank tracker's ready and open bits, and port 0's
  read data select works from copies of the registers that choose the column and half. The copies
  move the broadcast from the registers' outputs to their inputs, since closing's next state comes
  from reductions over all 56 entries (in W's first global route round the worst endpoint was a
  closing copy's D pin, -0.440 ns). The copies cost cells (route-11's RTL synthesizes to 69,763
  cells, 3,539 more than route-10's).
- Port 0's read data cross the die from the column registers beside the read buffers to the port's
  pins in the north-west. The select copies shorten the select's logic, but the beat still crosses
  back west from the column registers' mux, and these paths lead the setup misses of signoff-09 and
  signoff-10.
- The read buffer's registered ready bit takes the test enable into its function, because the lap
  bits' gates are held open in the test mode.
- The assertions that hold each copy equal to its original, and the read buffer's ready bit to the
  bit formed from the lap and the tail, are checked in the project's Verilator bench. Whether
  sign-off's bench evaluates them was not looked into.
- The multicycle from clk_core to the clk_core gate enables rests on the structure of the enables (a
  phase copy ANDed with the load enable) and on the gate checker in the project's own simulation,
  which runs in `make sim-all` and in CI. Sign-off's bench does not run it, since a bench may not
  reach inside the design. No formal proof was made.
- Sign-off's mutants check can draw three mutants that the bench does not catch. By the reasons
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
- Sign-off's bench takes twelve runs at most, so `test=hit_limit_write`, the thirteenth, runs only in
  the project's own simulation (`make sim-all`, CI) and not in sign-off's gate-level, coverage and
  mutants checks.
- Sign-off's bench check noted 42 to 50 s for the twelve runs while placement or detailed routing
  ran beside it on the same machine, over the 40 s that it asks for, since gate-level runs and mutants
  repeat the runs. No idle machine was measured.
- The reference model judges the bytes that a reset cut, and the same-bank read order beside reads
  of uncertain class, by DFI command order and skips such columns. Each rule has a broken input.
  `read_order` breaks the order check, and in `cut_byte` the PHY model stores the first WR after
  rst_n to each cut byte inverted, so `test=resets` fails on a read whose RD follows that WR. A rule
  that left cut bytes open for good would miss it.
- The clk_fab_out pulse checks begin at the first release of rst_n, since gate-level runs start
  from random states, so the clock during the first reset is not judged. `test=reset_pulses`
  judges it in 21 later resets. These checks and the check of AXI ready while ENABLE is 0 are off
  while scan_mode is 1.
- The gearbox is placed in the middle, since regions that held it in the south band made timing
  worse (runs/route-04.rst), and the bottom fifth of the core is nearly empty. Only the DFI input
  registers are placed beside their pins.
- The global router's reserves (met1 0.20 and none on met2 to met4, set in
  flow/route_settings.tcl) are lower than the placement's, because the placement's met1 and met2
  reserves overflow the Q1 macro's pin row at the first route (route-14 C). With them the detailed
  route converges slowly. Higher reserves were tried on route-16's tree database: with 0.05 on met3
  or met4 the global route overflowed, and with met1 0.25 and met2 0.05 alone (v3) the first route
  had no overflow but the detailed route's later iterations followed B's counts, while a full global
  route from scratch (the stage report's) took the nets round the congestion (clk_core -5.080 ns)
  (runs/route-16.rst). The trial reserves are not in the flow. The detailed router leaves met1 and
  met2 shorts, and puts more than a third of its wire on met1, which holds every cell's pins and
  rails, while met3 and met4 stay below a quarter of their capacity at global route. A met1 reserve
  of 0.45 (v4) overflowed the first route in 2,352 gcells.
- The route step's repair rounds read the routes back as a parasitic file, which times the same
  routes faster than the router's own estimates (Z's first route: 14,058 pins over slew and
  -1.221 ns read back, 20,671 and -1.781 ns on the estimates), although net by net the two agree
  within about 1%. Where the design-wide difference comes from was not found, and which is nearer
  sign-off's extraction has not been measured. The closing repair on the estimates repairs setup and
  hold only, and it routes each change through the router's incremental update, so a design repair
  there would cost more.
- Each reroute after a repair round undoes part of that round's repair (in W the worst endpoint went
  from -0.440 ns after the first round's timing repair to -1.308 ns at the second round's start).
  The route step's saved routes are what the detailed route follows.
- Each full global route moves the clock wires, so hold repaired in one session at one corner does
  not hold after the next full route. The global route stage therefore leaves a small overflow (up to
  30 gcells) to the detailed route instead of routing again in full.
- A full global route writes its congestion report even when it ends with no overflow, so the stage
  reads an overflow from its own error and clears the report before each reroute that it judges.
- The global route's design repair with its margins is costly. In route-07 it found 17,051 slew
  misses in its first round (5,424 without them), added 3.4% of cell area and doubled the route
  step's time (4,610 s). The stage report after the final step routes every net again, so it does
  not show the balanced clock routes.
- The tree stage's balance reads placement estimates of the branch wires, which the global route
  detours round the top macro row and through the north band (route-06, route-07). The global
  route's balance on its first route's wires holds through the detailed route, but it raises every
  leaf to a target that the global route's estimate puts too late (6.130 ns there, 5.905 ns routed,
  in route-07), which adds insertion. Both balances delay the phase registers with the others, and
  their outputs feed every clock gate's enable.
- The pclk balance follows the leaf balance's route and reads the placement estimate, which does not
  see the route's detours, because every timing query right after the global route's leaf balance
  stopped on EST-0104 (inconsistent parasitics state).
- The tree stage's setup repair builds chains of buf_1 on paths that it cannot fix (26 cells on a
  gearbox gate enable in route-07 K, 20 on a window entry's enable in route-08 P). With the clk_core
  load enables timed over two clk_mem periods the chains no longer set the worst path, but nothing in
  the flow stops them.
- Shift-mode hold costs 2,200 to 3,000 buffers at ff (2,214 in G, 2,968 in J), because chains are
  stitched by location before the tree and neighbouring flops can sit on different branches.
- The router can take an SRAM output's stub to its buffer the long way. In W it took `u_wb0`
  `dout1[0]` 160 um east along met3 and back to its buffer about 20 um above the pin. Why the router
  leaves the short way was not looked into.
- Make computes every stage's content stamp when it starts, not when a stage starts, so a checkout
  that changes while make runs leaves stamps that describe the older files.
- The arcs table (doc/liberty_arcs.rst) shows the Liberty view's clk_fab_out arc below the block's
  routed latency by 0.288 ns at ss (4.722 against 5.010 ns), 0.159 ns at tt and 0.105 ns at ff. The
  cause was not looked into.

## Release 1.1

Release 1.1 is commit bb6b352 (tag v1.1). It rests on the routed database of route-09 S
(runs/route-09.rst), built by `make views` on a clean clone from synthesis to the hand-off views, and
on its whole sign-off run signoff-06 (runs/signoff-06.rst), which ends SIGNOFF OPEN, so the release is
not signed off. Setup and output setup at ss, one hold endpoint at ff, clock-pin slew at eight pins,
slew at 34 pins at ss and one antenna net stand on their pending rows, and the clock report misses
insertion, clk_core and scan_clk skew and one crossing at ss (runs/signoff-06.rst). The tables in doc/
come from S's views (`make view-docs`), and the integration notes are doc/integration.rst.

The clone was fast-forwarded from 03dae6e to fadaafc while the placement ran and to 6d09e43 before
the scan stage. Neither commit touches what synthesis or the placement reads, and each later stage
read the newer scripts when it started. Make had computed every stage's content stamp from 03dae6e's
files, so S's build folder holds stamps that do not match the scripts that made its tree, global
route, route and final databases, and signoff-06 ran as `make signoff-run signoff-own`. A clean
checkout of 6d09e43 runs the same stages on the same files, and that run was not made.

A CI rehearsal on a clean clone of bb6b352 with an empty HOME passed all six steps in 2,711 s, 2,448 s
of it the flow through placement, which ran beside the function checks. Its synthesised netlist and
placed database equal route-09 S's byte for byte. `signoff run --release` was not run, since sign-off
does not pass.

## Release 1.0

Release 1.0 is commit 9742623 (tag v1.0), whose global-route stage is the one that produced its
database. It rests on the routed database of route-05 G and its whole sign-off run signoff-02
(runs/route-05.rst, runs/signoff-02.rst), which does not pass, so the release is not signed off.
Setup, hold, slew, clock and antenna misses stand as runs/signoff-02.rst records them. Its hand-off
views were written by the scripts of `make views`, stage by stage, and the tables in doc/ came from
them until release 1.1. `signoff run --release` was not run, since sign-off does not pass.

## Use

Tools: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD, Verilator 5,
Icarus Verilog (scan-sim and four-state), KLayout, Python 3, GNU make and the sky130A PDK in
`$PDK_ROOT`. `make model` also needs rumur (Debian package `rumur`, installed by the target).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/msch.toml --only lock,design,bench,coverage,mutants`, and the thirteen
bench runs in the project's own simulation with the clock gate checker followed by the bench's
broken-input cases (`make sim-all sim-faults`), beside the flow through placement, on the cores above its
NUM_THREADS, then `signoff run --early` on the placed database and the floorplan and scan check with
its check on a bad input side by side on the flow's cores. Each step's log is printed whole when it
ends, with its PASS or FAIL line. The flow through placement is the long step, and every other step
ends inside it.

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
| `make eco` | targeted ECO on the routed database, a session for each corner and mode against its routed extraction: repeaters for slew at ss, hold at ff and tt in both modes and in the shift mode at ss, then a reroute of the changed nets with antenna rounds (runs/eco-03.rst); it is in the chain, and the final stage reads its database |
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
| tests/scan/, tests/fourstate/ | benches of the scan shift and four-state simulations |

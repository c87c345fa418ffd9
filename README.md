# Mooreite-MSCH

`msch` is the weighted deficit round-robin DDR2 scheduler of an automotive camera SoC. Four AXI4 ports
(camera writer, display reader, video encoder, CPU cluster) share one x16 DDR2-667 channel through
eight client queues, a lookahead window of the oldest entries of each client, a bank tracker and a
one-cycle pick, and a DFI 1:2 gearbox drives the PHY. An APB3 port holds the quanta, the DDR2 timing
and a direct command register for DRAM initialization. The block is one flat level in sky130hd with
a 83.33 MHz core clock divided from clk_mem by clock gates, and ten SRAM macros hold the queues and
the write and read data buffers.

The design is not signed off. Release 1.0 is declared from the best routed database, route-05 G
(runs/route-05.rst), judged whole by sign-off run signoff-02 (runs/signoff-02.rst): placed with
routability-driven global placement, given the placed clock tree, routed with no router marker and
streamed to GDS. Sign-off ends open: 24 checks pass, among them DRC (0 violations), LVS,
equivalence, crossings, gate-level simulation, power, IR drop, placement, routing and the bench,
and four stay open on their pending rows: setup at ss (-0.818 ns), hold at tt and ff and in shift
mode, slew at 2,249 pins and one SRAM output's load, clock-pin slew and scan_clk port skew, and 24
antenna nets. The project's clock report misses insertion, skew and crossings at ss. Release 1.0 is
not signed off for these reasons.

The latest routed database is route-08 R (runs/route-08.rst). Its RTL gives every clock gate of the
divided clocks a phase register of its own and compares the window's insert hit for both queue
sources; its constraints time the clk_core load enables of the clock gates over two clk_mem periods
(a multicycle backed by a checker in the project's own simulation), and its tree splits at the macro
wall. Its placement is route-08 P's, made by `make` on a clean clone of 0ab2135; its tree and global
route were made by `make` at 81cf838 and its detailed route and final stage at 5f02bcd, with `make -o`
keeping the earlier databases through the later script changes. Its whole sign-off run signoff-05
(runs/signoff-05.rst) ends FAIL on `rtl` (the netlist against the RTL, 1,425 registers; the cause was
not found, and the final netlist is proved equal to the synthesised one), with 24 checks passing and
antenna, slack, clocks and electrical open. Against L, setup misses at ss drop from 2,180 endpoints to
485 (total 749.2 to 241.3 ns) while the worst grows to -1.425 ns on a read-data path, the shift mode's
hold and scan port skew improve, clock-pin slew passes, and slew misses grow to 1,133 pins, 231 of them
on one tie cell's net. R is not a release. Route-07 L (route-07, signoff-04) came before it.

<img src="runs/route-08_final.png" width="420" alt="routed layout of msch, route-08 R: write buffers west, read buffers east, queues north centre">

## Targets and results

Layout figures come from the two whole sign-off runs: signoff-05 (runs/signoff-05.rst) on route-08
R, run at commit 5f02bcd in the project's checkout on R's flow directory, whose stages are named in
runs/route-08.rst, and signoff-02 (runs/signoff-02.rst) on route-05 G, the database of release 1.0,
whose stages were run by hand with the scripts of commit b7d2a2b. Each was recorded by its run in
runs/signoff.csv, which now holds signoff-05's figures. Clock report figures come from `make
clock-report` on the same databases. Bench figures come from the RTL and testbench committed with this
README. SRAM timing rests on their typical-only views. A clean `make` at this commit does not rebuild
R: it places again with the multicycle in the constraints (runs/route-08.rst).

| Target | Requirement | Result, R (signoff-05) | Result, G (signoff-02, release 1.0) |
|---|---|---|---|
| Setup at ss_100C_1v60 | met | func -1.425 ns (485 of 31,703 endpoints, 241.3 ns in all; the worst u_port0's read pointer to axi0_rdata[61] across the die), output -0.585 ns at scan_out[3] (miss); met at tt and ff and in shift; recovery met | func -0.818 ns (1,199 endpoints, the window's wait counts), output -0.578 ns at scan_out[4] (miss) |
| Hold at every corner | met | func met at ss, -0.080 ns at tt (6), -0.068 ns at ff (37); shift met at ss, -0.080 tt (11), -0.068 ff (65) (miss) | func -0.136 tt, -0.116 ff; shift -0.210 ss, -0.224 tt, -0.179 ff (miss) |
| Insertion delay, clk_mem pin to every flop and clk_fab_out | at most 3.5 ns | 5.859 ns to registers, 5.616 to clk_fab_out at ss (miss); 2.191 at ff | 4.787 and 4.553 ns at ss (miss); 1.845 at ff |
| Skew within each domain | at most 0.6 ns | at ss clk_core 0.782, clk_mem 0.671, scan_clk 0.782 (miss); clk_fab 0.581, pclk 0.149; all met at ff | at ss clk_core 1.365, clk_fab 0.889, scan_clk 1.365 (miss) |
| Crossing flops, clk_mem against divided clocks | within 0.4 ns | up to 0.486 ns at ss (miss); at most 0.184 at ff | up to 0.898 ns at ss (miss) |
| Clock-pin slew at tt (sign-off's rule) | at most 150 ps | 147.8 ps, met | 200.76 ps, 643 pins over (miss) |
| Scan port skew, shift mode (sign-off's rule) | at most 1.2 ns | 1.535 ns at ss: the pclk registers below the mean (miss) | 1.432 ns (miss) |
| Divider phase after reset | fixed, clk_fab rises with clk_core | fixed, restart 6 clk_mem edges after release in 21 trials (bench `test=reset_pulses`) | same RTL |
| Read hit, AR handshake to DFI read command | at most 10 core cycles | 7.5 (RTL, bench `test=read_latency`) | same RTL |
| Sustained workload | at least 80% of peak | 80.8% (RTL, bench `test=workload`); 80.8% on R's routed netlist in each of sign-off's four gate-level runs (seeds 1 to 3, all-ones start; gatesim/final logs of signoff-05) | 80.8% on G's routed netlist (gatesim of signoff-02) |
| Die area | at most 7,450,000 um2 | 7,440,330 um2 (3,046.12 x 2,442.56 um), fixed in flow/floorplan.tcl | same |
| Static IR drop per rail | at most 3% | 0.07% on VPWR, 0.13% on VGND (2.38 mV), ideal supplies on the met5 pins | 0.08% and 0.04% |
| DRC and LVS (sign-off) | clean | 0 DRC violations, LVS passes (SRAMs as black boxes; density not checked) | 0 DRC violations, LVS passes |
| Antenna rules (sign-off) | clean | 21 nets, worst ratio 566.06 against 400 (_016620_ on met3) (miss) | 24 nets, worst 631.24 (miss) |
| Slew and capacitance (sign-off) | at most 0.5 ns, SRAM outputs at most 27.56 fF | slew 1,133 pins over at ss (231 on the cg_mem_clocks clones' tie net, worst 5.727 ns), 158 at tt, 155 at ff; capacitance met (miss) | slew 2,249 at ss (1.39 ns), one SRAM output at 104 fF (miss) |
| Placed standard cells | about 38,000 | 103,839 placed cells after routing; 66,248 synthesized (miss: the arbiter, window and ports exceed their estimates) | 98,634 without fill and taps |
| LOOKAHEAD_DEPTH | 6 to 10, nearest 38,000 cells | 7 (6 gives 77.5% in the sustained workload), runs/place-04.rst | same |

## Status

Closed:
- specification, port interface, review table, protocol models and integration notes (doc/); RTL freeze at 45f635f, with the arbiter's pick restructured after freeze for the clk_core misses of route-03's placement (2e1d1d6, behaviour unchanged: every bench log and DFI command trace equal)
- RTL of every unit at full size, with all ten SRAM macros
- testbench: all 12 runs pass, with 100% of lines and 99.5% of branches covered; mutants 28 of 30 (bar 85%) and 19 of 20 in control logic (bar 70%) on the restructured RTL; every bench check that had not been seen to fail fails on its broken input (`make sim-faults`); the message model passes
- constraints for the func and shift modes; the flow from RTL to GDS with the outline fixed at 7,440,330 um2; the floorplan and scan check
- scan stitching into eight chains with a shift simulation, the placed clock tree and the clock report, each with its check on a bad input
- the routed block: route-05 G routed with no router marker, GDS and a whole sign-off run (signoff-02, recorded in runs/signoff.csv); design, size, structure, bench, equivalence, crossings, coverage, the grid, gate-level simulation, parasitics, corners, placement, mutants, power, macros, rtl, IR drop, exceptions, constraints, sdc, routing and LVS pass there, and DRC with 0 violations; scan-sim, four-state and the floorplan check pass on its final database
- route-06 J, built by `make` from synthesis through global route, judged whole as signoff-03: the same checks pass and `lock` as well (25), DRC with 0 violations; scan-sim, four-state and the floorplan check pass on its final database; the placement is independent of the thread count (J's, at eight threads, equals G's, at four, byte for byte)
- clock-pin slew: gates of at most eight registers took the misses at tt from 643 pins to 14 (signoff-03)
- route-07 L, built by `make` at 736e0e6 from J's placement and tree, judged whole as signoff-04: 25 checks pass with `lock`, DRC with 0 violations; the balance on the first global route's wires held through the detailed route (routed clk_core skew 0.672 ns against J's 1.488); the global route's design repair margins took the slew misses at ss from 2,090 pins to 223; the route stage's antenna round ran through and left 17 nets; scan-sim, four-state and the floorplan check pass on its final database
- route-08 R, with every clock gate of the divided clocks on a phase register of its own, the insert hit compared for both queue sources, the clk_core load enables timed over two clk_mem periods and the tree split at the macro wall, judged whole as signoff-05: 24 checks pass with `lock`, DRC with 0 violations, LVS, equivalence with the synthesised netlist and the gate-level bench (workload 80.8%); setup misses at ss fell from 2,180 endpoints to 485, the clock gate enables no longer among them; clock-pin slew at tt passes; scan-sim, four-state and the floorplan check pass on its final database; `make views` built its views
- hand-off views (`make views`): abstract LEF checked against the database, Liberty with AXI and clk_fab_out arcs at ss, tt and ff, SPEF, both modes' SDC, pin order tables (doc/pin_order_north.rst, doc/pin_order_south.rst) and the arcs table (doc/liberty_arcs.rst), generated from route-05 G's final database
- the sustained workload on the routed netlist: 80.8% of peak in sign-off's gate-level runs of route-05 G's final netlist (signoff-02) and of route-06 J's (signoff-03), as on the RTL
- release 1.0 (below), not signed off

Open (signoff/pending, runs/signoff-05.rst, runs/route-08.rst, runs/signoff-02.rst):
- rtl: against the RTL, 1,425 of 13,347 registers' next states differ in signoff-05 and 314 registers have no partner under the same names (the command queue's insert_client and full flags, the arbiter's issue and pick registers, the ports' enq_client); equiv (final against synthesised) passes and the bench passes on the final netlist; signoff-04 passed, and route-08 changed the RTL and the synthesis script; cause not found
- setup at ss: -1.425 ns in signoff-05 over 485 endpoints (241.3 ns in all), the worst from u_port0's read pointer to axi0_rdata[61] across the die; output setup -0.585 ns at scan_out[3]
- hold: -0.080 ns at tt and -0.068 ns at ff in both modes (37 and 65 endpoints at ff), shift hold at ss met (signoff-05)
- slew over 0.5 ns at 1,133 pins at ss, 158 at tt and 155 at ff (signoff-05): the tree stage clones the phase copies' clock gate about a hundred times on one tie cell's net (231 pins up to 5.727 ns), window gate clock pins behind leaves of the split tree, and the write buffer SRAMs' address pins
- the clock tree: on R's routed database insertion 5.859 ns at ss against 3.5, clk_core skew 0.782 and clk_mem 0.671 against 0.6, crossings up to 0.486 ns against 0.4, scan_clk port skew 1.535 ns at ss against 1.2; at ff every item passes; clock-pin slew at tt passes (147.8 ps); eight tree designs and the wall split all miss 3.5 ns at ss
- antennas: 21 nets on R (worst ratio 566.06); 17 on L, 24 on G
- `make eco` balances the clock leaves on the routed parasitics and then repairs, each in a session of its own (runs/eco-01.rst). On L the balance alone, routed clean once the nets named in its 858 markers were routed again, brought clk_core's skew at ss to 0.612 ns, clk_fab's to 0.409 ns and every crossing within 0.369 ns, but put the latest register at 6.060 ns and clk_mem's setup at -1.121 ns; with the repair the reroute stood above 10,000 markers and has not been run with that round, so the ECO stays out of the chain to the layout
- the pick-pipeline model ends on a starvation counterexample (review finding DR19); a rule that ends it in the model lengthened a lone overdue miss's wait to 407 core cycles in the RTL and was not adopted; `test=age_limit` replays the trace at the ports and has not reproduced the wait
- CI takes 32 to 43 minutes (2,000 s in a rehearsal on a clean clone of d8daf35, 1,933 s on one of c43340d, 2,093 s on the landing of 8a2d072) against the 20 minutes aimed at: the flow through placement alone takes about 28 minutes at eight threads and gains little from threads (2,086 s at four, 1,786 s at eight, the same placement)
- `make views` has not been run from a clean checkout to the end: route-08 P ran it on a clean clone of 0ab2135 with an empty HOME through the tree stage and stopped in the global route; R's views were built by `make views` on R's flow directory at 5f02bcd
- cells after routing: 103,839 placed in R, 2.7 times the planned 38,000

Known weaknesses:
- `test=copy_16k` first had a floor of 40% of the port rate, which no rule of the specification
  gave, and reached 39.2%. Its floor is now the rate derived in the specification (section Rows
  that alternate in one bank) for one row change per column, 28.5%. In steady state the copy runs
  exactly at that rate, 14 core cycles per read and write pair.
- Three drawn mutants survive and change nothing at the ports: release_valid without reset, the
  port 1 B pointer bit and the core reset gate's phase_run term. The three drawn in the
  restructured window and arbiter logic are caught by `test=fill_direction`.
- The twelve bench runs take about 30 s together on an idle core and 39.9 s were measured under
  load, near the 40 s that sign-off asks for, since gate-level runs and mutants repeat them.
- Round-robin pointers of the write and read buffer ports and the R class turn are not checked for
  fairness by any bench run.
- The gearbox and the DFI registers are placed in the middle, since regions that held them in the
  south band made timing worse (runs/route-04.rst), and the bottom fifth of the core is nearly
  empty; the DFI read-valid input reaches its registers late (clk_mem misses in route-05).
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
- Route-08 R's placement and scan databases are P's, made by `make` on a clean clone of 0ab2135;
  `make -o` kept them when the functional constraints gained the multicycle (ce7f16e), and kept R's
  tree and global route through the later script changes, whose content stamps they no longer
  match. A clean `make` at this commit places again with the multicycle in the constraints, so it
  does not rebuild R.
- Every timing query right after the global route's leaf balance stopped on EST-0104 (inconsistent
  parasitics state) in route-08 P, Q and R's first forms, although a test of the same sequence with
  one balance round ran through; the pclk balance now follows the leaf balance's route and reads the
  placement estimate, which does not see the route's detours.
- Each scan chain ends at its band's westmost register, which in the upper bands sits east of the
  west write buffers, so a chain's last register can be 2 mm from its scan_out pin; in the functional
  mode scan_out[3] missed its 3.0 ns budget by 0.613 ns in signoff-04 and by 0.846 ns at route-08
  R's tree stage.
- The flow's own routed reports read the clock tree, delay and fanout tree nets without wires until
  0804ef3 (the SPEF reader took their inner nodes for pins of the cells of the same name), so the
  flow's routed figures of route-06 and route-07 (runs/) are wrong for those nets; sign-off's figures
  and the clock report were not affected (runs/eco-01.rst).
- The global route's design repair with its margins found 17,051 slew misses in its first round
  (5,424 without them), added 3.4% of cell area and doubled the route step's time (4,610 s), and
  setup at the end of global route was about 0.3 ns worse than J's. The stage report after the final
  step routes every net again, so it does not show the balanced clock routes.
- Each full global route moves the clock wires, so hold repaired in one session at one corner does
  not hold after the next full route (route-06).
- A full global route writes its congestion report even when it ends with no overflow; the stage
  reads an overflow from its own error, and clears the report before each reroute it judges.
- Shift-mode hold costs 2,200 to 3,000 buffers at ff (2,214 in G, 2,968 in J), because chains are stitched by location before
  the tree and neighbouring flops can sit on different branches.
- The clk_fab_out pulse checks begin at the first release of rst_n, since gate-level runs start
  from random states, so the clock during the first reset is not judged; `test=reset_pulses`
  judges it in 21 later resets. These checks and the check of AXI ready while ENABLE is 0 are off
  while scan_mode is 1.
- AGE_LIMIT and DIR_LIMIT above 31 are counted in steps, between 7/8 of the limit and the limit.

## Release 1.0

Release 1.0 is commit 9742623 (tag v1.0), whose global-route stage is the one that produced its
database. It rests on the routed database of route-05 G and its whole sign-off run signoff-02 (runs/route-05.rst, runs/signoff-02.rst), which does not pass, so the
release is not signed off: setup, hold, slew, clock and antenna misses stand as in G's column of the
table above and in runs/signoff-02.rst. `make views` builds the hand-off views from the final database: the GDS, the
abstract LEF checked against the database (`make check-abstract`), Liberty and SPEF at ss, tt and
ff, both modes' SDC as an integrator reads them, the final netlist, and the pin order and arcs
tables; those of signoff-02's database were written by the same scripts, stage by stage, and the
tables in doc/ come from them. The integration notes are doc/integration.rst. `signoff run
--release` was not run, since sign-off does not pass. Route-06 J (signoff-03) and route-07 L
(signoff-04) came later and are not releases: L is better than G in routed skew, crossings, slew,
antennas and functional hold, and worse in setup, insertion and the shift mode's scan port skew and
hold. `make views` built L's views from its final database, and `make check-abstract` passed on
them; the pin order and arcs tables in doc/ stay those of G's views, the release's.

## Use

Tools: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD, Verilator 5,
KLayout, GNU make and the sky130A PDK in `$PDK_ROOT`. `make model` also needs rumur (Debian package
`rumur`, installed by the target).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/msch.toml --only lock,design,bench,coverage,mutants`, and the twelve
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

| Target | What it does |
|---|---|
| `make sim TEST=workload` | one bench run in Verilator (`make sim-all` for all twelve) |
| `make sim-faults` | each broken input of tests/cases/bench_faults.txt, which must fail with its check's message (eleven, among them `gate_phase` for the clock gate checker) |
| `make model` | both Murphi models and their variants (outside CI) |
| `make synth`, `floorplan`, `tap`, `pdn`, `place` | the flow, one database per stage under build/flow |
| `make check-floorplan` | the floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make scan`, `cts`, `grt`, `route`, `final` | scan stitching, clock tree with its leaf balance, global route (a route step, which balances the leaves again on its first route, and an antenna step), detailed route (on 14 pinned threads, ROUTE_THREADS), fill and GDS |
| `make scan-sim`, `clock-report` | shift through every chain; clock targets at ss and ff in both modes |
| `make eco` | clock leaf balance, then timing ECO, on the routed database against its extraction (ends with router markers, outside the chain) |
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

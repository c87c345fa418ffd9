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

<img src="runs/final.png" width="420" alt="routed layout of msch: write buffers west, read buffers east, queues north centre">

## Targets and results

Layout figures come from the whole sign-off run signoff-02 (runs/signoff-02.rst, runs/signoff.csv)
on the routed database of route-05 G, whose stages were run by hand with the scripts of commit
b7d2a2b (placement and tree at 1198c36 on four threads, global route at 4abb59c); the clock report
figures come from `make clock-report` on the same database. Bench figures come from the RTL and
testbench committed with this README. SRAM timing rests on their typical-only views. `make` at this
commit runs placement on eight threads and the global route's newer repair rounds, so it builds a
different database from the floorplan on than the one signoff-02 judged.

| Target | Requirement | Result | Run |
|---|---|---|---|
| Setup at ss_100C_1v60 | met | func -0.818 ns (1,199 of 30,999 endpoints, the window's wait counts), output -0.578 ns at scan_out[4] (miss); met at tt and ff and in shift; recovery met | signoff-02 |
| Hold at every corner | met | func met at ss, -0.136 tt and -0.116 ff on scan data pins; shift -0.210 ss, -0.224 tt, -0.179 ff on port 2's AXI inputs (miss); output hold met | signoff-02 |
| Insertion delay, clk_mem pin to every flop and clk_fab_out | at most 3.5 ns | 4.787 ns to registers, 4.553 ns to clk_fab_out at ss (miss); 1.845 at ff. Best of eight tree designs at the tree stage: 4.869 ns at ss | clock report on signoff-02; route-04 |
| Skew within each domain | at most 0.6 ns | at ss clk_core 1.365, clk_fab 0.889, scan_clk 1.365 (miss); clk_mem 0.447, pclk 0.149; every domain met at ff | clock report on signoff-02 |
| Crossing flops, clk_mem against divided clocks | within 0.4 ns | up to 0.898 ns at ss (miss); at most 0.334 at ff | clock report on signoff-02 |
| Clock-pin slew at tt (sign-off's rule) | at most 150 ps | 200.76 ps, 643 of 13,160 pins over (miss) | signoff-02 |
| Divider phase after reset | fixed, clk_fab rises with clk_core | fixed, restart 6 clk_mem edges after release in 21 trials | bench `test=reset_pulses` |
| Read hit, AR handshake to DFI read command | at most 10 core cycles | 7.5 (RTL) | bench `test=read_latency` |
| Sustained workload | at least 80% of peak | 80.8% (RTL); 80.8% on route-05 G's routed netlist (sign-off's gate-level runs, seeds 1 to 3 and all-ones start) | bench `test=workload`; gatesim of signoff-02 |
| Die area | at most 7,450,000 um2 | 7,440,330 um2 (3,046.12 x 2,442.56 um), fixed in flow/floorplan.tcl | signoff-02 |
| Static IR drop per rail | at most 3% | 0.08% on VPWR (1.40 mV) and 0.04% on VGND (0.785 mV), with ideal supplies on the met5 pins | signoff-02 |
| DRC and LVS (sign-off) | clean | 0 DRC violations (SRAMs as black boxes; density not checked), LVS passes (SRAMs as black boxes) | signoff-02 |
| Antenna rules (sign-off) | clean | 24 nets break them, worst ratio 631.24 against 400 (miss) | signoff-02 |
| Placed standard cells | about 38,000 | 98,634 after routing without fill and taps, 4,429 of them antenna diodes; 65,794 synthesized (miss: the arbiter, window and ports exceed their estimates) | signoff-02 |
| LOOKAHEAD_DEPTH | 6 to 10, nearest 38,000 cells | 7 (6 gives 77.5% in the sustained workload) | runs/place-04.rst |

## Status

Closed:
- specification, port interface, review table, protocol models and integration notes (doc/); RTL freeze at 45f635f, with the arbiter's pick restructured after freeze for the clk_core misses of route-03's placement (2e1d1d6, behaviour unchanged: every bench log and DFI command trace equal)
- RTL of every unit at full size, with all ten SRAM macros
- testbench: all 12 runs pass, with 100% of lines and 99.5% of branches covered; mutants 28 of 30 (bar 85%) and 19 of 20 in control logic (bar 70%) on the restructured RTL; every bench check that had not been seen to fail fails on its broken input (`make sim-faults`); the message model passes
- constraints for the func and shift modes; the flow from RTL to GDS with the outline fixed at 7,440,330 um2; the floorplan and scan check
- scan stitching into eight chains with a shift simulation, the placed clock tree and the clock report, each with its check on a bad input
- the routed block: route-05 G routed with no router marker, GDS and a whole sign-off run (signoff-02, recorded in runs/signoff.csv); design, size, structure, bench, equivalence, crossings, coverage, the grid, gate-level simulation, parasitics, corners, placement, mutants, power, macros, rtl, IR drop, exceptions, constraints, sdc, routing and LVS pass there, and DRC with 0 violations; scan-sim, four-state and the floorplan check pass on its final database
- hand-off views (`make views`): abstract LEF checked against the database, Liberty with AXI and clk_fab_out arcs at ss, tt and ff, SPEF, both modes' SDC, pin order tables (doc/pin_order_north.rst, doc/pin_order_south.rst) and the arcs table (doc/liberty_arcs.rst), generated from route-05 G's final database
- the sustained workload on the routed netlist: 80.8% of peak in sign-off's gate-level runs of route-05 G's final netlist (signoff-02), as on the RTL
- release 1.0 (below), not signed off

Open (signoff/pending, runs/signoff-02.rst, runs/route-05.rst):
- setup at ss: -0.818 ns (the window's wait counts from the queue's refill stage), output setup -0.578 ns at scan_out[4]; hold -0.136 ns at tt and -0.116 ns at ff on scan data pins, and in shift mode -0.224 ns at worst on port 2's AXI inputs (signoff-02)
- slew over 0.5 ns at 2,249 pins at ss (worst 1.39 ns) and one SRAM output over its load: the global route's last full route had no repair after it; a version that repairs after every full route overflowed in its full routes and was not adopted (route-05)
- the clock tree: insertion 4.787 ns at ss against 3.5, clk_core skew 1.365 and clk_fab 0.889 against 0.6, crossings up to 0.898 ns, clock-pin slew 200.76 ps at tt, scan_clk port skew 1.432 ns; eight designs judged at the tree stage all miss 3.5 ns at ss (best 4.869 ns); at ff every item passes
- 24 antenna nets: repair_antennas skips a net that already has a diode
- clk_mem input paths from dfi_rddata_valid to the read-buffer write registers (-0.88 ns in the flow's routed report) and the cloned gates' enables
- `make eco` no longer stops on DRT-1010 (it came from extracting in the eco session), but its reroute of route B ended with 730 router markers, so it is kept out of the chain to the layout
- the pick-pipeline model ends on a starvation counterexample (review finding DR19); a rule that ends it in the model lengthened a lone overdue miss's wait to 407 core cycles in the RTL and was not adopted; `test=age_limit` replays the trace at the ports and has not reproduced the wait
- CI takes about 36 minutes against the 20 aimed at: the flow through placement alone takes about 31
- cells after routing are 98,634 without fill and taps (4,429 of them antenna diodes), 2.6 times the planned 38,000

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
- Shift-mode hold costs about 2,500 buffers at ff, because chains are stitched by location before
  the tree and neighbouring flops can sit on different branches.
- The clk_fab_out pulse checks begin at the first release of rst_n, since gate-level runs start
  from random states, so the clock during the first reset is not judged; `test=reset_pulses`
  judges it in 21 later resets. These checks and the check of AXI ready while ENABLE is 0 are off
  while scan_mode is 1.
- AGE_LIMIT and DIR_LIMIT above 31 are counted in steps, between 7/8 of the limit and the limit.

## Release 1.0

Release 1.0 is commit 9742623 (tag v1.0), whose global-route stage is the one that produced its
database. It rests on the routed database of route-05 G and its whole sign-off run signoff-02 (runs/route-05.rst, runs/signoff-02.rst), which does not pass, so the
release is not signed off: setup, hold, slew, clock and antenna misses stand as listed above and in
signoff/pending. `make views` builds the hand-off views from the final database: the GDS, the
abstract LEF checked against the database (`make check-abstract`), Liberty and SPEF at ss, tt and
ff, both modes' SDC as an integrator reads them, the final netlist, and the pin order and arcs
tables; those of signoff-02's database were written by the same scripts, stage by stage, and the
tables in doc/ come from them. The integration notes are doc/integration.rst. `signoff run
--release` was not run, since sign-off does not pass.

## Use

Tools: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD, Verilator 5,
KLayout, GNU make and the sky130A PDK in `$PDK_ROOT`. `make model` also needs rumur (Debian package
`rumur`, installed by the target).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/msch.toml --only lock,design,bench,coverage,mutants` and the bench's
broken-input cases (`make sim-faults`) beside the flow through placement, on the cores above its
NUM_THREADS, then `signoff run --early` on the placed database and the floorplan and scan check with
its check on a bad input side by side on the flow's cores. Each step's log is printed whole when it
ends, with its PASS or FAIL line. A rehearsal on a clean clone of commit b7d2a2b with an empty HOME
passed all six steps in 36 min 29 s, while a global route ran beside it on the flow's cores. The
flow through placement is the long step (about 31 minutes, 2,086 s for the routability-driven
placement on four threads in route-05), against the 20 minutes that the hand-off aims at; every
other step ends inside it.

| Target | What it does |
|---|---|
| `make sim TEST=workload` | one bench run in Verilator (`make sim-all` for all twelve) |
| `make sim-faults` | each broken input of tests/cases/bench_faults.txt, which must fail with its check's message |
| `make model` | both Murphi models and their variants (outside CI) |
| `make synth`, `floorplan`, `tap`, `pdn`, `place` | the flow, one database per stage under build/flow |
| `make check-floorplan` | the floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make scan`, `cts`, `grt`, `route`, `final` | scan stitching, clock tree, global and detailed route (on 14 pinned threads, ROUTE_THREADS), fill and GDS |
| `make scan-sim`, `clock-report` | shift through every chain; clock targets at ss and ff in both modes |
| `make eco` | timing ECO on the routed database against its extraction (ends with router markers, outside the chain) |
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

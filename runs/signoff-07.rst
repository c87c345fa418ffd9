=====================================
signoff-07: route-10 U, the whole run
=====================================

``make signoff-run`` in a checkout of commit d199640 (whose RTL, constraints, bench and scripts are
U's: the flow files equal 1f0540a's) on U's build folder (runs/route-10.rst), with signoff/pending
brought to U's figures first. Sign-off 1.6d, three jobs beside two placement runs. The project's own
checks (``make signoff-own``) ran on the same final database in U's clean clone.

A first whole run on the same database, in U's clone, where no locked limits are found beside the
checkout, ended SIGNOFF FAIL: the ``lock`` check was not applicable there, and ``antenna`` failed only
because the pending row ``msch:antenna`` had nothing failing under it ("remove the row"); every other
check gave what signoff-07 gives. The row was removed, the other rows were brought to U's figures, and
the run was repeated as signoff-07, which is recorded in runs/signoff.csv.

Verdict: SIGNOFF OPEN, 26 checks pass (``lock`` and ``antenna`` among them); open on their pending
rows: slack, clocks and electrical; not applicable: frozen, rebuilt, levels, faults, record.

Against signoff-06 (route-09 S):

=================================  ===================================  ===================================
Check, item                        signoff-07, U                        signoff-06, S
=================================  ===================================  ===================================
setup, func, ss                    -0.814 ns, 284 endpoints, 72.5 ns    -0.861 ns, 268 endpoints, 115.7 ns
                                   in all (``u_arbiter.closing[4]`` to  in all (``dfi_rddata_valid_w0`` to
                                   ``block_entries[45]``)               ``rbuf_wr_data[61]``)
output setup, func, ss             met (no output among the misses)     -0.620 ns, 3 endpoints
                                                                        (``scan_out[3]``)
hold, func                         ss met, tt -0.022 ns (4), ff         ss and tt met, ff -0.024 ns (1)
                                   -0.055 ns (10)
hold, shift                        ss -0.002 ns (1), tt -0.096 ns       ss and tt met, ff -0.024 ns (1)
                                   (39), ff -0.071 ns (73)
clock-pin slew, tt                 151.66 ps at 7 pins (limit 150)      150.13 ps at 8 pins
slew over 0.5 ns, ss / tt / ff     19 / 4 / 1 pins                      34 / 0 / 0 pins
antenna                            passes                               1 net (ratio 435.94)
power                              258.38 mW                            263.63 mW
DRC, LVS                           pass, pass                           pass, pass
=================================  ===================================  ===================================

Setup at ss. No DFI input and no scan port is among the misses: the read inputs registered at their
pins (d3a8934) and the scan pins level with their chains (e856fb6) took out signoff-06's 192 DFI
endpoints and ``scan_out[3]``. The worst paths are those that U's global route left: the arbiter's
``closing[4]`` to its block entries, ``issue_entry`` and deficits, and port 0's read data across the
die; route-11 works on them (runs/route-11.rst).

Hold. The func misses are scan data pins at tt and ff (``entry_strobe[632]`` to ``entry_strobe[472]``
SCD). The shift misses are ``scan_in[6]`` into port 0's beat data and AXI write data inputs into port
1's beat skid at ff: at most -0.096 ns, where S met hold in the shift mode at ss and tt.

Slew. The north branch of the clk_mem tree: ``clock_tree_0_1``'s net, 1,280 um along the north band,
was routed round below the queue macros (0.72 pF), and its two children's inputs reach 1.071 and
1.018 ns at ss and 0.713 ns at tt (runs/route-10.rst, U's detailed route).

Other figures: power 258.38 mW over the sustained workload at tt; the bench's workload 81.2% on the
final netlist in each of the four gate-level runs (seeds 1 to 3 and the all-ones start); 66,214
synthesized cells, 104,317 cell instances in the final netlist, 7,645,790 um of wire and 0 router
violations; coverage and mutants pass as in signoff-06 (the RTL and bench are the same).

The project's own checks on U's final database: scan-sim passes (2,048 bits through eight chains of at
most 1,681 registers), four-state passes, the floorplan check passes; the clock report fails at ss:

==========================================  ==========  ==============  ==============
Item, ss                                    Limit       U               S
==========================================  ==========  ==============  ==============
insertion to registers                      3.5 ns      5.622           5.262
insertion to clk_fab_out                    3.5 ns      5.521           5.010
skew clk_core                               0.6 ns      0.627           0.627
skew clk_fab                                0.6 ns      0.439           0.499
skew clk_mem                                0.6 ns      0.533           0.514
skew pclk                                   0.6 ns      0.162           0.068
worst crossing                              0.4 ns      0.450           0.413
skew scan_clk (shift mode)                  0.6 ns      0.627           0.630
==========================================  ==========  ==============  ==============

The crossings over 0.4 ns are clk_fab to clk_core (0.450 ns, ``u_port3.beat_main_valid`` to
``u_port3.pack_data[117]``) and clk_core to clk_mem (0.405 ns, ``entry_older[329]`` to a window phase
copy). At ff every item passes (insertion 2.120 ns, clk_core skew 0.243 ns). The insertion rose by
0.36 ns against S with the north branch's routed detour.

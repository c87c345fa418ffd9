=========================================================
signoff-10: route-14 B0, the mended RTL after the eco
=========================================================

Route-14 B0 (runs/route-14.rst) is B's placement, tree, global route and first route of the mended
RTL, read back and taken through the eco and the final stage with the antenna rounds left out
(``make -o build/flow/1_synth.v final NUM_THREADS=4 ROUTE_THREADS=14 ANTENNA_ROUNDS=0`` at ee1872f).
``make signoff-run`` (sign-off 1.6d, five jobs) and ``make signoff-own`` then ran in the same
checkout, whose RTL differs from B's netlist only in the age-limit count assertion (97e4a82), with
signoff/pending as signoff-09 left it. The bench was that of ee1872f, twelve runs; the thirteenth
(``test=hit_limit_write``) came later and is outside sign-off's bench.

Verdict: SIGNOFF FAIL, 26 checks pass (``lock``, ``equiv``, ``bench``, ``gatesim``, ``rtl``,
``clocks``, ``drc``, ``lvs``, ``crossings``, ``mutants`` and ``coverage`` among them); failed:
antenna; open on their pending rows: slack and electrical; not applicable: frozen, rebuilt, levels,
faults, record. The run is recorded in runs/signoff.csv.

=================================  ===================================  ===================================
Check, item                        signoff-10, route-14 B0              signoff-09, W after the ECO
=================================  ===================================  ===================================
setup, func, ss                    -1.566 ns, 377 endpoints, 125.7 ns   -0.667 ns, 158 endpoints, 22.8 ns
                                   in all (``u_port0``
                                   ``column_read_pointer`` to
                                   ``read_burst_get_select_copy[1]``)
hold, func                         met at ss, tt and ff                 met: +0.022 ns at ff
hold, shift                        -0.045 ns at ss (8 endpoints,        met
                                   ``access_read_data`` to
                                   ``apb_prdata``); met at tt and ff
clocks (every item)                passes                               passes
slew over 0.5 ns, ss / tt / ff     520 / 63 / 22 pins (worst            50 / 0 / 0 pins
                                   ``place29653/A`` 2.754 ns at ss)
capacitance                        2 pins at ss, 1 at tt and ff         2 SRAM output pins at ss and tt, 1
                                   (``u_q0`` ``dout0[17]`` 66.49 fF     at ff
                                   against 27.56)
antenna                            471 nets break a rule (fail)         pass
DRC, LVS                           pass                                 pass
equivalence                        pass (current RTL against B's        pass
                                   netlist and the final netlist)
power, sustained workload, tt      278.18 mW                            267.41 mW
gate-level bench                   passes (81.2%)                       81.2%
cells in the final netlist         72,937 synthesized; cell area        69,753 synthesized; 1,272,860
                                   1,286,440 um2                        um2
=================================  ===================================  ===================================

The setup misses are those of B's global route, now on the routed wires: port 0's read select copies,
which the mended count's timing had already pushed out, and the row pick. The eco repairs no setup.
The slew misses rose tenfold against W: B's routed design carried 515 pins over a limit into the eco
on the eco's own estimate, and its slew step placed 15 repeaters and kept 12. The antenna failure
is the cost of leaving out the antenna rounds (ANTENNA_ROUNDS=0), whose full reroute of 547 nets did
not converge inside the session (route-14.rst). The shift-mode hold miss at ss is in the pclk domain
and lies outside the eco's hold rounds, which run at ff and tt.

The project's own checks on the same final database (``make signoff-own``): scan-sim passes (2,052
bits through eight chains of at most 1,784 registers), the floorplan check passes; the clock report
fails at ss on insertion (5.246 ns against 3.5, clk_fab_out 5.087 ns) and the clk_core to clk_fab
crossing (0.404 ns against 0.4), with clk_core and scan_clk skew at 0.597 ns, and passes every item
at ff. Four-state fails: Icarus stops on an internal assertion while elaborating
rtl/msch_axi_port.sv:911 (a field of an element of an unpacked array of burst records written in an
always_comb, since e7f3708), so no four-state simulation ran. The layout picture is
runs/route-14_final.png.

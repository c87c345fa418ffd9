=====================================
signoff-08: route-11 W, the whole run
=====================================

``make signoff-run`` in the project's checkout at commit 0fcaa4c, whose RTL, constraints and bench
are W's (e3491ad; the later commits change records and the global route stage only), on W's build
folder (runs/route-11.rst), with signoff/pending as signoff-07 left it. Sign-off 1.6d, ten jobs, beside
``make signoff-own`` on the same final database.

Verdict: SIGNOFF FAIL, 26 checks pass (``lock`` and ``antenna`` among them); failed: clocks, only
because its pending row ``msch:clocks`` had nothing failing under it ("remove the row": clock-pin slew
at tt now passes); open on their pending rows: slack and electrical; not applicable: frozen, rebuilt,
levels, faults, record. The run is recorded in runs/signoff.csv. The row was removed afterwards and
the clocks check run again alone (``signoff run --only clocks`` with an output folder of its own);
that run had not ended when this record was written, so no result of it stands here. No second whole
run was made.

Against signoff-07 (route-10 U):

=================================  ===================================  ===================================
Check, item                        signoff-08, W                        signoff-07, U
=================================  ===================================  ===================================
setup, func, ss                    -0.667 ns, 158 endpoints, 22.8 ns    -0.814 ns, 284 endpoints, 72.5 ns
                                   in all (``u_port0`` read pointer to  in all (``u_arbiter.closing[4]`` to
                                   ``axi0_rdata[48]``)                  ``block_entries[45]``)
hold, func                         ss and tt met, ff -0.008 ns (2)      ss met, tt -0.022 ns (4), ff -0.055
                                                                        ns (10)
hold, shift                        ss and tt met, ff -0.023 ns (5)      ss -0.002 ns (1), tt -0.096 ns (39),
                                                                        ff -0.071 ns (73)
clock-pin slew, tt                 passes                               151.66 ps at 7 pins (limit 150)
slew over 0.5 ns, ss / tt / ff     55 / 0 / 0 pins                      19 / 4 / 1 pins
capacitance                        2 SRAM output pins at ss and tt, 1   met
                                   at ff (``u_wb0`` ``dout1[0]`` 142 fF
                                   at ss against 27.56)
antenna                            passes                               passes
DRC, LVS                           pass, pass                           pass, pass
=================================  ===================================  ===================================

Setup at ss. The arbiter no longer leads: route-11's copies took its paths out of the worst, and the
setup misses fell from 284 endpoints to 158 and their sum from 72.5 to 22.8 ns. Port 0's read data
from its read pointer now sets the worst path (-0.667 ns), which no fix of route-11 addressed.

Hold. Two func endpoints and five shift endpoints at ff, none at ss and tt, against 49 at tt and 83 at
ff in U.

Slew and capacitance. The north branch of the clk_mem tree is gone from the slew report. The 55 pins
at ss are repeater and SRAM data pins (up to 0.83 ns at ``wire33974/A``). Two SRAM output nets break
the capacitance limit that a buffer beside each pin had met since signoff-02: ``u_wb0``'s ``dout1[0]``
at 142 fF and ``u_q0``'s ``dout0[27]`` at 32.91 fF; their cause was not looked into.

Other figures: power 267.38 mW over the sustained workload at tt; static IR drop 0.06% and 0.09%;
the bench's workload 81.2% on the final netlist in each of the four gate-level runs; 69,753
synthesized cells, 7,874,210 um of wire and 0 router violations.

The project's own checks on W's final database: scan-sim passes (2,050 bits through eight chains of
at most 1,723 registers), four-state passes, the floorplan check passes; the clock report fails at ss:

==========================================  ==========  ==============  ==============
Item, ss                                    Limit       W               U
==========================================  ==========  ==============  ==============
insertion to registers                      3.5 ns      5.343           5.622
insertion to clk_fab_out                    3.5 ns      5.168           5.521
skew clk_core                               0.6 ns      0.658           0.627
skew clk_fab                                0.6 ns      0.480           0.439
skew clk_mem                                0.6 ns      0.478           0.533
skew pclk                                   0.6 ns      0.164           0.162
worst crossing                              0.4 ns      0.422           0.450
skew scan_clk (shift mode)                  0.6 ns      0.658           0.627
==========================================  ==========  ==============  ==============

The one crossing over 0.4 ns is clk_core to clk_mem (0.422 ns, ``cfg_dir_limit[7]`` to a register
block's phase copy); clk_fab to clk_core now passes (0.384 ns). At ff every item passes.

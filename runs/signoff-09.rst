=================================================
signoff-09: route-11 W after the ECO, the whole run
=================================================

Route-11 W's routed database taken through ``make eco`` and the final stage (runs/route-12.rst, The ECO
in the chain): W's clone at e3491ad with commit a7b8804 (the ECO in the chain) applied on top, ``make
final NUM_THREADS=4 ROUTE_THREADS=10``, which ran the ECO and the final stage only. ``make
signoff-run`` (sign-off 1.6d, six jobs) and ``make signoff-own`` then ran in a checkout of a7b8804,
whose RTL, constraints and bench are W's, on W's build folder, with signoff/pending as signoff-08 left
it (the clocks row removed).

Verdict: SIGNOFF OPEN, 27 checks pass (``lock``, ``clocks``, ``antenna``, ``drc``, ``lvs``,
``equiv``, ``rtl`` and ``gatesim`` among them); open on their pending rows: slack (setup only) and
electrical; not applicable: frozen, rebuilt, levels, faults, record. The run is recorded in
runs/signoff.csv.

Against signoff-08 (W before the ECO):

=================================  ===================================  ===================================
Check, item                        signoff-09, W after the ECO          signoff-08, W
=================================  ===================================  ===================================
setup, func, ss                    -0.667 ns, 158 endpoints, 22.77 ns   -0.667 ns, 158 endpoints, 22.8 ns
                                   in all (``u_port0`` read pointer to  in all
                                   ``axi0_rdata[48]``)
hold, func                         met: +0.289 ss, +0.080 tt, +0.022    ss and tt met, ff -0.008 ns (2)
                                   ff
hold, shift                        met: +0.090 ss, +0.080 tt, +0.022    ss and tt met, ff -0.023 ns (5)
                                   ff
clocks (every item)                passes                               passes (run alone afterwards)
slew over 0.5 ns, ss / tt / ff     50 / 0 / 0 pins                      55 / 0 / 0 pins
capacitance                        2 SRAM output pins at ss and tt, 1   the same
                                   at ff (``u_wb0`` ``dout1[0]`` 142
                                   fF at ss against 27.56)
antenna, DRC, LVS                  pass                                 pass
power, sustained workload, tt      267.41 mW                            267.38 mW
gate-level bench                   81.2%                                81.2%
=================================  ===================================  ===================================

The ECO met hold everywhere; setup is unchanged, since the ECO does not repair it, and the slew misses
fell by five pins only. The capacitance misses are the stub nets between two SRAM output pins and
their buffers, which every repair leaves alone; on W the router took the ``u_wb0`` ``dout1[0]`` stub
from the pin 160 um east along met3 and back up to its buffer about 20 um above the pin.

The project's own checks on the same final database (``make signoff-own``): scan-sim passes (2,050
bits through eight chains of at most 1,723 registers), four-state passes, the floorplan check passes;
the clock report fails at ss with the figures of signoff-08 (insertion 5.343 ns against 3.5,
clk_core and scan_clk skew 0.658 ns against 0.6, the clk_core to clk_mem crossing 0.422 ns against
0.4; clk_fab 0.480, clk_mem 0.479, pclk 0.164 pass); every item passes at ff. The ECO adds no clock
cell. The layout picture of signoff-08 (runs/route-11_final.png) stands for this database: the ECO
added 42 buffers (3 repeaters, 39 hold buffers) and routed 247 nets again.

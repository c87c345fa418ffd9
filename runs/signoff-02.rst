==============================================================
signoff-02: the whole sign-off of route-05 G's routed block
==============================================================

Route G of route-05 (RTL of 2e1d1d6, LOOKAHEAD_DEPTH 7, routability-driven placement, the placed
clock tree, the global route of commit 4abb59c, detailed route, fill and GDS) was judged whole by
the two halves of ``make signoff`` on 25 December, run in its own checkout at commit b7d2a2b:
``make signoff-run`` (``signoff run signoff/msch.toml --record -j 12``) and ``make signoff-own``
beside it. The checkout had no copy of the locked limits beside it, so ``lock`` reads N/A in this
run; ``goals`` compares the committed copy. The figures below are the tool's own lines unless a
line names another run.

Verdict
-------

::

  SIGNOFF OPEN msch (not signed off): 24 passed; open: antenna, slack, clocks, electrical; not
  applicable: lock, frozen, rebuilt, levels, faults, record

Against signoff-01, structure, equiv, rtl, crossings, placement, macros, grid, routing, power, ir,
lvs, corners, parasitics, gatesim and constrained now pass every item. The misses stand in the
four open checks.

Misses by class
---------------

Setup (open, ``slack``)::

  fail setup/func/ss_100C_1v60: -0.81818 ns (at least 0), u_cmd_queue.stage_entry[42]_reg/Q to
    u_window.wait_count[23]_reg/D; 1199 of 30999 endpoints miss, by 260.8 ns in all
  fail output_setup/func/ss_100C_1v60: -0.57761 ns (at least 0), u_port0.pack_data[126]_reg/Q to
    scan_out[4]; 6 of 455 endpoints miss, by 2.176 ns in all

Recovery, which missed by 2.435 ns in signoff-01, passes: the clk_core reset reaches its 3,520 pins
through the placed tree. Setup passes at tt and ff and in the shift mode.

Hold (open, ``slack``)::

  fail hold/func/tt_025C_1v80: -0.13625 ns, u_port2.column_data[81]_reg/Q to
    u_port2.column_data[209]_reg/SCD; 26 of 30735 endpoints miss
  fail hold/func/ff_n40C_1v95: -0.11621 ns, same path; 36 of 30735 endpoints miss
  fail hold/shift/ss_100C_1v60: -0.2101 ns, axi2_arid[3] to u_port2.g_request_skid[1].skid[42]_reg/D;
    75 of 30998 endpoints miss
  fail hold/shift/tt_025C_1v80: -0.2237 ns, axi2_wdata[39] to u_port2.beat_skid[47]_reg/D;
    272 of 30998 endpoints miss
  fail hold/shift/ff_n40C_1v95: -0.17885 ns, same path; 315 of 30998 endpoints miss

Functional hold passes at ss. The shift-mode misses are AXI inputs of port 2 into its skid
registers; output hold in shift mode, -1.759 ns in signoff-01, passes.

Slew and capacitance (open, ``electrical``)::

  fail slew/func/ss_100C_1v60: 2249 pins over; worst u_port0.read_skid[24]_reg/D 1.39 ns (at most 0.5)
  fail slew/func/tt_025C_1v80: 51 pins over; worst u_port0.read_skid[24]_reg/D 0.9432 ns
  fail slew/func/ff_n40C_1v95: 16 pins over; worst u_port0.read_skid[24]_reg/D 0.6598 ns
  fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_read_buffer.u_rb0.u_macro/dout1[12]
    104 fF (at most 27.56)

The shift mode gives the same figures. The global-route stage ended with a full route and no repair
after it (route-05), and the worst routed misses are pins that stage had left over the limit: the
read skid inputs of ports 0 and 1 and the multiplexer inputs before them. The capacitance miss is the one SRAM output stub
whose route the antenna repair found long.

Clocks (open, ``clocks``)::

  fail slew/func/tt_025C_1v80: 200.76 ps (at most 150), apb_prdata[17]_reg/CLK; 643 of 13160 pins over
  fail port_skew/shift/ss_100C_1v60/scan_clk: 1.4319 ns (at most 1.2), apb_prdata[3]_reg/CLK at
    4.266, mean 5.698; 78 of 2000 port registers over

The scan_clk port skew was 2.822 ns in signoff-01; the pclk registers' shift clock is now balanced
to the clk_core tree; the earliest of the 78 port registers still over is apb_prdata[3]_reg.

Antennas (open, ``antenna``)::

  fail nets: 24 nets break an antenna rule: net24228 on met3 at _056382_/A2 (ratio 631.24, at most
    400.00), axi2_arqos[2] on met2 at input435/A (ratio 489.04, at most 400.00), net1335 on met1 at
    u_gearbox.cg_mem_read_c5.u_cell/GATE (ratio 458.70, at most 400.00) and 21 more

DRC: ``drc`` passes every item (the SRAMs are black boxes; density was not checked), in 2,169 s.
LVS: ``lvs`` passes every item (the SRAMs are black boxes). Equivalence and ``rtl`` pass, compared
with scan_en = 0 and scan_mode = 0 (``scan_out[7:0]`` not compared).

IR drop: ``ir`` passes, static with ideal supplies on the 71 met5 pin shapes of each rail: VPWR
1.40 mV worst (0.08%), VGND 0.785 mV (0.04%).

Gate-level simulation: ``gatesim`` passes every item; the workload gives 80.8% of peak on the final
netlist in each of its four runs (seeds 1 to 3 and the all-ones start), as on the RTL.

Figures of the run (runs/signoff.csv): synthesized cells 65,794, cell area 1,105,400 um2, die
7,440,330 um2, core 7,325,050 um2, wire length 7,276,160 um, power 221.88 mW over the 24 us
workload, worst setup slack -0.818 ns and hold slack -0.224 ns, 66,619 timed endpoints. The final
netlist holds 98,634 standard cells without fill and taps, 4,429 of them antenna diodes.

The project's own checks
------------------------

Run beside sign-off (``make signoff-own``, 588 s):

- ``make scan-sim``: SCAN SHIFT PASS, 2,049 bits through 8 chains of 1,645 registers at most, on
  the final netlist.
- ``make four-state``: FOUR-STATE PASS.
- ``make check-floorplan`` on the final database: every item passes (45.1% at the floorplan, aspect
  1.250, narrowest channel 60.0 um, chains of 1,645 and 1,644 registers, 13,159 scan flops).
- ``make clock-report`` on the final database, with the extraction read into the timer:

  ==========================================  ==========  ==========  ==========
  Item                                        Limit       ss          ff
  ==========================================  ==========  ==========  ==========
  insertion to registers                      3.5 ns      4.787 miss  1.845
  insertion to clk_fab_out                    3.5 ns      4.553 miss  1.747
  skew clk_core                               0.6 ns      1.365 miss  0.522
  skew clk_fab                                0.6 ns      0.889 miss  0.337
  skew clk_mem                                0.6 ns      0.447       0.174
  skew pclk                                   0.6 ns      0.149       0.068
  skew scan_clk (shift mode)                  1.2 ns      1.365 miss  0.522
  crossing clk_mem to clk_core                0.4 ns      0.771 miss  0.298
  crossing clk_mem to clk_fab                 0.4 ns      0.775 miss  0.296
  crossing clk_core to clk_mem                0.4 ns      0.331       0.128
  crossing clk_core to clk_fab                0.4 ns      0.854 miss  0.329
  crossing clk_fab to clk_core                0.4 ns      0.898 miss  0.334
  ==========================================  ==========  ==========  ==========

  The worst crossings at ss: fab_phase_reg to u_port1.fab_start_reg (clk_mem to clk_core),
  u_clocks.phase_run_reg to the clk_fab reset synchronizer, u_port2.core_running_reg to
  u_port2.startup_count[0]_reg, and u_port2.read_burst_in[9]_reg to the read burst entries.

Hand-off views
--------------

The views of ``make views`` were written from this final database by its stages one by one, each
corner in a session of its own: Liberty and SPEF at ss, tt and ff, both modes' SDC, the netlist,
the GDS and the abstract LEF. ``make check-abstract`` passed every item (3,046.120 x 2,442.560 um,
1,357 signal pins as in the database, 71 met5 straps for each rail, obstructions over met1 to met4).
The pin order and arcs tables in doc/ were generated from these views (``make view-docs``).

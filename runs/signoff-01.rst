==========================================================
signoff-01: the first whole sign-off of the routed block
==========================================================

Route B of route-02 (RTL of 45f635f, LOOKAHEAD_DEPTH 7, the placed clock tree and the two-round
global route) was routed in detail, finished and judged whole by ``make signoff`` on 24 December.
The flow files are those of commit a3c3c7b: the run started from that commit's working tree, in
which ``flow/finish.tcl`` already renamed the clock nets (the commit followed during the run).
The figures below are the tool's own lines from that run unless a line names another run.

Detailed route and layout
-------------------------

``flow/detail_route.tcl`` on 8 threads took 8,673 s: the first detailed route ended with no
router marker after 61 minutes (83,697 violations at its first pass), an antenna round inserted
1,108 diodes (263 nets broke the rules after the first route), and the second route ended with no
marker after 79 minutes. 54 nets still break the antenna rules. The final stage placed 485,018
fill cells and streamed the GDS in 24 s. Signal wiring: 6,427,587 um on met1 to met4, 711,549
vias, nothing on met5. The layout picture is final.png (supplies and fill hidden).

Verdict
-------

::

  SIGNOFF FAIL msch (not signed off): 9 passed; failed: gatesim, equiv, rtl, structure, crossings,
  placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, constrained, record;
  open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Of the failed checks, all but one fail only on their pending row: every other item passed, and the
tool asks for the row to go (``nothing fails under the pending row msch:drc: remove the row``).
Those rows are removed from signoff/pending. The one real failure is ``constrained``. The misses
stand in four open checks and ``constrained``, by class below.

Misses by class
---------------

Setup (open, ``slack``)::

  fail setup/func/ss_100C_1v60: -9.2537 ns (at least 0), u_arbiter.block_write_reg/Q to
    issue_entry[3]_reg/D; 6467 of 30241 endpoints miss, by 1.598e+04 ns in all
  fail recovery/func/ss_100C_1v60: -2.4348 ns (at least 0), u_clocks.core_release_reg/Q to
    entry_older[23]_reg/RESET_B; 563 of 3712 endpoints miss, by 655.6 ns in all
  fail output_setup/func/ss_100C_1v60: -1.1283 ns (at least 0), dfi_wrdata_p1[30]_reg/Q to
    dfi_wrdata_p1[30]; 9 of 455 endpoints miss, by 4.839 ns in all

Setup passes at tt (+0.851 ns) and ff (+1.778 ns), and in shift at every corner (+9.389 ns at ss).

Hold (open, ``slack``)::

  fail hold/func/ss_100C_1v60: -0.19299 ns, u_write_buffer.g_client[4].lap[5]_reg/Q to
    u_write_buffer.g_client[6].lap[16]_reg/SCD; 7 of 29958 endpoints miss
  fail hold/func/tt_025C_1v80: -0.29621 ns ...; 89 of 29958 endpoints miss
  fail hold/func/ff_n40C_1v95: -0.23195 ns ...; 125 of 29958 endpoints miss
  fail hold/shift/ss_100C_1v60: -2.0125 ns, access_write_data[31]_reg/Q to cfg_t_refi[15]_reg/D;
    591 of 30229 endpoints miss
  fail output_hold/shift/ss_100C_1v60: -1.7586 ns, apb_prdata[4]_reg/Q to apb_prdata[4];
    35 of 455 endpoints miss

Shift hold misses also at tt (-1.254 ns, 919 endpoints) and ff (-0.909 ns, 1,078 endpoints).

Slew and capacitance (open, ``electrical``)::

  fail slew/func/ss_100C_1v60: 18153 pins over; worst u_cmd_queue.u_q1.u_macro/addr1[2] 4.457 ns
    (at most 0.04)
  fail capacitance/func/ss_100C_1v60: 1924 pins over; worst place13027/X 573.9 fF (at most 198.7),
    place12987/X 700.7 fF (at most 353.4)
  fail capacitance/func/ff_n40C_1v95: 61 pins over; worst _104680_/Y 230.7 fF (at most 161.1),
    u_read_buffer.u_rb3.u_macro/dout1[11] 92.13 fF (at most 27.56)

The SRAM inputs were held to the kit's 0.04 ns. With them listed under ``[[timing.macro_pin]]``
and held to the SDC's 1.5 ns, a run of the check alone (``--only electrical``, same database)
still gives 18,114 pins over at ss (worst Q1 ``din0[10]`` 5.867 ns), 2,059 at tt and 133 at ff.

Clocks (open, ``clocks``)::

  fail slew/func/tt_025C_1v80: 188.83 ps (at most 150), apb_prdata[0]_reg/CLK; 524 of 12880 pins over
  fail port_skew/shift/ss_100C_1v60/scan_clk: 2.8218 ns (at most 1.2),
    access_write_data[4]_reg/CLK at 2.548, mean 5.369; 78 of 1999 port registers over

Mean clock arrival at ss: clk_mem 3.891 ns, clk_core 3.816, clk_fab 3.904, pclk 1.637.

Crossings: ``crossings`` passes every item (864 crossings). The project's clock report
(``make clock-report``) misses its alignment items once it reads the routed wires; see below.

Equivalence: ``equiv`` and ``rtl`` pass every item, compared with scan_en = 0 and scan_mode = 0;
``scan_out[7:0]`` are not compared.

DRC: ``drc`` passes with 0 violations (the SRAMs are black boxes; density was not checked).
The router's checker ends with 0 markers.

LVS: ``lvs`` passes every item (the SRAMs are black boxes).

Antennas (open, ``antenna``)::

  fail nets: 54 nets break an antenna rule: _005916_ on met3 at _053139_/A1 (ratio 911.55, at most
    400.00), _012262_ on met2 at _074005_/A2 (ratio 441.13, at most 400.00), net12177 on met3 at
    _060921_/A2 (ratio 521.26, at most 400.00) and 51 more

IR drop: ``ir`` passes every item, 1.254 mV (0.070%) static, with ideal supplies on the 71 met5
pin shapes of each rail.

Power: ``power`` passes every item: 202.2 mW over the 24 us workload (internal 109.8, switching
62.3, leakage 0.16; clock 69.5, macros 73.7).

Constraints (``constrained``)::

  fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], scan_in[1], scan_in[2],
    scan_in[3], scan_in[4] and 3 more

``constraints/func.sdc`` now gives ``scan_in[7:0]`` the budget of the chain outputs. The two
constraint checks alone on the same database (``signoff run --only constrained,sdc``) then pass::

  PASS  constrained  19 of 19 items passed, 802 s
  PASS  sdc          24 of 24 items passed, 803 s

Other figures of the run: placed cells 86,052 with fill and taps counted by sign-off, cell area
799,960 um2, utilization 48.2%, synthesized cells 67,503, 12,879 registers, bench throughput
80.8%, read hit 7.5 core cycles, lines 100% and branches 99.5% covered, mutants 86.7% and 95.0%.

The project's own checks
------------------------

Run beside sign-off by ``make signoff``:

- ``make scan-sim``: SCAN SHIFT PASS, 2,049 bits through 8 chains of 1,610 registers at most,
  on the final netlist. It first failed at compile time: the clock tree stage gives each driver and
  its output net one name, and Icarus refused the 256 names declared twice. ``flow/finish.tcl`` now
  renames those nets, before the run above.
- ``make four-state``: FOUR-STATE PASS.
- ``make check-floorplan`` on the final database: failed ``wire_layers`` on met4 wires. The check
  counted routing levels from 1, but li1 is level 1 in this kit; it now reads the level of met4.
  Rerun on the same database, every item passes; its selftest still fails every listed item.
- ``make clock-report``: passed every item in the run, but see the finding below: it had read no
  wire parasitics. Rerun with the extraction read into the timer, on the same database:

  ==========================================  ==========  ==========  ==========
  Item                                        Limit       ss          ff
  ==========================================  ==========  ==========  ==========
  insertion to registers                      3.5 ns      5.094 miss  1.960
  insertion to clk_fab_out                    3.5 ns      4.260 miss  1.607
  skew clk_core                               0.6 ns      1.636 miss  0.642 miss
  skew clk_fab                                0.6 ns      1.176 miss  0.471
  skew clk_mem                                0.6 ns      0.521       0.187
  skew pclk                                   0.6 ns      0.141       0.065
  skew scan_clk (shift)                       0.6 ns      1.636 miss  0.642 miss
  crossing clk_mem to clk_core                0.4 ns      0.455 miss  0.178
  crossing clk_mem to clk_fab                 0.4 ns      1.080 miss  0.420 miss
  crossing clk_core to clk_mem                0.4 ns      0.419 miss  0.162
  crossing clk_core to clk_fab                0.4 ns      0.725 miss  0.296
  crossing clk_fab to clk_core                0.4 ns      1.038 miss  0.417 miss
  ==========================================  ==========  ==========  ==========

Findings
--------

1. The flow's routed reports read no parasitics. ``extract_parasitics`` fills the database, but
   the timer sees nothing until a SPEF is written and read back, so ``9_route_slow`` reported
   clk_core +2.113 ns and the clock report passed, with no wire counted (``report_net
   clock_trunk``: wire capacitance 0.00). ``flow/extract.tcl`` now extracts with the kit's rules
   of the session's corner (maximum RC at ss, minimum at ff, nominal at tt, as sign-off does) and
   reads the SPEF back; the routed reports, the clock report, the ECO stage and the hand-off SPEF
   use it. On the same routed database at ss it gives clk_core -9.378 ns, clk_mem -3.581 ns and
   clk_fab -7.330 ns, against sign-off's -9.254 ns.
2. The flow's wire estimates are about half of the extracted capacitance. On the worst setup path
   the global-route estimate gave ``u_arbiter.block_write_reg/Q`` 0.10 pF and ``place10877/X``
   0.10 pF; sign-off extracts 219.6 fF and 247.8 fF. The clock trunk net was estimated at 0.16 pF
   and extracts at 319.1 fF. The tree was therefore built and repaired against loads of about
   half their real size: its slow-corner insertion is 5.094 ns, not 3.115 ns. The estimates come
   from ``set_wire_rc`` on the technology LEF's met2 and met3 values (met2 at its minimum width:
   about 0.78e-4 pF/um from its CPERSQDIST and EDGECAPACITANCE). ``make layer-rc``
   (flow/correlate_rc.py) fits per-layer values to sign-off's ss extraction over the 17,725 signal
   nets of 50 um or more: met1 2.06e-4, met2 1.63e-4, met3 2.38e-4 and met4 1.92e-4 pF/um, with
   measured over fitted capacitance at a median of 1.040 (0.890 to 1.184 from the 10th to the 90th
   percentile). The resistance fit takes a column for each single-cut via and gives 1.66e-3,
   1.67e-3, 2.34e-4 and 2.32e-4 kilohm/um (median 0.999, 0.994 to 1.005), with the vias at
   9.22, 5.05, 3.51 and 3.43 ohm against the technology LEF's 9.3, 4.5, 3.41 and 3.41. The values
   stand in flow/layer_rc.tcl, which every stage that estimates wires now reads (trial:
   route-03.rst).
3. The ECO stage (``make eco``) cannot reroute: its detailed route stops on DRT-1010 (a
   non-orthogonal wire) on nets whose wires the router wrote itself; the DEF of the same database
   has only orthogonal segments. Destroying the named nets' wires and routing again found new nets
   at each attempt (180, 100, 47, 24, 13, 10, 9, 6, 3, then 54) and did not converge in ten.
4. Antenna repair at global route inserted 7,701 diodes with a ratio margin of 30, and 263 nets
   still broke the rules after the first detailed route. repair_antennas skips nets that already
   carry a diode (GRT-0243), so further rounds at the same margin do not reach them.
5. ``[[timing.macro_pin]]`` now lists the SRAM pins, held to the SDC's 1.5 ns in place of the
   kit's 0.04 ns; the SRAM output pins' capacitance limits (27.56 fF at ff) still bind and need
   set_max_capacitance in the SDC to be held to the design's own.
6. The south band (200 um) is almost empty in the layout picture: the DFI registers sit in the
   middle with the gearbox.

Not run or not judged
---------------------

- The ECO stage on this database (finding 3).
- Metal density: sign-off's drc says density was not checked.
- The SRAMs' insides, in DRC and LVS (black boxes of the kit).
- Hand-off views: rebuilt from the final database of this run with the corrected extraction, not
  judged by any check beyond being present and non-empty.

==============================================================
signoff-04: the whole sign-off of route-07 L's routed block
==============================================================

Route L of route-07 (RTL of 2e1d1d6, LOOKAHEAD_DEPTH 7, the placement of route-05 G and the tree of
route-06 J, the global route of 736e0e6 with its leaf balance on the first route and its design
repair margins, the detailed route with its antenna round, fill and GDS) was judged whole by the two
halves of ``make signoff`` on 25 December, run in the project's own checkout at commit 736e0e6 (with
documents changed since) on L's flow directory: ``make signoff-run`` (``signoff run
signoff/msch.toml --record -j 12``) and ``make signoff-own`` beside it. The locked limits' copy sat
beside this checkout, so ``lock`` was compared and passed. A first start from L's own worktree, which
had no locked limits beside it and lacked the scan stage's chain report, was stopped after its first
checks. The figures below are the tool's own lines unless a line names another run.

Verdict
-------

::

  SIGNOFF OPEN msch (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not
  applicable: frozen, rebuilt, levels, faults, record

The same four checks stay open as in signoff-03, and the same 25 pass.

Misses by class, against signoff-03 (route-06 J)
------------------------------------------------

Setup (open, ``slack``)::

  fail setup/func/ss_100C_1v60: -1.0051 ns (at least 0), u_cmd_queue.refill_stage2_valid_reg/Q to
    u_window.wait_count[53]_reg/D; 2180 of 31227 endpoints miss, by 749.2 ns in all
  fail output_setup/func/ss_100C_1v60: -0.61294 ns (at least 0), u_cmd_queue.ring_head[34]_reg/Q to
    scan_out[3]; 4 of 455 endpoints miss, by 1.441 ns in all

Read from sign-off's timing table (timing/func/ss_100C_1v60/sta.tsv), 1,622 of the 2,180 are clock
gates' enables from ``core_phase_reg`` (-582.1 ns in all, worst -0.922 ns) and 146 from
``fab_phase_reg`` (worst -0.724 ns); 151 are the window's wait counts from
``u_cmd_queue.refill_stage2_valid_reg`` (worst -1.005 ns) and 139 the read-buffer write data behind
``dfi_rddata_valid_w0`` (worst -0.426 ns). The worst path launches behind seven delay cells at
5.50 ns and captures behind six at 4.75 ns. J missed at 1,208 endpoints (-345.7 ns), 1,049 of them
``core_phase_reg``'s.

Hold (open, ``slack``)::

  fail hold/func/ff_n40C_1v95: -0.027978 ns, u_port2.write_burst_valid[6]_reg/Q to
    enq_entry[192]_reg/SCD; 11 of 30963 endpoints miss
  fail hold/shift/ss_100C_1v60: -0.0604 ns, access_address[1]_reg/Q to
    u_registers.write_select[14]_reg/D; 3 of 31226 endpoints miss
  fail hold/shift/tt_025C_1v80: -0.24169 ns, same path; 69 of 31226 endpoints miss
  fail hold/shift/ff_n40C_1v95: -0.24452 ns, same path; 155 of 31226 endpoints miss

Functional hold at tt now passes and at ff misses at 11 endpoints by 0.028 ns (J: 12 at tt, 40 at
ff, -0.087 ns). The shift mode's misses moved to the APB registers, launched by the pclk tree, which
in the shift mode arrives 2.7 ns before the clk_mem tree (below).

Slew and capacitance (open, ``electrical``)::

  fail slew/func/ss_100C_1v60: 223 pins over; worst _060877_/A 1.655 ns (at most 0.5),
    wire41212/A 0.9272 ns (at most 0.5)
  fail slew/func/tt_025C_1v80: 3 pins over; worst _060877_/A 1.074 ns
  fail slew/func/ff_n40C_1v95: 1 pins over; worst _060877_/A 0.7435 ns

The shift mode gives the same. Capacitance passes at every corner. The misses at ss went from 2,090
pins to 223 with the global route's margins and its repair after each round's timing repair; one net
is new at ff.

Clocks (open, ``clocks``)::

  fail slew/func/tt_025C_1v80: 212.96 ps (at most 150), apb_prdata[17]_reg/CLK; 14 of 13160 pins over
  fail port_skew/shift/ss_100C_1v60/scan_clk: 2.6385 ns (at most 1.2), apb_prdata[3]_reg/CLK at 4.58,
    mean 7.219; 78 of 2000 port registers over
  fail port_skew/shift/tt_025C_1v80/scan_clk: 1.5419 ns (at most 1.2), apb_prdata[3]_reg/CLK at
    2.488, mean 4.03; 78 of 2000 port registers over

In the shift mode the mean arrival of the port registers rose from 6.114 ns (signoff-03) to 7.219 ns
at ss, while the pclk registers stayed near 4.5 ns, so the scan port skew grew from 1.606 to 2.639 ns
and now misses at tt as well. The balance raised every leaf toward the latest: the mean of the
``clk_core`` registers in the functional mode rose from 4.425 to 5.515 ns at ss (clock report), while
the pclk tree has no delay cells of the balance. The scan path to the root mux is not the cause: with
sign-off's extraction in the shift mode, ``scan_clk`` reaches the mux's input at 2.060 ns on L and
1.970 ns on J. The scan clock trunk and
the shift pclk balance of trial K (route-07) aim at this miss and are not in L.

Antennas (open, ``antenna``)::

  fail nets: 17 nets break an antenna rule: net29636 on met3 at _084950_/B (ratio 1937.00, at most
    400.00), _021400_ on met2 at _068232_/A1 (ratio 822.63, at most 400.00), rbuf_wr_data[117] on
    met1 at rbuf_wr_data[112]_reg/SCD (ratio 456.06, at most 400.00) and 14 more

These are what the route stage's antenna round left (277 nets on the first route, route-07).

DRC: ``drc`` passes every item (236 KLayout rules, SRAMs as black boxes) in 1,830 s. LVS: ``lvs``
passes every item (SRAMs as black boxes). Equivalence, ``rtl``, crossings, structure, placement,
macros, grid, routing, corners, parasitics, constraints, exceptions and the bench pass.

IR drop: ``ir`` passes: VPWR 0.06% (1.12 mV), VGND 0.11% (1.90 mV).

Gate-level simulation: ``gatesim`` passes every item; the workload gives 80.8% of peak on the final
netlist in each of its four runs (``FIGURE throughput_pct 80.8`` in gatesim/final).

Figures of the run (runs/signoff.csv, recorded by this run): synthesized cells 65,794, placed cells
102,449 (98,728 in J), cell area 1,192,467 um2 (1,111,340), die 7,440,330 um2, wire length 7,308,808
um, power 239.38 mW (clock 88.38 mW; J 232.38 and 83.25), worst setup slack -1.005 ns and hold slack
-0.245 ns, 67,075 timed endpoints, no router marker.

The project's own checks
------------------------

Run beside sign-off (``make signoff-own``):

- ``make scan-sim``: SCAN SHIFT PASS, 2,049 bits through 8 chains of 1,645 registers at most.
- ``make four-state``: FOUR-STATE PASS.
- ``make check-floorplan`` on the final database: every item passes.
- ``make clock-report``: misses at ss as in the table of runs/route-07.rst (insertion 5.905 ns,
  clk_core skew 0.672 ns, clk_fab 0.604 ns, crossings up to 0.531 ns, scan_clk 0.672 ns); at ff
  every item passes.

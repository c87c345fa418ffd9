==============================================================
signoff-03: the whole sign-off of route-06 J's routed block
==============================================================

Route J of route-06 (RTL of 2e1d1d6, LOOKAHEAD_DEPTH 7, the placement of route-05 G, the
leaf-balanced clock tree, the global route of 613e13e, the first detailed route with no router
marker but without its antenna round, fill and GDS) was judged whole by the two halves of
``make signoff`` on 25 December, run in the project's own checkout at commit ce8360c with the
flow directory of J's checkout: ``make signoff-run`` (``signoff run signoff/msch.toml --record -j
12``) and ``make signoff-own`` beside it. The locked limits' copy sat beside this checkout, so
``lock`` was compared and passed. The figures below are the tool's own lines unless a line names
another run.

Verdict
-------

::

  SIGNOFF OPEN msch (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not
  applicable: frozen, rebuilt, levels, faults, record

The same four checks stay open as in signoff-02; ``lock`` now passes where signoff-02 read N/A.

Misses by class, against signoff-02 (route-05 G)
------------------------------------------------

Setup (open, ``slack``)::

  fail setup/func/ss_100C_1v60: -0.84366 ns (at least 0), core_phase_reg/Q to
    u_port0.cg_core_write_c11.u_cell/GATE; 1208 of 31227 endpoints miss, by 345.7 ns in all
  fail output_setup/func/ss_100C_1v60: -0.38952 ns (at least 0), u_cmd_queue.ring_head[34]_reg/Q to
    scan_out[3]; 6 of 455 endpoints miss, by 1.142 ns in all

Read from sign-off's timing table (timing/func/ss_100C_1v60/sta.tsv), 1,049 of the 1,208 are clock
gates' enables from ``core_phase_reg`` (-304.4 ns in all, worst -0.844 ns), and 159 are registers
(-41.3 ns, worst -0.833 ns at ``axi0_rdata[59]_reg`` from ``u_port0.column_read_pointer_reg``; 112
are read-buffer write data registers behind ``dfi_rddata_valid_w0``). In signoff-02 the worst was
-0.818 ns over 1,199 endpoints (-260.8 ns), led by the window's wait counts from the queue's refill
stage; in J only 10 window endpoints miss. The balance delayed the phase registers' leaf with the
others, which cost the gate enables (route-06).

Hold (open, ``slack``)::

  fail hold/func/tt_025C_1v80: -0.072949 ns, u_port1.write_burst_end[6][1]_reg/Q to
    u_port1.write_burst_end[3][3]_reg/SCD; 12 of 30963 endpoints miss
  fail hold/func/ff_n40C_1v95: -0.087099 ns, u_port2.write_burst_end[6][2]_reg/Q to
    u_cmd_queue.stage_entry[0]_reg/SCD; 40 of 30963 endpoints miss
  fail hold/shift/tt_025C_1v80: -0.081996 ns, axi2_awid[3] to
    u_port2.g_request_skid[0].skid[42]_reg/D; 42 of 31226 endpoints miss
  fail hold/shift/ff_n40C_1v95: -0.087116 ns, same path; 113 of 31226 endpoints miss

Hold in the shift mode at ss now passes (-0.210 ns over 75 in signoff-02); the other misses are
about half as deep and fewer (signoff-02: -0.136 over 26, -0.116 over 36, -0.224 over 272, -0.179
over 315).

Slew and capacitance (open, ``electrical``)::

  fail slew/func/ss_100C_1v60: 2090 pins over; worst u_port0.column_data[182]_reg/D 0.8871 ns
    (at most 0.5)
  fail slew/func/tt_025C_1v80: 19 pins over; worst u_port0.column_data[182]_reg/D 0.6141 ns

The shift mode gives the same. Slew at ff and capacitance at every corner pass (signoff-02: 16 pins
at ff, and the RB0 output stub at 104 fF). J's global route ended on a repaired route with no full
route after it, and still 2,090 pins miss at ss (2,249 in signoff-02): the misses come from the
detailed route's wires and the antenna diodes, not only from the unrepaired full route that route-05
blamed.

Clocks (open, ``clocks``)::

  fail slew/func/tt_025C_1v80: 206.9 ps (at most 150), apb_prdata[17]_reg/CLK; 14 of 13160 pins over
  fail port_skew/shift/ss_100C_1v60/scan_clk: 1.6061 ns (at most 1.2), apb_prdata[3]_reg/CLK at
    4.507, mean 6.114; 78 of 2000 port registers over

The clock-pin slew misses went from 643 pins to 14, all APB registers behind the pclk tree. The
scan_clk port skew grew (1.432 ns in signoff-02): the pclk registers, balanced to the clk_core mean
at the tree stage, are now further below it.

Antennas (open, ``antenna``)::

  fail nets: 308 nets break an antenna rule: _001335_ on met2 at u_port3.beat_main_valid_reg/D
    (ratio 858.64, at most 400.00), net30544 on met3 at entry_bank_select[155]_reg/D (ratio 713.23,
    at most 400.00), _007155_ on met3 at place24290/A (ratio 1152.75, at most 400.00) and 305 more

These are the first route's: the route stage's antenna round had taken them to 21 before its diode
round stopped (route-06), and the database judged here is the one written before that round.

DRC: ``drc`` passes every item (SRAMs as black boxes) in 1,974 s. LVS: ``lvs`` passes every item
(SRAMs as black boxes). Equivalence, ``rtl``, crossings, structure, placement, macros, grid,
routing, corners, parasitics, constraints and the bench pass.

IR drop: ``ir`` passes: VPWR 0.064% (1.15 mV at ``clock_delay_93``), VGND 0.106% (1.90 mV at a leaf
inverter of the tree), both beside the delay cells of one leaf.

Gate-level simulation: ``gatesim`` passes every item; every bench run passes from seeds 1 to 3 and
the all-ones start on the synthesized and the final netlist, and the workload gives 80.8% of peak
on the final netlist in each of its four runs (``FIGURE throughput_pct 80.8`` in gatesim/final).

Figures of the run (runs/signoff.csv, recorded by this run): synthesized cells 65,794, cell area
1,111,340 um2, die 7,440,330 um2, wire length 7,276,080 um, power 232.38 mW (clock 83.25 mW),
worst setup slack -0.844 ns and hold slack -0.087 ns, 67,075 timed endpoints, 98,728 placed cells.

The project's own checks
------------------------

Run beside sign-off (``make signoff-own``):

- ``make scan-sim``: SCAN SHIFT PASS, 2,049 bits through 8 chains of 1,645 registers at most.
- ``make four-state``: FOUR-STATE PASS.
- ``make check-floorplan`` on the final database: every item passes.
- ``make clock-report``: misses at ss as in the table of runs/route-06.rst (insertion 5.525 ns,
  clk_core skew 1.488 ns, clk_fab 0.710 ns, crossings up to 0.964 ns, scan_clk 1.488 ns); at ff
  every item passes.

No hand-off views were written from this database: ``make views``, queued behind the route, was
stopped when the route stage failed.

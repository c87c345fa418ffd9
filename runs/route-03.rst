==========================================================
route-03: trial with wire estimates fitted to sign-off
==========================================================

A trial from the floorplan with the per-layer wire values of flow/layer_rc.tcl (fitted to
signoff-01's ss extraction, runs/signoff-01.rst) read by every stage that estimates wires, in
place of the technology LEF's values. Same RTL (45f635f), floorplan and settings as route B; the
flow of commit c484679 with the change that reads flow/layer_rc.tcl, on 8 threads (cores 8 to 14).
It is a trial of the estimates: constraints/func.sdc was still that of a3c3c7b (without the scan_in
input delay), and the run was judged at placement, the clock tree and global route only; it was not routed in
detail.

The first attempt wrote the resistance in ohm where set_layer_rc reads kilohm. Its placement gave
255,735 cells and clk_core -293.4 ns, and it was stopped; ``make layer-rc`` now writes kilohm.

Placement
---------

=====================  ==================  ==================
Figure                 route B (LEF RC)     route-03 (fitted)
=====================  ==================  ==================
Placed cells           71,831               78,411
Utilization            46.5%                47.3%
clk_core WNS / TNS     +0.030 / 0.00        -1.403 / -272.08 (577 endpoints)
clk_mem WNS            +0.506               -0.631 (7 endpoints)
clk_fab WNS            +1.084               +0.327
=====================  ==================  ==================

Ideal clocks, ss_100C_1v60. The failing endpoints are in the arbiter: top to u_arbiter (233,
worst -1.403 ns), u_arbiter to u_window (274, -1.220) and u_arbiter to top (43, -1.278).

Clock tree
----------

After the tree and repair, at ss: clk_core -0.839 ns (167 endpoints), clk_mem -0.437 ns (127),
clk_fab +0.186; at ff every clock meets setup and hold (clk_mem hold +0.001). The same 255
clkinv_16 in 8 levels drive 4,071 clock gates. ``make clock-report`` on the tree database in func
mode at ss, with the fitted estimates::

  FAIL skew/clk_core: 1.083 ns over 10528 pins
  FAIL skew/clk_mem: 0.723 ns over 356 pins
  FAIL insertion/registers: 4.862 ns at u_gearbox.wbuf_rd_data[6]_reg/CLK
  FAIL insertion/clk_fab_out: 4.473 ns
  FAIL crossing/clk_mem/clk_core: 0.516 ns over 230 paths
  FAIL crossing/clk_core/clk_mem: 0.496 ns over 237 paths
  FAIL crossing/clk_core/clk_fab: 0.416 ns over 1644 paths
  PASS skew/clk_fab 0.331, skew/pclk 0.132, crossing/clk_mem/clk_fab 0.216, crossing/clk_fab/clk_core 0.398

The estimate of 4.862 ns stands near the 5.094 ns that the routed database of signoff-01
extracts, where route B's estimate had said 3.115 ns. The tree's misses can therefore be worked
on at the tree stage now, without routing.

Global route
------------

The stage took 1,979 s. Global route ends with no overflow (first route: met1 30.60%, met2 30.42%,
met3 23.05%, met4 13.43% of their resources; 8,071,820 um). After its two repair rounds, at ss:

=========  ============  ==========  ========  ========
Clock      setup WNS     TNS         failing   hold WNS
=========  ============  ==========  ========  ========
clk_core   -2.381        -167.58     278       +0.054
clk_fab    -2.117        -11.32      20        +0.006
clk_mem    -2.216        -170.86     279       +0.325
pclk       +14.154       0.00        0         +0.347
=========  ============  ==========  ========  ========

290 pins over the slew limit (worst place22374/A 4.61 ns against 1.5), 32 over capacitance and one
over fanout. Antenna repair inserted 6,122, 165 and 12 diodes in three rounds (with jumpers), and
3 nets still break the rules at global route (route B: 7,701 diodes on its first round).

Diagnosis
---------

With estimates that match the extraction, the flow now sees before routing what sign-off saw
after it. Placement misses by 1.4 ns in the arbiter, and the clock tree's insertion is 1.4 ns over
its limit. The tree's levels and drivers and the arbiter's cone are the next work. The change
that reads flow/layer_rc.tcl is committed with this record.

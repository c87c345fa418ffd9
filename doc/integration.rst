=======================
msch integration notes
=======================

``msch`` is the DDR2 scheduler of the camera SoC. It takes four AXI4 ports from the fabric on the
forwarded clock ``clk_fab_out``, drives the DDR2 PHY through a DFI 1:2 interface on ``clk_mem``, and
is configured over APB3 on ``pclk``. It is one flat hard block in sky130hd, 3,046.12 um by
2,442.56 um, with ten SRAM macros inside. These notes give what the SoC around the block must
provide and what it can expect. The ports and registers are defined in the *msch port interface*
and the design in the *msch specification*.

The block is not signed off. Measured figures below name the run that made them. The current
figures come from the routed database of release 1.1 (route-09 S, judged whole as signoff-06), whose
clock tree and timing still miss some targets; figures of release 1.0 (route-05 G, signoff-02) and a
few recorded only for the first routed database (route B, signoff-01) are marked with their run.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 64 24

   * - Edge
     - Pins, in order
     - Clock
   * - north
     - ``axi0_*`` to ``axi3_*`` from west to east, one quarter of the edge each, and
       ``clk_fab_out`` at the centre
     - ``clk_fab_out``
   * - south
     - DFI write data, masks and write enables in the west third, the commands, ``dfi_init_*``,
       ``clk_mem`` and ``rst_n`` in the middle third, and read data, read valids and read enables
       in the east third
     - ``clk_mem``
   * - west
     - ``pclk``, ``presetn`` and ``apb_*`` from 40 um to 340 um above the south-west corner, then
       ``scan_*`` up to 540 um
     - ``pclk``, ``scan_clk``

Signal pins are on met2 on the north and south edges and on met3 on the west edge. The exact
positions are in the pin order file of the hand-off views. The block routes signals on met1 to met4
only, and met5 over the block carries its supply straps.

Clocks
======

``clk_mem`` (166.67 MHz) comes from the memory PLL and is shared with the PHY. Inside the block, clock
gates on the one ``clk_mem`` tree divide it into ``clk_core`` (83.33 MHz) and ``clk_fab``
(41.67 MHz), both high for 3 ns. ``clk_fab_out`` is driven by a gate of its own, enabled by the same
phase as every ``clk_fab`` gate, and is ``clk_fab`` on a pin. It is high for 3 ns of every 24 ns and
rises on a ``clk_mem`` rising edge on which ``clk_core`` also rises. Its rising edges and the
edges 12 ns after them start the DFI command frames. While ``rst_n`` is low it stops low, and it
restarts in a fixed phase after ``rst_n`` rises. In shift mode it carries ``scan_clk``. ``pclk``
(25 MHz) is asynchronous to the other clocks and reaches only the APB bridge.

The block's insertion delay target is 3.5 ns from the ``clk_mem`` pin to every register and to the
``clk_fab_out`` pin. The constraints count the AXI and DFI port delays from the mean arrival of their
clock at the block's registers. The PHY's tree from the shared ``clk_mem`` branch and the fabric's
tree after ``clk_fab_out`` are built to the 3.5 ns target, so that their port registers' clock arrives
at that same time. Any difference comes out of the outside share of the budget for setup into the
block, and out of hold for the block's outputs, whose minimum output delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Figure
     - Target
     - ss_100C_1v60
     - ff_n40C_1v95
     - Run
   * - insertion, ``clk_mem`` pin to the latest register
     - 3.5 ns
     - 5.262 ns
     - 1.990 ns
     - signoff-06, clock report
   * - insertion, ``clk_mem`` pin to the ``clk_fab_out`` pin
     - 3.5 ns
     - 5.010 ns
     - 1.886 ns
     - signoff-06, clock report
   * - mean arrival at the block's registers: ``clk_mem``, ``clk_core``, ``clk_fab``
     -
     - 4.859, 4.896 and 4.956 ns
     - 1.854, 1.861 and 1.885 ns
     - signoff-06, clock report
   * - mean arrival at the ``pclk`` registers, from the ``pclk`` pin
     -
     - 5.924 ns
     - 2.091 ns
     - signoff-06, clock report
   * - mean arrival at the registers in shift mode, from the ``scan_clk`` pin: the ``clk_mem`` tree
       and the ``pclk`` tree
     -
     - 6.578 and 6.574 ns
     - 2.476 and 2.328 ns
     - signoff-06, clock report

In signoff-06 ``clk_fab_out`` reaches its pin at 5.010 ns at ss, 0.054 ns after the mean ``clk_fab``
arrival of 4.956 ns at the block's registers (1.886 against 1.885 ns at ff). The ``pclk`` registers
arrive later than the other trees in functional mode, since their tree carries the delay that matches
the ``clk_mem`` tree in shift mode. The fabric's and the PHY's tree targets follow from the figures of
the database that is finally signed off; until then those of signoff-06 stand (signoff-02's were 4.787
ns to the latest register and 4.553 ns to ``clk_fab_out``).

Port budgets
============

Every input is driven by sky130_fd_sc_hd__buf_4 and every output loaded with 10 fF when the block is
timed. Delays outside the block are counted from the mean clock arrival at the block's registers of
the same clock. Setup uncertainty is 3% of the period, hold uncertainty 50 ps, and cell and wire
delays carry a 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Ports
     - Clock
     - Outside, max
     - Outside, min
     - Left inside for setup
   * - ``axi*``, in and out
     - ``clk_fab``, 24 ns
     - 9.6 ns (40%)
     - 0
     - 13.68 ns
   * - ``dfi_*``, in and out
     - ``clk_mem``, 6 ns
     - 2.7 ns (45%)
     - 0
     - 3.12 ns
   * - ``apb_*``, in and out
     - ``pclk``, 40 ns
     - 20 ns (50%)
     - 0
     - 18.8 ns
   * - ``scan_in``, ``scan_out[7:1]``, functional mode
     - ``clk_mem``
     - 3.0 ns
     - 0
     -
   * - ``scan_out[0]``, functional mode
     - ``pclk``
     - 20 ns
     - 0
     -
   * - every data and reset input and every data output, shift mode
     - ``scan_clk``, 40 ns
     - 20 ns
     - 0
     -
   * - ``rst_n``, ``presetn``
     - none
     - 12 ns to every register, clock latency ignored
     - no hold check
     -

The port results of signoff-06 miss in two places. Output setup misses by 0.620 ns at ss on
``scan_out[3]`` (3 of 455 output endpoints, against its 3.0 ns functional budget), and the DFI
read-valid input ``dfi_rddata_valid_w0`` misses setup at ss by up to 0.861 ns into the read buffer's
write data and the gearbox (192 endpoints), as do the scan inputs of chains 6 and 7 (-0.35 ns). The
block as it stands takes the read-valid about 0.9 ns earlier at ss than its port budget gives; this is
a miss of the block, to be closed inside it, not a budget for the PHY. In
signoff-02 the shift mode's input hold missed on port 2's AXI inputs; it passes in signoff-06.

==========================================  ==============================================  ==============================================
Port check                                  signoff-06                                      signoff-02
==========================================  ==============================================  ==============================================
output setup, func, ss                      -0.620 ns at ``scan_out[3]`` (3 endpoints)      -0.578 ns at ``scan_out[4]`` (6 endpoints)
input setup, func, ss                       -0.861 ns, ``dfi_rddata_valid_w0`` (192         in the setup check, whose worst path of all is
                                            endpoints); scan inputs -0.35 ns                -0.818 ns
hold, func, ss, tt, ff                      met at ss and tt; -0.024 ns at ff at one scan   met at ss; -0.136 ns (tt) and -0.116 ns (ff)
                                            data pin                                        on scan data pins
input hold, shift, ss, tt, ff               met                                             -0.224 ns at worst (port 2's AXI inputs)
output hold, shift                          met                                             met
==========================================  ==============================================  ==============================================

DFI
===

The block uses the DRAM with additive latency 0, burst length 8 and no auto-precharge. A
``clk_core`` cycle is a frame of four DRAM clocks. A row command (ACT, PRE, REF or a direct command)
is driven in phase 0 of the frame's first ``clk_mem`` cycle, and a column command (RD or WR) in
phase 0 of its second. Phase 1 always carries a deselect. The registers that set the latencies are
in TIMING3 and must be written while CTRL.ENABLE is 0.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Value
     - What the PHY must match
   * - TPHY_WRLAT (TIMING3)
     - 2 to 4 ``clk_mem`` cycles, reset 2
     - ``dfi_wrdata_en_p*`` in cycles m + TPHY_WRLAT and m + TPHY_WRLAT + 1 after a WR in cycle m,
       with data and mask in the same cycles (tphy_wrdata = 0)
   * - TRDDATA_EN (TIMING3)
     - 1 to 30 - tphy_rdlat ``clk_mem`` cycles, reset 2
     - ``dfi_rddata_en_p*`` in cycles m + TRDDATA_EN and m + TRDDATA_EN + 1 after a RD in cycle m
   * - read data return
     - by valid, not by latency
     - both ``dfi_rddata_valid_w*`` together, columns in the order of their RD commands
   * - reads in flight
     - 17
     - TRDDATA_EN plus the PHY's read latency (tphy_rdlat) at most 30 ``clk_mem`` cycles
   * - CL and WL (TIMING3)
     - reset 5 and 4
     - WL = CL - 1, and the DRAM's mode registers hold the same CL
   * - ``dfi_cke_p*``
     - CTRL.CKE
     - equal in both phases
   * - ``dfi_odt_p*``
     - CTRL.ODT_EN
     - asserted from T + WL - 3 to T + WL + 2 DRAM clocks for a WR in DRAM clock T
   * - ``dfi_init_start``, ``dfi_init_complete``
     - CTRL.INIT_START, STATUS.INIT_COMPLETE
     - handshake for PHY initialization before any DRAM command

The byte order on the DFI words and the DDR2 command spacings are in the *msch port interface*,
section DFI interface.

Resets
======

``rst_n`` resets the whole scheduler, and the fabric's port logic must be reset with it, by a reset
that asserts asynchronously, because ``clk_fab_out`` stops while ``rst_n`` is low. The fabric's AXI
valid outputs must be low while it is in reset. ``presetn`` resets only the APB bridge.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Rule
   * - ``rst_n`` minimum low time
     - 24 ns, four ``clk_mem`` periods, with ``clk_mem`` running
   * - ``rst_n`` asserted
     - DFI outputs go at once to idle (``dfi_cs_n_p*``, RAS#, CAS# and WE# high, CKE, ODT, enables
       and ``dfi_init_start`` low). AXI valid and ready outputs go low. ``clk_core``, ``clk_fab``
       and ``clk_fab_out`` stop low within four ``clk_mem`` cycles, with whole pulses only.
       Transactions in flight are lost, and the DRAM must be initialized again.
   * - ``rst_n`` released
     - ``clk_core`` first rises on the third and ``clk_fab_out`` on the fifth ``clk_mem`` rising
       edge after the first one that samples ``rst_n`` high, after every reset. The AXI ready outputs stay low until the block's
       ``clk_core`` and ``clk_fab`` logic has left reset and eight further ``clk_fab_out`` rising
       edges have passed, and also until software sets CTRL.ENABLE, which ``rst_n`` clears.
   * - PHY across ``rst_n``
     - The PHY must be reset with ``rst_n``, or must return no read data for RD commands driven
       before ``rst_n`` fell. Read data returned after the block leaves reset with no read
       outstanding would be written into a read buffer slot and shift the read order.
   * - APB access during ``rst_n``
     - ``apb_pready`` stays low, and the access completes once ``clk_core`` is out of reset. A read
       returns the value from before or from after the reset, and a write is applied whole or not
       at all.
   * - ``presetn`` alone
     - Clears the bridge's request and state flops and ``apb_pready``. The register file keeps its
       values and the scheduler keeps running. An access cut by it takes effect in the register file
       whole or not at all, and the next access waits until the cut handshake has ended.
   * - ``presetn`` minimum low time
     - 120 ns, three ``pclk`` periods

The specification derives both minimum lengths (*msch specification*, section Resets).

Initialization over APB
=======================

An APB access crosses to ``clk_core`` through a handshake and completes within 16 ``pclk`` cycles
of its setup phase. After every ``rst_n`` software initializes the PHY and the DRAM with ENABLE at
0, issuing DRAM commands one at a time through DCMD, and only then sets ENABLE. The full DDR2
sequence is in the *msch port interface*, section DRAM initialization.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Step
     - Access
     - Purpose
   * - 1
     - write TIMING0 to TIMING3 (0x050 to 0x05C)
     - device timing, CL, WL, TPHY_WRLAT and TRDDATA_EN
   * - 2
     - write CTRL (0x000) with INIT_START, then read STATUS (0x004) until INIT_COMPLETE
     - PHY initialization
   * - 3
     - write CTRL with CKE as well, after the clocks have been stable for 200 us, and wait 400 ns
     - DRAM power-up
   * - 4
     - write DCMD (0x008) once per DRAM command
     - PRECHARGE ALL, EMR(2), EMR(3), EMR(1), MR, refreshes and OCD steps of the DDR2 sequence
   * - 5
     - write QUANTUM_0 to QUANTUM_7 (0x020 to 0x03C), QOS (0x040), AGE (0x060), DIR (0x064) as
       needed
     - scheduling, which may also be changed later
   * - 6
     - read STATUS until DCMD_BUSY is 0, then write CTRL with ODT_EN as required and ENABLE
     - start of traffic

CTRL is written whole. Each write repeats the bits already set, REFRESH_EN (1 from reset) and CKE once
it has been set. A DCMD word is RAS_N x 2^18 + CAS_N x 2^17 + WE_N x 2^16 + BANK x 2^13 + ADDRESS.

=========================  ====================================================
Direct command             DCMD value
=========================  ====================================================
PRECHARGE ALL              0x0002_0400 (A10 = 1)
AUTO REFRESH               0x0001_0000
load MR or EMR(n)          n x 2^13 + the register value on ADDRESS
=========================  ====================================================

Software keeps the DDR2 spacings between direct commands, leaves all banks precharged before ENABLE
and changes the mode registers only after a new ``rst_n``. A DCMD write while ENABLE is 1 ends with
``apb_pslverr`` and issues nothing. Clearing ENABLE pauses the scheduler. The REFs that fall due
during a pause are issued after it, and a pause must end before the DRAM's refresh allowance runs
out.

Power
=====

The supply pins are the horizontal met5 straps of ``VPWR`` and ``VGND``, 1.6 um wide at a 34 um
pitch, 71 pin shapes for each rail in signoff-01, signoff-02 and signoff-06. The SoC grid must feed them over their length.
Inside, met4 straps and met1 rails reach the cells, and over the SRAMs only met5 runs, joined to
their ``vccd1`` and ``vssd1`` rings.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Value
     - Run
   * - static IR drop limit inside the block, per rail, from its met5 pins
     - 3% (54 mV at 1.80 V)
     - specification
   * - static IR drop measured, with ideal supplies on the met5 pins
     - VPWR 0.998 mV (0.055%), VGND 1.49 mV (0.083%)
     - signoff-06
   * - power over the sustained workload
     - 263.63 mW (signoff-02: 221.88 mW)
     - signoff-06
   * - power over the sustained workload, by part
     - clock 69.5, macros 73.7, leakage 0.16 of 202.2 mW
     - signoff-01

The SoC's own drop to the met5 pins adds to the block's. The measured 0.083% is the share the
block takes today, and the 3% limit is the most it may take.

Scan
====

Shift mode is ``scan_mode`` = 1 and ``scan_en`` = 1. Both clock muxes then select ``scan_clk``, every
clock gate is held open and the internal resets are held inactive, so every register shifts on
``scan_clk`` at 25 MHz. In functional mode both pins must be 0. Capture with ``scan_en`` at 0 is
possible but is not a timed mode.

The flow stitches eight chains, ``scan_in[n]`` to ``scan_out[n]``, each a band of registers from
south to north that starts and ends at the west edge; the scan pins sit between 500 and 540 um, so
the chains of the upper bands start and end up to 2 mm from them. The 13,383 scan registers of
signoff-06 make chains of at most 1,673 registers, and one load takes 1,673 ``scan_clk`` cycles
(66.9 us). Chain 0 ends on the ``pclk`` registers of the APB bridge, behind a lockup latch, and
``scan_out[0]`` is therefore timed to ``pclk`` in functional mode. No chain ends on the first stage
of a synchronizer. The project's shift simulation passes through every chain on the final netlist of
signoff-06.

=========================================  ============================  ============================  ============================
Figure                                     signoff-01                    signoff-02                    signoff-06
=========================================  ============================  ============================  ============================
length of each chain                       at most 1,610                 at most 1,645                 at most 1,673
hold in shift mode, ss                     -2.013 ns (591 endpoints)     -0.210 ns (75 endpoints)      met (-0.024 ns at ff, one
                                                                                                       endpoint)
``scan_clk`` skew at the port registers    2.822 ns against 1.2 ns       1.432 ns against 1.2 ns       within 1.2 ns (passes)
=========================================  ============================  ============================  ============================

SRAM figures
============

The SRAM macros have a typical-corner timing model only, and the abstract of the kit's layout. Every
figure that rests on them is an estimate:

- timing of every path into and out of the macros at ss and ff, taken from the typical model with a
  10% derate,
- the macros' 73.7 mW in the power figure, and the 3 mW per macro assumed for the IR drop,
- slew and capacitance at the macro pins,
- DRC and LVS, in which the macros are black boxes.

What is not signed off
======================

The last whole sign-off run, signoff-06, ends open: 25 checks pass and four stay open on items of
the sign-off pending list:

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Item
     - Miss
     - Run
   * - setup and hold
     - func setup -0.861 ns at ss over 268 endpoints (192 of them the DFI read-valid input), output
       setup -0.620 ns at ``scan_out[3]``, hold -0.024 ns at ff at one scan data pin in both modes
     - signoff-06
   * - clock tree
     - clock-pin slew 150.13 ps at tt at eight pins against 150 ps; in the clock report insertion
       5.262 ns, ``clk_core`` skew 0.627 ns, ``scan_clk`` skew 0.630 ns and one crossing at 0.413 ns
       at ss
     - signoff-06, clock report
   * - slew
     - 34 pins over the slew limit at ss, none at tt and ff
     - signoff-06
   * - antennas
     - 1 net
     - signoff-06
   * - ECO stage
     - its reroute of a routed database ends with router markers
     - route-05, eco-01
   * - pick-pipeline model
     - ends on a starvation counterexample (review finding DR19)
     - ``make model`` at 1963a61

DRC, LVS, static IR drop, power, equivalence with the synthesised netlist and with the RTL,
clock-domain crossings, gate-level simulation, the constraint checks and the testbench pass in
signoff-06. The cell count after routing is 104,441 placed cells with fill and taps aside, about 2.7 times the first estimate of 38,000.

Hand-off views
==============

``make views`` writes the views from the final routed database: GDS, abstract LEF, Liberty timing
models and SPEF at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the gate-level netlist, the SDC of the
``func`` and ``shift`` modes, and the pin order. Those of release 1.1 were written from signoff-06's
database by ``make views`` on a clean clone; their abstract passed ``make check-abstract``, and the
other views were checked for being present and non-empty. Those of release 1.0 were written from
signoff-02's database. The arcs table gives ``clk_fab_out``'s block figure as the port's delay from its
own gate (0.217 ns at ss) rather than its latency from ``clk_mem``, which the clock tree table above
gives (5.010 ns at ss).

=====================================================================================
route-10: DFI read data registered at the pins, scan pins level with their chains
=====================================================================================

Signoff-06 (route-09 S) left 268 setup endpoints at ss, 192 of them the DFI read-valid input, and
output setup at ``scan_out[3]``. Both needed a new placement. Route-10 builds the block again from
synthesis with the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Source
     - Stages
   * - T
     - ``make views`` on a clean clone of 0c6f7e7, empty build folder and empty HOME, eight threads
       (fourteen for the detailed route); the clone was not changed while make ran
     - synthesis to the hand-off views

DFI read data at the pins
-------------------------

In signoff-06 the PHY's 2.7 ns input delay, counted from the mean clk_mem arrival (4.859 ns), left
the valid bit about 1.5 ns to reach the enables of 192 capture registers, and it took 3.0 ns::

  7.5591 ^ input external delay
  ...
  10.5783 v rbuf_wr_data[61]_reg/D (sky130_fd_sc_hd__sdfxtp_1)
  -0.8611   slack (VIOLATED)

The gearbox now registers the 64 read data bits and ``dfi_rddata_valid_w0`` at the pins and builds
the column from those registers one clk_mem cycle later (d3a8934). The placement stage sets each DFI
input's port buffer and register beside the pin after global placement (e856fb6), because global
placement pulls a register towards its loads. In T, 66 registers were placed that way (the 65 read
inputs and ``dfi_init_complete``'s first synchronizer stage). The bench's twelve runs pass, with the
workload at 81.2% (80.8% before) and the read-hit latency at 7.5 core cycles.

Scan pins
---------

The floorplan puts the sixteen scan data pins together above the APB pins, before the chains exist,
and the chains of the northern bands began and ended up to 2 mm away from them. The scan stage now
moves each chain's ``scan_in`` pin level with its first register and ``scan_out`` level with its last
(e856fb6). In T the pins lie between 348 and 2,395 um on the west edge, each within 0.2 um of its
register's level, except ``scan_in[0]``, held above the APB pins at 348 um while its first register
sits at 18 um.

Views
-----

The arcs table's figure for ``clk_fab_out`` was the port's delay from the clock generated on the
port itself (0.217 ns on S). The port report now reads the port's driver, counted from the clk_mem
pin (0c6f7e7), which gives 5.010 ns on S, the clock report's figure.

By stage
--------

=================================  ======================  ======================
ss, func                           S                       T
=================================  ======================  ======================
placement, clk_core WNS (failing)  -0.520 (110)            -0.399 (15)
placement, clk_mem WNS (failing)   -0.372 (88)             +0.908
tree stage, clk_core               -0.204 (8)              -0.084 (2)
tree stage, clk_mem                -0.688 (196)            -0.005 (1)
tree stage, latest leaf            5.129                   5.075
first global route, latest leaf    5.184 (spread 0.581)    5.577 (spread 0.999)
after the route balance            5.393 (spread 0.388)    5.826 (spread 0.353)
=================================  ======================  ======================

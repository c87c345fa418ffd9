===================
msch port interface
===================

The block ``msch`` is the DDR2 scheduler for one x16 DDR2-667 channel. Four AXI4 slave ports on
the fabric clock take bursts from the SoC, a DFI 1:2 interface on ``clk_mem`` drives the PHY, and
an APB3 port on ``pclk`` holds the configuration, the status and a direct DRAM command register.
This document gives what is seen at these ports and in the registers. The single parameter
``LOOKAHEAD_DEPTH`` is 7 and changes no port.

Each output listed here is driven from a register, except ``scan_out``, which the flow connects to
the scan chains. Each port is driven by a sky130_fd_sc_hd__buf_4 and loaded with 10 fF when the
block is timed.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_mem``
     - in
     - 1
     - Memory clock from the memory PLL, 166.67 MHz (6 ns), shared with the PHY. Two DRAM clocks
       (tCK = 3 ns) fall in each ``clk_mem`` cycle. It clocks the DFI interface and the block's
       dividers.
   * - ``rst_n``
     - in
     - 1
     - Block reset, active low, asynchronous to all clocks.
   * - ``pclk``
     - in
     - 1
     - APB clock, 25 MHz (40 ns), asynchronous to ``clk_mem``.
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous.
   * - ``scan_clk``
     - in
     - 1
     - Scan shift clock, 25 MHz (40 ns). Used only while ``scan_mode`` is 1.
   * - ``clk_fab_out``
     - out
     - 1
     - Forwarded fabric clock, 41.67 MHz (24 ns). It is high for 3 ns of each 24 ns period and
       rises with a rising edge of ``clk_mem``. The AXI ports are timed to it.

Inside the block ``clk_mem`` is divided by clock gates into ``clk_core`` (12 ns, high 3 ns) and
``clk_fab`` (24 ns, high 3 ns). Each rising edge of ``clk_fab`` is also a rising edge of
``clk_core``, and ``clk_fab_out`` is ``clk_fab`` driven out on a pin. The three clocks are synchronous,
so the fabric's port logic clocked by ``clk_fab_out`` exchanges data with the block without
synchronizers. The clock tree has an insertion delay of at most 3.5 ns from the ``clk_mem`` pin to
every register and to the ``clk_fab_out`` pin. Input and output delays of the AXI and DFI ports are
counted from the mean clock arrival at the port registers.

Each DRAM command frame of four tCK corresponds to one ``clk_core`` cycle. The first ``clk_mem``
cycle of a frame begins on a ``clk_mem`` rising edge on which ``clk_core`` also rises. Since
``clk_fab_out`` rises only on such edges, the frame boundaries fall on each ``clk_fab_out`` rising
edge and 12 ns after it.

After ``rst_n`` falls, ``clk_core``, ``clk_fab`` and ``clk_fab_out`` stop low within four ``clk_mem``
cycles and stay low until ``rst_n`` rises. They stop and restart only with whole ``clk_mem`` pulses,
so ``clk_fab_out`` never shows a pulse shorter than 3 ns. After
``rst_n`` rises they restart in a fixed phase. The number of ``clk_mem`` rising edges from the
first edge that samples ``rst_n`` high to the first ``clk_fab_out`` rising edge is the same after
each reset, and ``clk_fab_out`` rises on a ``clk_core`` rising edge.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect seen at the ports
   * - ``rst_n``
     - Clears all queues, buffers, ports, bank state and the register file. DFI outputs go at once
       to their idle values (``dfi_cs_n_p*`` = 1, ``dfi_ras_n_p*``, ``dfi_cas_n_p*`` and
       ``dfi_we_n_p*`` = 1, ``dfi_cke_p*`` = 0, all enables and ``dfi_odt_p*`` = 0,
       ``dfi_init_start`` = 0). AXI valid and ready outputs go low. Transactions in flight are
       lost and the DRAM contents are undefined, so software must initialize the DRAM again.
       The minimum low time is 24 ns (four ``clk_mem`` periods).
   * - ``presetn``
     - Clears only the APB bridge's request and state. The register file keeps its values. The
       minimum low time is 120 ns (three ``pclk`` periods).

The specification derives both minimum lengths.

AXI ports
=========

The four ports ``axi0_`` to ``axi3_`` are identical AXI4 slaves with 4-bit IDs, 32-bit addresses
and 64-bit data. N stands for the port number 0 to 3 in the table. All signals are sampled and
driven on the rising edge of ``clk_fab_out``, with 9.6 ns of input and output delay budgeted outside
the block.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``axiN_awid``
     - in
     - 4
     - Write ID
   * - ``axiN_awaddr``
     - in
     - 32
     - Write start address in bytes, bits [31:27] ignored
   * - ``axiN_awlen``
     - in
     - 8
     - Beats minus one (0 to 255)
   * - ``axiN_awsize``
     - in
     - 3
     - Bytes per beat as a power of two (0 to 3)
   * - ``axiN_awburst``
     - in
     - 2
     - Burst type (0 FIXED, 1 INCR, 2 WRAP)
   * - ``axiN_awqos``
     - in
     - 4
     - Quality of service, selects the class
   * - ``axiN_awvalid``
     - in
     - 1
     - Write address valid
   * - ``axiN_awready``
     - out
     - 1
     - Write address ready
   * - ``axiN_wdata``
     - in
     - 64
     - Write data
   * - ``axiN_wstrb``
     - in
     - 8
     - Write byte strobes, bit i for byte lane i
   * - ``axiN_wlast``
     - in
     - 1
     - Last beat of the burst (not used)
   * - ``axiN_wvalid``
     - in
     - 1
     - Write data valid
   * - ``axiN_wready``
     - out
     - 1
     - Write data ready
   * - ``axiN_bid``
     - out
     - 4
     - Response ID, equal to the burst's ``awid``
   * - ``axiN_bresp``
     - out
     - 2
     - Always 0 (OKAY)
   * - ``axiN_bvalid``
     - out
     - 1
     - Write response valid
   * - ``axiN_bready``
     - in
     - 1
     - Write response ready
   * - ``axiN_arid``
     - in
     - 4
     - Read ID
   * - ``axiN_araddr``
     - in
     - 32
     - Read start address in bytes, bits [31:27] ignored
   * - ``axiN_arlen``
     - in
     - 8
     - Beats minus one (0 to 255)
   * - ``axiN_arsize``
     - in
     - 3
     - Bytes per beat as a power of two (0 to 3)
   * - ``axiN_arburst``
     - in
     - 2
     - Burst type (0 FIXED, 1 INCR, 2 WRAP)
   * - ``axiN_arqos``
     - in
     - 4
     - Quality of service, selects the class
   * - ``axiN_arvalid``
     - in
     - 1
     - Read address valid
   * - ``axiN_arready``
     - out
     - 1
     - Read address ready
   * - ``axiN_rid``
     - out
     - 4
     - Read data ID, equal to the burst's ``arid``
   * - ``axiN_rdata``
     - out
     - 64
     - Read data
   * - ``axiN_rresp``
     - out
     - 2
     - Always 0 (OKAY)
   * - ``axiN_rlast``
     - out
     - 1
     - Last beat of the burst
   * - ``axiN_rvalid``
     - out
     - 1
     - Read data valid
   * - ``axiN_rready``
     - in
     - 1
     - Read data ready

The ports have no AxLOCK, AxCACHE, AxPROT, AxREGION or AxUSER signals. Exclusive accesses are not
supported and complete as normal accesses with an OKAY response.

Address map
-----------

An AXI byte address maps onto the DRAM as follows. Bits [31:27] are not decoded, so addresses that
differ only in these bits reach the same DRAM byte.

============  ============================================================
Bits          DRAM field
============  ============================================================
[3:0]         byte within the 16-byte column
[10:4]        column, driven on DRAM address A[9:3] with A[2:0] = 0
[13:11]       bank
[26:14]       row (13 bits)
============  ============================================================

Bursts
------

Transfer sizes of 1, 2, 4 and 8 bytes (AxSIZE 0 to 3) and lengths of 1 to 256 beats are supported.
INCR and WRAP bursts follow the AMBA AXI protocol specification. WRAP bursts must have 2, 4, 8 or 16
beats and an address aligned to the transfer size. A FIXED burst is handled as an INCR burst of the
same length and size, which is a deviation from the protocol. Its beats go to successive addresses,
so a master must not use FIXED bursts to reach a single location. Bursts that break the protocol
(an INCR or FIXED burst that crosses a 4 KB boundary, or an unaligned WRAP burst) give undefined
results.

A port splits each burst into column requests of 16 bytes in address order. Consecutive beats that
fall in the same column share one request, and a new request starts whenever a beat's address leaves
the current column. A WRAP burst can therefore make two requests to the same column.

A write writes exactly the bytes whose ``wstrb`` bit is set and leaves the other bytes of the column
unchanged. A column whose strobes are all zero is still issued, with all bytes masked. The number of
beats is taken from ``awlen``, and ``wlast`` is not checked. A read beat carries the whole aligned
8-byte word that contains its address, so byte lanes outside a narrow transfer hold the neighbouring
bytes of that word. ``rlast`` is set on the last beat of each burst.

Classes and clients
-------------------

Each port has two classes. A burst whose AxQOS is at least the port's threshold in the QOS register
goes to class 1, any other to class 0. The port number and class give the client number
2 x port + class, which selects one of eight client queues.

The class of an ID is kept while the ID has transactions outstanding. A burst whose ID (read or
write) still has outstanding transactions on its port joins the class of those transactions,
whatever its AxQOS. A write is outstanding from its AW handshake until its B handshake, and a read
from its AR handshake until the handshake of its last R beat. Reads and writes share this record,
so a read and a write with the same ID on one port also stay in one class. A burst whose address
handshake falls on the same ``clk_fab_out`` edge as the B handshake or last R handshake that ends its
ID's outstanding transactions still joins their class.

Ordering
--------

The following ordering rules hold:

1. Within a client, column requests to the same bank issue to the DRAM in the order in which they were
   enqueued. Any same-address hazard within a client is therefore kept in order.
2. Between clients no order is kept. A write's B response is sent only after every column of the
   burst has been issued on the DFI, so a request made after the B response has been received sees
   the write.
3. Read data return per client in the order of the AR handshakes, as whole bursts, and B responses
   return per client in the order of the AW handshakes. The R and B channels of a port take whole
   bursts from its two clients in round-robin order, so neither class waits for more than one burst
   of the other while it has one ready.

The beats of an R burst are never interleaved with another burst, but ``rvalid`` may fall between
beats while the following column is still on its way from the DRAM.

Ready and back-pressure
-----------------------

A port takes W beats in the order of their bursts' AW handshakes. It can accept up to two W beats
ahead of their burst's AW handshake and then holds ``wready`` low until that handshake. A beat whose
handshake falls on the AW handshake's own ``clk_fab_out`` edge or later is not early.

The ready outputs are low while ``rst_n`` is low. After ``rst_n`` rises they stay low until the block's
core and fabric logic has left reset and eight further ``clk_fab_out`` rising edges have passed,
and in addition until the ENABLE bit of the CTRL register is 1. Since ``rst_n`` clears ENABLE, no AXI
transfer is accepted after a reset until software has set it. While ENABLE is 0 all ready outputs
of all ports are low. Clearing ENABLE stops traffic with its state kept, and setting it again
resumes the traffic with no data lost. After the APB write that clears ENABLE has completed, no
further AXI handshake on ``awready``, ``wready`` or ``arready`` takes place.

Once enabled, a port lowers ``awready`` or ``arready`` when it cannot take another burst, and
``wready`` when the client's write buffer space or the port's data path is full. No request is
dropped. The point at which a ready output falls is otherwise free, and a master must not depend on
it.

DFI interface
=============

The DFI side follows the DFI 1:2 frequency ratio. Each ``clk_mem`` cycle carries two DRAM clocks,
phase 0 (``_p0``) first and phase 1 (``_p1``) second. Each command and enable signal exists once for
each phase. Outputs are driven and inputs are sampled on the rising edge of ``clk_mem``, with 2.7 ns
of input and output delay budgeted in the PHY.

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 56

   * - Port (x = 0, 1)
     - Dir
     - Width
     - Description
   * - ``dfi_address_px``
     - out
     - 13
     - DRAM address A[12:0]
   * - ``dfi_bank_px``
     - out
     - 3
     - DRAM bank address BA[2:0]
   * - ``dfi_ras_n_px``
     - out
     - 1
     - RAS#
   * - ``dfi_cas_n_px``
     - out
     - 1
     - CAS#
   * - ``dfi_we_n_px``
     - out
     - 1
     - WE#
   * - ``dfi_cs_n_px``
     - out
     - 1
     - CS#, low for a command and high for a deselect
   * - ``dfi_cke_px``
     - out
     - 1
     - CKE, equal to CTRL.CKE in both phases
   * - ``dfi_odt_px``
     - out
     - 1
     - ODT, see below
   * - ``dfi_wrdata_en_px``
     - out
     - 1
     - Write data enable
   * - ``dfi_wrdata_px``
     - out
     - 32
     - Write data of one DRAM clock (two beats of 16 bits)
   * - ``dfi_wrdata_mask_px``
     - out
     - 4
     - Write data mask, bit i for byte i of the word, 1 = masked
   * - ``dfi_rddata_en_px``
     - out
     - 1
     - Read data enable
   * - ``dfi_rddata_w0``
     - in
     - 32
     - Read data word 0 (DRAM clock of phase 0)
   * - ``dfi_rddata_w1``
     - in
     - 32
     - Read data word 1 (DRAM clock of phase 1)
   * - ``dfi_rddata_valid_w0``
     - in
     - 1
     - Word 0 valid
   * - ``dfi_rddata_valid_w1``
     - in
     - 1
     - Word 1 valid
   * - ``dfi_init_start``
     - out
     - 1
     - PHY initialization request, equal to CTRL.INIT_START
   * - ``dfi_init_complete``
     - in
     - 1
     - PHY initialization done, shown in STATUS.INIT_COMPLETE

Commands
--------

A command is driven on one phase with ``dfi_cs_n`` low and the usual DDR2 encoding of
``dfi_ras_n``, ``dfi_cas_n`` and ``dfi_we_n``. A phase without a command is a deselect
(``dfi_cs_n`` high, RAS#, CAS# and WE# high), and its address and bank are not specified. The block
uses the DRAM with additive latency 0, burst length 8 and no auto-precharge.

========  =======  =======  ======  ========================================  ================
Command   RAS#     CAS#     WE#     Address                                   Issued by
========  =======  =======  ======  ========================================  ================
ACT       0        1        1       row                                       scheduler
PRE       0        1        0       A10 = 0 (one bank)                        scheduler
REF       0        0        1       0                                         scheduler
RD        1        0        1       column on A[9:3], other bits 0            scheduler
WR        1        0        0       column on A[9:3], other bits 0            scheduler
direct    RAS_N    CAS_N    WE_N    DCMD.ADDRESS, bank DCMD.BANK              software
========  =======  =======  ======  ========================================  ================

Each ``clk_core`` cycle maps to a frame of four DRAM clocks, numbered 0 to 3 from the start of the
frame. A frame carries at most one row command (ACT, PRE, REF or a direct command) at offset 0, in
phase 0 of the first ``clk_mem`` cycle, and at most one column command (RD or WR) at offset 2, in
phase 0 of the second ``clk_mem`` cycle. Phase 1 always carries a deselect. A column command and a
row command in the same frame always address different banks.

Write data
----------

A column of 16 bytes moves in two ``clk_mem`` cycles. If the WR command is driven in ``clk_mem``
cycle m, then ``dfi_wrdata_en_p0`` and ``dfi_wrdata_en_p1`` are high in cycles m + TPHY_WRLAT and
m + TPHY_WRLAT + 1, with the data and mask driven in the same cycles (a tphy_wrdata of 0). TPHY_WRLAT
is the field of the TIMING3 register, and values 2 to 4 are supported. The write data leave the
write buffer two core cycles after the command, so a value of 1 behaves as 2.

=====================  ====================  ====================
Cycle                  ``_p0`` word          ``_p1`` word
=====================  ====================  ====================
m + TPHY_WRLAT         column bytes 0 to 3   column bytes 4 to 7
m + TPHY_WRLAT + 1     column bytes 8 to 11  column bytes 12 to 15
=====================  ====================  ====================

Within each 32-bit word, byte j occupies bits [8j+7:8j], and bits [15:0] form the earlier DRAM beat.
Column byte k is the byte at address offset k within the 16-byte column, so beat b of the burst
carries bytes 2b and 2b + 1. Mask bit j masks byte j of the word.

Read data
---------

If the RD command is driven in ``clk_mem`` cycle m, then ``dfi_rddata_en_p0`` and
``dfi_rddata_en_p1`` are high in cycles m + TRDDATA_EN and m + TRDDATA_EN + 1. TRDDATA_EN is the
field of the TIMING3 register. It can be set from 1 to 30 - tphy_rdlat, so that the bound on the
read return below holds.

The block captures read data only on ``dfi_rddata_valid_w0`` and ``dfi_rddata_valid_w1``, not at a
fixed latency. The PHY must assert both valid bits together and return the columns in the order of
their RD commands. The first cycle with valid data of a column carries bytes 0 to 3 on ``w0`` and
bytes 4 to 7 on ``w1``, and the next cycle with valid data carries bytes 8 to 11 and 12 to 15, with
the byte order of the write data. The block tracks up to 17 issued reads, which is enough as long
as TRDDATA_EN plus the PHY's read latency (tphy_rdlat) is at most 30 ``clk_mem`` cycles.

On-die termination
------------------

When CTRL.ODT_EN is 0, ``dfi_odt_p0`` and ``dfi_odt_p1`` are low. When it is 1, ODT is asserted for
every write in the DRAM clocks from T + WL - 3 to T + WL + 2, where T is the DRAM clock of the WR
command and WL the write latency in TIMING3. With the DDR2 ODT turn-on delay of 2 tCK and turn-off
delay of 2.5 tCK, the termination is on from before the write preamble until after the postamble.
Windows of consecutive writes merge. ODT stays low for reads.

DDR2 command timing
-------------------

The scheduler keeps the following minimum spacings between the commands that it issues, measured in
DRAM clocks (tCK = 3 ns) between the DFI phases that carry the two commands. The parameters are the
fields of the TIMING0 to TIMING3 registers, and the last column gives the spacing at their reset values
(DDR2-667, CL 5). "Same bank" rules apply per bank, the others across all banks.

.. list-table::
   :header-rows: 1
   :widths: 14 30 32 12

   * - Parameter
     - From, to
     - Minimum spacing (tCK)
     - At reset
   * - tRCD
     - ACT to RD or WR, same bank
     - tRCD
     - 5
   * - tRP
     - PRE to ACT or REF, same bank
     - tRP
     - 5
   * - tRAS
     - ACT to PRE, same bank
     - tRAS
     - 15
   * - tRC
     - ACT to ACT, same bank
     - tRC
     - 20
   * - tRRD
     - ACT to ACT, different banks
     - tRRD
     - 4
   * - tFAW
     - first to fifth of any five ACTs
     - tFAW
     - 17
   * - tCCD
     - column to column
     - 4 (BL/2)
     - 4
   * - tWTR
     - WR to RD
     - WL + 4 + tWTR
     - 11
   * - read to write
     - RD to WR
     - CL + 4 + 2 - WL
     - 7
   * - tWR
     - WR to PRE, same bank
     - WL + 4 + tWR
     - 13
   * - tRTP
     - RD to PRE, same bank
     - 4 + tRTP - 2, at least 4
     - 5
   * - tRFC
     - REF to ACT or REF
     - tRFC
     - 43
   * - tREFI
     - REF to REF, on average
     - tREFI
     - 2600

A REF is issued only when all banks are precharged. While CTRL.REFRESH_EN is 1, one REF falls due
every tREFI from the first time CTRL.ENABLE is set, whether ENABLE stays 1 or not. While ENABLE is 1
each is issued before the next falls due, so consecutive REF commands are at most 2 x tREFI apart and
their average spacing is tREFI. The REFs that fall due while ENABLE is 0 are owed, up to 15, and
issued one after another once ENABLE is set again. Clearing REFRESH_EN clears the interval and the
owed REFs. WL must be programmed as
CL - 1, and the DRAM's mode registers must hold the same CL, burst length 8 and a write recovery of
at least tWR. Direct commands are not counted in these rules.

APB port and registers
======================

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``apb_paddr``
     - in
     - 12
     - Byte address, bits [1:0] ignored
   * - ``apb_psel``
     - in
     - 1
     - Select
   * - ``apb_penable``
     - in
     - 1
     - Access phase
   * - ``apb_pwrite``
     - in
     - 1
     - 1 for a write
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - Transfer done
   * - ``apb_pslverr``
     - out
     - 1
     - Error, valid with ``apb_pready``

The APB port is an AMBA APB3 slave on ``pclk``, with 20 ns of input and output delay budgeted
outside the block. The register file sits on ``clk_core``, and each access, including one that ends
in an error, crosses to it through a four-phase request and acknowledge handshake. ``apb_pready``
rises only after the ``clk_core`` side has acknowledged the access, so each access has wait states.
With ``clk_core`` running and out of reset, an access completes within 16 ``pclk`` cycles of its
setup phase. While ``clk_core`` is in reset, ``apb_pready`` stays low, and the access completes once
the reset has ended.

``apb_pslverr`` is set for an access to an unmapped offset (a read then returns 0), for any write to
STATUS and for a write to DCMD while CTRL.ENABLE is 1. Any other access completes without error.
Reserved bits read as 0 and ignore writes.

Register map
------------

Timing fields are in DRAM clocks (tCK = 3 ns) unless stated otherwise. Reset values are those of
``rst_n``. The reset timing values suit DDR2-667 with CL 5.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 8 46

   * - Offset
     - Register
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - CTRL
     - RW
     - [0] ENABLE
     - 0
     - Scheduler and AXI ports enabled
   * -
     -
     -
     - [1] REFRESH_EN
     - 1
     - Periodic refresh enabled
   * -
     -
     -
     - [2] CKE
     - 0
     - Level of ``dfi_cke_p0`` and ``dfi_cke_p1``
   * -
     -
     -
     - [3] INIT_START
     - 0
     - Level of ``dfi_init_start``
   * -
     -
     -
     - [4] ODT_EN
     - 0
     - Write ODT enabled
   * - 0x004
     - STATUS
     - RO
     - [0] INIT_COMPLETE
     - 0
     - ``dfi_init_complete`` as sampled
   * -
     -
     -
     - [1] DCMD_BUSY
     - 0
     - A direct command waits to be issued
   * -
     -
     -
     - [2] IDLE
     - 1
     - All queues, buffers and ports are empty, no AXI transaction is outstanding and the
       scheduler's pick pipeline is empty
   * -
     -
     -
     - [15:8] QUEUE_NONEMPTY
     - 0
     - Bit c is set while client c's queue holds an entry
   * - 0x008
     - DCMD
     - WO
     - [12:0] ADDRESS
     - \-
     - Address of a direct DRAM command
   * -
     -
     -
     - [15:13] BANK
     - \-
     - Bank of the command
   * -
     -
     -
     - [16] WE_N
     - \-
     - WE# of the command
   * -
     -
     -
     - [17] CAS_N
     - \-
     - CAS# of the command
   * -
     -
     -
     - [18] RAS_N
     - \-
     - RAS# of the command
   * - 0x020 + 4c
     - QUANTUM_c (c = 0 to 7)
     - RW
     - [11:0]
     - 256
     - Quantum of client c in bytes, added at each turn
   * - 0x040
     - QOS
     - RW
     - [4p+3:4p]
     - 8
     - Class 1 threshold of port p (reset 0x8888 in all)
   * - 0x050
     - TIMING0
     - RW
     - [5:0] tRCD
     - 5
     -
   * -
     -
     -
     - [13:8] tRP
     - 5
     -
   * -
     -
     -
     - [21:16] tRAS
     - 15
     -
   * -
     -
     -
     - [29:24] tRC
     - 20
     -
   * - 0x054
     - TIMING1
     - RW
     - [3:0] tRRD
     - 4
     -
   * -
     -
     -
     - [13:8] tFAW
     - 17
     -
   * -
     -
     -
     - [19:16] tWTR
     - 3
     -
   * -
     -
     -
     - [27:24] tWR
     - 5
     -
   * - 0x058
     - TIMING2
     - RW
     - [3:0] tRTP
     - 3
     -
   * -
     -
     -
     - [15:8] tRFC
     - 43
     -
   * -
     -
     -
     - [31:16] tREFI
     - 2600
     -
   * - 0x05C
     - TIMING3
     - RW
     - [3:0] CL
     - 5
     - CAS latency
   * -
     -
     -
     - [11:8] WL
     - 4
     - Write latency, CL - 1
   * -
     -
     -
     - [19:16] TPHY_WRLAT
     - 2
     - WR command to ``dfi_wrdata_en``, in ``clk_mem`` cycles (2 to 4)
   * -
     -
     -
     - [28:24] TRDDATA_EN
     - 2
     - RD command to ``dfi_rddata_en``, in ``clk_mem`` cycles (1 to 30 - tphy_rdlat)
   * - 0x060
     - AGE
     - RW
     - [15:0] AGE_LIMIT
     - 256
     - ``clk_core`` cycles that a row miss may wait before its bank is closed, 0 = off
   * -
     -
     -
     - [19:16] HIT_LIMIT
     - 4
     - Further hits allowed to a row that the age limit has opened. A suspension uses the value
       in force at its ACT, so a new value applies from the next ACT that the age limit opens
   * - 0x064
     - DIR
     - RW
     - [15:0] DIR_LIMIT
     - 64
     - ``clk_core`` cycles that an issuable hit may wait before it blocks the other direction,
       0 = off

A read of DCMD returns 0 without error. STATUS.IDLE and STATUS.INIT_COMPLETE show the state of the
block, so their reset values hold only while no traffic is present, no command is in the pick
pipeline and ``dfi_init_complete`` is low. With no traffic at all, each PRE and REF of a refresh
still clears IDLE for a few ``clk_core`` cycles.

AGE_LIMIT and DIR_LIMIT are counted coarsely. A limit below 32 is exact, and a larger one is
reached after between seven eighths of the limit and the whole limit.

A quantum must be at least 16, the size of one column. The timing fields and TIMING3 should be
written only while ENABLE is 0, because a change takes effect at once, also for commands already in
progress. The quanta, QOS, AGE and DIR registers may be written at any time and take effect for later
decisions. QOS takes effect for bursts accepted after the write.

Direct commands
---------------

A write to DCMD while ENABLE is 0 issues exactly one DRAM command with the written RAS#, CAS#, WE#,
bank and address, on the row slot (offset 0) of a later frame. STATUS.DCMD_BUSY is 1 from the write
until the command has been driven on the DFI. A second DCMD write while the first still waits
completes only once the first has been issued. A write to DCMD while ENABLE is 1 ends with
``apb_pslverr`` and issues nothing.

The bank tracker does not see direct commands. Software must leave all banks precharged and allow
the DDR2 spacing of its last direct command before it sets ENABLE, and it sets ENABLE only when
DCMD_BUSY is 0. Clearing ENABLE later pauses the scheduler with its open rows, and the REFs that fall
due meanwhile are issued after the pause. During a pause software must not issue commands that change
the banks' state, and the pause must end before the DRAM's refresh allowance runs out. A direct REF
does not reduce the owed REFs. A change of the DRAM's mode registers after
initialization takes a ``rst_n`` reset and a new initialization.

DRAM initialization
-------------------

After ``rst_n`` the DRAM must be initialized by software through DCMD while ENABLE is 0, following
the power-up and initialization sequence of the JEDEC DDR2 SDRAM specification. The sequence for
this block is:

1. Program TIMING0 to TIMING3 for the device and the PHY.
2. Set CTRL.INIT_START and wait for STATUS.INIT_COMPLETE.
3. With clocks stable for at least 200 us, set CTRL.CKE and wait at least 400 ns.
4. PRECHARGE ALL (RAS# 0, CAS# 1, WE# 0, A10 = 1).
5. Load EMR(2) and then EMR(3) (bank 2 and bank 3 with their settings).
6. Load EMR(1) with the DLL enabled, then MR with DLL reset.
7. PRECHARGE ALL, then at least two AUTO REFRESH commands (RAS# 0, CAS# 0, WE# 1).
8. Load MR without DLL reset, with burst length 8, the CL of TIMING3 and the write recovery of
   TIMING1.
9. After at least 200 DRAM clocks from the DLL reset, load EMR(1) with OCD calibration default and
   then EMR(1) with OCD calibration exit, AL = 0 and the ODT setting.
10. Set CTRL.ODT_EN as required and then CTRL.ENABLE.

Software keeps the DDR2 spacings between direct commands (tMRD, tRP, tRFC and the DLL lock time). APB
accesses at 25 MHz already space direct commands by more than tMRD and tRP, and a wait such as a
STATUS read covers the longer intervals. The DRAM contents are undefined after initialization.

Test port
=========

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_mode``
     - in
     - 1
     - 1 selects ``scan_clk`` at both clock muxes, holds all clock gates open and holds the
       internal resets inactive
   * - ``scan_en``
     - in
     - 1
     - 1 shifts the scan chains
   * - ``scan_in``
     - in
     - 8
     - Chain inputs, one per chain
   * - ``scan_out``
     - out
     - 8
     - Chain outputs, one per chain, 0 before scan insertion

In functional mode ``scan_mode`` and ``scan_en`` are 0. In shift mode both are 1, all registers of
the block is clocked by ``scan_clk``, and the eight chains shift one bit per ``scan_clk`` cycle with
20 ns of input and output delay. Capture with ``scan_en`` at 0 is possible but is not a timed mode of
the block.

Requests that meet
==================

The table lists the cases in which two requests can meet on one address or resource, with its
outcome or with the statement that the order is free. A testbench must not depend on an order that
is free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two requests to the same address within one client (same port, same class)
     - They reach the DRAM in enqueue order, as all requests of a client to one bank do. A read
       enqueued after a write sees the write, and the later of two writes wins.
   * - A read and a write to the same address from one port in the same cycle, same client
     - The order between the AR and AW channels is free. A write column is enqueued only when its
       data are in the write buffer, so the read is usually enqueued first and then sees the old
       data.
   * - Two requests to the same address from different clients or ports
     - The order is free until the write's B response. A read accepted after that response has
       been received sees the write. Each column command is atomic, so a read column sees either
       all or none of the bytes that one write column writes.
   * - Two bursts with the same ID on one port, different AxQOS
     - The later burst joins the class of the outstanding one, so responses return in AXI ID
       order.
   * - A read and a write with the same ID on one port, different AxQOS
     - The later one joins the class that has outstanding transactions with that ID.
   * - A WRAP burst that enters one column twice
     - Two requests to that column, kept in order as in the first row.
   * - Two or more ports enqueue a column request in the same cycle
     - One entry is enqueued per ``clk_core`` cycle over all ports, in round-robin order among the
       requesting ports. The others wait, and only their ready outputs show the delay.
   * - Several ports write data to the write buffer, or read data from the read buffer, in one cycle
     - Each buffer port takes one column per ``clk_core`` cycle, shared in round-robin order. A
       waiting port holds its data and, when its own registers are full, lowers ``wready`` or
       holds ``rvalid`` low. No data are lost or reordered within a port.
   * - A client's queue is full, or it has no free write or read buffer slot
     - The port holds the request and, once its registers are full, lowers ``awready``,
       ``wready`` or ``arready``. Other clients continue.
   * - ``bready`` or ``rready`` held low
     - Only that port's B or R channel stalls. Its read buffer slots stay occupied, so only the
       reads of that port's clients stop when their slots run out. Other ports and the scheduler
       continue.
   * - A DCMD write while ENABLE is 1
     - ``apb_pslverr`` is set and no command is issued.
   * - A DCMD write while another direct command waits
     - The second write completes after the first command has been issued. Both are issued in
       order.
   * - An APB access while ``rst_n`` is low
     - ``apb_pready`` stays low until the ``clk_core`` side is out of reset, and a high
       ``apb_pready`` falls at once when ``rst_n`` falls, so that access too completes after the
       reset. A read returns the register value either from before the reset or from after it,
       never a mix. A write is either
       performed after the reset or undone by it, never partly applied and never applied to another
       register.
   * - ``presetn`` during an APB access
     - The access may or may not take effect in the register file, but never in part. The next
       access after ``presetn`` rises waits until the cut handshake has ended.
   * - A refresh falls due while hits stream to open rows
     - Refresh wins. No new ACT is granted, each open bank is precharged when its timing allows,
       REF is issued and no ACT follows within tRFC. The stream resumes with an ACT.
   * - A row command and a column command to the same bank in one scheduler cycle
     - Never granted together. The bank is first marked closing, which removes its requests from
       the column candidates, and its PRE follows in a later cycle.
   * - A REF and an ACT in consecutive scheduler cycles
     - REF is never granted while the previous cycle's row command is still being applied, and
       only when all banks are precharged.
   * - A row miss that has waited AGE_LIMIT cycles while another client hits the bank's open row
     - The bank is closed, and overdue misses take the ACTs ahead of other misses: the client is
       taken in turn order from the turn client, and its oldest overdue miss is served. The age
       limit of that bank is suspended until the miss and up to HIT_LIMIT further hits to its row
       have issued.
   * - An issuable hit that has waited DIR_LIMIT cycles while the other direction streams
     - Column commands of the other direction from all clients are held until the hit has
       issued. A hit's own age never closes its row.
   * - The same SRAM address read and written in one cycle on the two ports of a macro
     - Never occurs. A write buffer or read buffer slot is reused only after its read has
       completed, and a queue row is read only in a cycle after it was written.

Integration rules
=================

The following rules apply to the SoC around the block:

1. The fabric's port logic must be reset together with ``rst_n``, by a reset that asserts
   asynchronously, because ``clk_fab_out`` stops while ``rst_n`` is low. The fabric's AXI valid
   outputs must be low while it is in reset.
2. The fabric must not rely on a ready output earlier than eight ``clk_fab_out`` rising edges after
   ``rst_n`` rises. The block holds its ready outputs low for at least that long.
3. The PHY's and the fabric's clock trees are built to the block's insertion delay of 3.5 ns from
   ``clk_mem``, so that the port delays above apply from the mean clock arrival.
4. AxLOCK, AxCACHE, AxPROT, AxREGION and AxUSER of the fabric are tied off or left unconnected at
   the block's boundary.
5. The PHY must use a tphy_wrdata of 0, assert both read data valid bits together, and keep its read
   latency within the limit of the read data section.
6. ``rst_n`` must be low for at least 24 ns and ``presetn`` for at least 120 ns.
7. The PHY must be reset together with ``rst_n``, or must return no read data for RD commands driven
   before ``rst_n`` fell. Data returned after the block leaves reset with no read outstanding would
   be written into a read buffer slot and shift the read order.

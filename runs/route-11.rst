==================================================================================
route-11: per-client copies of the bank masks and thresholds, north branch under the wall
==================================================================================

Route-10 U's global route left setup at ss at -0.953 ns over 453 endpoints on its saved routes, and
its routed database (signoff-07) at -0.814 ns over 284. The worst paths were read with their cells'
positions on U's saved routes (a session of its own that reads U's route step database and estimates
from its guides, which gave U's own -0.953 ns and -141.76 ns):

===========================================  =========  ==========  ===============================
Start of the failing paths (U, saved routes)  Endpoints  Worst (ns)  What the path does
===========================================  =========  ==========  ===============================
``u_arbiter.closing[4]``                      217        -0.953      ten buffers across the window's
                                                                     width before its first gate, to
                                                                     the block entries, ``issue_entry``
                                                                     and the deficits
``insert_source_row``                         141        -0.701      the queue's row, 1,000 um down
                                                                     to the insert compare, 1,200 um
                                                                     west to the one threshold select
                                                                     and 1,300 um back east
``rbuf_tail``                                 28         -0.645      the 64-slot lap select, the round
                                                                     robin and the read tail select to
                                                                     the macros' read address
``act_ready``                                 27         -0.485      the bank tracker's ready bits to
                                                                     every entry's ACT request and the
                                                                     row pick across the clients
``u_port0.column_read_pointer``               19         -0.825      the beat half select east to the
                                                                     column registers beside the read
                                                                     buffer and the beat back west to
                                                                     port 0's read data registers
``u_window`` phase copies                     13         -0.111      gate enables
===========================================  =========  ==========  ===============================

Each of the first three is a register or a select that one unit broadcasts to all 56 window entries,
which the placement spreads over about 1,300 um of the die's middle. The fixes, each named in its
commit:

- 0ae15aa, 416ee34, 1133347, a8ab707: each client's seven entries read copies of their own of the arbiter's
  closing bits and P1 grant masks (row, PRE, ACT banks), 256 registers, loaded with the same next
  state as the originals. Synthesis keeps them apart from the originals and from each other
  (flow/synth.tcl); with the originals free, one copy of each was merged into its original in the
  first synthesis and the select was widened.
- 0ae15aa, 937c3eb: the read buffer's ready bit per client is a register, formed from the next lap
  bits and from the tail as it stays and as the cycle's read moves it. Its first form missed that the
  lap bits change at every edge while the test enable holds their gate open; its assertion stopped
  ``test=init_gate`` in its test-mode section, and the fix takes the test enable in.
- d9eeb4f: the window's two wait thresholds are registered once per client, so that each client's
  entries select the insert's start value beside them and only the compare's one bit spreads.
- e3491ad (run W only): the tree stage's north driver sits under the macro wall and feeds each of its
  two children up through the nearest gap from a clkbuf_16 at the gap's foot (runs/route-10.rst, U's
  detailed route, for the cause).

Function. The bench's twelve runs pass on d9eeb4f with the workload at 81.2% and read-hit latency
7.5 core cycles, as before, and ``make sim-faults`` sees each of its eleven broken inputs fail. The
copies' assertions were each seen to fail on a broken input (tests/cases/copy_assertion_faults.patch:
one closing copy a cycle late stops ``test=workload`` at 9,195 ns in ``g_mask_copy_check[3]``, one
threshold copy off by one at 159 ns in ``g_insert_wait[5]``). Sign-off's function checks were not
run on this RTL in this session.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Source
     - Stages
   * - V
     - ``make place`` then ``make grt`` on a clean clone of d9eeb4f, empty build folder, four threads
       on cores of their own (the same placement as at eight threads, runs/route-07.rst)
     - synthesis to the global route
   * - W
     - ``make grt`` on a clean clone of e3491ad with V's build folder up to the scan stage, eight
       threads, so that the tree stage and the global route ran again
     - tree stage and global route

Placement and tree stage
------------------------

==================  ==========================  ==========================  ==========================
ss, func            T (route-10)                V                           W
==================  ==========================  ==========================  ==========================
placed cells        83,697                      86,953                      86,953
placement clk_core  -0.399 (15)                 +0.197                      as V
placement clk_fab   +0.970                      +1.379                      as V
placement clk_mem   +0.908                      +0.817                      as V
tree clk_core       -0.084 (2)                  +0.014                      +0.014
tree clk_fab        +0.505                      +0.213                      +0.194
tree clk_mem        -0.005 (1)                  +0.032                      +0.032
tree hold           +0.376                      +0.327                      +0.259
==================  ==========================  ==========================  ==========================

Every clock meets setup at placement and at the tree stage in V and W, for the first time since
route-04 E at placement.

First global route
------------------

Before any repair, on the first route's wires:

==============================  ====================  ====================  ====================
First route, ss                 U                     V                     W
==============================  ====================  ====================  ====================
worst setup slack (ns)          -2.067                -1.826                -1.827
setup TNS (ns)                  -847.2                -804.2                -635.0
latest leaf before the balance  not read              5.551                 5.207
route balance, delay cells      757                   677                   386
latest leaf after the balance   5.826                 5.825                 5.418
==============================  ====================  ====================  ====================

On U's tree database, a first route with the tree stage's north branch of e3491ad (a session of its
own with the tree stage alone) gave ``clock_tree_0_1`` 0.32 pF against 0.76 pF, and 0.25 ns of slew
at its children's inputs against 1.04 ns.

V's repair rounds
-----------------

V's first round repaired 18,574 slew misses (16,968 cells resized, 4,535 buffers in 6,884 nets) and
1,106 setup endpoints; its timing repair ended at -0.399 ns over 34 endpoints (U at the same point:
-0.955 ns over 165), the worst at ``u_arbiter.act_pick_entry_q[38]``. The reroute left two gcells one
track over, which the stage's rule lets stand. The second round then stopped as its first repair
estimated the changed nets::

  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
  Error: global_route.tcl, 227 GRT-0232

The incremental session of the second round had been started without ``-allow_congestion``, so the
router refused to update routes in a design that still held the first round's overflow; U's second
round had passed the same point by chance. Every incremental session now starts with congestion
allowed (83aff65), and the overflow is still judged from each reroute's congestion report. V wrote
no global route database.

W's global route
----------------

W's rounds, each a design repair, a setup and hold repair and a reroute of the changed nets:

==============================  ========================  ========================
Round                           1                         2
==============================  ========================  ========================
slew misses repaired            18,578                    886
setup endpoints at its start    1,046                     307 (worst -1.308 ns,
                                                          ``u_port0.column_valid[1]``)
timing repair's end             -0.440 ns, 29 endpoints   -0.552 ns, 25 endpoints
                                (``closing_mask_copy``)   (``axi0_rdata[48]``)
reroute                         3 gcells one track over   8 gcells one track over
==============================  ========================  ========================

Both overflows stand under the stage's rule; no full route ran. Each reroute undid part of its
round's repair: the first took the worst endpoint from -0.440 to -1.308 ns at the start of the second
round. Timing on the saved routes (reports/grt_route_step.txt):

=====================  ======================  ======================
ss, func               U, saved routes         W, saved routes
=====================  ======================  ======================
clk_core setup WNS     -0.953 (block entries)  -0.761 (``u_window.wait_count[100]``)
clk_fab setup          -0.825 (``axi0_rdata``)  -0.715 (``axi0_rdata[48]``)
clk_mem setup          -0.111                  0.000
hold, worst            +0.141                  +0.236
setup TNS              -141.7                  -127.8
=====================  ======================  ======================

The window's wait counts lead clk_core again, after the threshold copies, and port 0's read data
clk_fab, which no fix of route-11 addressed. W is still far from the 0.1 ns that a detailed route
should start from; it was routed all the same (below), for the same reason as U.

Run X: the bank tracker's bits copied as well
---------------------------------------------

With the arbiter's masks copied, V's worst endpoint after its first round was the row pick's
``act_pick_entry_q[38]`` (-0.399 ns), which U had shown fed by the bank tracker's ``act_ready`` (-0.485
ns over 27 endpoints). Branch r12 (8a0027c) gives each client's entries copies of the bank tracker's
act, read and write ready bits and open bits as well, with assertions and the same synthesis keep; the
bench's twelve runs pass with the same figures and ``make sim-faults`` sees its eleven broken inputs
fail. X is ``make grt`` on a clean clone of r12 with the global route fix of 83aff65 merged (0b1ed30),
four threads:

==================  ==========================  ==========================
ss, func            V                           X
==================  ==========================  ==========================
synthesized cells   69,763                      70,747
placed cells        86,953                      87,447
placement clk_core  +0.197                      +0.516
placement clk_fab   +1.379                      +1.015
placement clk_mem   +0.817                      +0.473
tree clk_core       +0.014                      +0.120
tree clk_fab        +0.213                      +0.335
tree clk_mem        +0.032                      +0.002
tree hold           +0.327                      +0.386
==================  ==========================  ==========================

X's first global route then ended with two gcells one track over at the Q1 macro's top edge, among
the queue's buffered read data nets, and the stage stopped, since its rule for a small overflow
applies to the reroutes only::

  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
  Error: global_route.tcl, 231 global route overflow: GRT-0116

X wrote no global route database; r12 is not merged. Letting the first route's small overflow stand
as well is the next step for it.

W, detailed route
-----------------

``make final NUM_THREADS=8 ROUTE_THREADS=10`` on W's clone (e3491ad), ten threads for the detailed
route, 4,030 s: 0 router markers; the antenna rounds took 331 nets to 24, 24 to 5 and 5 to 0. As with
U, the detailed route was started although clk_core and clk_fab were far from the 0.1 ns rule at
global route, to judge route-11's changes on a routed database in this session. The route stage's
own reports (routed extraction):

=====================  ======================  ======================  ======================
Routed, func           U, ss                   W, ss                   W, ff
=====================  ======================  ======================  ======================
clk_core setup         -0.814 (242)            -0.346 (134)            +1.773
clk_fab setup          -0.544 (7)              -0.667 (16)             +1.606
clk_mem setup          -0.337 (35)             -0.115 (8)              +1.847
hold, worst            +0.150                  +0.250                  -0.008 (2, clk_core)
=====================  ======================  ======================  ======================

The worst routed paths are the row pick into the ACT mask copies (``act_pick_entry_q[51]`` to
``act_select_mask_copy[33]``), port 0's column valid bits and read data from its read pointer, and
the insert's source bank into the window's wait counts. The slew report at ss no longer holds a
clock tree pin: its worst are repeater and SRAM data pins up to 0.83 ns. W was judged whole as
signoff-08 (runs/signoff-08.rst).

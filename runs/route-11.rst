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

==================================================================================
route-08: phase copies, the insert hit, the gate-enable multicycle, the wall split
==================================================================================

Signoff-04 (route-07 L) missed setup at ss on 2,180 endpoints. Reading its paths gave three causes,
each fixed at its source, and route-08 builds the block again from synthesis with the fixes.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Source
     - Stages
   * - P
     - ``make views`` on a clean clone of 0ab2135 (phase copies, insert hit, pclk balance in the
       global route), empty build folder and empty HOME, eight threads
     - synthesis to the tree stage; stopped in the global route on EST-0104
   * - Q
     - P's synthesis, placement and scan databases (``make -o`` kept them when the functional
       constraints changed), scripts of 63c6247 (multicycle, ten balance rounds), four threads
     - tree stage and global route, as a fallback
   * - R
     - the same databases, scripts of 81cf838 (Q's and the tree split at the macro wall), four
       threads
     - tree stage, global route, detailed route (fourteen threads), final stage

What signoff-04 missed
----------------------

=========================================================  =========  ==========  ======================
Start, end                                                 Endpoints  Worst, ns   Path
=========================================================  =========  ==========  ======================
``core_phase_reg``, clock gate enables                     1,622      -0.922      5.0 ns of buffers
``fab_phase_reg``, clock gate enables                      146        -0.724      as above
``refill_stage2_valid``, the window's wait counters        151        -1.005      11.4 ns of logic
``dfi_rddata_valid_w0``, read buffer write data            139        -0.426      capture 0.65 ns early
=========================================================  =========  ==========  ======================

The phase counter's two registers fed every enable of about 4,000 cloned gates. On a window entry's
gate the path ran 2.06 ns from ``core_phase_reg`` to the entry's enable logic and 2.9 ns through nine
small repair buffers from there to the gate; on a port's read-burst gate the first part alone took
4.3 ns. The queue's source select ``refill_stage2_valid`` led the insert's row compares, whose result
then fanned out to the 56 entries' wait counters.

Fixes
-----

- Phase copies (c1b8442): every gate or gate array of the divided domains reads a register of its
  own that loads the counter's next phase on the same ``clk_mem`` edge, 224 copies in all. Synthesis
  merged registers with the same next state, so ``flow/synth.tcl`` keeps them (on a test design of
  four copies every copy was merged away).
- Insert hit (0ab2135): the window compares the insert's row for both of the queue's sources and
  selects at the end. The DFI command traces of six bench runs equal the frozen RTL's.
- The bench's twelve runs pass with the same figures (workload 80.8%, read-hit latency 7.5 cycles).
  Synthesized area grew 1.3% (554,038 against 547,113 um2), cells 66,258 against 65,804.

P: placement and tree stage
---------------------------

P's placement took 1,877 s on eight threads. At placement clk_core was worse than L's (-1.273 ns over
163 endpoints, the arbiter's pick from ``grant_pre_select``, against -0.172 ns) and clk_mem better
(-0.385 ns against -0.681 ns). The tree stage cloned the gates to 4,609 (L 4,470).

The tree stage's setup repair started from -2.337 ns (L -4.009 ns) and ended at -0.963 ns over 429
endpoints (L -0.337 ns over 289). Its worst path was a window entry's enable, launched by
``insert_client[5]`` on clk_core, which the repair had taken through a chain of 20 buf_1 to the gate
(3.4 ns). With the phase on a local copy, the load enables launched by clk_core became the worst gate
paths, timed to the next ``clk_mem`` edge, 6 ns after their launch.

The multicycle
--------------

A load enable launched by clk_core reaches its gate through the AND with the gate's phase copy, which
is low on the ``clk_mem`` edge between two clk_core edges, so the gate first samples it 12 ns after
its launch. ``constraints/func.sdc`` now sets a multicycle of two ``clk_mem`` periods from clk_core to
the ``cg_core`` gate enables, with hold on the launching edge (ce7f16e), and a bench checker bound to
every ``cg_core`` gate fails a run in which an enable is high on a ``clk_mem`` edge without clk_core
(c357a72, seen to fail on the broken input ``gate_phase``). Judged on P's databases at ss:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Tree database, clk_mem group
     - Failing endpoints
     - Worst, ns
   * - P's tree database, as built
     - 427
     - -1.108
   * - the same, read with the multicycle
     - 143
     - -0.251
   * - setup repair of P's hold-repaired tree, with the multicycle, four threads
     - 55 (all clocks)
     - -0.424, TNS -4.93 ns
   * - the same, and buf_1 and clkbuf_1 kept out of the repair
     - 114 (all clocks)
     - -0.235, TNS -7.12 ns

Keeping the smallest buffers out gave a better worst slack and a worse total; the flow keeps the
repair as it was.

Global route of P, Q and R
--------------------------

P's global route stopped on EST-0104 (inconsistent parasitics state) in the pclk balance that
followed the leaf balance, and Q's and R's first forms stopped there again at the first timing query,
although a test of the same sequence with one balance round ran through. The pclk balance now
follows the leaf balance's own route, reading the placement estimate, in an incremental route of its
own (63c6247).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Global route, ss
     - P (J's tree design)
     - Q (J's tree design, multicycle)
     - R (wall split, multicycle)
   * - tree stage, latest leaf
     - 4.987 ns
     - 4.987 ns
     - 5.090 ns
   * - tree stage, setup after its repair
     - -0.963 ns over 429 endpoints (clk_mem)
     - -0.424 ns over 55 (clk_core -0.431, clk_mem -0.253 over 53)
     - -0.845 ns over 86 (clk_mem, ``scan_out[3]``; clk_core -0.079)
   * - first route, setup
     - -3.215 ns, TNS -1,368.3 ns
     - -2.891 ns, TNS -1,327.8 ns
     - -2.744 ns, TNS -998.5 ns
   * - leaves' spread on the first route, before and after the balance
     - 2.014 to 0.867 ns (749 cells, six rounds), latest 6.504 to 6.658 ns
     - 2.403 to 0.590 ns (1,205 cells, ten rounds), latest 6.896 to 7.082 ns
     - 1.248 to 0.381 ns (431 cells), latest 5.807 to 6.013 ns
   * - pclk balance
     - stopped on EST-0104
     - 7 clkbuf_4, 0.004 ns left on the placement estimate
     - 3 clkbuf_4, 0.063 ns left on the placement estimate
   * - round 1 design repair (20% margins, wires over 1 mm)
     - n/a
     - 17,326 slew misses found
     - 17,360 found, 4,219 buffers, 15,827 cells resized, +3.4% area
   * - round 1 setup repair, end
     - n/a
     - -1.138 ns, 772 endpoints
     - -1.147 ns, 509 endpoints (TNS -230.7 ns; L -0.994 ns, 2,265, TNS -818.7 ns)
   * - round 2 setup repair, end
     - n/a
     - not reached when R went on
     - -1.275 ns, 492 endpoints (``axi0_rdata[61]``, TNS -253.2 ns)
   * - round 2
     - n/a
     - its reroute overflowed at 6,956 s; stopped there once R went on
     - reroute with no overflow
   * - route step, time
     - n/a
     - n/a
     - 6,646 s (L 4,610 s)
   * - the stage report's fresh route
     - n/a
     - n/a
     - clk_core -1.028 ns (237 endpoints), clk_fab -1.279 ns (107), clk_mem -1.078 ns (216, TNS
       -72.95 ns); L: -1.277 ns (549), -0.910 ns, -1.431 ns (2,211, TNS -878.2 ns)

On P's placement the latest leaf of J's tree design came 1.5 ns later on the first route than the
tree stage's estimate, against 1.0 ns on J's placement; the split at the macro wall halved the first
route's spread again and kept the latest leaf 1.07 ns earlier, so R went on to the detailed route.
The antenna step left one net over its ratio on the guides. The design repair's first round took 78
minutes of R's route step, which is why the step ran 6,646 s.

Detailed route of R
-------------------

The detailed route (fourteen threads, 3,072 s for the stage) began with 105,977 violations and ended
its first route with no router marker. The antenna round found 278 nets over a ratio, added 788
diodes and routed again, to no marker, and left 21 nets. The flow's routed report, with the clock
nets' names apart from their cells (runs/eco-01.rst), against L read the same way:

==================  ======================  ======================
Routed, flow        R                       L
==================  ======================  ======================
clk_core setup, ss  -0.895 (154 failing)    -1.005 (216)
clk_fab setup, ss   -1.425 (104)            -0.009
clk_mem setup, ss   -0.746 (231)            -0.922 (1,930)
hold at ss          met                     clk_core +0.216
clk_core hold, ff   -0.068 (36)             -0.028 (10)
clk_mem hold, ff    -0.040 (1)              not read
==================  ======================  ======================

The clock gate enables no longer set clk_mem's misses. clk_fab's worst path is the one that set
signoff-03's: ``u_port0.column_read_pointer`` on clk_core, through the read buffer's output select to
``axi0_rdata[61]``, 12.3 ns of logic and repeated wire across the die between the read buffers in
the east and port 0 in the north-west.

Sign-off
--------

signoff-05 (runs/signoff-05.rst) judged R whole: 24 checks pass, antenna, slack, clocks and
electrical stay open, and ``rtl`` fails on 1,425 registers whose cause was not found. Setup misses at
ss fell from L's 2,180 endpoints to 485 and their total from 749.2 to 241.3 ns; the worst, -1.425 ns,
is the read-data path above. The shift mode's scan port skew fell from 2.639 to 1.535 ns and its hold
at ss passes; clock-pin slew at tt passes (147.8 ps). Slew misses grew to 1,133 pins at ss.

What follows
------------

- The tree stage clones a gate onto its enable's net as it stands, so the phase copies' clock gate
  clones share one tie cell across the die (231 slew misses); each clone wants a tie cell of its own.
- The split tree's north branch crosses the macro wall on one unrepeated wire (0.992 ns of slew at
  its inverter), and leaves behind it drive window gates with up to 0.75 ns of slew.
- The phase copies now share the clk_core leaves, and clk_mem's skew grew to 0.671 ns.
- The read-data path from the read buffers in the east to port 0 in the north-west, and each scan
  chain's last register far from its scan_out pin, are placement matters.
- The ``rtl`` check's failure came with route-08's RTL or synthesis change and needs its cause.

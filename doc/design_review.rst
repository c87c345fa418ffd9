=============
Design review
=============

The plan was reviewed before design work by working concrete cases through it, and every fault shown
by a failing case is listed below with its fix and the test or run that covers it. DR10 to DR14 come
from a second pass over the same plan. DR15 to DR18 were found while the protocol models and the
timing work were run. The status column records the result of the covering test or run at the
commit that the README names.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 28 22 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR1
     - Bank 2 is open and client A streams hits to it. Refresh or the age limit grants PRE to bank 2
       in P0, and the same P0, or the next one for a hit inserted meanwhile, grants A's RD to bank 2.
       RD reaches the DRAM beside or after the PRE, and a write in that place is lost after its B
       response.
     - high
     - P0 never grants a row and a column command to the same bank. A bank is first marked
       closing, which removes its entries from the column candidates, and its PRE follows in a later
       P0. P0 also masks column commands to the bank of P1's row command.
     - pick pipeline model (``make model``), ``+test=refresh_hits`` with the DDR2 timing checker
     - bench passes; the pick model finds no bank or REF fault
   * - DR2
     - The turn is at reader client 2, waiting for write-to-read (11 tCK) after a write. Writers 0
       and 4 stream, and each fill-in restarts tWTR, so client 2 never has a ready hit, the turn never
       passes and throughput falls to about 50%.
     - high
     - A fill-in must be in the direction of the turn client's oldest issuable hit. A filler's deficit
       may fall to minus one quantum and is repaid at its next turn.
     - ``+test=fill_direction`` (reader's share and deficit bound), the sustained workload run
     - passes (fill_direction, workload at 80.8%)
   * - DR3
     - Client 6 holds an older write miss and a younger read hit to bank 4, as in a copy with source
       and destination 16 KB apart. The hit cannot issue before the miss, yet it keeps the row open,
       so the port drops to about 11% of its rate and deadlocks with the age limit off.
     - medium
     - The closing rule and the turn-pass test count only issuable hits (row hit, bank not closing,
       no older same-bank entry of the same client).
     - ``+test=copy_16k`` (throughput and completion), message model deadlock check
       (``make model``)
     - passes (39.2% of the port rate against the derived 28.5%); message model passes
   * - DR4
     - The pin list gave address and bank per phase but only one RAS#, CAS#, WE#, CS#, CKE, ODT and
       data enable, so a PHY cannot tell which phase's address a command uses.
     - low
     - Every command and enable signal has a ``_p0`` and a ``_p1`` port.
     - DFI tables of the *msch port interface*, the testbench's PHY model decoding both phases
     - passes
   * - DR5
     - Flop dividers reset by an asynchronously asserting synchronizer give a runt pulse on
       ``clk_fab_out`` and on every ``clk_core`` SRAM when ``rst_n`` falls 0.5 ns after ``clk_fab``
       rises. The fabric, not in reset, takes the runt edge.
     - medium
     - The dividers are clock gates, which pass whole ``clk_mem`` pulses only, and the phase counter's
       reset asserts and releases on ``clk_mem`` edges. The clocks stop low while ``rst_n`` is low.
     - ``+test=reset_pulses`` (``rst_n`` at every ``clk_mem`` phase of a ``clk_fab`` period, pulse
       widths and divider phase after release)
     - passes
   * - DR6
     - ``presetn`` clears the held address and data after the register file's first request stage has
       sampled the request, and the register file then writes 0 to CTRL. With ``rst_n`` alone, the
       held read data are cleared before the bridge samples them and a read returns 0.
     - medium
     - The held address, write data and read data have no reset. ``presetn`` clears only the
       bridge's request and state flops, and ``apb_pready`` waits for the synchronized acknowledge.
     - ``+test=apb_resets`` (each reset alone at each cycle of an APB write and read)
     - passes
   * - DR7
     - A port 0 write data register about 3.3 mm from the ``clk_mem`` pin, clocked through flop
       dividers, sees 4.07 ns of insertion delay at the slow corner with derate, against 3.5 ns.
     - high
     - The dividers are clock gates on the one ``clk_mem`` tree. Every register path passes exactly
       one sdlclkp, for about 3.31 ns at the slow corner with derate. ``clk_core`` and ``clk_fab`` are
       generated clocks with -edges {1 2 5} and {1 2 9}.
     - ``make clock-report`` (insertion, skew and crossing alignment at ss and ff after CTS and
       routing)
     - fails on the routed database: 5.262 ns at ss to registers and 5.010 ns to clk_fab_out in signoff-06 (route-09 S, leaves of at most 20 gates, the north branch repeated in the wall, the trunk repeated every 1,000 um), 5.859 ns and 5.616 ns in signoff-05 (route-08 R, tree split at the macro wall), 5.905 ns at ss to registers and 5.541 ns to clk_fab_out in signoff-04 (route-07 L, leaves balanced again on the first global route, 0.38 ns more than J), 5.525 ns and 4.878 ns in signoff-03 (route-06 J, leaf-balanced tree; 4.974 ns at the tree stage), 4.787 ns and 4.553 ns in signoff-02 (runs/signoff-02.rst), 5.094 ns and 4.260 ns in signoff-01, read with extracted wires; the 3.115 ns at global route in route-02 came from wire estimates of about half the extracted load
   * - DR8
     - The locked cell ceiling of 76,000 lets a synthesized netlist of three times the planned size
       pass the size check.
     - medium
     - No change. The ceiling is twice the estimate on purpose, since synthesis settings alone move
       the count by about half. Placed cells are reported against 38,000 in the README's target
       table, and ``LOOKAHEAD_DEPTH`` is set within 6 to 10 to come nearest it.
     - cell counts at first synthesis and at placement in the run table
     - counts recorded in runs/
   * - DR9
     - A write buffer macro's clock pin hung on a leaf net 716 um from its registers adds 161 fF,
       raising the slew at typical from 0.11 to 0.37 ns against 0.15 ns, and arrives 0.29 ns late at
       the slow corner.
     - medium
     - Each SRAM clock pin has its own clock gate placed beside the pin (``cg_core_clk0`` and
       ``cg_core_clk1`` in each wrapper), balanced by CTS with the register tree.
     - sign-off clock slew at the typical corner, ``make clock-report`` (SRAM clock pin arrival
       against the registers)
     - slew passed in signoff-01, alignment not: in sign-off's timing at tt the 20 SRAM clock pins saw at most 75.5 ps of slew against 150 (read from its tt timing table; the clock-pin slew item failed at 524 register pins, worst apb_prdata[0]_reg/CLK at 188.8 ps), and the clock report's crossings reached 1.080 ns at ss against 0.4 (runs/signoff-01.rst). In signoff-02 the clock-pin slew item fails at 643 pins (worst apb_prdata[17]_reg/CLK, 200.76 ps), the SRAM clock pins' slew was not read from its table, and the crossings reach 0.898 ns at ss. In signoff-03 (route-06 J, gates of at most eight registers) it fails at 14 pins, all APB registers of the pclk tree (206.9 ps), and the crossings reach 0.964 ns at ss (0.381 ns at the tree stage). In signoff-04 (route-07 L) the same 14 pins fail at 212.96 ps, and the crossings reach 0.531 ns at ss
   * - DR10
     - P0 grants ACT to bank 5 in cycle t while a refresh falls due. In t + 1 the tracker still shows
       every bank closed, so P0 grants REF, which reaches the DRAM 4 tCK after the ACT with bank 5
       open.
     - high
     - P0 never grants REF while P1 holds any row command, and REF needs every bank precharged in
       the tracker.
     - pick pipeline model (``make model``), ``+test=refresh_hits``
     - passes; the model without the REF mask fails as expected
   * - DR11
     - Clients 1 and 3 have overdue misses to bank 2 at different rows. The age limit closes bank 2
       for client 1, and client 3's overdue miss closes it again before client 1's column has issued,
       so neither issues.
     - high
     - The age limit applies to row misses only. Overdue misses take the ACTs ahead of other
       misses, the client in turn order from the turn client and its oldest overdue miss, and the
       bank's age check is suspended until that column and up to HIT_LIMIT further hits to the row
       have issued, or no issuable hit to the row remains. Other clients' hits to the row wait until
       the overdue entry's column has issued.
     - ``+test=age_limit``
     - passes; the model without HIT_LIMIT fails as expected
   * - DR12
     - After ``rst_n`` the ports accept traffic and the arbiter issues ACT and REF before software has
       initialized the DRAM, and the initialization's direct commands collide with scheduled ones.
     - high
     - CTRL.ENABLE, cleared by ``rst_n``, gates the scheduler. While it is 0, P0 grants nothing,
       refresh included, the AXI ready outputs stay low and DCMD is accepted. While it is 1, DCMD
       ends with ``apb_pslverr``.
     - ``+test=init_gate``
     - passes
   * - DR13
     - The turn client holds an old read and a stream of writes. Its oldest ready hit is always a
       write, each write restarts write-to-read, and the fill-in rule does not restrain the turn
       client's own commands, so the read waits as long as the writes last.
     - medium
     - An issuable hit that has waited DIR_LIMIT core cycles blocks column commands of the other
       direction from every client until it has issued. A hit's own age never closes its row.
     - ``+test=fill_direction``
     - passes
   * - DR14
     - ``rst_n`` falls in the middle of a write burst. The block forgets the burst, but the fabric's
       port logic, not reset, continues with W beats after release, which the block takes for the
       next burst's data.
     - medium
     - The fabric's port logic must be reset with ``rst_n`` (an integration rule of the *msch port
       interface*), and the AXI ready outputs stay low for at least eight ``clk_fab_out`` rising
       edges after release.
     - ``+test=reset_pulses``
     - passes
   * - DR15
     - The ACT candidate, searched inside the one-cycle pick, made the pick miss 12 ns at ss, and a
       search registered a cycle late made PRE to ACT take three cycles, which cut the sustained
       workload to 76.8%.
     - medium
     - The ACT candidate is chosen a cycle ahead from the same registered state, takes a bank whose PRE
       is in P1 as closed, and is checked again in P0 against the current ready bits and masks. This is
       a step beyond the plan's list of bypasses.
     - the sustained workload run, ``+test=refresh_hits`` and the DDR2 checker in every run
     - bench passes; the pick model includes the early choice
   * - DR16
     - Every hit past DIR_LIMIT blocks the other direction. A read hit and a write hit to one open row,
       both past the limit, block each other and nothing issues again.
     - high
     - One direction block at a time, owned by the hits past the limit when it starts. It ends when
       each owner has issued or is no longer an urgent hit.
     - pick pipeline model, ``+test=fill_direction``
     - passes
   * - DR17
     - The turn client's only hits are blocked by another client's lock, and the lock owner may not fill
       because its deficit is below 16, so the turn never passes.
     - high
     - The turn passes when every issuable hit of the turn client is blocked. The hits that are past
       the limit when a block starts own it, later ones cannot extend it, and a block of the other
       direction follows next, so a stream of overdue reads cannot hold writes off without end.
     - pick pipeline model, ``+test=fill_direction``
     - passes; failed on the RTL before the fix
   * - DR18
     - The oldest overdue row miss cannot be found from saturating wait counters, and a choice in turn
       order starves an older overdue miss for more than 32 cycles.
     - medium
     - One rotating pointer per bank among the overdue misses, or a true age order across clients.
     - pick pipeline model, ``+test=age_limit``
     - passes; the case does not yet tell the overdue rule from plain turn order
   * - DR19
     - A write hit becomes the owner of a write block in the same P0 in which another client's overdue
       row miss marks its bank closing. The block ends unserved, the PRE turns the write back into a
       miss and restarts its wait, and the pattern repeats with AGE_LIMIT = DIR_LIMIT = 1.
     - medium
     - None adopted. Holding the age check off for block owners does not end the pattern. An age hold
       on the open row's urgent hits with an exact suspension end passes the model but lengthens a
       lone overdue miss's wait in the RTL to 407 core cycles (Protocol models, section Starved
       write hit).
     - pick pipeline model (``make model``), ``+test=age_limit`` (the trace's reads at the ports)
     - open: the shipped pick model ends on this counterexample; the bench has not reproduced it

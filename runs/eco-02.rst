=====================================================================
eco-02: the targeted ECO on route-09 S's routed database
=====================================================================

Signoff-06 left route-09 S with a few misses that need no new placement: one hold endpoint at ff,
eight clock pins at tt, 34 pins over the slew limit at ss and one antenna net. The ECO of eco-01
repaired the whole design and handed over 2,000 nets to the router, which never converged. The ECO
is now a chain of small steps (``make eco``, flow/eco_fix.tcl), each an OpenROAD session of one corner
and mode that reads the routed database and that corner's routed extraction, edits only the nets and
cells that miss, legalizes only new or moved cells and takes the wires off only the nets whose pins
changed. One session then routes those nets again, runs the route stage's antenna rounds and writes
9_eco.odb. The final stage reads 9_route.odb, and the ECO stays outside the chain to the layout
until its reroute ends clean.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Step
     - Corner, mode
     - What it does
   * - slew
     - ss, func
     - ``repair_design`` with a 5% margin, which touches only the nets over the slew or capacitance limit
   * - clock
     - tt, func
     - moves each clock gate whose clock pins exceed 146 ps so that its output pin stands at the median
       of its registers' clock pins
   * - hold
     - ff and tt, func and shift
     - ``repair_timing -hold`` to a margin of 0.02 ns, at most 0.05% of the cells as buffers
   * - route
     - ss
     - guides for the nets without wires, the detailed route of those nets, up to three antenna rounds
   * - reports
     - ss, ff, tt
     - the flow's routed reports on a fresh extraction, and the slew at every clock pin at tt

The steps were run on a copy of S's routed database and its ss and ff extractions, with the tt
extraction made by the flow's routed report at tt on the same database, outside make (make would
have rebuilt S's stages, runs/route-09.rst), four threads on four pinned cores.

Causes and fixes
----------------

Hold at ff. The one endpoint below zero in both modes, ``entry_bank_select[22]_reg/SCD`` (-0.024 ns),
is a scan hop from its neighbour ``entry_bank_select[33]_reg``, whose Q reaches it directly. The chains
are stitched by location before the tree, and at ff the capture clock arrives later than the hop's
own delay. The hold step put one buf_1 at the SCD
pin (``hold47862``). At the 0.02 ns margin it took four more endpoints between 0 and 0.02 ns: the
removal check of ``dfi_bank_p0[1]_reg/RESET_B`` behind ``u_clocks.mem_release`` (+0.005 ns), two
more SCD hops and the D pins of ``u_port1`` and ``u_port2.column_data[34]``. Five buffers and ten
nets in all; the shift mode and tt found nothing under the margin after that.

Slew at ss. The two D nets of ``enq_entry[130]`` and ``[131]`` (net20143, net20144) each run about
1 mm from one buf_12 near (1,908, 1,809) um to a register near (1,370, 2,249) um, with eleven
antenna diodes on the way. The slew at the far end (0.60 and 0.54 ns) comes from the wire's
resistance, not from the driver. The write buffer SRAM data nets come from buf_16 drivers just east
of the west column, 500 um and more from their pins on the bottom edges of WB1 and WB2.
``repair_design`` put a buf_16 repeater on each of these wires (twelve buffers in 18 nets) and
resized seven drivers of the logic pins (``_073873_`` a211oi_2 to a211oi_4, ``place25234`` buf_2 to
clkbuf_4 and five more). Its estimate left one pin, ``u_write_buffer.u_wb2.u_macro/din0[0]``, at
0.50 ns. The placer put three of the repeaters (``wire47852``, ``wire47853`` on the D nets, ``wire47861`` on a
data net) 110 to 135 um from the points that ``repair_design`` chose, since it found no free site
nearer.

Clock-pin slew at tt. The eight pins behind ``u_arbiter.cg_core_ctrl_c1`` (a sdlclkp_4 clone with
eight registers) read 150.11 to 150.13 ps at tt. Its load is 47.7 fF, 20.1 fF of clock pins and 27.6
fF of wire, and the sdlclkp_4's own table gives 150.6 ps at tt for 47 fF, so the cause is the wire
of a full clone whose output pin sits at the east end of the cell, off its registers. The clock step
moved the gate by (-4.7, +5.5) um to put its output pin at the median of its clock pins; the placer
then put it 7.55 um from that point. A second clone was not used: two sdlclkp_4 at four registers
each would give about 92 ps at tt but clock these registers about 70 ps earlier at ss (0.510 against
0.438 ns from the table at 47 and 25 fF), and ``u_arbiter.deficit[39]_reg/D`` has 0.027 ns of setup
slack at ss behind this gate.

Antenna. ``net37776`` is driven by ``load_slew37777`` (buf_6) and loads ``_098302_/A1``, 10 um away,
and ``access_write_data[6]_reg/SCD``, 143 um away, beside which three diodes stand. None is on the
long met1 piece at A1 (side-area ratio 435.94 against 400), which the route stage's third and last
antenna round left (2 nets to 1). The route step runs the same rounds, with
every cell of the routed design locked, on whatever antenna nets its own reroute leaves.

The route
---------

The edit steps took the wires off 64 nets (50 from the slew step, 4 from the clock step, 10 from the
hold steps). A first form ran the incremental global route in every edit step; the hold repair's
trial edits then marked 64 more nets with unchanged pins dirty, clock nets among them, and the
global route took their wires as well. The global route now runs only in the route step, on the nets
without wires. Its detailed route stopped twice on pins of untouched registers, as in eco-01::

  [ERROR DRT-1231] Pin u_read_buffer.g_client\[1\].lap\[36\]_reg/RESET_B does not have access point
  reroute: attempt 1, 28 nets without pin access or with misread wires routed again
  [ERROR DRT-1231] Pin u_port0.wbuf_tail\[0\]_reg/RESET_B does not have access point
  reroute: attempt 2, 43 nets without pin access or with misread wires routed again

Each attempt repeats the router's pin access over the whole design, about 8 minutes on four threads.
The third attempt went from 1,186 markers after its first iteration to 492 after its fourth and stood
there (454 shorts and 36 spacing markers at its end, most of them against net39897, the test enable
net of the moved gate, and the slew step's nets), so its first route now ends after ten iterations, and
the 199 nets named in its markers were routed again from their guides. That route went 2,475, 830,
704, 544 and 518 markers and stood at 514 after ten iterations (478 shorts, 36 spacing). The markers
name the same nets as before: the test enable net39897 (83, shorts on met1 and met2 with its
neighbours and with cells such as ``u_arbiter.deficit[14]_reg``), ``u_port2.request_class_in[1]``
(45), and the nets around the resized ``place27867`` and ``place25234`` (net27866, net25233,
net25234, 101 together). The route was stopped there, before the second round of marked nets, since
it was not converging; no antenna round ran and 9_eco.odb was not written.

Results
-------

================================  ========================  ===============================
Item                              S, routed                 after the edit steps
================================  ========================  ===============================
hold at ff, func and shift        -0.024 ns (1 endpoint)    +0.022 ns
hold at tt, func                  +0.025 ns                 +0.080 ns
pins over 0.5 ns at ss            34                        1 (``din0[0]`` at 0.50 ns)
clock-pin slew at tt              150.13 ps (8 pins)        138.4 ps on the placement estimate
antenna nets                      1                         left to the route step
setup at ss, worst                -0.786 ns                 -0.786 ns
nets without wires                0                         64
router markers                    0                         514 when stopped
================================  ========================  ===============================

S's figures are the flow's routed reports on its own extraction, the clock-pin slew and the antenna
net sign-off's (signoff-06, which read setup at ss as -0.861 ns against the flow's -0.786 ns). The
figures after the edit steps are the steps' own timing: S's extraction for every net that kept its wires and the placement estimate
for the 64 that lost them. They are not routed figures, and the clock-pin slew on the estimate is not
comparable with the extracted 150.13 ps.

What failed and what was not checked
------------------------------------

- The reroute does not reach zero markers, so the ECO has no routed result on S. The route step now
  stops the ECO on any marker left (9_eco_markers.odb keeps the database).
- The moved clock gate handed its 21-pin test enable net, its enable net and its leaf net to the
  router, and the test enable net carries the most markers. A fix of the clock-pin slew that keeps
  the gate in place, or a route of those nets with more of their neighbours, was not tried.
- Each stop on a pin without an access point (DRT-1231) repeats the router's pin access over the
  whole design, about 8 minutes on four threads, and both stops were on registers that no step
  touched.
- Not run on an ECO database: the flow's routed reports at ss, ff and tt, the clock report, the
  endpoint comparison of setup at ss, the antenna check and sign-off's timing and antenna checks.
  The route step's antenna rounds have not run.
- The ECO's clock-pin report (the check step) was run on S's routed database in place of
  9_eco.odb, on its own tt extraction, and gives sign-off's figure there (the line was written with
  a PASS or FAIL word then, since taken out, because the verdict is sign-off's)::

    FAIL clock_pin_slew: 8 of 13424 clock pins over 0.150 ns at tt_025C_1v80, worst 0.15013 ns at u_arbiter.deficit[40]_reg/CLK

=====================================
signoff-05: route-08 R, the whole run
=====================================

``make signoff-run signoff-own`` (with ``make -o`` keeping R's databases) in the project's checkout at
commit 5f02bcd, whose RTL, constraints and bench are R's, on R's flow directory (runs/route-08.rst).
Sign-off 1.6d, twelve jobs, 1,921 s to the last layout check.

Against signoff-04 (route-07 L):

=================================  ===================================  ===================================
Check, item                        signoff-05, R                        signoff-04, L
=================================  ===================================  ===================================
setup, func, ss                    -1.425 ns, 485 endpoints, 241.3 ns   -1.005 ns, 2,180 endpoints,
                                   in all (``u_port0`` read pointer to  749.2 ns in all (clock gate
                                   ``axi0_rdata[61]``)                  enables from the phase registers)
output setup, func, ss             -0.585 ns, 4 endpoints               -0.613 ns (``scan_out[3]``)
                                   (``scan_out[3]``)
hold, func                         tt -0.080 ns (6), ff -0.068 ns (37)  tt met, ff -0.028 ns (11)
hold, shift                        ss met, tt -0.080 ns (11), ff        ss -0.060 ns (3), tt -0.242 ns
                                   -0.068 ns (65)                       (69), ff -0.245 ns (155)
slew over 0.5 ns, ss / tt / ff     1,133 / 158 / 155 pins               223 / 3 / 1 pins
antenna                            21 nets (worst ratio 566.06)         17 nets (worst 1937.00)
rtl                                fails: 1,425 registers' next         passes
                                   states differ
DRC, LVS                           pass, pass                           pass, pass
=================================  ===================================  ===================================

Slew. 231 of the pins over at ss are the enables of the ``cg_mem_clocks`` gate clones and the diodes
on their net (worst 5.727 ns at ``u_clocks.cg_mem_clocks_c93``): the phase copies are clk_mem
registers all over the die, the tree stage cloned their gate about a hundred times, and every clone
kept the one tie cell's net that holds the enable high. Most of the rest are clock pins of window
entry gates behind leaves of the split tree (up to 0.747 ns) and the address pins of the write
buffer SRAMs; the worst cell pin is ``clock_tree_0_1_0/A`` (0.992 ns), a level of the tree's north
branch whose wire from the root crosses the macro wall unrepeated.

rtl. The final netlist is proved equal to the synthesised one (equiv passes), and the bench passes on
the final netlist in all 24 gate-level items, but against the RTL 1,425 of 13,347 registers' next
states differ and 314 registers have no partner, although the names on both sides are the same
(``insert_client``, ``u_cmd_queue.full``, the arbiter's ``issue_entry``, ``act_pick_entry_q`` and
``turn``, the ports' ``enq_client``); most of them are clocked by the command queue's and the
arbiter's control gates. In signoff-04 only 36 RTL registers that synthesis removes had no partner.
Route-08 changed the RTL (phase copies, the insert hit) and the synthesis script (the copies are
kept, which runs proc and flatten ahead of the coarse synthesis). The cause was not found in this
run; it stands in signoff/pending.

The project's own checks: scan-sim passes (2,049 bits through eight chains of at most 1,673
registers), four-state passes, the floorplan check passes; the clock report fails at ss:

==========================================  ==========  ==============  ==============
Item, ss                                    Limit       R               L
==========================================  ==========  ==============  ==============
insertion to registers                      3.5 ns      5.859           5.905
insertion to clk_fab_out                    3.5 ns      5.616           5.541
skew clk_core                               0.6 ns      0.782           0.672
skew clk_fab                                0.6 ns      0.581           0.604
skew clk_mem                                0.6 ns      0.671           0.310
skew pclk                                   0.6 ns      0.149           0.168
worst crossing                              0.4 ns      0.486           0.531
skew scan_clk (shift mode)                  1.2 ns      0.782           0.672
==========================================  ==========  ==============  ==============

At ff every item passes (insertion 2.191 ns, clk_core skew 0.275 ns). clk_mem's skew grew because
the phase copies, clk_mem registers beside every gate, now share the leaves of the clk_core registers.

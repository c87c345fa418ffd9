# global routing layer reserves
# the share of each layer's tracks that the global router keeps back for the detailed router. The
# placement's congestion passes keep the reserves of flow/settings.tcl (layer_adjustments); the global
# route and the ECO's global route use these. With the placement's reserves (met1 0.25, met2 to met4
# 0.05) route-12 Z's first route kept 5 gcells one track over after its 50 congestion iterations, at
# the Q1 macro's pin row, whose gcells hold 0.8 um of the macro and have 0 to 3 vertical tracks; the
# iterations took nets round the north band (one buffer net went from 0.166 pF on the placement
# estimate to 1.123 pF), left 21,485 pins over 0.5 ns of slew and -4.992 ns of setup at ss, and every
# change of the repair that followed ran the 50 iterations again while that overflow stood. On the same
# database met1 0.20 and no other reserve end the first route with no overflow after 18 iterations, in
# 2 min 35 s against 10 min 40 s (route-13, probe k). The placement's met1 and met2 reserves with none
# on met3 and met4 also end the first route with no overflow (route-14 A, 5 min), but the reroute after
# the first repair round then overflowed in 61 gcells, and the full route after it took 24 minutes and
# left one gcell over, which every change of the closing repair would route round again. Route-04 B's
# GRT-0228 with no reserve on met3 and met4 came from a reroute that did not allow congestion, which
# every route of the flow now allows
set route_layer_adjustments {met1 0.20 met2 0 met3 0 met4 0}

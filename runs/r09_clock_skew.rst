Clock skew within the limit
===========================

The closing run (run record "Closing run from a clean checkout") passed sign-off but
missed the own clock report's skew limit: 0.640 ns over every sink, against 0.6 ns.
This run rebuilt the layout from the clock tree onward on that run's placed database
(the flow's inputs up to placement are unchanged, so the placed database is the same
as a clean checkout builds), at eight threads, with two changes to the clock tree and
then one to the ECO stage. Both flow changes are in commit ``4bd1d4d``.

Cause
-----

The own clock report on the closing run's extracted layout, sorted by sink arrival at
the slow corner (a probe of the same database and parasitics, not committed):

=================================== ========== =====================================
Sinks                               Arrival    Note
=================================== ========== =====================================
earliest (lane 3 ramp products)     1.980 ns   gated branches nearest the trunk
other 7,431 registers and SRAMs     to 2.412   latest: lane 1 ``write_data[18]``
124 stage-one butterfly registers   2.521-2.62 mean 2.579, behind four skew buffers
=================================== ========== =====================================

On the extracted layout each skew buffer (``sg13g2_buf_4``) between a butterfly clock
gate copy and its branch added 0.12 to 0.15 ns, so the four gave about 0.53 ns of useful
skew, about twice the 0.28 ns that the clock-tree script's comment had planned. The
placement estimates of the clock-tree stage give the same 0.12 to 0.14 ns a buffer
(probe of this run's clock-tree database). The butterfly
registers kept +0.188 ns on their data inputs and +0.308 ns on the paths they launch.
The earliest sinks could not be raised instead: the lane bin-column registers among
them launch the worst path of the closing run (``sum_i[17]`` of lane 2, +0.040 ns) with
0.04 ns to spare.

Changes
-------

1. Three skew buffers instead of four on the butterfly clock gates.
2. The input FIFO's read-select registers, which launch most of the butterfly paths
   and kept more than 1.3 ns on their own data inputs, are tapped two pad buffers
   short of the registers' mean instead of one. On the extracted layout they arrive at
   2.002 to 2.014 ns, against 2.111 to 2.182 ns in the closing run.

Stages
------

=============================== ========== ========== ==========================
Stage                           Setup (ns) Hold (ns)  Note
=============================== ========== ========== ==========================
Placed (ideal clock)            +0.264     +0.027     unchanged
Clock tree, repaired            +0.042     +0.029     closing run: -0.001
Global route, repaired          -0.109     +0.028     closing run: -0.161
Routing session, at global rt.  -0.349     +0.071     closing run: -0.137
Routed, extracted (ECO input)   -0.088     -0.150     1 slew miss
ECO round 1 (slew, hold)        -0.088     +0.032     6 cells, 16 nets rerouted
ECO round 2 (setup, sizing)     -0.081     +0.032     13 cells resized
=============================== ========== ========== ==========================

Global routing ended with no overflow, and detailed routing with no violation and no
antenna violation. The skew was met: the own clock report on this layout read

::

    CLOCK latest   2.526 ns at u_front.u_stage_one.butterfly_i[1][11]$_DFF_P_/CLK
    CLOCK earliest 1.987 ns at u_front.g_lane[3].u_lane.u_ramp.product_q[9]$_DFF_P_/CLK
    CLOCK insertion delay 2.526 ns (limit 2.700), skew 0.539 ns (limit 0.600)

but the ECO's setup round, which sizes and clones only, left four butterfly endpoints
short (two under zero):

::

    u_front.u_stage_one.butterfly_q[3][12]$_DFF_P_/D   -0.081 (VIOLATED)
    u_front.u_stage_one.butterfly_q[3][13]$_DFF_P_/D   -0.016 (VIOLATED)
    u_front.u_stage_one.butterfly_q[3][10]$_DFF_P_/D   +0.003
    u_front.u_stage_one.butterfly_q[3][11]$_DFF_P_/D   +0.016

Their worst path starts at an input FIFO entry register, not at read select, so the
earlier read-select clock does not help it. All four share two stages whose drivers
cannot be sized up: an ``sg13g2_o21ai_1`` (the kit has no stronger one) driving 32.1 fF
of extracted wire with a 0.625 ns transition, and an ``sg13g2_a21oi_2`` driving
39.7 fF with 0.350 ns. Rebuffering is off on the routed layout (it stopped an earlier
ECO on RSZ-0074).

ECO change
----------

3. In the setup round, before the sizing repair, the ECO puts an ``sg13g2_buf_8``
   beside each driver on a path that misses the setup margin whose transition at the
   slow corner is over 0.3 ns and whose extracted wire is over 20 fF. The round is
   then routed and judged on its own extraction like any other.

The ECO stage alone was run again on the same routed database:

::

    ECO SETUP _124415_/Y (sg13g2_xnor2_1) drives 67.1 fF of wire with a 0.913 ns transition, on the path to u_front.g_lane[2].u_lane.sum_i[17]$_DFF_P_/D
    ECO SETUP _098477_/Y (sg13g2_a21oi_2) drives 39.7 fF of wire with a 0.350 ns transition, on the path to u_front.u_stage_one.butterfly_q[3][12]$_DFF_P_/D
    ECO SETUP _097741_/Y (sg13g2_o21ai_1) drives 32.1 fF of wire with a 0.625 ns transition, on the path to u_front.u_stage_one.butterfly_q[3][12]$_DFF_P_/D
    ECO round 2: 3 cells added, 0 resized, 0 removed, 6 nets changed
    ECO before   slow slew   1 (  5 within margin)  cap   0 (  0)  fanout   0 ( 26 with antenna diodes)  setup  -0.088 ns  hold  -0.150 ns
    ECO before   fast slew   0 (  0 within margin)  cap   0 (  0)  fanout   0 ( 26 with antenna diodes)  setup   2.371 ns  hold  -0.029 ns
    ECO after    slow slew   0 (  0 within margin)  cap   0 (  0)  fanout   0 ( 26 with antenna diodes)  setup   0.030 ns  hold   0.087 ns
    ECO after    fast slew   0 (  0 within margin)  cap   0 (  0)  fanout   0 ( 26 with antenna diodes)  setup   2.371 ns  hold   0.032 ns

Three buffers took the slow-corner setup from -0.081 to +0.030 ns on the extracted
layout; the clock report was unchanged (2.526 ns, 0.539 ns). The views built from this
layout were committed with the two flow changes (commit ``4bd1d4d``), and the clean
checkout of that commit was started (run record "Skew closing run from a clean
checkout").

Sign-off on this build
----------------------

While the clean checkout ran, the full sign-off (``make signoff-run``) and the own
checks (``make own-checks``) were run on this build, with the new views copied in:

::

    PASS  slack        39 of 39 items passed, 225 s
    SIGNOFF PASS iliamna_pc: 30 passed; not applicable: lock, frozen, levels, faults
    own-checks: every check passed

``lock`` was not applicable, since the build folder has no locked copy beside it. The
kit's extra DRC rules were run on this build's GDS as well (see the closing run's record).

Noticed
-------

- The routing session's repair after the removal of rebuffer strings made the global
  route estimate worse here (-0.105 to -0.349 ns), where it had made it better in the
  closing run (-0.192 to -0.137 ns). Detailed routing and extraction recovered most of
  it (-0.088 ns). The cause was not looked into.
- The skew now has 0.061 ns in hand, and the butterfly paths have little: the margin
  between them is set by one buffer of 0.12 to 0.15 ns.

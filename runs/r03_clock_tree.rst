Clock tree below cloned gates
=============================

The first full pass missed both clock limits of the specification on the extracted
layout at the slow corner: insertion delay 3.151 ns (limit 2.7 ns) and skew 0.816 ns
(limit 0.6 ns). The tree builder put eleven or more ``buf_8`` stages between the core
centre and each clock gate, and padded every shallow branch up to the deepest gated one
with up to 11 delay buffers. Some gates drove over 500 registers spread across hundreds
of micrometres, so their branches were both deep and wide.

Fix
---

``flow/clock_gates.tcl`` splits the registers of each ``sg13g2_slgcp_1`` by location until
each group spans at most 250 um and holds at most 128 registers (at most eight groups a
gate), and gives each extra group a copy of the gate on the same CLK, GATE and SCE nets,
placed at the group's centre. ``flow/cts.tcl`` then builds the tree by script: the
three-buffer trunk to the core centre, four stages from the trunk to the 363 gates, and
exactly three stages below every gate (``buf_16``, ``buf_16``, ``buf_8``), so every gated
register sits at the same depth. SRAM clock pins and the 61 ungated registers hang in
location groups on the nearest leaf above the gates, padded to the registers' mean
arrival, the SRAMs 0.1 ns earlier.

Figures
-------

Both trees were built on the same placed database of the frozen RTL, with placement
estimates, at 4 threads.

=========================================== ================= ===============
Figure                                      Tree builder      Scripted tree
=========================================== ================= ===============
Insertion delay, slow                       3.375 ns          2.215 ns
Skew, slow                                  0.858 ns          0.231 ns
SRAM clock pins                             2.517-2.847 ns    1.986-2.085 ns
Clock nets over fanout 8                    2                 0
Setup after repair, slow (WNS / TNS)        -0.919 / -5.316   -0.083 / -0.123
Hold after repair, slow / fast              0.063 / 0.031     0.036 / 0.024
Clock buffers / clock gates                 2,654 / 125       2,344 / 363
Hold buffers                                158               25
Stage run time                              4:24              2:21
=========================================== ================= ===============

Tuning the tree builder alone (gate cloning only, a 300 um buffer distance with branch
buffers at 100 um, no driver beside each gate, no delay-buffer derate) gave 3.47 to
3.87 ns of insertion delay in every case.

Not checked here
----------------

The figures on the routed and extracted layout are in the sign-off record of the run
that used this tree.

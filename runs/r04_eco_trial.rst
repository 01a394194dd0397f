ECO trial on the routed layout
==============================

The first full pass left 23 slow-corner slew misses (worst 0.974 ns at a corner-turn
SRAM's ``A_MEN`` and ``A_WEN``, limit 0.595 ns from the SRAM's Liberty), one capacitance
miss (67.3 fF at ``B_DOUT[3]`` of a delay-line bank, limit 64 fF) and one setup path at
-0.015 ns. ``flow/eco.tcl`` was written as a scripted stage on the routed database:
extraction in a separate session, ``repair_design`` and ``repair_timing``, placement of the
new cells only, incremental global routing, detailed routing, antenna repair and fill.

Result
------

=============================== ========== ==========
Figure                          Before     After ECO
=============================== ========== ==========
Slew misses, slow               23         27
Capacitance misses, slow        1          1
Setup, slow (ns)                -0.015     +0.085
Hold, fast (ns)                 0.031      0.032
Router violations               0          0
=============================== ========== ==========

The ECO added 34 buffers and upsized one cell; 57 nets were rerouted in 26 minutes.

Diagnosis
---------

With only SPEF loaded, ``repair_design`` warned EST-0027 and judged every net that it
changed as if it had no wire, so it left the SRAM nets alone and added a ``buf_1`` that
drove 180 fF into four address pins. The cause of the slew misses is upstream: the
drivers of the lane SRAMs' enables sit in the middle band, while the pins of a mirrored
strip face its pin channel, so the route detours around the 703 um strip. Global routing
estimated 101 fF on that net (0.474 ns, inside the limit), extraction found 218 fF
(0.974 ns).

Fix that followed
-----------------

Repair at global route now aims at half of the slew and capacitance limits, which covers
the factor of two on these detoured nets. The ECO stage stays in the repository but is
not in the finish chain until it estimates the wires of changed nets; the sign-off record
of the next run says whether the upstream fix was enough.

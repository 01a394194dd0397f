Derivative: first synthesis, floorplan and the sequencer's place
=================================================================

The two-lane derivative ``iliamna_pc_2l`` was synthesized, floorplanned and placed in its
own build folder (``build/flow/lanes2``) from commit ``2b1a699``, then placed again with
the sequencer held beside the FIFO (commit ``489e5eb``). The four-lane block's synthesis
of the same commit gave a netlist equal to the one of release 1.2 apart from the source
paths in its attributes, so its layout stages see the same input.

Synthesis and outline
---------------------

::

    SYNTH lanes2: 43279 cells without 40786 mapper buffers, 6716 flip-flops, 104 clock gates, 684446 um2
    Die 1749.00 x 1166.00 um for 1980579 um2 of core at 54%
    Core 1728.48 x 1141.56 um, starting utilization 54.20%

The die height of 1,166 um is fixed in the flow settings from this synthesis, as the
four-lane block's was at its RTL freeze. The delay-line pair was placed in the southwest
corner and the corner-turn pair in the southeast corner, each inner strip at R0 above a
mirrored outer strip, which leaves a column of 222 um between the pairs. The own
floorplan check passed on the placed database.

Placement without an anchor
---------------------------

After placement repair the worst setup slack at the slow corner was -0.55 ns, and -0.412
ns after the clock tree (four-lane block at the same points: +0.21 and +0.042 ns). Every
failing path ran from the FIFO's pointers through its empty flag and the slot logic to the
stage-one butterfly registers. The cells of the worst path after the tree lay at

=============================== ======================= ==============
Cell                            Place (um)              Arrival (ns)
=============================== ======================= ==============
read_pointer[1]                 FIFO, west edge         2.41
empty compare (``_078116_``)    (40, 522)               3.05
slot logic (``_078126_``)       (793, 140)              3.58
delay-line channel              (392, 162) to (121, 166) 4.06 to 5.42
tap path                        (111, 461) to (520, 503) 5.59 to 9.52
=============================== ======================= ==============

The register centroids showed why: the sequencer's 19 registers sat at (824, 68), at the
south end of the column between the two pairs, midway between the delay-line and
corner-turn memories' control pins, 800 um from the FIFO at (180, 627). In the four-lane
block the sequencer lies beside the FIFO, at (605, 571) and (690, 480).

Fix
---

``flow/sequencer_anchor.tcl`` holds the sequencer's registers FIRM during global placement
at the midpoint of the ``s_axis_tvalid`` pin and the delay-line memories' read enables,
raised to the first rows above their halo, and releases them before legalization. Only
the derivative sets it (``SEQUENCER_ANCHOR`` in the flow settings).

=================================== ================ ================
Point (slow corner, setup)          No anchor        Anchor at (198, 385)
=================================== ================ ================
After placement repair              -0.55 ns         +0.20 ns
After the clock tree and repair     -0.412 ns        -0.086 ns
=================================== ================ ================

The clock tree's own estimate after the anchor puts the worst path at +0.052 ns, an input
of the sample stream to a FIFO entry's clock gate; the flow's figure is the two-corner
session's. The read-data pins carried at most 6.65 fF at placement and none was near
their 64 fF limit.

Clock skew of the derivative's tree
-----------------------------------

The clock-tree settings of the four-lane block (three skew buffers behind the stage-one
butterfly gates, the FIFO's read-select registers two pad buffers early) gave the
derivative's smaller tree a skew of 0.728 ns on placement estimates (``make
clock-report-cts``), with the read-select registers at 1.739 ns, 0.18 ns before any
other sink, and the butterfly registers last at 2.467 ns. Its paths also sat on the
other side: +0.46 ns into the butterfly registers and +0.15 ns out of them into the
stage-one multipliers. With two skew buffers and no advance, the skew fell to 0.449 ns
and the two sides to +0.26 and +0.28 ns. Both settings are the derivative's own
(``CLOCK_SKEW_STAGES``, ``CLOCK_ADVANCED_REGISTERS`` and ``CLOCK_REGISTER_ADVANCE`` in
the flow settings).

Congestion at the corridors
---------------------------

With the four-lane block's Metal2 reserve of 0.65, global routing stopped with 169
overflows (``GRT-0116``), 118 of them on Metal4, nearly all in the west corridor beside
the inner delay-line strip (x 0 to 100 um, y 300 to 385 um) and in the column and east
corridor beside the pairs. Clock nets use Metal4 alone for vertical runs, and the
corridor carries the trunk, the delay-line clock branches and every wire into the
delay-line channel from the FIFO and the sequencer above it. A probe global route of the
same clock-tree database with a reserve of 0.5 on Metal2 ended with no overflow, and one
of 0.55 was still iterating after five minutes. A region adjustment over the corridors
only lowered their capacity further (it adds to the layer's reserve), so the derivative
takes 0.5 on Metal2 everywhere (``METAL2_RESERVE``).

Lanes split across the corner-turn channel
------------------------------------------

The first global route of the derivative with these settings read -1.626 ns before its
repair and -1.063 ns after it. The worst paths all ran inside lane 1, from its bin sums
to its ramp operand register: the real parts' sums sat in the column at the channel's
west mouth (x 943 um) and the imaginary parts' in the east corridor (x 1690 um), next to
the two halves of the memory's read-data pins, and the path crossed the channel twice.
A placement blockage over the corridor east of the corner-turn pair
(``BLOCKED_CORRIDOR``, ``block_outer_corridor`` in ``flow/sram_capture.tcl``) took the
lanes' logic out of it.

=================================== ================ ================
Point (slow corner, setup)          Corridor open    Corridor blocked
=================================== ================ ================
After placement repair              +0.20 ns         +0.30 ns
After the clock tree and repair     -0.058 ns        -0.061 ns
Global route, before repair         -1.626 ns        -2.382 ns
Global route, repaired              -1.063 ns        -0.436 ns
=================================== ================ ================

The worst paths after the repair were the sequencer's ``slot_wait`` to the butterfly
registers, through the delay-line tap select at the west end of the delay-line channel,
and lane 1's imaginary sums to its ramp operand register. On the same database the
placement estimate reads -0.008 ns and the global-route estimate -0.436 ns.

Further attempts
----------------

Each row is one configuration of the derivative, placed from the same synthesis and
floorplan at eight threads. "Corridors" names the corridors kept free of cells, and
"rows" the open rows on each side of a pin channel.

======================================= ========= ========= ============= ==============
Configuration                           Placed    Tree      Global route  After repair
======================================= ========= ========= ============= ==============
corner-turn corridor, 3 rows (x2)       +0.30 ns  -0.061 ns -2.382 ns     -0.436 ns
  the same, sequencer and FIFO pointers +0.31 ns  -0.029 ns -1.762 ns     -0.582 ns
  one pad buffer early (x3, 4 threads)
both corridors, delay-line one from     +0.30 ns  -0.245 ns -1.242 ns     -8.051 ns
  the channel up (x4)
both corridors, full height (x5)        +0.26 ns  -0.266 ns -0.996 ns     -2.914 ns
both corridors, 2 rows, Metal3 reserve  +0.30 ns  +0.089 ns -3.785 ns     -1.295 ns
  0.4 (commit c89c0ea, clean checkout)                                    (estimate)
======================================= ========= ========= ============= ==============

Setup at the slow corner; after the clock tree, the flow's own two-corner figure. The
global route after each repair is a fresh route, and it moved from run to run by up to
several nanoseconds on a few nets that cross a memory strip through a corridor. In x4 and
x5 the repaired layout's worst paths alternated between cells in the corner-turn channel
and cells just above the inner strip, 1 to 1.7 ns a stage. In x4 the lane logic had moved
into the part of the east corridor beside the outer strip, which that run left open. The
clean-checkout run of commit ``c89c0ea`` was stopped after its hold repair at global
route had made no progress for 16 minutes; it is recorded as failed.

The configuration x2 was routed. Its routing session read -0.397 ns at global route, and
the ECO read -1.587 ns on the extracted routed layout, with ten slew misses. The misses
came from weak drivers of long wires around the strips, such as ``_100376_``
(``sg13g2_nand2_2``) with 400 fF of wire at the west end of the delay-line channel. The
ECO's first round buffered 15 such drivers (-0.643 ns on its estimate), and its second
round 26 more on the paths that still missed setup (+0.051 ns on its estimate).
Commit ``d46fcfb`` returns the derivative's settings to x2's.

Sign-off of the experiment build x2
-----------------------------------

The full sign-off of x2's final layout, run in its own checkout, reported SIGNOFF FAIL
with 25 checks passed and five failed:

=============== ==============================================================================
Check           Result
=============== ==============================================================================
slack           setup -0.636 ns at func/slow, ``read_select[2]`` to ``butterfly_q[2][13]``,
                31 of 13,964 endpoints; hold met
clocks          ten delay-line tap clock pins at 307.7 ps of slew at the typical corner
                (limit 150 ps); register skew 0.754 ns
drc             one M2.b marker at (770.40, 1085.53) um, main rules
rebuilt         no committed views
record          no derivative rows in ``runs/signoff.csv``
=============== ==============================================================================

gatesim, equiv, lvs, antenna, ir, electrical, sdc and the other checks passed. The
derivative is therefore not signed off; ``signoff/pending`` lists its open checks.

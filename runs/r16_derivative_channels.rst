Derivative: channel logic, clock zones and the ECO's buffers
============================================================

These runs start from the derivative's best layout of the run record "Derivative: first
synthesis, floorplan and the sequencer's place" (experiment build x2, the settings of
commit ``d46fcfb``): -0.636 ns of setup after the ECO, ten clock-pin slew misses and one
Metal2 spacing marker at sign-off. Each run below was made at eight threads in a clean
clone of the commit it names, unless the row says otherwise.

What the best layout showed
---------------------------

**Worst setup path.** The sign-off's worst path, ``read_select[2]`` to the stage-one
``butterfly_q[2][13]``, placed as follows:

.. list-table::
   :header-rows: 1

   * - Cells
     - Place (um)
     - Arrival (ns)
   * - FIFO read select and slot logic
     - x 250 to 275, y 608 to 624
     - 2.44 to 3.55
   * - select buffers above the inner delay-line strip
     - x 210 to 285, y 390 to 425
     - 3.68 to 5.16
   * - tap multiplexer (``sg13g2_a22oi_1``, ``sg13g2_a21oi_2``) in the delay-line channel
     - x 427 to 502, y 166 to 215
     - 5.90 to 7.26
   * - butterfly logic above the inner strip
     - x 424 to 615, y 423 to 503
     - 7.75 to 10.25

The select signal ran round the inner delay-line strip into the channel and the
multiplexer's output ran back round it, about 1.4 mm of wire; the ``sg13g2_a21oi_2``
alone drove 185 fF with a 1.2 ns transition. The placer had filled the open rows between
the read-capture registers with the tap multiplexers, which join the registers' outputs
to select signals from the band above.

**Clock tree.** The own ``clock-report`` on the same layout (slow corner, extracted):
latest sink 2.996 ns, earliest 2.204 ns, insertion delay over the limit of 2.7 ns and skew
0.792 ns over the limit of 0.6 ns. The latest sink was a delay-line tap register in the
channel whose leaf buffer stood 174 um higher, above the inner strip
(0.400 ns of slew at the slow corner, 307.7 ps at the typical corner in sign-off); 17
sinks had more than 0.2 ns of slew at the slow corner. Without those sinks the
stage-one butterfly registers, two skew buffers late, were the latest at 2.84 to 2.91 ns,
so the insertion limit also ruled out the useful skew that the four-lane block takes.

**ECO.** The ECO's setup round had read +0.051 ns on its estimate and -2.273 ns on
extraction. Two repeats of the ECO on x2's accepted first round, at three and four
threads, with the worst path printed after each extraction:

.. list-table::
   :header-rows: 1

   * - ECO on x2's first round
     - Setup after the round
     - What happened
   * - as committed (buffers beside drivers over 0.3 ns of transition)
     - -2.323 ns
     - the buffer for an ``sg13g2_a22oi_1`` in the delay-line channel was legalized out of
       the channel; the gate then drove 175 fF with a 2.36 ns transition
   * - buffers only beside drivers over 0.6 ns
     - -0.471 ns
     - rejected: one pin newly within the slew margin, none over its limit

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Commit
     - Change (derivative only unless noted)
   * - ``132e633``
     - Hard blockages over the channels' open rows between the capture registers, 9 um kept
       beside each (``block_capture_gaps``, ``CHANNEL_GAP_MARGIN``). Channel zones in the
       clock tree (``CLOCK_CHANNEL_ZONES``): every split of a group of sinks first parts
       each channel's sinks from the rest, so that no gate copy, branch or held-back group
       spans a strip. No butterfly skew buffers; the read-select registers one buffer
       early.
   * - ``96deb21``
     - The zone split runs after the split for capacity, up to eight parts. The first
       version left leaves over eight loads and no free leaf for a held-back group, whose
       unclocked arrival stopped the padding with an integer overflow.
   * - ``86f7b90``
     - ECO, both blocks: up to five rounds; a pin that comes within the slew or capacitance
       margin without breaking its limit no longer rejects a round.
   * - ``d49bd8a``
     - Metal2 reserve 0.45: with 0.5 the global route stopped with 38 overflows, 28 of them
       on Metal4 at the top of the column between the pairs.
   * - ``a45fdc4``
     - ECO, derivative: a buffer beside a driver goes to free row within 20 um of it or not
       at all (``ECO_BUFFER_ROOM``); a round repairs setup as well once a round left the
       slew, capacitance and fanout misses as they were.
   * - ``bbb9695``
     - 13 um beside each capture register, so that a 12 um clock buffer fits; reverted in
       ``b14aae1``.
   * - ``513e5f2``
     - Soft blockages with no margin (``CHANNEL_GAP_SOFT``): the global placer keeps logic
       out of the open rows, and legalization may put the clock tree's and the repairs'
       cells there. The ECO counts hard blockages only when it looks for room.

The four-lane block's settings are unchanged by each of these (its placement reads an
empty ``CHANNEL_GAP_MARGIN``, ``CLOCK_CHANNEL_ZONES`` 0 and ``ECO_BUFFER_ROOM`` 0), and
its ECO took the same decisions as before (two rounds, each with fewer misses).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 14 14 30

   * - Run
     - Placed
     - Tree
     - GR (before, repaired)
     - Routed
     - After the ECO
   * - channel gaps hard, 9 um (clean clone of ``132e633``, tree from ``96deb21``, Metal2
       reserve 0.45 as later committed in ``d49bd8a``)
     - -0.004 ns
     - -0.079 ns
     - -1.534, -0.920 ns
     - -1.258 ns, 54 slew and 6 capacitance misses
     - -0.405 ns, 17 slew misses (ECO of ``a45fdc4``; its setup round read -0.276 ns and was
       rejected for one more slew miss)
   * - channel gaps hard, 13 um (clean clone of ``bbb9695``)
     - -0.666 ns
     - -0.773 ns
     - stopped: 304 overflows, 201 on Metal4
     - not routed
     - n/a
   * - channel gaps soft, no margin (clean clone of ``513e5f2``)
     - +0.090 ns
     - +0.006 ns
     - -0.621, -0.419 ns
     - -0.188 ns, 3 slew misses, hold -0.018 ns (fast)
     - -0.102 ns, no slew, capacitance or fanout miss, hold +0.040 ns (fast)

Setup at the slow corner, hold at the fast corner. "Placed" and "tree" are the clock-tree
stage's own readings before and after the tree and its repair, "GR" the global-route
stage's before and after its repair, "routed" the ECO's extraction of the routed layout.
The first run's global route was first tried with the Metal2 reserve of 0.5 and stopped
with 38 overflows; it went on at 0.45 from the same clock tree. Its routing session read
-0.511 ns after its repair, the third run's -0.354 ns.

Sign-off of the hard-gap layout
-------------------------------

The first run's final layout (ECO of ``a45fdc4``) was signed off in its build folder with
the pending list of the time, so every check that the list held as open for want of a
final layout reported that nothing failed under its row. Five checks failed on the
layout itself:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -0.405 ns at func/slow, lane 1's ``sum_q[1]`` to its ``ramp_operand[18]``, 41
       of 13,943 endpoints
   * - clocks
     - five clock pins at 411.8 ps of slew at the typical corner (limit 150 ps)
   * - electrical
     - 17 slew misses at the slow corner, the worst 2.606 ns (limit 2.507 ns) at tap
       registers fed by six multiplexers left in the delay-line channel's margins
   * - drc
     - 28 NWell spacing markers (NW.b) in the delay-line channel, next to the hard blockages
   * - rebuilt
     - no committed views

The own ``clock-report`` read an insertion delay of 4.109 ns and a skew of 1.858 ns: a
gate copy in the delay-line channel drove 230 fF to its branch's root buffer, which no
hard-blocked margin could hold and legalization had put 170 um away above the strip. The
own ``check-scan`` failed because the placement log that it reads the chains from had been
overwritten by a placement started in the same build folder by mistake (with the 13 um
setting) and stopped before it wrote a database; the check did not judge the chains. These
findings led to the soft blockages of ``513e5f2``.

Soft blockages
--------------

With soft blockages and no margin, the channels held 496 cells after placement against
566 with hard blockages of 9 um and 1,064 without gap blockages (mostly capture registers,
tie cells, hold buffers and buffers; 18 NOR2, 16 inverters and 6 NAND2 gates among them), and 584 after the clock tree, which put 150 of
its buffers and 14 clock-gate copies there. The global route needed no adjustment (no
overflow at 0.45), and the routed layout read -0.188 ns before the ECO, against -1.587 ns
for x2 and -1.258 ns for the hard gaps. The ECO's first round cleared the three slew misses
and the hold miss; its second, a setup round, buffered 17 weak drivers (three found no
room within 20 um) and resized nine, for -0.102 ns; its third bettered nothing and was
rejected.

::

    ECO before   slow slew   3 ( 11 within margin)  cap   0 (  0)  fanout   0 ( 10 with antenna diodes)  setup  -0.188 ns  hold   0.026 ns
    ECO before   fast slew   0 (  0 within margin)  cap   0 (  0)  fanout   0 ( 10 with antenna diodes)  setup   2.641 ns  hold  -0.018 ns
    ECO round1   slow slew   0 (  0 within margin)  cap   0 (  0)  fanout   0 ( 10 with antenna diodes)  setup  -0.188 ns  hold   0.133 ns
    ECO round1   fast slew   0 (  0 within margin)  cap   0 (  0)  fanout   0 ( 10 with antenna diodes)  setup   2.641 ns  hold   0.039 ns
    ECO round2   slow slew   0 (  0 within margin)  cap   0 (  0)  fanout   0 ( 10 with antenna diodes)  setup  -0.102 ns  hold   0.134 ns
    ECO round2   fast slew   0 (  0 within margin)  cap   0 (  0)  fanout   0 ( 10 with antenna diodes)  setup   2.643 ns  hold   0.040 ns
    ECO round 3 rejected, it bettered nothing

Sign-off of the soft-gap layout
-------------------------------

The soft-gap layout (final files of ``513e5f2``, built in the clean clone) was signed off
with the pending list of the time. Every check that the list held open for want of a
final layout reported that nothing failed under its row; the layout's own results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -0.102 ns at func/slow, ``u_sequencer.slot_wait[0]`` to the stage-one
       ``butterfly_i[1][13]``, 9 of 13,942 endpoints, -0.384 ns in all; hold +0.047 ns
       (func/fast); shift mode +16.98 ns setup, +0.059 ns hold
   * - clocks
     - passed: no clock pin over 150 ps of slew (worst 116.4 ps), skew 0.461 ns
   * - electrical
     - passed
   * - drc, lvs
     - passed: 0 markers with the main rules, LVS clean
   * - rebuilt
     - no committed views

The own checks on the same files: ``clock-report`` read an insertion delay of 2.491 ns
(limit 2.7) and a skew of 0.484 ns (limit 0.6), from 2.006 ns at lane 0's
``write_address[2]`` to 2.491 ns at ``multiply_zero_i[9]``, SRAM pins 2.122 to 2.302 ns;
the floorplan check passed, and so did every other: stall response (5,196 registers and
4 SRAMs held in 959 frozen cycles), stalled standard-cell power 8.0% of full load at the
slow and typical corners, the four-state reset, TopMetal2 empty, the eight scan chains
(840, 840 and six of 839 flip-flops) on the final netlist, and both timing models within
0.7 ps of flat timing on 27 port slacks.

On the worst path the sequencer's ``slot_wait`` registers, held back from the gated tree
and padded to the registers' mean, were clocked at 2.33 ns, and the butterfly registers
at 1.99 ns. Paths launched by the butterfly registers kept +0.22 ns at the slow corner,
and hold paths into them +0.27 ns at the fast corner.

Delay buffers behind the butterfly gates on the routed layout
-------------------------------------------------------------

The clock tree gives the butterfly registers no skew buffers, since the best earlier
layout put them over the insertion limit; on the soft-gap layout they arrive 0.5 ns before
the latest sink, so the last 0.102 ns were taken by delay buffers placed on the routed
layout, in a scripted stage of the derivative's flow (``flow/clock_skew_eco.tcl``, stage
``9_skew`` between the ECO and the final database; ``2450161`` and ``5abe453``). It puts
``SKEW_BUFFERS`` sg13g2_buf_4 cells between each of the eight butterfly gate copies and the
root of its branch, legalizes only the new cells, routes only their nets again and stops
where the detailed route leaves a violation, an antenna violation or an open net.

.. list-table::
   :header-rows: 1

   * - Buffers per gate
     - Final setup (slow)
     - Final hold (fast)
     - Note
   * - none (the ECO's database)
     - -0.102 ns, TNS -0.385 ns
     - +0.040 ns
     -
   * - one
     - -0.058 ns, TNS -0.090 ns
     - +0.040 ns
     - the buffer added 0.14 ns but unloaded the gate, whose delay fell from 0.22 to
       0.16 ns, and sharpened the branch root's input
   * - two
     - +0.034 ns
     - +0.024 ns
     - 0 router violations, 0 antenna violations, every net routed

These are the finish stage's own readings (extracted parasitics, both corners in one
session). The stages up to the ECO were those of the clean clone of ``513e5f2``; their
databases and content stamps were copied into a clean clone of ``2450161``, brought to
``5abe453`` by ``git pull``, where ``make finish views`` found every stamp unchanged up
to the ECO and built only the skew stage, the final files and the views. No clean checkout
ran the whole derivative flow at the final commit.

Sign-off of the final layout
----------------------------

``signoff run signoff/iliamna_pc_2l.toml --record`` on the final files and views, with no
derivative row left in the pending list:

::

    SIGNOFF PASS iliamna_pc_2l: 29 passed; not applicable: lock, frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +0.034 ns at func/slow (``butterfly_q[2][3]`` to the stage-one multiplier's
       ``q_first_r[18]``), hold +0.018 ns (func/fast and shift/fast), shift setup
       +16.98 ns
   * - clocks
     - no clock pin over 150 ps of slew (worst 116.4 ps), port skew 0.157 ns at the slow
       corner (limit 0.5 ns)
   * - electrical
     - no miss; worst slew 0.444 ns at an SRAM enable (limit 0.595 ns), largest read-data
       load 9.8 fF (limit 64 fF)
   * - ir, power
     - 0.062% (VSS) and 0.051% (VDD) at 91.8 mW on the workload, typical corner
   * - drc, lvs
     - 0 markers with the main rules (590 rules), LVS clean
   * - rebuilt
     - the committed views equal the rebuilt ones

The 20 recorded figures went to ``runs/signoff.csv``. The own checks on the same files:

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - clock-report
     - **failed**: insertion delay 2.682 ns (limit 2.7 ns), skew 0.675 ns (limit 0.6 ns),
       from 2.006 ns at lane 0's ``write_address[2]`` to 2.682 ns at ``butterfly_i[0][6]``;
       SRAM pins 2.122 to 2.302 ns
   * - check-floorplan
     - passed
   * - check-reset-x
     - passed
   * - check-stall
     - passed: 5,196 registers and 4 SRAMs held in 959 frozen cycles
   * - check-power
     - passed: stalled standard-cell power 8.0% of full load at the slow and typical corners
   * - check-topmetal2
     - passed: no TopMetal2 shape
   * - check-scan
     - passed: 6,714 flip-flops in eight chains (840, 840 and six of 839)
   * - check-views
     - passed: both timing models within 0.7 ps of flat timing on 27 port slacks

The own clock report's skew limit is missed: the two buffers went behind all eight
butterfly gate copies, and the latest of them now sets the block's latest sink at
2.682 ns (before the stage the latest sink was ``multiply_zero_i[9]`` at 2.491 ns), while
lane 0's ``write_address[2]`` stays the earliest at 2.006 ns. The paths that missed setup end at the copies clocked earliest
(1.99 ns). Buffering only those copies should keep the latest sink near 2.49 ns; that
is the next step, and the derivative stays open until a
layout meets both setup and the skew limit.

The kit's extra DRC rules were run once on the final GDS, with a copy of the configuration
that sets ``extra_rules = true`` (not committed) and ``--only drc``, beside the own checks:

::

    PASS  drc          3 of 3 items passed, 1776 s
    pass deck ran 862 KLayout rules; markers in build/signoff/extra_drc_2l/drc

No marker was found. The SRAMs are black boxes to both runs, and density was not checked.

Four-lane block at these commits
--------------------------------

A clean checkout of ``513e5f2`` ran ``make signoff SIGNOFF_FLAGS=--record`` for the
four-lane block at eight threads. Its final DEF is byte-identical to release 1.2's, its ECO
took the same two rounds (setup -0.025 to +0.039 ns, hold -0.155 to +0.062 ns at the
slow corner), and sign-off passed:

::

    SIGNOFF PASS iliamna_pc: 29 passed; not applicable: lock, frozen, levels, faults, record

Every own check passed there (stalled power 5.7% and 5.6%, as before).
The commits after ``513e5f2`` add the derivative's skew stage, which the
four-lane flow does not run, the derivative's views, documents and run records; no input
of a four-lane stage changed. A clean checkout of ``b14aae1`` before it had also rebuilt
the same DEF and passed sign-off with 29 checks. On the clone of ``513e5f2``, brought to
``e389f5a`` by ``git pull``, ``make finish views`` found every four-lane stamp unchanged and
built nothing.

Closing run from a clean checkout
================================

The closing run was one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``5206043`` with an empty home folder, at eight threads. It rebuilt every stage
from synthesis, in 65 minutes to the final database, and then ran the full sign-off and
the own checks.

Two earlier clean clones were stopped for cause. The first (commit ``6e1b19f``, two
delay stages on the butterfly registers) showed -0.573 ns on them at global route, so
the skew was raised (commit ``7495589``). A trial of the ECO's setup round on the
previous layout then stopped the stage twice, on RSZ-0074 and on nets left partly
annotated by pin swaps, so the second clone (commit ``df4ac32``) could not have finished
and was stopped too; the setup round now sizes and clones only (commit ``5206043``).

Stages
------

=============================== ========== ========== ==========================
Stage                           Setup (ns) Hold (ns)  Note
=============================== ========== ========== ==========================
Placed (ideal clock)            +0.264     +0.027     181 rebuffer cells removed
Clock tree, repaired            -0.001     +0.029
Global route, repaired          -0.161     +0.028
Routing session, at global rt.  -0.137     +0.067     56 rebuffer cells removed
Routed, extracted (ECO input)   -0.096     -0.140     2 slew misses
ECO round 1 (slew, hold)        -0.096     +0.033     7 cells, 14 nets rerouted
ECO round 2 (setup, sizing)     +0.040     +0.033     1 cell resized
=============================== ========== ========== ==========================

Setup is at the slow corner and hold the worse of the two corners. Global routing ended
with no overflow, and detailed routing with no violation and no antenna violation.

::

    ECO before   slow slew   2 (  4 within margin)  cap   0 (  1)  fanout   0 ( 27 with antenna diodes)  setup  -0.096 ns  hold  -0.140 ns
    ECO before   fast slew   0 (  0 within margin)  cap   0 (  0)  fanout   0 ( 27 with antenna diodes)  setup   2.472 ns  hold  -0.032 ns
    ECO after    slow slew   0 (  0 within margin)  cap   0 (  0)  fanout   0 ( 27 with antenna diodes)  setup   0.040 ns  hold   0.061 ns
    ECO after    fast slew   0 (  0 within margin)  cap   0 (  0)  fanout   0 ( 27 with antenna diodes)  setup   2.472 ns  hold   0.033 ns

The last setup misses before the ECO were the enables of five input FIFO entry clock
gates, reached from ``s_axis_tvalid`` through a ``buf_2`` port buffer that drove
190 fF. The setup round resized one cell on that path. The stage-one butterfly
registers, the worst group of the runs before, no longer missed; the paths that they
launch kept +0.308 ns.

By class, against the full run from a clean checkout (run r05):

=============================== ============== ==============
Class                           r05            this run
=============================== ============== ==============
Setup, slow                     -0.006 ns      +0.040 ns
Hold, fast                      +0.022 ns      +0.041 ns
Read-data pin load, largest     83.7 fF        7.4 fF
Slew misses                     0              0
Router and antenna violations   0 and 0        0 and 0
Clock insertion, largest        2.356 ns       2.621 ns
Clock skew, every sink          0.410 ns       0.640 ns
Cell area                       1,095,107 um2  1,097,808 um2
=============================== ============== ==============

Sign-off
--------

The full sign-off of the clean checkout ended in SIGNOFF FAIL for one reason only: the
two rows of ``signoff/pending`` from the run before no longer matched a failing item.

::

    FAIL  slack        39 of 40 items passed, 126 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row iliamna_pc:slack:setup/func/slow_1p08V_125C: remove the row
    FAIL  electrical   19 of 20 items passed, 125 s
            fail pending/capacitance/*: nothing fails under the pending row iliamna_pc:electrical:capacitance/*: remove the row
    SIGNOFF FAIL iliamna_pc (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed: drc (main rules, 0 markers), lvs, routing, antenna, grid, ir
(0.072%), power (162.2 mW), placement, macros, gatesim, equiv, rtl, structure,
crossings, clocks, sdc, constrained, exceptions, corners, parasitics, bench, coverage,
mutants, size and goals. The run recorded its figures in ``runs/signoff.csv``; ``lock``
was not applicable in the clean clone, which has no locked copy beside it.

The rows were removed, the views that the run built were committed under ``views/`` and
named under ``[[rebuilt]]`` (commit ``d3b7b3e``), and ``signoff run --release`` on the
same build, from the project's own checkout where the lock is compared:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS iliamna_pc: 31 passed; not applicable: frozen, levels, faults

Own checks
----------

``make signoff`` ran the own checks on the clean checkout's final views:

::

    CLOCK insertion delay 2.621 ns (limit 2.700), skew 0.640 ns (limit 0.600)
    reset_x_tb: 334 samples of the control outputs after reset, 0 with X or Z
    stall_response_tb: 0 frozen cycles with a register change, 0 with an SRAM enable high
    stalled over full-load standard-cell power: slow 5.7%, typical 5.6%, limit 15% at slow (final netlist with SPEF)
    check_topmetal2: no shape on TopMetal2
    check_scan_shift: 7537 flip-flops in 8 chains shifted correctly
    check_timing_model: slow: 27 slacks compared, largest difference 0.9 ps, limit 10.0 ps
    check_timing_model: fast: 27 slacks compared, largest difference 0.9 ps, limit 10.0 ps
    own-checks: failed: check-floorplan clock-report

The floorplan check stopped on its own reading of the flow settings, which the halo now
passes as a make variable (a script fault, seen first in a CI trial). Fixed in commit
``cda8338``, it passed on the same placed database:

::

    Scan flip-flops: 7537, other registers: 2
    check_floorplan: PASS

The clock report misses its skew limit: the butterfly registers' useful skew puts the
latest sink at 2.621 ns and the earliest register stays at 1.980 ns. A smaller skew
(three delay stages) would need another run of about two hours and was not tried; the
butterfly paths and the paths they launch then have about 0.07 ns less between them.

Extra DRC rules
---------------

The kit's extra rules were run once on the release GDS, with a copy of the
configuration that sets ``extra_rules = true`` (not committed) and ``--only drc``:

::

    PASS  drc          3 of 3 items passed, 2072 s
    pass deck ran 862 KLayout rules; markers in build/signoff/extra_drc/drc

The main rules alone are 590. No marker was found. The SRAMs are black boxes to both
runs, and density was not checked.

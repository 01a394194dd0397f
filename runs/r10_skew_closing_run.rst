Skew closing run from a clean checkout
======================================

The run was one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``4bd1d4d`` with an empty home folder, at eight threads. It rebuilt every stage from
synthesis to the final database and the views, and then ran the full sign-off and the
own checks. Commit ``4bd1d4d`` holds the clock-tree and ECO changes of run record
"Clock skew within the limit" and the timing models that its build wrote.

The stage slacks of the clock tree, global route and routing sessions were the same as
in that run, line for line, and so were the ECO's rounds; the final DEF, the netlist and
both Liberty models were byte for byte the same, and ``strmcmp`` found no difference
between the two GDS files (it reports the closing run of release 1.0 as different).

Stages
------

=============================== ========== ========== ==========================
Stage                           Setup (ns) Hold (ns)  Note
=============================== ========== ========== ==========================
Placed (ideal clock)            +0.264     +0.027
Clock tree, repaired            +0.042     +0.029
Global route, repaired          -0.109     +0.028
Routing session, at global rt.  -0.349     +0.071
Routed, extracted (ECO input)   -0.088     -0.150     1 slew miss
ECO round 1 (slew, hold)        -0.088     +0.032     6 cells, 16 nets rerouted
ECO round 2 (setup)             +0.030     +0.032     3 buffers beside weak drivers
=============================== ========== ========== ==========================

Setup is at the slow corner and hold the worse of the two corners. Global routing ended
with no overflow, and detailed routing with no violation and no antenna violation.

::

    ECO before   slow slew   1 (  5 within margin)  cap   0 (  0)  fanout   0 ( 26 with antenna diodes)  setup  -0.088 ns  hold  -0.150 ns
    ECO before   fast slew   0 (  0 within margin)  cap   0 (  0)  fanout   0 ( 26 with antenna diodes)  setup   2.371 ns  hold  -0.029 ns
    ECO after    slow slew   0 (  0 within margin)  cap   0 (  0)  fanout   0 ( 26 with antenna diodes)  setup   0.030 ns  hold   0.087 ns
    ECO after    fast slew   0 (  0 within margin)  cap   0 (  0)  fanout   0 ( 26 with antenna diodes)  setup   2.371 ns  hold   0.032 ns

By class, against the closing run of release 1.0:

=============================== ============== ==============
Class                           release 1.0    this run
=============================== ============== ==============
Setup, slow                     +0.040 ns      +0.031 ns
Hold, fast                      +0.041 ns      +0.042 ns
Scan shift setup, slow          +16.39 ns      +16.07 ns
Read-data pin load, largest     7.4 fF         7.7 fF
Slew misses                     0              0
Router and antenna violations   0 and 0        0 and 0
Clock insertion, largest        2.621 ns       2.526 ns
Clock skew, every sink          0.640 ns       0.539 ns
Skew at the port registers      0.143 ns       0.149 ns
IR drop                         0.072%         0.070%
Power (sign-off workload)       162.2 mW       162.2 mW
Cell area                       1,097,808 um2  1,097,857 um2
=============================== ============== ==============

Sign-off
--------

::

    PASS  slack        39 of 39 items passed, 156 s
    SIGNOFF PASS iliamna_pc: 29 passed; not applicable: lock, frozen, levels, faults, record

``lock`` was not applicable in the clean clone, which has no locked copy beside it, and
``record`` was not applicable because the run wrote ``runs/signoff.csv`` itself. The
recorded figures were copied into the project, and ``signoff run --release`` on the same
build, from the project's own checkout where the lock is compared:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS iliamna_pc: 31 passed; not applicable: frozen, levels, faults

Own checks
----------

``make signoff`` ran the own checks on the clean checkout's final views:

::

    check_floorplan: PASS
    CLOCK insertion delay 2.526 ns (limit 2.700), skew 0.539 ns (limit 0.600)
    reset_x_tb: 334 samples of the control outputs after reset, 0 with X or Z
    stall_response_tb: 0 frozen cycles with a register change, 0 with an SRAM enable high
    stalled over full-load standard-cell power: slow 5.8%, typical 5.7%, limit 15% at slow (final netlist with SPEF)
    check_topmetal2: no shape on TopMetal2
    check_scan_shift: 7537 flip-flops in 8 chains shifted correctly
    check_timing_model: slow: 27 slacks compared, largest difference 1.0 ps, limit 10.0 ps
    check_timing_model: fast: 27 slacks compared, largest difference 1.0 ps, limit 10.0 ps
    own-checks: every check passed

The stall check watched 6,019 registers and the 8 SRAMs over 1,338 frozen cycles; the
power check measured 101.5 mW of standard-cell power at full load and 5.88 mW while
stalled, at the slow corner. ``signoff/pending`` is empty.

Extra DRC rules
---------------

The kit's extra rules were run once on the GDS of the build of run record "Clock skew
within the limit", which ``strmcmp`` found equal to this run's, with a copy of the
configuration that sets ``extra_rules = true`` (not committed) and ``--only drc``:

::

    PASS  drc          3 of 3 items passed, 2393 s
    pass deck ran 862 KLayout rules; markers in build/signoff/extra_drc/drc

No marker was found. The SRAMs are black boxes to both runs, and density was not
checked.

Release 1.2 run from a clean checkout
=====================================

The run was one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``ba89486`` with an empty home folder, at eight threads. It rebuilt every stage from
synthesis to the final database and the views, and then ran the full sign-off and the
own checks. Commit ``ba89486`` holds the shared flow and check code of run record
"Shared-code run from a clean checkout", the routing session's setup repair that keeps
every buffer, the floorplan check that resolves ``$::clock_layers``, and the Liberty
models of the experiment build of run record "Setup lost in the routing session's
repair".

The routing session, the ECO and the final stage gave the experiment build's results:
the final DEF and netlist were equal byte for byte, ``strmcmp`` found no difference
between the two GDS files, and the LEF abstract and both Liberty models that ``make
views`` built were equal to the committed ones. The stages up to global route gave the
``SLACK`` lines of run "Skew closing run from a clean checkout".

Stages
------

=============================== ========== ========== ==========================
Stage                           Setup (ns) Hold (ns)  Note
=============================== ========== ========== ==========================
Placed (ideal clock)            +0.264     +0.045
Clock tree, repaired            +0.042     +0.048     slow corner hold
Global route, repaired          -0.109     +0.028
Routing session, at global rt.  -0.076     +0.071     was -0.349 in release 1.1
Routed, extracted (ECO input)   -0.025     -0.155     1 slew miss
ECO round 1 (slew, hold)        -0.025     +0.031     8 cells, 16 nets rerouted
ECO round 2 (setup)             +0.039     +0.031     3 buffers beside weak drivers
=============================== ========== ========== ==========================

Setup is at the slow corner. Hold is at the slow corner up to the clock tree and the
worse of the two corners after it. The routing session's second global route ended with
no overflow (``Total 1569485 443707 28.27% 0 / 0 / 0``), and detailed routing with no
violation and no antenna violation (``ROUTE drc violations 0, antenna violations 0``).

::

    ECO before   slow slew   1 (  2 within margin)  cap   0 (  1)  fanout   0 ( 26 with antenna diodes)  setup  -0.025 ns  hold  -0.155 ns
    ECO before   fast slew   0 (  0 within margin)  cap   0 (  0)  fanout   0 ( 26 with antenna diodes)  setup   2.380 ns  hold  -0.033 ns
    ECO after    slow slew   0 (  0 within margin)  cap   0 (  0)  fanout   0 ( 26 with antenna diodes)  setup   0.039 ns  hold   0.062 ns
    ECO after    fast slew   0 (  0 within margin)  cap   0 (  0)  fanout   0 ( 26 with antenna diodes)  setup   2.380 ns  hold   0.031 ns

By class, against the release run of release 1.1:

=============================== ============== ==============
Class                           release 1.1    this run
=============================== ============== ==============
Setup, slow                     +0.031 ns      +0.039 ns
Hold, fast                      +0.042 ns      +0.040 ns
Hold, slow                      +0.087 ns      +0.062 ns
Scan shift setup / hold         +16.07/0.054   +16.39/0.051
Read-data pin load, largest     7.7 fF         7.6 fF
Slew misses                     0              0
Router and antenna violations   0 and 0        0 and 0
Clock insertion, largest        2.526 ns       2.484 ns
Clock skew, every sink          0.539 ns       0.526 ns
SRAM clock pins                 2.083-2.227    2.061-2.208
Skew at the port registers      0.149 ns       0.146 ns
Mean clock arrival, slow        2.053 ns       2.030 ns
IR drop                         0.070%         0.070%
Power (sign-off workload)       162.2 mW       162.2 mW
Cell area                       1,097,857 um2  1,098,137 um2
=============================== ============== ==============

Sign-off
--------

::

    PASS  slack        39 of 39 items passed
    SIGNOFF PASS iliamna_pc: 29 passed; not applicable: lock, frozen, levels, faults, record

``lock`` was not applicable in the clean clone, which has no locked copy beside it, and
``record`` was not applicable because the run wrote ``runs/signoff.csv`` itself. The
recorded figures were copied into the project, and ``signoff run --release`` ran on the
same build from the project's own checkout, where the lock and the record are compared:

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
    CLOCK macro pins: 16, from 2.061 to 2.208 ns
    CLOCK insertion delay 2.484 ns (limit 2.700), skew 0.526 ns (limit 0.600)
    reset_x_tb: 334 samples of the control outputs after reset, 0 with X or Z
    stall_response_tb: 0 frozen cycles with a register change, 0 with an SRAM enable high
    stalled over full-load standard-cell power: slow 5.8%, typical 5.7%, limit 15% at slow (final netlist with SPEF)
    check_topmetal2: no shape on TopMetal2
    check_scan_shift: 7537 flip-flops in 8 chains shifted correctly
    check_timing_model: slow: 27 slacks compared, largest difference 0.9 ps, limit 10.0 ps
    check_timing_model: fast: 27 slacks compared, largest difference 0.9 ps, limit 10.0 ps
    own-checks: every check passed

The reset check ran on the RTL and on the final netlist. The stall check watched 6,019
registers and the 8 SRAMs over 1,338 frozen cycles; the power check measured 101.5 mW of
standard-cell power at full load and 5.88 mW while stalled, at the slow corner. The
stage-one butterfly registers arrive at 2.445 ns on average at the slow corner and the
other registers at 2.126 ns; the input FIFO's read-select registers at 1.974 to
1.986 ns (a probe session that reads every register's clock arrival on the final
database with the slow parasitics). ``signoff/pending`` is empty.

Extra DRC rules
---------------

The kit's extra rules were run once on this run's GDS, with a copy of the configuration
that sets ``extra_rules = true`` (not committed) and ``--only drc``, in the background
beside the own checks:

::

    PASS  drc          3 of 3 items passed, 1822 s
    pass deck ran 862 KLayout rules; markers in build/signoff/extra_drc/drc

No marker was found. The SRAMs are black boxes to both runs, and density was not
checked.

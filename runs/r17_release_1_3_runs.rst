Release 1.3 runs from clean checkouts
=====================================

Release 1.3 hands over both macros from one commit. This record holds the derivative's last
layout change (delay buffers behind the early butterfly gate copies only), the runs that
built each block from a clean checkout of the flow's final commit, and the release
sign-off of both.

Skew buffers behind the early gate copies (experiment build)
------------------------------------------------------------

The layout of run "Derivative: channel logic, clock zones and the ECO's buffers" passed
sign-off with two delay buffers behind each of the eight stage-one butterfly gate copies,
but its own clock report missed the skew limit (0.675 ns). A probe on that build and on the
one before the skew stage read, for each gate copy, the clock arrival at its registers and
the worst slacks into and out of them (slow corner, func mode, extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Gate copy
     - Registers
     - Arrival before the stage
     - Setup into them before
     - Arrival with two buffers on all
     - Setup out of them, all buffered
   * - u_gate
     - 15
     - 2.400 to 2.483 ns
     - +0.188 ns
     - 2.598 to 2.682 ns
     - +5.30 ns
   * - u_gate_copy1
     - 16
     - 2.385 to 2.394 ns
     - +0.168 ns
     - 2.560 to 2.570 ns
     - +1.13 ns
   * - u_gate_copy2
     - 15
     - 2.190 to 2.197 ns
     - -0.102 ns
     - 2.381 to 2.388 ns
     - +0.85 ns
   * - u_gate_copy3
     - 16
     - 2.209 to 2.221 ns
     - -0.014 ns
     - 2.394 to 2.405 ns
     - +1.27 ns
   * - u_gate_copy4
     - 31
     - 2.155 to 2.160 ns
     - -0.037 ns
     - 2.337 to 2.341 ns
     - +0.034 ns
   * - u_gate_copy5
     - 15
     - 2.185 to 2.191 ns
     - -0.034 ns
     - 2.369 to 2.375 ns
     - +0.42 ns
   * - u_gate_copy6
     - 8
     - 2.171 to 2.173 ns
     - +0.013 ns
     - 2.360 to 2.362 ns
     - +0.56 ns
   * - u_gate_copy7
     - 8
     - 2.209 to 2.211 ns
     - -0.044 ns
     - 2.407 to 2.409 ns
     - +1.10 ns

Every failing path ended at copies 2 to 7; u_gate and copy 1 were already the latest
butterfly registers and had +0.17 ns and more. Buffering them had only moved the block's
latest sink from 2.491 ns (``multiply_zero_i[9]``) to 2.682 ns at u_gate's registers.
Commit ``06e3d22`` therefore lets the skew stage take a list of gate names
(``SKEW_GATES``, each of which must match a gate) and names copies 2 to 7.
The earlier record gave 1.99 ns as the arrival at the copies that end the failing paths;
this probe reads 2.155 to 2.221 ns for them, and the earlier figure was not traced to its
source.

In a copy of that build brought to ``06e3d22``, ``make signoff DESIGN=iliamna_pc_2l``
found every stamp unchanged up to the ECO and built the skew stage (12 buffers, 0 router
violations, 0 antenna violations, every net routed), the final files and the views:

* Setup +0.034 ns at func/slow (the same path as before, out of copy 4's registers), hold
  +0.022 ns at func/fast (was +0.018 ns); the probe read copies 2 to 7 at 2.337 to
  2.405 ns and u_gate and copy 1 unchanged.
* Own clock report: insertion delay 2.491 ns, skew 0.484 ns (2.006 ns at lane 0's
  ``write_address[2]`` to 2.491 ns at ``multiply_zero_i[9]``), SRAM pins 2.122 to 2.302 ns.
* Sign-off: every check passed but ``rebuilt``, since both committed Liberty models
  still carried the clock latency of the earlier layout (2.498 against 2.316 ns at the
  slow corner); the models of this layout were committed in ``722dc59``.
* Every other own check passed, with the figures of the earlier layout.

The kit's extra DRC rules ran once on this build's GDS with a copy of the configuration
that sets ``extra_rules = true`` (not committed) and ``--only drc``: 862 rules, 0 markers,
1918 s. The SRAMs are black boxes, and density was not checked.

Derivative from a clean checkout
--------------------------------

A clean checkout of ``06e3d22`` ran ``make signoff DESIGN=iliamna_pc_2l
SIGNOFF_FLAGS=--record BACKEND_CPUS=0-7`` at eight threads. It built every stage from
synthesis: placement at 9 minutes, clock tree at 12, global route and its repair at 35,
routing at 72, the ECO at 111, the skew stage and the final files at 117, then the views,
the sign-off and the own checks, about 2 h 40 min in all. Before its sign-off began, the
clone was brought to ``722dc59`` by ``git pull``; that commit changes only the committed
Liberty models, which no stage reads and which sign-off's ``rebuilt`` compares.

Its placement and routing logs read as those of the soft-gap run (legalized HPWL
1,944,044.5 um; setup -0.354 ns at the slow corner after the global-route repair), its
skew stage placed the same 12 buffers with 0 router and 0 antenna violations, and its final
DEF and netlist are byte-identical to the experiment build's above.

::

    SIGNOFF PASS iliamna_pc_2l: 29 passed; not applicable: lock, frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +0.034 ns at func/slow, hold +0.022 ns at func/fast and shift/fast,
       +0.134 ns at func/slow; shift setup +16.98 ns
   * - clocks
     - worst clock-pin slew 116.4 ps (limit 150 ps), port skew 0.156 ns at the slow corner,
       mean register arrival 2.075 / 1.354 / 0.941 ns at slow / typical / fast
   * - ir, power
     - 0.062% (0.75 mV) at 91.8 mW on the workload
   * - drc, lvs
     - 0 markers with the main rules, LVS clean
   * - rebuilt
     - the committed LEF abstract and both Liberty models equal the rebuilt ones
   * - bench, coverage, mutants
     - latency 26 cycles (spread 0), 16.667 MSa/s; 99.4% lines, 98.1% branches; mutants
       29 of 30 and 18 of 20 in control

``--record`` wrote 20 figures; four changed against the earlier derivative rows in
``runs/signoff.csv`` (hold 0.018 to 0.022 ns, cell area 926,514 to 926,456 um2, power
91.821 to 91.806 mW, wire length 2,612,510 to 2,612,450 um), and the file was copied into
the project.

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - clock-report
     - passed: insertion delay 2.491 ns (limit 2.7 ns), skew 0.484 ns (limit 0.6 ns), from
       2.006 ns at lane 0's ``write_address[2]`` to 2.491 ns at ``multiply_zero_i[9]``;
       SRAM pins 2.122 to 2.302 ns
   * - check-floorplan
     - passed (54.20% starting utilization)
   * - check-reset-x
     - passed
   * - check-stall
     - passed: 5,196 registers and 4 SRAMs held in 959 frozen cycles
   * - check-power
     - passed: stalled standard-cell power 4.77 of 59.96 mW, 8.0% of full load at the slow
       corner, 8.0% at typical
   * - check-topmetal2
     - passed: no TopMetal2 shape
   * - check-scan
     - passed: 6,714 flip-flops in eight chains (840, 840 and six of 839), 0 wrong bits
   * - check-views
     - passed: both timing models within 0.7 ps of flat timing on 27 port slacks

The kit's extra DRC rules were not run again on this build's GDS: its DEF is byte-identical
to the experiment build's, on whose GDS they passed (above).

Four-lane block from a clean checkout
-------------------------------------

A clean checkout of ``06e3d22`` ran ``make signoff SIGNOFF_FLAGS=--record
BACKEND_CPUS=8-14`` for the four-lane block at eight threads, beside the derivative's run.
It built every stage from synthesis (final database after about 1 h 50 min). Its final DEF
is byte-identical to that of run "Release 1.2 run from a clean checkout" (compared with
the final DEF of the clean build of ``513e5f2``, which is itself byte-identical to release
1.2's), and ``--record`` changed no figure in ``runs/signoff.csv``.

::

    SIGNOFF PASS iliamna_pc: 29 passed; not applicable: lock, frozen, levels, faults, record

Its figures are release 1.2's: setup +0.039 ns at func/slow, hold +0.040 ns at func/fast
and +0.062 ns at func/slow, shift setup +16.39 ns and hold +0.051 ns, port skew 0.146 ns,
worst clock-pin slew 137.8 ps, IR drop 0.070% (0.83 mV) at 162.2 mW, coverage 99.4% of
lines and 98.1% of branches, mutants 27 of 30 and 19 of 20 in control.

Every own check passed: clock report 2.484 ns insertion delay and 0.526 ns skew (1.958 to
2.484 ns; SRAM pins 2.061 to 2.208 ns), floorplan, four-state reset, stall response
(6,019 registers and 8 SRAMs held in 1,338 frozen cycles), stalled standard-cell power
5.7% of full load at the slow corner and 5.6% at typical, TopMetal2 empty, scan shift
through eight chains (7,537 flip-flops), and both timing models within 0.9 ps of flat
timing. The stalled power reads as in the runs at ``513e5f2`` and ``c89c0ea``; release
1.2's own run had read 5.8% and 5.7% on the same layout.

Release sign-off
----------------

Commit ``d1e4cb4`` adds the recorded figures, the documents and this record. From the
project's checkout at that commit, with ``build/`` linked to a folder that holds the two
clean builds above (the derivative's stage folder, synthesis results and views from its
clone, the four-lane block's from its own), ``signoff run --release`` ran for each block
with its own ``--out``, side by side:

::

    SIGNOFF PASS iliamna_pc_2l: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS iliamna_pc: 31 passed; not applicable: frozen, levels, faults

Both compared the lock and the record (22 of 22 items each) and the committed views
(``rebuilt``, 3 of 3), and left the kit's extra DRC rules out, as a release does above
10,000 cells (derivative 15 min, four-lane block 19 min). The pending list was empty.

``.ci/run`` on a clean clone of ``d1e4cb4`` with an empty home folder passed in about
14 minutes (model test, lock, design, bench, coverage and mutants for both blocks, the
four-lane flow through global placement, the floorplan check and ``signoff run --early``).
The commit after it corrects the names of the GDS and netlist views in the integration
notes and records these runs; it changes no file that a flow stage or a check reads.

Full run from a clean checkout
==============================

``make signoff`` in a fresh clone of the repository at RTL freeze, with the scripted
clock tree, port buffers, the reset crossing entry and slew repair with headroom at
global route. Every stage ran at 8 threads; the clock tree repeated the figures of the
trial on the same placement exactly (-0.058 ns setup after repair), which shows the run
repeats at a fixed thread count. Synthesis to GDS took about 50 minutes, the sign-off
run 30.

Flow figures
------------

=================================== =====================================
Stage                               Figure
=================================== =====================================
Synthesis                           54,048 logic cells, 7,539 registers
Floorplan                           2127 x 1418 um die, 54.14% starting
Placement, after repair             setup +0.317 ns, hold +0.029 ns
Clock tree, after repair            setup -0.058 ns, hold +0.024 ns
Global route                        overflow 0, 4.29 m
Global route, after repair          setup -0.170 ns, hold +0.087 ns
Detailed route                      0 violations, 0 antennas after one repair round
Final, extracted                    setup -0.006 ns (slow), hold +0.010 ns (fast)
=================================== =====================================

Sign-off
--------

``SIGNOFF FAIL`` with 25 checks passed, among them drc, lvs, routing, antenna, grid, ir,
power, gatesim, equiv, crossings, clocks, sdc, constrained and the function checks. The
misses:

::

    FAIL  electrical   capacitance/func/slow_1p08V_125C: 4 pins over; worst
                       u_front.g_lane[2].u_lane.u_corner_turn.u_macro/B_DOUT[7] 83.72 fF (at most 64)
    FAIL  slack        setup/func/slow_1p08V_125C: -0.00584 ns (at least 0),
                       u_front.u_delay_line.g_bank[2].u_bank.u_macro/B_DOUT[15] to u_front.u_delay_line.pin_data[63]$_DFF_P_/D
    FAIL  rtl          164 of 7933 registers' next states differ from the RTL ...
                       16 registers of the RTL have no partner
    ERROR record       runs/signoff.csv has no row for iliamna_pc

Main figures: power 160.9 mW in the workload window (43.2 mW in the SRAMs, 31.1 mW in
the clock), IR drop 0.08% (0.91 mV) fed from the TopMetal1 pins, clock latency 1.99 ns
and skew 0.39 ns at the port registers, clock-pin slew 81 ps at typical, utilization
63.5%, 66,609 placed cells, 3.12 m of signal wire.

The project's own checks on the same views: clock insertion delay 2.356 ns and skew
0.410 ns over every sink with the SRAM pins at 2.034 to 2.192 ns (limits 2.7 and 0.6 ns),
floorplan and scan targets (54.14% starting utilization), the four-state reset check on
the RTL and the final netlist (334 samples, none unknown), the stall response on the final
netlist (6,019 registers and 8 SRAMs held in 1,338 frozen cycles), stalled power (6.2% of
full load at the slow corner, 6.1% at typical, with parasitics), TopMetal2 (no shape, no
wide TopMetal1 pair closer than 5 um over 50 um) and the scan shift through all eight
chains (7,537 flip-flops) all passed.

::

    corner     window     cells mW  macros mW  annotated
    slow       load         99.776     36.187     100.0%
    slow       stall         6.147      0.008     100.0%
    CLOCK insertion delay 2.356 ns (limit 2.700), skew 0.410 ns (limit 0.600)
    check_scan_shift: 7537 flip-flops in 8 chains shifted correctly

Diagnosis
---------

- ``rtl``: the 16 registers without a partner are ones that synthesis merges into an
  equal register (the sign copies of the ramp multiplier's carry-save sums, shifted
  twiddle terms, a held sign) or removes as constant. The equivalence of the synthesized
  and final netlists passed. They are now listed under ``[[retimed]]`` with that reason.
- ``electrical`` and ``slack``: both come from SRAM read data. The capture register of a
  read-data pin is placed where its fan-out pulls it, up to 160 um from the pin at the
  far end of the pin channel, so the pin drives up to 84 fF and the one path with the
  longest wire misses by 6 ps. The plan puts these registers in the pin channel. The fix
  is a placement step that holds each capture register beside its pin; it needs a run
  from global placement and is the next item. Both misses stand in ``signoff/pending``.
- ``record``: the figures of this layout are written to ``runs/signoff.csv`` by a run
  with ``--record``.

A second sign-off run on the same layout, with the merged registers listed, the open
items in ``signoff/pending`` and ``--record``, ended as follows:

::

    PASS  rtl          7 of 7 items passed, 572 s
    OPEN  electrical   13 of 19 items passed, 117 s
    OPEN  slack        38 of 39 items passed, 121 s
    SIGNOFF OPEN iliamna_pc (not signed off): 26 passed; open: slack, electrical

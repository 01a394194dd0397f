First full pass to GDS
======================

The first layout taken through every stage: the RTL of the first area fix (synthesized
52,830 logic cells, 7,439 flip-flops), placed at 54% in a 2118 x 1412 um die, the clock
tree built by OpenROAD's tree builder below a three-buffer trunk, routed on Metal2 to
Metal5, streamed to GDS and judged by a full ``signoff run``.

Flow figures
------------

================================ ==========================
Stage                            Figure
================================ ==========================
Clock tree, placement estimates  insertion 3.225 ns, skew 0.740 ns
Global route                     overflow 0, 4.23 m of wire
Slack at global route            -1.41 ns before repair, -0.43 ns after
Detailed route                   0 violations (16 min)
Antennas                         31 nets after routing, 0 after two repairs
Final, extracted, slow corner    setup -0.015 ns, hold +0.205 ns
Final, extracted, fast corner    setup +2.265 ns, hold +0.031 ns
Clock, extracted, slow corner    insertion 3.151 ns, skew 0.816 ns
================================ ==========================

Sign-off
--------

The run ended ``SIGNOFF FAIL`` with 24 checks passed (drc, lvs, routing, antenna, grid,
ir, power, gatesim, equiv, sdc, clocks and the function checks among them). The misses:

::

    FAIL  crossings    2 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.stage_second (clk)
    FAIL  electrical   slew/func/slow_1p08V_125C: 23 pins over; worst ...u_corner_turn.u_macro/A_MEN 0.9738 ns (at most 0.5952)
                       capacitance/func/slow_1p08V_125C: 1 pins over; worst ...g_bank[2].u_bank.u_macro/B_DOUT[3] 67.29 fF (at most 64)
                       port_buffers: 157 ports meet logic with no buffer or pad between
    FAIL  slack        setup/func/slow_1p08V_125C: -0.015192 ns, 1 of 15326 endpoints
    FAIL  rtl          461 of 7814 registers' next states differ from the RTL
    ERROR record       runs/signoff.csv has no row for iliamna_pc

The ``rtl`` miss is the layout being older than the RTL that was judged: the run took
the committed RTL of that hour, while the netlist came from a working tree a few minutes
older. The other figures: power 152.3 mW in the workload window, IR drop 0.08%, clock
latency 2.63 ns and skew 0.60 ns as sign-off counts them at port registers, utilization
64.8%, 72,824 placed cells.

Diagnosis and fixes
-------------------

- Every output port met its flip-flop directly. Placement repair now runs
  ``buffer_ports``, which added 157 output and 13 input buffers.
- The reset synchronizer's crossing is now listed, with a separate entry for the shift
  mode, where the tester drives reset past the synchronizer.
- The clock tree missed both of the specification's limits because the tree builder put
  11 or more buffers between the core centre and each clock gate and padded every
  shallow branch to the deepest gated one. The clock-tree stage was rewritten (next
  record).
- The SRAM enable slew, the SRAM output load and the last setup path go to a scripted
  ECO stage on the routed database.

Not run
-------

The project's own checks were not run on this layout; its outputs were not kept as the
hand-off.

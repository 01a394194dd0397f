Shared-code run from a clean checkout
=====================================

Commit ``142ea93`` moved code that the flow and the checks repeated into one place each:
the routing layers and reserves of the global-route, routing and ECO stages became the
procedure ``set_routing_reserves`` in ``flow/backend_setup.tcl``, the ECO's two copies of
the strong buffer beside a driver became ``buffer_beside_driver``, the gate-level checks
share ``run_check``, ``read_netlist`` and ``run_harness`` in ``scripts/gate_sim.py``, and
the three check harnesses include one design-under-test file,
``tests/checks/dut_harness.vh``. No setting changed.

Before the commit, the ECO stage with the new ``flow/eco.tcl`` was run again on the
routed database of run "Skew closing run from a clean checkout" and wrote a
``9_eco.odb`` equal to that run's byte for byte. The reset, stall, stalled-power and scan
checks passed on that run's views with the shared code, and a stall run of 30 cycles
failed through the shared harness runner ("the stall simulation did not pass").

The run was one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``142ea93`` with an empty home folder, at eight threads.

Outcome
-------

The layout is the same as that of the skew closing run: every ``SLACK`` line of the
clock-tree, global-route and routing sessions and every ``ECO`` line were the same, the
final DEF, netlist, LEF abstract and both Liberty models were equal byte for byte, and
``strmcmp`` found no difference between the two GDS files. Sign-off gave the same
figures:

::

    PASS  slack        39 of 39 items passed, 145 s
    SIGNOFF PASS iliamna_pc: 29 passed; not applicable: lock, frozen, levels, faults, record

One own check failed:

::

    FAIL: backend_setup.tcl routes clocks on $::clock_layers
    check_floorplan: FAIL (1 failures)
    own-checks: failed: check-floorplan

The floorplan check reads each flow script's ``set_routing_layers`` line and resolves a
variable by its ``set`` line. The new procedure reads the clock layers as
``$::clock_layers``, which the check did not resolve, so it could not show that the
clock layers end at Metal5 and failed. The check now strips the global qualifier
(commit ``ba89486``); on this run's placed database it passes, and it fails on a copy of
the flow whose clock layers reach TopMetal1:

::

    FAIL: backend_setup.tcl routes clocks on Metal4-TopMetal1
    check_floorplan: FAIL (1 failures)

Every other own check passed, with the figures of the skew closing run (insertion
2.526 ns, skew 0.539 ns, 6,019 registers and 8 SRAMs frozen, stalled power 5.8% at
slow, 7,537 flip-flops shifted, both Liberty models within 1.0 ps). This run is not a
release run: its own checks did not all pass.

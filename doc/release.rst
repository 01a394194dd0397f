Iliamna-PC release 1.0
======================

Release 1.0 hands over Iliamna-PC as one flat IHP SG13G2 macro at 133.3 MHz, with four bin lanes, eight two-port 256x32 SRAMs and the hand-off views described in the integration notes.
The RTL is frozen at commit ac01bb4, and the release is commit d3b7b3e.

Sign-off passes, and one own check is missed (see `Open`_), so the block is not fully closed.


Sources of the figures
----------------------

Every figure below comes from run *Closing run from a clean checkout* unless its row names another run.
That run was one ``make signoff`` in a clean checkout of commit 5206043, which built every stage from synthesis and ran the full sign-off and the own checks.
Its sign-off failed only on two rows of the pending list whose items no longer failed.
With the rows removed, ``signoff run --release`` on the same build at commit d3b7b3e passed with nothing open.
The flow's inputs are the same at both commits, and the own checks were run again at the release commit where a check script had changed.
The run's recorded figures are in ``runs/signoff.csv``.


Closed
------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Target
     - Result
   * - setup and hold
     - every mode and corner
     - setup +0.040 ns (func, slow), hold +0.041 ns (func, fast)
   * - scan shift timing
     - 40 ns
     - setup +16.39 ns, hold +0.056 ns
   * - throughput
     - 33.3 MSa/s
     - 33.333 MSa/s
   * - processing latency
     - constant, at most 28 cycles
     - 22 cycles, spread 0
   * - bit-exact results
     - every beat against the model
     - every testbench run passes on the RTL and on the final netlist
   * - slew, capacitance and fanout
     - Liberty and SDC limits
     - none over, largest SRAM read-data load 7.4 fF
   * - clock insertion delay
     - at most 2.7 ns
     - 2.621 ns
   * - stall response
     - frozen in the next cycle
     - 6,019 registers and 8 SRAMs held in 1,338 frozen cycles of the final netlist
   * - standard-cell power while stalled
     - at most 15% of full load
     - 5.7% at the slow corner, 5.6% at typical
   * - static IR drop
     - 3% per rail
     - 0.072% (0.86 mV) at 162.2 mW
   * - outline
     - 3:2 at 54% starting utilization
     - 2,127.00 by 1,418.00 um at 54.14%
   * - DRC and LVS
     - clean, no waiver
     - 0 markers with the main rules, LVS clean
   * - scan
     - eight chains, full scan
     - 7,537 flip-flops shift through all eight chains of the final netlist
   * - extra DRC rules
     - no marker
     - run once on the release GDS, 0 markers
   * - hand-off views
     - true to the layout
     - abstract checked, models within 0.9 ps of flat timing, committed views equal to the rebuilt ones


Open
----

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Target
     - Result
   * - clock skew over every sink
     - at most 0.6 ns, SRAM pins included
     - 0.640 ns. The stage-one butterfly registers are clocked about 0.28 ns late on purpose, as useful skew for the deepest path of the block, and they are the latest sinks (2.621 ns against 1.980 ns at the earliest).


What changed since the first full run
-------------------------------------

The read-capture registers are placed beside their SRAM pins before global placement, the middle rows of each pin channel are blocked, setup repair's rebuffer strings are removed at every stage, the butterfly registers get their useful skew, and a scripted ECO on the routed layout repairs slew, capacitance, hold and then setup on its own extracted wires.
The run records in ``runs/`` give the figures before and after each change.

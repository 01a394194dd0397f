Iliamna-PC releases
===================

Release 1.4
-----------

Release 1.4 hands over both macros with a clock tree built for its load, which brings the four-lane block's power at full load under the goal of 150 mW, and with a commit of the configuration that waits out a freeze.
Both are signed off: sign-off passes, every own check passes, and the pending list is empty.

* iliamna_pc, four bin lanes: signed off at commit 1921dc1 (layout of 405d784), 145.9 mW at full load (162.2 mW in release 1.3).
* iliamna_pc_2l, the two-lane derivative: signed off at commit 1921dc1 (layout of e080ca5), 82.3 mW at full load (91.8 mW in release 1.3).

Sources of the figures
~~~~~~~~~~~~~~~~~~~~~~

Every figure below comes from run *Commit held in frozen cycles: both blocks rebuilt* in the run records.
Each block was built in its own clean clone of commit 416c7da by ``make finish views`` and then ``make signoff SIGNOFF_FLAGS=--record``, pinned to eight threads.
The clones were pulled forward to resume from the skew stage after it gained antenna repair (commit eedfd47), after the built views were committed, and to commit 1921dc1, which strengthens the fullscale testbench run and changes no stage's inputs, so every stage's content stamp matches the commit named above. Sign-off and the own checks passed at each of the last two commits.
Power at full load is sign-off's, at the typical corner (1.2 V, 25 C).

What changed
~~~~~~~~~~~~

A commit now comes only in a running cycle, as a slot start does, so the history, the FIFO's read pointer and read select and the active configuration hold in every frozen cycle.
A header that arrives while a commit waits out a freeze meets a pending commit and is dropped with stat_cfg_error set.
The testbench run ``commit_freeze`` sends that case at both lane counts, and the stall-response check now watches the FIFO's read side and the active configuration registers and brings a commit marker to the head of an empty pipeline in frozen cycles.

The clock-tree stage builds the tree from the sinks' placement: every clock net has at most eight sinks, leaves of at most eight registers within 120 um are driven by the smallest buffer for their load, every gate with more than eight registers has two levels of buffers below it, small gates drive their registers directly, and delay cells ahead of the gates balance the branches.
Strong buffers remain only in the trunk and in the levels above the gates.
The useful skew is derived from the placed layout's slack instead of a list of gate names, at most 0.15 ns in the derivative, and the clock gates' enable paths are repaired against the tree's arrivals before the tree is built.
A stage after the ECO strengthens clock drivers whose pins are too slow and delays the clock of gates whose registers still miss setup, on the extracted timing, and repairs the antennas of its own reroute.
The own stall-response check freezes and releases in every cycle of the slot.

Four-lane block iliamna_pc
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Target
     - Result
   * - power at full load
     - at most 150.0 mW (goal in the block's sign-off configuration)
     - 145.9 mW at the typical corner over the workload's load window, clock-tree buffers 13.6 mW (162.2 and 28.8 mW in release 1.3)
   * - setup and hold
     - every mode and corner
     - setup +0.116 ns (func, slow), hold +0.039 ns (func, fast)
   * - scan shift timing
     - 40 ns
     - setup +16.33 ns, hold +0.059 ns
   * - throughput and latency
     - 33.3 MSa/s, constant latency of at most 28 cycles
     - 33.333 MSa/s, 22 cycles, spread 0
   * - bit-exact results
     - every beat against the model
     - every testbench run passes on the RTL and on the final netlist
   * - slew, capacitance and fanout
     - Liberty and SDC limits, fanout 8 on clock nets too
     - none over (sign-off ``electrical``)
   * - clock tree
     - 
     - 2,100 buffers (25 ``buf_16``, 103 ``buf_8``, 779 ``buf_4``, 980 ``buf_2``, 213 delay cells), against 2,276 with 854 ``buf_16``
   * - clock insertion delay
     - at most 2.7 ns
     - 2.484 ns
   * - clock skew over every sink
     - at most 0.6 ns, SRAM pins included
     - 0.511 ns (1.972 to 2.484 ns); clock-pin slew at most 111.4 ps at typical
   * - stall response
     - frozen in the next cycle, in every cycle of the slot
     - 6,427 registers and 8 SRAMs held in 2,777 frozen cycles of the final netlist, 182 to 198 freezes and releases in each slot cycle, a commit marker at the head of an empty pipeline in 9 freezes
   * - standard-cell power while stalled
     - at most 15% of full load
     - 7.6% at the slow and the typical corner (6.70 of 88.38 mW at slow)
   * - static IR drop
     - 3% per rail
     - 0.122% (1.46 mV) at 145.9 mW
   * - DRC and LVS
     - clean, no waiver
     - 0 markers with the main rules, LVS clean; the extra rules run once on this GDS, 862 rules, 0 markers
   * - scan
     - eight chains, full scan
     - 7,537 flip-flops shift through all eight chains of the final netlist
   * - hand-off views
     - true to the layout
     - abstract checked, models within 1.0 ps of flat timing on 27 port slacks, committed views equal to the rebuilt ones

Two-lane derivative iliamna_pc_2l
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Target
     - Result
   * - power at full load
     - at most 91.8 mW (release 1.3's figure)
     - 82.3 mW at the typical corner, clock-tree buffers 9.5 mW (91.8 and 18.2 mW in release 1.3)
   * - setup and hold
     - every mode and corner
     - setup +0.036 ns (func, slow), hold +0.043 ns (func, fast)
   * - scan shift timing
     - 40 ns
     - setup +16.91 ns, hold +0.043 ns
   * - throughput and latency
     - 16.6 MSa/s, constant latency of at most 28 cycles
     - 16.667 MSa/s, 26 cycles, spread 0
   * - clock tree
     - 
     - 1,941 buffers (30 ``buf_16``, 102 ``buf_8``, 691 ``buf_4``, 959 ``buf_2``, 159 delay cells), against 2,088 with 773 ``buf_16``
   * - clock insertion delay
     - at most 2.7 ns
     - 2.526 ns
   * - clock skew over every sink
     - at most 0.6 ns, SRAM pins included
     - 0.522 ns (2.004 to 2.526 ns); clock-pin slew at most 103.1 ps at typical
   * - stall response
     - frozen in the next cycle, in every cycle of the slot
     - 5,604 registers and 4 SRAMs held in 1,343 frozen cycles, 13 to 43 freezes and releases in each slot cycle, a commit marker at the head of an empty pipeline in 9 freezes
   * - standard-cell power while stalled
     - at most 15% of full load
     - 10.3% at slow, 10.4% at typical (5.39 of 52.41 mW at slow; 8.0% in release 1.3)
   * - static IR drop
     - 3% per rail
     - 0.053% (0.64 mV) at 82.3 mW
   * - DRC and LVS
     - clean, no waiver
     - 0 markers with the main rules, LVS clean; the extra rules run once on this GDS, 862 rules, 0 markers
   * - scan
     - eight chains, full scan
     - 6,714 flip-flops shift through all eight chains of the final netlist
   * - hand-off views
     - true to the layout
     - abstract checked, models within 1.0 ps of flat timing, committed views equal to the rebuilt ones

Open
~~~~

Nothing is open for either block. ``signoff run --release`` passed on both, with 30 checks each.
The known limits of each block are listed in the integration notes.

Release 1.3
-----------

Release 1.3 hands over two flat IHP SG13G2 macros at 133.3 MHz from one commit, with the hand-off views described in the integration notes:

* iliamna_pc, four bin lanes and eight two-port 256x32 SRAMs, 33.3 MSa/s; its layout is that of release 1.2, rebuilt byte for byte.
* iliamna_pc_2l, the two-lane derivative, with four SRAMs, 16.7 MSa/s and an outline of 1,749.00 by 1,166.00 um; it is new in this release.

The RTL of the four-lane block is frozen at commit ac01bb4; the derivative adds its top module, rtl/iliamna_pc_2l.v, around the same RTL.
Both blocks are signed off: sign-off passes, every own check passes, and the pending list is empty.

Sources of the figures
~~~~~~~~~~~~~~~~~~~~~~

Every figure below comes from run *Release 1.3 runs from clean checkouts*.
In that run each block was built by one ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit 06e3d22, which built every stage from synthesis and ran the full sign-off and the own checks: SIGNOFF PASS with 29 checks for each (the lock and the record are not compared in a clone), and every own check passed.
The later commits before the release change the derivative's committed views, documents and run records, and no input of a flow stage.
``signoff run --release`` then passed for both blocks at commit d1e4cb4, which adds this note's figures, on those builds, from the project's checkout where the lock and the record are compared: SIGNOFF PASS with 31 checks for each and nothing open. A release above 10,000 cells leaves the kit's extra DRC rules out; they were run once on their own (below).

Closed, four-lane block iliamna_pc
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every item of release 1.2 stays closed, since the final DEF of the clean build is byte-identical to release 1.2's.
Its sign-off figures are those of release 1.2 (setup +0.039 ns, hold +0.040 ns, IR drop 0.070% at 162.2 mW), and so are its own clock report (insertion delay 2.484 ns, skew 0.526 ns), stall response and scan; the stalled standard-cell power read 5.7% of full load at the slow corner and 5.6% at typical (5.8% and 5.7% in release 1.2's run).

Closed, two-lane derivative iliamna_pc_2l
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Target
     - Result
   * - setup and hold
     - every mode and corner
     - setup +0.034 ns (func, slow), hold +0.022 ns (func, fast)
   * - scan shift timing
     - 40 ns
     - setup +16.98 ns, hold +0.022 ns
   * - throughput
     - 16.6 MSa/s
     - 16.667 MSa/s
   * - processing latency
     - constant, at most 28 cycles
     - 26 cycles, spread 0
   * - bit-exact results
     - every beat against the model
     - every testbench run of the derivative passes on the RTL and on the final netlist
   * - slew, capacitance and fanout
     - Liberty and SDC limits
     - none over (sign-off ``electrical``)
   * - clock insertion delay
     - at most 2.7 ns
     - 2.491 ns
   * - clock skew over every sink
     - at most 0.6 ns, SRAM pins included
     - 0.484 ns (2.006 to 2.491 ns)
   * - stall response
     - frozen in the next cycle
     - 5,196 registers and 4 SRAMs held in 959 frozen cycles of the final netlist
   * - standard-cell power while stalled
     - at most 15% of full load
     - 8.0% at the slow corner, 8.0% at typical
   * - static IR drop
     - 3% per rail
     - 0.062% (0.75 mV) at 91.8 mW
   * - outline
     - 3:2 at 54% starting utilization
     - 1,749.00 by 1,166.00 um at 54.20%
   * - DRC and LVS
     - clean, no waiver
     - 0 markers with the main rules, LVS clean
   * - scan
     - eight chains, full scan
     - 6,714 flip-flops shift through all eight chains of the final netlist
   * - extra DRC rules
     - no marker
     - run once on this layout's GDS (an experiment build with a byte-identical final DEF), 862 rules, 0 markers
   * - hand-off views
     - true to the layout
     - abstract checked, models within 0.7 ps of flat timing on 27 port slacks, committed views equal to the rebuilt ones

Open
~~~~

Nothing is open for either block. The known limits of each are listed in the integration notes; the derivative's die area is still to join the locked limits at their next review.

What changed since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is new: its top module, testbench runs and vectors, specification section, floorplan by query, flow settings of its own, and a scripted stage after the ECO that places two delay buffers behind each of six stage-one butterfly gate copies.
The shared flow scripts changed for it as well (the capture registers' channel blockages, the clock tree's channel zones, the ECO's rounds and its buffers' room); each change takes the four-lane block's old behaviour from that block's own settings, which is why its layout did not change.
The run records *Derivative: channel logic, clock zones and the ECO's buffers* and *Release 1.3 runs from clean checkouts* give the attempts and their figures.

Release 1.2
-----------

Release 1.2 hands over Iliamna-PC as one flat IHP SG13G2 macro at 133.3 MHz, with four bin lanes, eight two-port 256x32 SRAMs and the hand-off views described in the integration notes.
The RTL is frozen at commit ac01bb4, and the release is built from commit ba89486, whose flow and committed views made the layout below.

The block is signed off: sign-off passes, every own check passes, and the pending list is empty.


Sources of the figures
~~~~~~~~~~~~~~~~~~~~~~

Every figure below comes from run *Release 1.2 run from a clean checkout* unless its row names another run.
That run was one ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit ba89486, which built every stage from synthesis and ran the full sign-off and the own checks.
Sign-off passed there with 29 checks (the lock and the record are not compared in a clone), and ``signoff run --release`` on the same build from the project's checkout, where both are compared, passed with 31 checks and nothing open.
The run's recorded figures are in ``runs/signoff.csv``.


Closed
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Target
     - Result
   * - setup and hold
     - every mode and corner
     - setup +0.039 ns (func, slow), hold +0.040 ns (func, fast)
   * - scan shift timing
     - 40 ns
     - setup +16.39 ns, hold +0.051 ns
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
     - none over, largest SRAM read-data load 7.6 fF
   * - clock insertion delay
     - at most 2.7 ns
     - 2.484 ns
   * - clock skew over every sink
     - at most 0.6 ns, SRAM pins included
     - 0.526 ns (1.958 to 2.484 ns)
   * - stall response
     - frozen in the next cycle
     - 6,019 registers and 8 SRAMs held in 1,338 frozen cycles of the final netlist
   * - standard-cell power while stalled
     - at most 15% of full load
     - 5.8% at the slow corner, 5.7% at typical
   * - static IR drop
     - 3% per rail
     - 0.070% (0.83 mV) at 162.2 mW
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
     - run once on this layout's GDS, 862 rules, 0 markers
   * - hand-off views
     - true to the layout
     - abstract checked, models within 0.9 ps of flat timing, committed views equal to the rebuilt ones


Open
~~~~

Nothing is open. The known limits of the block are listed in the integration notes.


What changed since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 (commit 4bd1d4d) was signed off with setup +0.031 ns and a clock skew of 0.539 ns.
Release 1.2 moves the code that the flow and the checks repeated into shared procedures: the routing layers and reserves, the ECO's buffer beside a driver, the gate-level checks' runner, netlist reader and harness runner, and the check harnesses' design under test.
A clean run of that code alone gave the layout of release 1.1 byte for byte, but the floorplan check failed on the shared procedure's ``$::clock_layers``, which it did not resolve; the check now resolves it (run record *Shared-code run from a clean checkout*).
The routing session's setup repair now keeps every buffer: removing one beside a one-strength ``sg13g2_o21ai_1`` had merged a 136 um net that the estimate judged 13 fF short, and cost 0.31 ns at the second global route (run record *Setup lost in the routing session's repair*).
Setup at sign-off rose to +0.039 ns, and the clock tree, on new wires, arrives 20 to 40 ps earlier with a skew of 0.526 ns.
The LEF abstract is unchanged; both Liberty models changed with the layout.


What changed in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 (commit d3b7b3e) passed sign-off but missed the own clock report's skew limit: 0.640 ns over every sink.
Its four skew buffers on the stage-one butterfly clock gates added about 0.53 ns at the slow corner (0.12 to 0.15 ns each), about twice the 0.28 ns that the clock-tree script's comment had planned.
Release 1.1 uses three, and clocks the input FIFO's read-select registers two pad buffers early instead of one.
The ECO's setup round, which sizes only, then left four butterfly paths short behind an ``sg13g2_o21ai_1`` that drove 32 fF of wire; it now puts a strong buffer beside a weak driver of a long wire on any path that misses setup, before it sizes.
The LEF abstract is unchanged; both Liberty models changed with the layout.
Run records *Clock skew within the limit* and *Skew closing run from a clean checkout* give its figures.


What changed since the first full run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read-capture registers are placed beside their SRAM pins before global placement, the middle rows of each pin channel are blocked, setup repair's rebuffer strings are removed at every stage, the butterfly registers get their useful skew, and a scripted ECO on the routed layout repairs slew, capacitance, hold and then setup on its own extracted wires.
The run records in ``runs/`` give the figures before and after each change.

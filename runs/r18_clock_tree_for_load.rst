Clock tree built for its load
=============================

Release 1.3 drew 162.2 mW in sign-off's power check, and its clock tree was built far
beyond its load: 2,276 buffers for 7,547 clock pins, 854 of them ``sg13g2_buf_16``.
Every gated branch had three buffer levels whatever its size, so a gate with three
registers drove a chain of two ``buf_16`` and one ``buf_8``. This record holds the power
before and after, the cause of the slack that the old tree cost, the trees judged at the
clock-tree stage and the runs that decided the release.

Power before
------------

``scripts/power_table.py`` groups sign-off's per-instance power report
(``power/instances.tsv``: typical corner, activity of ``test=workload`` over its load
window, extracted parasitics). Clock-tree buffers are the instances named ``clk*`` and
``*_clk*``, which the clock-tree stage gives every buffer and pad that it inserts. These
are the release 1.3 reports of run "Release 1.3 runs from clean checkouts"
(``make power-table``).

Four-lane block ``iliamna_pc``:

=====================================  =========  =============  ==============  ==========
Group                                  Instances  Internal (mW)  Switching (mW)  Total (mW)
=====================================  =========  =============  ==============  ==========
SRAMs                                          8           43.1             0.0        43.1
Registers                                  7,539           40.1             5.1        45.2
Clock-tree buffers                         2,276           19.1             9.7        28.8
Clock gates                                  367            1.4             0.9         2.3
Other logic, repeaters and inverters     149,112           14.7            28.1        42.8
Total                                    159,302          118.4            43.8       162.2
=====================================  =========  =============  ==============  ==========

Clock-tree buffers by cell: 854 buf_16, 1,354 buf_8, 68 buf_4.

Two-lane derivative ``iliamna_pc_2l``:

=====================================  =========  =============  ==============  ==========
Group                                  Instances  Internal (mW)  Switching (mW)  Total (mW)
=====================================  =========  =============  ==============  ==========
SRAMs                                          4           21.4             0.0        21.4
Registers                                  6,716           22.7             2.6        25.3
Clock-tree buffers                         2,088           12.0             6.1        18.2
Clock gates                                  331            1.2             0.5         1.7
Other logic, repeaters and inverters     107,554            8.6            16.6        25.1
Total                                    116,693           66.0            25.8        91.8
=====================================  =========  =============  ==============  ==========

Clock-tree buffers by cell: 773 buf_16, 1,229 buf_8, 86 buf_4.

Where the tree's slack went
---------------------------

In the release 1.3 build the slow-corner setup slack fell from +0.264 ns after placement
to -2.019 ns once the tree was built, before its repair. Only 45 endpoints failed, 41 of
them clock-gate enables (``GATE`` pins), and the worst were the input FIFO's entry gates,
whose enables come from ``s_axis_tvalid``. The same path on the placed layout and in the
new tree before the enable repair described below (slow corner):

=======================================================  =========  ==========
Item                                                     Placement  Tree
=======================================================  =========  ==========
Capture edge at the gate's ``CLK`` (ns)                      0.00        1.27
Port budget counted from the registers' mean arrival (ns)    0.00        2.18
``_191480_`` (nor2, fanout 2 then 3) delay (ns)             0.23        0.85
``_192071_`` (nor3, the enable, fanout 1 then 2) delay (ns) 0.22        0.98
Gate setup time at a 0.18 ns and a 1.12 ns slew (ns)         0.17        0.42
Slack (ns)                                                  +0.82       -1.89
=======================================================  =========  ==========

Two things cause the fall. A gate's clock input arrives ahead of its registers by its
own delay and the levels below it (0.91 ns here), while the port budget counts from the
registers' mean arrival, so every enable path loses that much. And the gate copies, which
share the gate's enable net, spread that net over the copies' places, while the stage
repaired only its slew and capacitance. The tree stage now repairs the enable paths
after copying the gates, with each gate's ``CLK`` set 0.9 ns early, and then builds the
tree: on release 1.3's placement the slack after the tree reads +0.070 ns (four lanes)
and +0.131 ns (derivative) before any repair. The repair takes about 15 minutes.

Trees judged at the clock-tree stage
------------------------------------

Each tree below was built on release 1.3's placement (``6_placed.odb``) of its block,
outside the build. Power is the estimate of ``scripts/clock_tree_power.tcl`` (typical
corner, placement estimates, release 1.3's sign-off activity, gated branches at their
gate's activity), which reads 28.79 mW for release 1.3's routed tree with its SPEF,
against sign-off's 28.8 mW. Insertion and skew are from ``scripts/clock_report.tcl`` at
the slow corner with placement estimates, SRAM pins included. Slack is after the tree,
before the stage's repair (setup slow, hold fast).

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers
     - Clock-tree power
     - Insertion, skew
     - Slack after the tree
   * - Four lanes, release 1.3
     - 2,276 (854 buf_16, 1,354 buf_8, 68 buf_4)
     - 29.4 mW
     - 2.469 ns, 0.561 ns
     - -2.019 ns, -0.043 ns
   * - A: small leaves, ``buf_2`` pads (margin 0.4 and 0.6)
     - 2,950 and 2,972, of which about 1,650 pads
     - not estimated
     - not measured
     - -1.826 and -1.864 ns
   * - B1: delay-cell pads, margin 0.4
     - 1,876 (24 buf_16, 71 buf_8, 361 buf_4, 1,207 buf_2, 213 delay cells)
     - 13.1 mW
     - 2.375 ns, 0.419 ns
     - -1.892 ns, -0.054 ns
   * - B2: as B1, margin 0.6
     - 1,843
     - 13.0 mW
     - 2.510 ns, 0.665 ns (over)
     - -2.053 ns, -0.054 ns
   * - B3: enable repair, leaves within 120 um, roots beside the gate, margin 0.6
     - 2,032 (24 buf_16, 76 buf_8, 286 buf_4, 1,451 buf_2, 195 delay cells)
     - 13.2 mW
     - 2.473 ns, 0.513 ns
     - +0.070 ns, -0.041 ns
   * - Derivative, release 1.3
     - 2,088 (773 buf_16, 1,229 buf_8, 86 buf_4)
     - 18.5 mW
     - 2.243 ns, 0.356 ns
     - -1.589 ns, -0.001 ns
   * - C1: as B1, derivative
     - 1,749
     - 9.2 mW
     - 2.668 ns, 0.819 ns (over)
     - -1.487 ns, -0.077 ns
   * - C2: as B3, derivative
     - 1,886 (28 buf_16, 77 buf_8, 244 buf_4, 1,388 buf_2, 149 delay cells)
     - 9.2 mW
     - 2.465 ns, 0.563 ns
     - +0.131 ns, -0.107 ns

Tree A gave every gate its own depth and balanced the branches with ``buf_2`` pads at the
gates' clock inputs: the branches' mean arrivals spread from 1.48 to 2.34 ns before
padding, and about 1,650 pads of 0.14 ns each were needed. Giving every gate with more
than eight registers two levels (leaves and roots) and padding with delay cells
(``dlygate4sd1/2/3``, 0.24 to 0.60 ns at the slow corner for 1.3 to 2.2 times the internal
energy of a ``buf_2`` per transition) brought the count to about 1,850. A ``buf_16`` draws about 7.6 times
the internal energy of a ``buf_2`` per transition.

B1's useful skew, with a margin of 0.4 ns, moved the stage-one butterfly registers 0.04
to 0.14 ns later. At global route (run to its repair) the slack was -0.692 ns before
repair and -0.442 ns after (TNS -9.5 ns, release 1.3: -0.109 ns), and the stage-one
butterfly registers ended 36 of the 60 worst paths. The margin is 0.6 ns since.

C1 read 0.819 ns of skew. Its earliest sinks were held-back groups advanced by 0.24 ns
(the FIFO's write pointer and read select), and its latest a leaf of four registers
spread along a pin channel: 0.14 pF on a ``buf_4`` against an estimate under 0.11 pF,
0.24 ns of slew. Leaves now span at most 120 um, the roots stand beside the gate, and
shifts leave 0.3 ns of the insertion and skew limits (B3 and C2 had 0.25 ns of the skew
limit; C2's 0.563 ns led to the 0.3 ns).

Trees B3 and C2 were not taken further: at the tree stage their worst clock-pin slew at the
typical corner read 148 ps (four lanes) and 153 ps (derivative) with placement estimates,
while routing added 28% to release 1.3's worst (108 ps at the tree stage, 138 ps signed
off). The load limits now aim at 90 ps there (gate 18 fF, ``buf_2`` 38 fF, ``buf_4``
76 fF, ``buf_8`` 150 fF).

Release builds
--------------

Each block was built in its own clone of the project, with ``make signoff
SIGNOFF_FLAGS=--record`` pinned to eight threads. The clones began at commit 88a6dc2 and
built synthesis to placement there; no input of those stages changed since release 1.3,
and the placed slack equals release 1.3's (+0.264 ns and +0.090 ns). The make was stopped
and the clone pulled five times, each before the stage whose inputs the new commit
changed: twice in the clock-tree stage (7e6cb50, then 5ddb519 with the final load
limits), once before the skew stage (a5cf751, the rebuilt skew stage and, for the
four-lane clone, its views), once after the skew stage was given the clock-slew repair
(1f78cf9), and once at the start of sign-off to take the views that the build had just
written (51422a1 for the four-lane block, 088998f for the derivative). Every stage's
content stamp therefore matches the final commit, but neither block was built in one
uninterrupted run from a clean checkout of it.

Four-lane block, slow-corner setup and fast-corner hold (ns) at each stage:

=========================================  ==========  ===========  ==========
Stage                                      Setup       TNS          Hold
=========================================  ==========  ===========  ==========
placement (ideal clocks)                   +0.264      0.000        +0.027
enables repaired with gates 0.9 ns early   +0.132      0.000        +0.030
tree built, before repair                  -0.131      -0.406       -0.028
tree stage after repair                    +0.050      0.000        +0.031
global route, before repair                -0.651      -34.248      -0.100
global route, repaired                     -0.344      -6.937       -0.002
routing stage, global route repaired       -0.269      -2.502       +0.095
ECO, extracted (round 1 accepted)          +0.091      0.000        +0.040
=========================================  ==========  ===========  ==========

The tree: 2,122 buffers (26 buf_16, 108 buf_8, 792 buf_4, 1,005 buf_2, 191 delay cells),
estimated 14.3 mW, insertion 2.471 ns, skew 0.541 ns, worst clock-pin slew 101 ps at the
typical corner (placement estimates). 52 of 386 branches were shifted for useful skew,
among them the stage-one butterfly gate and copies 2 to 6 by +0.21 to +0.30 ns.

Its first sign-off (at 5ddb519, before the skew stage) passed every check it reached but
``clocks``: three lane-1 registers in a pin channel had 169.8 ps of clock slew at the
typical corner (limit 150 ps), under a ``buf_4`` leaf whose routed wire detours round the
memory strip. The power check read 146.2 mW. The skew stage now repairs such drivers on
the routed layout (a pin over 200 ps at the slow corner, about 130 ps at typical, takes
the next drive strength): here the one leaf became a ``buf_8``, routed with no violation,
and no register ended a path that missed setup, so no delay cell was placed.

Derivative, the same stages:

=========================================  ==========  ===========  ==========
Stage                                      Setup       TNS          Hold
=========================================  ==========  ===========  ==========
placement (ideal clocks)                   +0.090      0.000        +0.031
enables repaired with gates 0.9 ns early   -0.065      -0.065       +0.033
tree built, before repair                  -0.022      -0.022       -0.032
tree stage after repair                    +0.048      0.000        +0.024
global route, before repair                -0.632      -22.574      -0.058
global route, repaired                     -0.259      -2.835       +0.057
routing stage, global route repaired       -0.201      -1.788       +0.093
ECO, extracted (round 3 accepted)          +0.064      0.000        +0.037
=========================================  ==========  ===========  ==========

The tree: 1,940 buffers (32 buf_16, 110 buf_8, 693 buf_4, 959 buf_2, 146 delay cells),
estimated 9.8 mW, insertion 2.471 ns, skew 0.542 ns, worst clock-pin slew 109 ps at the
typical corner (placement estimates); 51 of 354 branches shifted. Its skew stage found no
slow clock driver and no setup miss and left the layout unchanged.

The skew stage was checked on the derivative's release 1.3 layout after its ECO (setup
-0.102 ns on nine butterfly registers): it chose butterfly gate copies 2, 3, 4, 5 and 7,
as the name list of release 1.3 had (copies 2 to 7), and with one ``buf_2`` ahead of each
gate's clock input the extracted setup read +0.007 ns, hold unchanged. A first version put
the cell behind the gate, where it also unloaded the gate: the registers moved 0.035 ns,
not 0.14 ns, and setup read -0.067 ns.

Sign-off and own checks
-----------------------

Four-lane block (51422a1): SIGNOFF PASS, 29 checks, the power goal included (the lock and
the record are not compared in a clone). Setup +0.091 ns (func, slow), hold +0.046 ns
(func, fast), scan shift setup +16.08 ns and hold +0.058 ns, port skew 0.194 ns, clock-pin
slew at most 129.6 ps at typical, IR drop 0.075%. Every own check passed: clock report
2.510 ns insertion and 0.566 ns skew (SRAM pins 1.944 to 2.116 ns), stall response on
6,019 registers and 8 SRAMs in 2,655 frozen cycles with 182 to 198 freezes and releases in
each slot cycle, stalled power 6.58 of 88.71 mW at slow (7.4%, typical 7.4%), scan 7,537
flip-flops in 8 chains, models within 0.7 ps (slow) and 0.9 ps (fast).

Derivative (088998f): SIGNOFF PASS, 29 checks, the power goal of 91.8 mW included. Setup
+0.064 ns, hold +0.038 ns, clock-pin slew at most 102.6 ps. Every own check passed but the
clock report: insertion delay 2.719 ns (limit 2.7 ns) and skew 0.706 ns (limit 0.6 ns),
the latest sink a stage-one butterfly register (``butterfly_history[0]``), the earliest a
lane-0 ``ramp_coefficient`` register at 2.014 ns. On that layout the butterfly gate's clock
passes a ``dlygate4sd2_1`` pad of 0.37 ns and the upper tree's first buffer drives 0.66 pF
of routed wire, where the tree stage estimated 2.47 ns for the latest sink. Stall response
on 5,196 registers and 4 SRAMs in 1,209 frozen cycles (13 to 43 freezes and releases in each
of the eight slot cycles), stalled power 5.40 of 52.63 mW at slow (10.3%, typical 10.4%),
scan 6,714 flip-flops in 8 chains, models within 0.7 ps. The derivative is therefore not
signed off at this commit; ``signoff/pending`` holds ``own-checks:iliamna_pc_2l:clock-report``.

The kit's extra DRC rules ran once on each release GDS, from a copy of the sign-off
configuration with ``extra_rules = true`` (not committed) and ``--only drc``: 862 rules,
0 markers for each (2,410 s and 2,030 s). The SRAMs are black boxes to the decks, and
density was not checked.

Power after
-----------

Four-lane block, from the same report as the table before (``make power-table``):

=====================================  =========  =============  ==============  ==========
Group                                  Instances  Internal (mW)  Switching (mW)  Total (mW)
=====================================  =========  =============  ==============  ==========
SRAMs                                          8           43.1             0.0        43.1
Registers                                  7,539           39.8             5.1        44.9
Clock-tree buffers                         2,122            6.0             7.8        13.8
Clock gates                                  367            1.4             0.3         1.7
Other logic, repeaters and inverters     153,062           14.7            28.0        42.7
Total                                    163,098          105.0            41.3       146.2
=====================================  =========  =============  ==============  ==========

Clock-tree buffers by cell: 26 buf_16, 1,005 buf_2, 791 buf_4, 109 buf_8, 46 dlygate4sd1_1, 138 dlygate4sd2_1, 7 dlygate4sd3_1

Two-lane derivative:

=====================================  =========  =============  ==============  ==========
Group                                  Instances  Internal (mW)  Switching (mW)  Total (mW)
=====================================  =========  =============  ==============  ==========
SRAMs                                          4           21.4             0.0        21.4
Registers                                  6,716           22.6             2.5        25.2
Clock-tree buffers                         1,940            4.5             5.1         9.6
Clock gates                                  331            1.2             0.2         1.4
Other logic, repeaters and inverters     111,116            8.5            16.5        25.0
Total                                    120,107           58.2            24.3        82.6
=====================================  =========  =============  ==============  ==========

Clock-tree buffers by cell: 32 buf_16, 959 buf_2, 693 buf_4, 110 buf_8, 46 dlygate4sd1_1, 93 dlygate4sd2_1, 7 dlygate4sd3_1

The clock tree's own power fell by 15.0 mW (four lanes) and 8.6 mW (derivative), the clock
gates' by 0.6 and 0.3 mW, since they now drive a root beside them or a few registers. The
registers' power fell by 0.3 and 0.1 mW and the other logic's by 0.1 mW, although the
four-lane layout holds about 3,950 more other instances (fillers and taps included). Full
load fell by 16.0 mW (9.9%) and 9.2 mW (10.0%).

Not done or not checked
-----------------------

* Neither block was built in one uninterrupted run from a clean checkout of its final
  commit (see "Release builds"), and ``signoff run --release`` was not run.
* The derivative misses its own clock report, as above. A trial build of it from the same
  placement, with the tree's shift held to 0.15 ns by a derivative setting of
  ``CLOCK_SKEW_MAX`` (not committed) so that the skew stage on the routed layout, which
  reads the extracted arrivals, adds what setup still needs, read -0.485 ns before repair
  and -0.224 ns after it at global route (TNS -1.44 ns), against -0.632 and -0.259 ns with
  the 0.30 ns shift. Its routing had not finished when the session's time ran out, so
  neither its clock report nor its timing after routing is known.
* The stalled power rose in both blocks while full load fell (review row P4); both stay
  within 15%.
* The tree stage's clock-power figures are estimates from release 1.3's activity, whose
  gated branches take their gate's activity by name.

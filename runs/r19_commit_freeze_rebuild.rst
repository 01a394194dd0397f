Commit held in frozen cycles: both blocks rebuilt
=================================================

A commit of the configuration could come in a frozen cycle. In the sequencer,
``commit = head_marker & ~front_busy & ~back_busy`` had no running-cycle term, while
``slot_start`` has one, so a marker that reached the FIFO head of an empty pipeline during
a freeze committed at once: the history cleared, the FIFO's read pointer and read select
moved past the marker and the active configuration loaded, all in a cycle in which every
such register must hold. A header arriving later in the same freeze then found no commit
pending and was accepted instead of dropped. Only a sender that breaks the 80-cycle gap
after a packet can see the outcome, but the registers moved in any case.

The mend adds ``run`` to the commit term (commit ``416c7da``). Every register that the
commit drives (the history, the read pointer and read select, the pending flag and the
active configuration behind its clock gate) then holds through a freeze. Both blocks were
built again from that commit in new runs, not by ECO, since no database of the earlier
layouts was at hand.

Tests before and after
----------------------

The testbench run ``commit_freeze`` sends five samples at full rate, a 17-beat packet
right behind them, 14 stall cycles from the third beat of the last vector and a second
header three cycles into the stall. The generator places every event from its timing
model and fails unless the second header meets a pending commit. H is the handshake of
the last sample:

=============================  ======================  ======================
Event                          Four lanes              Two lanes
=============================  ======================  ======================
last sample (H)                cycle 20                cycle 36
first packet                   H+1 to H+17             H+1 to H+17
m_axis_tready low              H+24 to H+37            H+28 to H+41
second header                  H+27 (gap 9)            H+31 (gap 13)
first running cycle for the    H+39                    H+43
commit
=============================  ======================  ======================

With the sequencer of ``f7875d1`` both lane counts fail, on the flag first::

    fail run/test=commit_freeze: BENCH FAIL, after: ERROR cycle 57: stat_cfg_error not set in the cycle after its cause

(cycle 77 with two lanes). With the bench's error limit raised in a scratch copy, all 96
result beats of the 24 samples after the packets differ, first ``vector 5 beat 0 differs
from the model``, and the model reproduces them exactly when it accepts the second packet.
With the mended sequencer, sign-off's ``bench`` passes 15 of 15 items at both lane counts.

The own stall-response check now ends with 15 rounds that send one to five samples a slot
apart with a packet right behind them and drop m_axis_tready as the last vector leaves,
and it watches the FIFO's read pointer and read select and the active configuration
registers (408 more registers). On synthesis netlists of the sequencer of ``f7875d1`` it
fails at both lane counts::

    stall_response_tb: cycle 6126: u_sequencer.history changed while frozen, 3 bits
    stall_response_tb: 9 frozen cycles with a register change, 0 with an SRAM enable high
    stall_response_tb: FAIL

The same cycles also move ``read_pointer``, ``read_select``, ``ramp_table`` and ``scale``.
With the mended sequencer it passes on both synthesis netlists and on both final netlists
(below). ``--stall-cycle 1`` and ``--rounds 0`` still fail.

Derivative's tree shift
-----------------------

In release 1.4's first derivative build the tree stage shifted the butterfly registers
0.30 ns later, and the routed upper tree put them 0.25 ns after the stage's estimate:
insertion 2.719 ns and skew 0.706 ns. The derivative's branches now shift by at most
0.15 ns (``CLOCK_SKEW_MAX``). The tree stage estimated 1.884 to 2.327 ns for the branch
arrivals, and the routed layout reads 2.004 to 2.526 ns.

The runs
--------

Each block was built in its own clean clone of ``416c7da`` by ``make finish views``,
pinned to eight threads (CPUs 0 to 7 and 7 to 14), both at once. Synthesis to detailed
placement took 6 minutes (four lanes) and 4 (derivative), the tree stage 7 and 5, global
route with its repair 10 and 9, routing 22 and 21, and the ECO 6 and 11.

The four-lane skew stage strengthened two clock leaves whose pins had 0.23 and 0.21 ns of
slew at the slow corner (a ``buf_4`` to ``buf_8`` and a ``buf_2`` to ``buf_4``), and then
stopped::

    SKEW 2 cells placed or resized: drc violations 0, antenna violations 1, all nets routed 1
    Error: clock_skew_eco.tcl, 266 the skew cells' route ends with 0 violations and 1 antenna violations

The rerouted leaf net to ``sum_branch[1]`` of lane 2 had a cumulative antenna ratio of 331
on Metal3 and Metal4 against 200. The stage now repairs antennas after its route as the
ECO does (``eedfd47``): one round placed a diode and left no violation. The derivative's
skew stage, run again with the new script, found no slow driver and no setup miss and left
the layout unchanged. After both builds had written their views, the views were committed
(``e080ca5``, ``405d784``) and ``make signoff SIGNOFF_FLAGS=--record`` ran in each clone,
each stage's stamp unchanged. Sign-off took 11 and 9 minutes, and the own checks about 15.

Slow-corner setup and the worse hold of the two corners, in ns, by stage:

=========================================  ==========  ===========  ==========
Four lanes                                 Setup       TNS          Hold
=========================================  ==========  ===========  ==========
placement (ideal clocks)                   +0.295      0.000        +0.027
enables repaired with gates 0.9 ns early   +0.167      0.000        +0.036
tree built, before repair                  -0.629      -3.106       -0.032
tree stage after repair                    +0.126      0.000        +0.031
global route, before repair                -0.465      -28.017      -0.060
global route, repaired                     -0.082      -0.330       +0.061
routing stage, global route repaired       -0.026      -0.071       +0.060
ECO, extracted (round 1 accepted)          +0.116      0.000        +0.032
sign-off                                   +0.116      0.000        +0.039
=========================================  ==========  ===========  ==========

=========================================  ==========  ===========  ==========
Derivative                                 Setup       TNS          Hold
=========================================  ==========  ===========  ==========
placement (ideal clocks)                   +0.298      0.000        +0.037
enables repaired with gates 0.9 ns early   +0.279      0.000        +0.034
tree built, before repair                  +0.130      0.000        -0.016
tree stage after repair                    +0.122      0.000        +0.031
global route, before repair                -0.637      -12.933      -0.045
global route, repaired                     -0.086      -0.235       +0.095
routing stage, global route repaired       -0.017      -0.057       +0.098
routed and extracted, before the ECO       -0.595      not read     -0.001
ECO, extracted (round 2 accepted)          +0.036      0.000        +0.035
sign-off                                   +0.036      0.000        +0.043
=========================================  ==========  ===========  ==========

No global route overflowed, and every route and reroute ended with 0 violations.

Sign-off and own checks
-----------------------

=============================  ===========================  ===========================
Item                           Four lanes (405d784)         Derivative (e080ca5)
=============================  ===========================  ===========================
sign-off                       SIGNOFF PASS, 29 checks      SIGNOFF PASS, 29 checks
power at full load, typical    145.9 mW (goal 150.0)        82.3 mW (goal 91.8)
clock-tree buffers             13.6 mW, 2,100 buffers       9.5 mW, 1,941 buffers
setup, hold (func)             +0.116 ns, +0.039 ns         +0.036 ns, +0.043 ns
scan shift setup, hold         +16.33 ns, +0.059 ns         +16.91 ns, +0.043 ns
clock insertion, skew          2.484 ns, 0.511 ns           2.526 ns, 0.522 ns
SRAM clock pins                2.026 to 2.124 ns            2.093 to 2.263 ns
clock-pin slew (typical)       111.4 ps                     103.1 ps
port skew                      0.280 ns                     0.180 ns
static IR drop                 0.122% (1.46 mV)             0.053% (0.64 mV)
stall response                 6,427 registers, 2,777       5,604 registers, 1,343
                               frozen cycles, marker at     frozen cycles, marker at
                               the head of an empty         the head of an empty
                               pipeline in 9 freezes        pipeline in 9 freezes
stalled power (slow, typical)  7.6%, 7.6%                   10.3%, 10.4%
scan                           7,537 flip-flops, 8 chains   6,714 flip-flops, 8 chains
models against flat timing     1.0 ps (slow), 0.9 ps        0.7 ps (slow), 1.0 ps
                               (fast)                       (fast)
logic cells, registers         54,081, 7,539                43,533, 6,716
mutants (all, control)         28 of 30, 19 of 20           29 of 30, 18 of 20
=============================  ===========================  ===========================

Every own check passed on both blocks (floorplan, clock report, four-state reset on RTL
and netlist, stall response, stalled power, TopMetal2, scan, views).

Mutants and the fullscale run
-----------------------------

Draws at other seeds on the four-lane block (``signoff run --only mutants --seed N``) left
a survivor at seed 1 that a legal input shows: lane 0's positive I clamp at the bin sum
forced to 0. No run made lane 0 reach that clamp in a bin that its branch used. The
fullscale run now ends with a Frank and a P4 window of 285 corner samples that clamp every
bin with p not 0 in I and Q, both ways, under each code, and the generator fails unless all
96 such clamps reach their branch (22 before). With the new vectors the mutant's bench fails
on vector 864, and seed 1 reads 30 of 30. Both blocks were then signed off again at
``1921dc1`` with ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS, 29 checks each, every
own check passing and every recorded figure unchanged, and ``signoff run --release`` passed
again on both (30 checks each).

=======================  ====================  ====================
Mutant draw (all,        Four lanes            Derivative
control)
=======================  ====================  ====================
no seed                  27 of 30, 19 of 20    29 of 30, 18 of 20
seed 1                   30 of 30, 19 of 20    30 of 30, 19 of 20
seed 2                   30 of 30, 19 of 20    28 of 30, 19 of 20
=======================  ====================  ====================

The four-lane draw without a seed read 28 of 30 in the first sign-off and 27 of 30 in the
second, run beside the seeded draws: the proof that the ``next_sine`` mutant is harmless
ended undecided within its time limit, so it stayed a survivor instead of being redrawn.
Every survivor is argued in the verification notes; the one at seed 1 in control logic
(lane 3's column gate without its issue-valid term) is new there.

``signoff run --release`` then passed on both blocks (30 checks each, the record of
``runs/signoff.csv`` included), and the kit's extra DRC rules, from a copy of each
configuration with ``extra_rules = true`` (not committed) and ``--only drc``, ran 862
rules with 0 markers on each GDS (1,793 s and 1,406 s). The SRAMs are black boxes to the
decks, and density was not checked.

Power after (``make power-table``):

=====================================  =========  =============  ==============  ==========
Four lanes                             Instances  Internal (mW)  Switching (mW)  Total (mW)
=====================================  =========  =============  ==============  ==========
SRAMs                                          8           43.1             0.0        43.1
Registers                                  7,539           39.8             4.9        44.7
Clock-tree buffers                         2,100            5.9             7.7        13.6
Clock gates                                  386            1.5             0.3         1.8
Other logic, repeaters and inverters     153,327           14.6            28.0        42.6
Total                                    163,360          104.8            41.0       145.9
=====================================  =========  =============  ==============  ==========

=====================================  =========  =============  ==============  ==========
Derivative                             Instances  Internal (mW)  Switching (mW)  Total (mW)
=====================================  =========  =============  ==============  ==========
SRAMs                                          4           21.4             0.0        21.4
Registers                                  6,716           22.6             2.5        25.1
Clock-tree buffers                         1,941            4.5             5.0         9.5
Clock gates                                  348            1.2             0.2         1.4
Other logic, repeaters and inverters     110,762            8.3            16.5        24.9
Total                                    119,771           58.1            24.2        82.3
=====================================  =========  =============  ==============  ==========

Not run or left
---------------

* The stall-response figures before the mend come from synthesis netlists of ``f7875d1``;
  no final netlist of that commit was at hand.
* Margins stay thin in the derivative: setup +0.036 ns and fast hold +0.043 ns.

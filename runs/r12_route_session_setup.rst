Setup lost in the routing session's repair
==========================================

The routing session of run "Skew closing run from a clean checkout" read -0.105 ns of
setup at the slow corner after it removed the strings of rebuffer cells and routed
globally, and -0.349 ns once it had repaired setup and hold and routed globally again.
The routed layout then read -0.088 ns on its extracted wires, and the ECO closed it. This
record finds where the 0.24 ns went.

Probe
-----

A probe session (not part of the flow) read that run's ``8_global_repair.odb`` and
repeated the routing session's steps up to its second global route, at six threads,
printing the slack after each step. A second probe repeated them with
``-skip_buffer_removal`` on the setup repair.

=================================== ==================== ====================
Step                                As in the flow       Buffers kept
=================================== ==================== ====================
Strings removed, global route       -0.105 ns (-1.457)   -0.105 ns (-1.457)
Setup repair, sizing only           -0.039 ns (-0.135)   -0.062 ns (-0.313)
Hold repair (12 buffers)            -0.039 ns (-0.135)   -0.062 ns (-0.313)
Detailed placement                  -0.039 ns (-0.135)   -0.062 ns (-0.313)
Second global route                 -0.349 ns (-3.796)   -0.076 ns (-0.307)
=================================== ==================== ====================

Setup WNS at the slow corner, with TNS in brackets, on global-route estimates.

Cause
-----

The setup repair, run with ``-skip_buffering`` but not ``-skip_buffer_removal``, took
out 16 buffers (``RSZ-0059 Removed 16 buffers``). One was the placement buffer
``place13010`` (``sg13g2_buf_2``) that ``_097741_`` (``sg13g2_o21ai_1``, a cell with one
drive strength) drove beside it. With the buffer gone, the o21ai drove the merged net to
``_097743_`` 136 um away. That net had no global route until the next global route, and
its estimate was short: the same stage of the worst path read

::

    before the second global route:  2  0.024  0.250  0.246  4.105 v _097741_/Y (sg13g2_o21ai_1)
    after it:                        2  0.037  0.581  0.519  4.198 ^ _097741_/Y (sg13g2_o21ai_1)

(fanout, load in pF, slew and delay in ns, arrival), and the path to
``u_front.u_stage_one.butterfly_q[3][12]`` fell from -0.039 to -0.349 ns. With the
buffers kept, ``place13010`` stays (the database of the second probe still has it on
``_097741_``'s net), and the second global route costs 14 ps instead of 310.

In the second probe the repair's table and ``RSZ-0059`` still print 72 removed buffers,
the count of the earlier ``remove_buffers`` call on the strings; no buffer was removed
there.

This is the weak driver that the ECO's setup round buffers on the routed layout (run
record "Clock skew within the limit"), so the flow closed; the loss shows at global
route and makes the ECO carry the repair.

Experiment run
--------------

An experiment build (a clone of commit ``142ea93`` with ``-skip_buffer_removal`` on the
routing session's setup repair, and the clock-tree and global-route databases of run
"Shared-code run from a clean checkout") ran the routing session, the ECO, the final
stage, the views, the full sign-off and the own checks at eight threads.

=================================== ==================== ====================
                                    Shared-code run      Buffers kept
=================================== ==================== ====================
Second global route (setup, slow)   -0.349 ns            -0.076 ns
Routed, extracted (setup, slow)     -0.088 ns            -0.025 ns
Routed, extracted (hold, slow/fast) -0.150 / -0.029 ns   -0.155 / -0.033 ns
ECO                                 2 rounds, 3 setup    2 rounds, 3 setup
                                    buffers              buffers
Sign-off setup, slow                +0.031 ns            +0.039 ns
Sign-off hold, fast / slow          +0.042 / +0.087 ns   +0.040 / +0.062 ns
Shift mode setup / hold             +16.07 / +0.054 ns   +16.39 / +0.051 ns
Clock insertion, largest            2.526 ns             2.484 ns
Clock skew, every sink              0.539 ns             0.526 ns
SRAM clock pins                     2.083 to 2.227 ns    2.061 to 2.208 ns
Skew at the port registers          0.149 ns             0.146 ns
IR drop                             0.070%               0.070%
Cell area                           1,097,857 um2        1,098,137 um2
Router and antenna violations       0 and 0              0 and 0
=================================== ==================== ====================

Sign-off passed (``SIGNOFF PASS iliamna_pc: 30 passed``; ``lock`` not applicable in the
clone, ``record`` passed against the recorded figures) and every own check passed,
including the floorplan check with the fix of run record "Shared-code run from a clean
checkout". Setup gains 8 ps at sign-off and the routed layout reaches the ECO 63 ps
closer; hold at the fast corner loses 2 ps and at the slow corner 25 ps, both well above
zero. The clock tree arrives 20 to 40 ps earlier on its new wires (mean 2.030 ns at the slow corner, was 2.053 ns).

Outcome
-------

The change was kept (commit ``ba89486``), with the Liberty models of the experiment
build, and the release run was made from a clean checkout of that commit (run record
"Release 1.2 run from a clean checkout").

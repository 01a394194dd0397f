Channel blockage, rebuffer strings and the butterfly skew
=========================================================

Three runs followed the read-capture change, each from the stage that changed, all at
eight threads in the same checkout.

Channel blockage (commit c6d674a)
---------------------------------

Placement blockages over the middle rows of the four pin channels kept the placer's
logic out of them. The read-capture registers and three rows next to each halo stay
open. At placement the read paths kept their gain and the worst setup stayed positive.

The run stopped in the routing stage. The repair at global route ended, and the
removal of its rebuffer strings crashed OpenROAD:

::

    Rebuffer cells in strings: 64
    Signal 11 received
     2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     5# rsz::UnbufferMove::removeBuffer(sta::Instance*) in /usr/local/bin/openroad.bin

``remove_buffers`` fails once the nets have global routes in the session. The repair at
global route now ends in ``8_global_repair.odb``, and a second session removes the
strings before it routes anything (commit ``fd26234``).

Split routing sessions (commit fd26234)
---------------------------------------

This run went on from the clock tree of the run before and reached a routed layout
with no router violation. The ECO stage judged it on its own extraction:

::

    ECO before   slow slew   1 (  3 within margin)  cap   0 (  0)  fanout   0 ( 26 with antenna diodes)  setup  -0.337 ns  hold  -0.140 ns
    ECO before   fast slew   0 (  0 within margin)  cap   0 (  0)  fanout   0 ( 26 with antenna diodes)  setup   2.369 ns  hold  -0.030 ns
    ECO round1   slow slew   0 (  0 within margin)  cap   0 (  0)  fanout   0 ( 26 with antenna diodes)  setup  -0.583 ns  hold   0.099 ns
    ECO round 1 rejected, worse in: slow setup -0.337 -> -0.583 ns

============================== =========== =========== ===========
Figure (slow unless named)     r06         this run    after ECO
============================== =========== =========== ===========
Setup at global route (ns)     -1.047      -0.749      n/a
Setup, extracted (ns)          -0.944      -0.337      -0.583
Setup endpoints missing        65          36          n/a
Hold, extracted (ns)           +0.057      -0.140      +0.099
Hold, fast, extracted (ns)     +0.017      -0.030      +0.033
Slew misses                    2           1           0
============================== =========== =========== ===========

The setup misses were down to two main groups. Thirty were the stage-one butterfly registers
(worst -0.337 ns), whose data comes from the input FIFO's read multiplexer through about
45 gates, with the capture edge 0.30 ns before the launch edge (2.088 against
1.793 ns). Three were the enables of input FIFO entry gates (-0.133 ns), and three more missed by 38 ps or less. The
paths that the butterfly registers launch kept +0.45 ns. Hold missed on corner-turn
write data and read address pins, which the ECO round cleared.

The ECO round repaired everything at once. It cleared hold and slew, but its setup
repair lost 0.25 ns on extraction, so the stage rejected the whole round and handed on
the layout with its hold misses.

Fixes that followed
-------------------

* Two buf_4 stages between each copy of the butterfly registers' clock gate and its
  branch move their edge about 0.3 ns later (commit ``6e1b19f``). In a trial of the
  clock-tree stage at four threads the slack after the tree's repair went from -0.162
  to -0.007 ns.
* The ECO stage now repairs slew, capacitance, fanout and hold first, and setup in a
  round of its own once they are clean; a change of 5 ps or less counts as neither
  worse nor better (commit ``f75cbc2``).

The checkout of these runs is not a clean one, so their figures decided the fixes only.

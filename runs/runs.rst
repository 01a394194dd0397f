Run table
=========

One row for each run that decided something. Slack is the worst at the slow corner for
setup and at the fast corner for hold, on the stage the row names. Area is the
standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - Trial synthesis and the lane count
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 821,309
   * - Placement of the frozen RTL
     - detailed placement
     - +0.32
     - 0.00
     - +0.03
     - n/a
     - n/a
     - 1,001,712
   * - First full pass to GDS
     - sign-off
     - -0.015
     - -0.015
     - +0.035
     - 0
     - 0
     - 1,116,438
   * - Clock tree below cloned gates
     - clock tree
     - -0.083
     - -0.123
     - +0.024
     - n/a
     - n/a
     - n/a
   * - ECO trial on the routed layout
     - detailed route (ECO)
     - +0.085
     - 0.000
     - +0.032
     - n/a
     - 0
     - n/a
   * - Full run from a clean checkout
     - sign-off
     - -0.006
     - -0.006
     - +0.022
     - 0
     - 0
     - 1,095,107
   * - Read capture in the pin channel
     - sign-off timing
     - -0.944
     - -15.74
     - +0.017
     - 0
     - 0
     - n/a
   * - Channel blockage (stopped by a crash at global route)
     - global route
     - -0.718
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Split routing sessions
     - ECO (rejected round)
     - -0.337
     - n/a
     - -0.030
     - 0
     - 0
     - n/a
   * - Closing run from a clean checkout
     - sign-off
     - +0.040
     - 0.000
     - +0.041
     - 0
     - 0
     - 1,097,808
   * - Clock skew within the limit (ECO sizing only)
     - ECO
     - -0.081
     - -0.097
     - +0.032
     - 0
     - n/a
     - n/a
   * - Clock skew within the limit (ECO buffers weak drivers)
     - sign-off
     - +0.031
     - 0.000
     - +0.042
     - 0
     - 0
     - 1,097,857
   * - Skew closing run from a clean checkout
     - sign-off
     - +0.031
     - 0.000
     - +0.042
     - 0
     - 0
     - 1,097,857
   * - Shared-code run from a clean checkout
     - sign-off
     - +0.031
     - 0.000
     - +0.042
     - 0
     - 0
     - 1,097,857
   * - Setup lost in the routing session's repair (probe, as in the flow)
     - second global route
     - -0.349
     - -3.796
     - +0.071
     - not read
     - n/a
     - n/a
   * - Setup lost in the routing session's repair (probe, buffers kept)
     - second global route
     - -0.076
     - -0.307
     - +0.071
     - not read
     - n/a
     - n/a
   * - Setup lost in the routing session's repair (experiment build)
     - sign-off
     - +0.039
     - 0.000
     - +0.040
     - 0
     - 0
     - 1,098,137
   * - Release 1.2 run from a clean checkout
     - sign-off
     - +0.039
     - 0.000
     - +0.040
     - 0
     - 0
     - 1,098,137
   * - Derivative: first placement, no sequencer anchor
     - clock tree
     - -0.412
     - -6.892
     - +0.030
     - n/a
     - n/a
     - n/a
   * - Derivative: sequencer anchor, corner-turn corridor blocked (x2, experiment build)
     - ECO on the routed layout
     - -0.636
     - not read
     - +0.041
     - 0
     - not read
     - not read
   * - Derivative: x2 with the sequencer and FIFO pointers clocked early (x3, experiment build)
     - global route, repaired
     - -0.582
     - -7.478
     - +0.015
     - 0
     - n/a
     - n/a
   * - Derivative: both corridors, delay-line one partly (x4, experiment build)
     - global route, repaired
     - -8.051
     - -179.610
     - -0.060
     - 0
     - n/a
     - n/a
   * - Derivative: both corridors, full height (x5, experiment build)
     - global route, repaired
     - -2.914
     - -12.242
     - +0.043
     - 0
     - n/a
     - n/a
   * - Derivative: clean checkout of c89c0ea (stopped)
     - global route, hold repair
     - -1.295 (estimate)
     - -16.9 (estimate)
     - not read
     - 0
     - n/a
     - n/a
   * - Four-lane block at the derivative's commits, de6e58f (own check failed)
     - sign-off
     - +0.039
     - 0.000
     - +0.040
     - 0
     - 0
     - 1,098,137
   * - Four-lane block at the derivative's commits, c89c0ea
     - sign-off
     - +0.039
     - 0.000
     - +0.040
     - 0
     - 0
     - 1,098,137
   * - Derivative: channel gaps hard, 9 um (commits 132e633 to a45fdc4)
     - sign-off
     - -0.405
     - n/a
     - +0.027
     - 0
     - 28
     - n/a
   * - Derivative: channel gaps hard, 13 um (bbb9695, stopped)
     - global route
     - -0.773 (tree)
     - -1.013 (tree)
     - +0.030 (tree)
     - 304
     - n/a
     - n/a
   * - Derivative: channel gaps soft (513e5f2)
     - sign-off
     - -0.102
     - -0.384
     - +0.047
     - 0
     - 0
     - 926,282
   * - Derivative: delay buffers behind the butterfly gates (5abe453, e389f5a)
     - sign-off
     - +0.034
     - 0.000
     - +0.018
     - 0
     - 0
     - 926,514
   * - Four-lane block at the derivative's commits, 513e5f2
     - sign-off
     - +0.039
     - 0.000
     - +0.040
     - 0
     - 0
     - 1,098,137
   * - Derivative: skew buffers behind gate copies 2 to 7 (06e3d22, experiment build)
     - sign-off
     - +0.034
     - 0.000
     - +0.022
     - 0
     - 0
     - 926,456
   * - Release 1.3: derivative from a clean checkout of 06e3d22
     - sign-off
     - +0.034
     - 0.000
     - +0.022
     - 0
     - 0
     - 926,456
   * - Release 1.3: four-lane block from a clean checkout of 06e3d22
     - sign-off
     - +0.039
     - 0.000
     - +0.040
     - 0
     - 0
     - 1,098,137
   * - Clock tree for its load: tree B1 at global route (release 1.3 four-lane placement)
     - global route repair
     - -0.442
     - -9.491
     - +0.096
     - not read
     - n/a
     - not read
   * - Release 1.4: four-lane block, clock tree for its load (51422a1)
     - sign-off
     - +0.091
     - 0.000
     - +0.046
     - 0
     - 0
     - 1,056,699
   * - Release 1.4: derivative, clock tree for its load (088998f), own clock report over its limits
     - sign-off
     - +0.064
     - 0.000
     - +0.038
     - 0
     - 0
     - 887,370
   * - Commit held in frozen cycles: four-lane skew stage stopped on an antenna violation of its reroute (416c7da)
     - skew stage
     - +0.116
     - 0.000
     - +0.032
     - 0
     - 0 (1 antenna)
     - not read
   * - Commit held in frozen cycles: four-lane block rebuilt (405d784)
     - sign-off
     - +0.116
     - 0.000
     - +0.039
     - 0
     - 0
     - 1,058,116
   * - Commit held in frozen cycles: derivative rebuilt, tree shift at most 0.15 ns (e080ca5)
     - sign-off
     - +0.036
     - 0.000
     - +0.043
     - 0
     - 0
     - 886,732

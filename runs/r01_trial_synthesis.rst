Trial synthesis and the lane count
==================================

Synthesis of the complete RTL at both legal values of ``LANES``, with the flow's
synthesis settings (ORFS Yosys and ABC with the area script). Counts exclude the
buffers that ABC inserts, which the floorplan stage removes. Area is the standard-cell
area without those buffers; the SRAMs add 96,267 um2 each.

First synthesis
---------------

The first complete RTL used general multipliers for the stage-one and stage-two
twiddles and registered eight partial products in every multiplier.

======== ============ =========== ================ ======
LANES    Logic cells  Flip-flops  Cell area (um2)  SRAMs
======== ============ =========== ================ ======
4        70,746       7,895       1,001,948        8
2        55,472       6,962       816,632          4
======== ============ =========== ================ ======

The unit reports showed where the cells went: the ten complex multipliers held about
40,000 cells. A trial placement of stage two alone missed 7.5 ns by 2.1 ns, mostly in
wide adders and in one select net with about 750 loads.

Fix
---

The twiddles of both stages come from the fixed set 784, 1448 and 1892 (and the exact
2048 of the trivial rotations), so each twiddle product became a registered choice of
shift-add multiples. The ramp multiply stayed general, as radix-4 Booth with one
registered carry-save pair. Each output unit got its own copy of the beat select, and
the output rounding decides saturation from the unrounded value.

Second synthesis
----------------

======== ============ =========== ================ ======
LANES    Logic cells  Flip-flops  Cell area (um2)  SRAMs
======== ============ =========== ================ ======
4        54,097       7,455       821,309          8
2        42,434       6,654       678,162          4
======== ============ =========== ================ ======

Synthesis with the slow-corner library gave 54,201 cells at ``LANES`` = 4, and a
tighter ABC delay target changed nothing, because the area script does not read it.

Choice of ``LANES``
-------------------

The plan picks the lane count whose cell count lies nearest 31,000, which on these
figures is 2. Two lanes halve the throughput to 16.7 MSa/s, below the specification's
33.3 MSa/s (goal ``bench_msps``), so that choice would miss a target by construction.
Four lanes meet the throughput, and their 54,000 cells lie within the specification's
ceiling of 62,000. ``LANES`` is therefore 4. The cell count stays listed against the
plan's estimate of 31,000 in the README.

Not checked
-----------

``LANES`` = 2 was synthesized and simulated on the unit benches, but the top-level
testbench runs only the default of 4.

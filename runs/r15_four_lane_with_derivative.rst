Four-lane block at the derivative's commits
===========================================

The four-lane block was built twice from clean checkouts while the derivative was added,
to show that its layout and sign-off stay as released.

Commit de6e58f
--------------

A clean checkout of commit ``de6e58f``, which adds the two-lane derivative's top, design
file, sign-off configuration, testbench, flow selection and sequencer anchor, ran ``make
signoff SIGNOFF_FLAGS=--record`` for the four-lane block at eight threads, with an empty
home folder.

Layout
~~~~~~

The four-lane synthesis netlist equals release 1.2's apart from the source paths in its
attributes, and the final DEF (``10_final.def``) is byte-identical to that of run
"Release 1.2 run from a clean checkout". The final netlist differs only in those paths,
and the SPEF files only in their date line. Every setting that the derivative changed
(die height, sequencer anchor, corridor blockage, clock-tree skew, Metal2 reserve) is
taken from the design's own branch of the flow settings, and the four-lane branch keeps
the release 1.2 values.

Sign-off
~~~~~~~~

SIGNOFF PASS with 29 checks (lock, frozen, levels, faults and record not applicable in
the clone). The figures equal release 1.2's:

============================ ==============
Figure                       Value
============================ ==============
setup, func, slow            +0.039 ns
hold, func, fast             +0.040 ns
clock skew (registers)       0.501 ns
port skew                    0.146 ns
IR drop                      0.070% (0.83 mV)
power                        162.2 mW
latency, rate                22 cycles, 33.333 MSa/s
============================ ==============

Own checks
~~~~~~~~~~

Every own check passed except ``check-power``, which failed:

::

    %Error: tb/iliamna_pc_tb.sv:9:14: Cannot find include file: 'iliamna_pc_bench.svh'

The testbench body had moved into ``tb/iliamna_pc_bench.svh`` in that commit, and the
stalled-power check compiled the testbench without its folder on the include path.
Commit ``c973028`` reads the bench's files and include folders from the design file, and
the check then passed on release 1.2's final netlist (5.8% at the slow corner). The run
is recorded as failed.

Commit c89c0ea
--------------

A clean checkout of commit ``c89c0ea``, which adds the derivative's own checks, views,
corridor blockage, channel rows and global-route reserves, ran ``make signoff
SIGNOFF_FLAGS=--record`` again at eight threads. Its first attempt was stopped by a
signal while it wrote the timing models, when a derivative run started in the same
process group was ended; ``make signoff`` was started again in the same checkout and
went on from the timing models, since every earlier stage was complete.

The final DEF is again byte-identical to release 1.2's, and the built LEF abstract and
both Liberty models equal the committed ones. SIGNOFF PASS with 29 checks, with the
figures of the table above. Every own check passed: clock insertion 2.484 ns and skew
0.526 ns over every sink, the stall response with 6,019 registers and 8 SRAMs, and the
stalled power at 5.7% (slow, 5.785 of 101.405 mW) and 5.6% (typical). The stalled-power
figures are 0.1 point lower than release 1.2's, since the testbench body moved into a
shared file and the dump's registers that the workload never writes start from other
random values; the layout is the same.

``signoff run signoff/iliamna_pc.toml --release`` on that build, from the project's
checkout after commit ``c89c0ea`` (where the lock and the record are compared and the
pending list holds only the derivative's rows), passed with 31 checks and nothing open.

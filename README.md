# Iliamna-PC

Iliamna-PC is a polyphase pulse compressor with a 16-channel Doppler bank for a marine
radar receiver. It correlates complex 12-bit samples with a length-256 Frank or P4 code
(16 groups of 16 phases) and splits every compressed range sample into 16 Doppler
channels. Samples arrive on a 24-bit AXI4-Stream on the west edge, one at most every
four cycles, and each result leaves as four 144-bit beats on the east edge. The block is
one flat IHP SG13G2 macro at 133.3 MHz with eight two-port 256x32 SRAMs.

![Routed layout](doc/layout.png)

The routed layout of the run "Commit held in frozen cycles: both blocks rebuilt" (in
`runs/`, the four-lane build at commit `405d784`): the delay-line SRAM pairs on the west,
the corner-turn pairs on the east, the logic in the middle band and the centre columns,
the pin channels between each pair kept for the read-capture registers and the memories'
interface cells, and the TopMetal1 supply straps running north to south. `make picture`
draws it from the final GDS.

## Status

**Release 1.4: both blocks are signed off. The four-lane block `iliamna_pc` and the
two-lane derivative `iliamna_pc_2l` pass sign-off (SIGNOFF PASS, 29 checks each, the power
goals included), every own check passes on their final views, and `signoff/pending` is
empty. Full-load power at the typical corner (1.2 V, 25 C) is 145.9 mW against the goal of
150.0 mW (162.2 mW in release 1.3) and 82.3 mW against 91.8 mW, with the clock trees built
for their load.**

A commit of the configuration now comes only in a running cycle, as a slot start does, so
the sequencer, the FIFO's read side and the active configuration hold through a freeze. The
RTL changed in that one term at commit `416c7da`, and both blocks were built again from it
in new runs, not by ECO. The testbench run `commit_freeze` sends a header while a commit
waits out a freeze, and the own stall-response check brings a commit marker to the head of
an empty pipeline in frozen cycles; both failed on the RTL before the change.

Each block was built in its own clean clone by `make finish views`, and then
`make signoff SIGNOFF_FLAGS=--record`, pinned to eight threads. The clones began at
`416c7da`. The four-lane skew stage stopped on an antenna violation of its own reroute, so
that stage gained antenna repair (`eedfd47`) and both clones were pulled and resumed from
it; the derivative's skew stage changed nothing. Sign-off and the own checks ran after the
built views were committed, at `405d784` (four lanes) and `e080ca5` (derivative), with
every stage's content stamp matching the final flow. Once the fullscale testbench run had
been strengthened to catch a surviving mutant, both clones were pulled to `1921dc1`, whose
flow and views are the same, and `make signoff SIGNOFF_FLAGS=--record` passed again with
every recorded figure unchanged. The run record "Commit held in frozen cycles: both blocks
rebuilt" lists the stages and their figures.

The tree holds 2,100 buffers in the four-lane block (25 `buf_16`) and 1,941 in the
derivative (30 `buf_16`), against 2,276 and 2,088 in release 1.3. Every clock net has at
most eight sinks, leaves of at most eight registers are driven by the smallest buffer for
their load, and delay cells ahead of the clock gates balance the branches. The useful skew
comes from the placed layout's slack. The derivative's branches shift by at most 0.15 ns,
since its routed upper tree lands about 0.25 ns after the tree stage's estimate.

The kit's extra DRC rules, run on each block's final GDS with a copy of the configuration
that sets `extra_rules = true` (not committed) and `--only drc`, passed: 862 rules, 0
markers for each (1,793 s for the four-lane block, 1,406 s for the derivative). The SRAMs
are black boxes to them, and density was not checked. `signoff run --release`, which
leaves the extra rules out above 10,000 cells, passed on both blocks (30 checks each, the
recorded figures included).

The derivative's layout picture is in the integration notes (`doc/layout_2l.png`).
Releases 1.4, 1.3 (commit `06e3d22`), 1.2 (`ba89486`), 1.1 (`4bd1d4d`) and 1.0 (`d3b7b3e`)
are described in `doc/release.rst`. No ECO script or patch is kept for an older layout;
every stage in `flow/` runs in the build.

The RTL was frozen at commit `ac01bb4` and changed once since, at `416c7da`. The four-lane
die is 2127.00 x 1418.00 um and the core 2106.72 x 1394.82 um, fixed from the synthesis at
the freeze. The derivative's die is 1749.00 x 1166.00 um and its core 1728.48 x
1141.56 um, fixed from its first synthesis.

## Targets and results

Figures of both blocks come from the run "Commit held in frozen cycles: both blocks
rebuilt" (layouts of `405d784` and `e080ca5`, signed off at `1921dc1`). Slack is with extracted
parasitics, 5% derates and the specification's uncertainty.

| Target | Specification | `iliamna_pc` (four lanes) | `iliamna_pc_2l` (two lanes) | Source |
| --- | --- | --- | --- | --- |
| Clock | 7.5 ns (133.3 MHz), setup and hold at every corner | setup +0.116 ns (slow, func), hold +0.039 ns (fast), +0.127 ns (slow) | setup +0.036 ns (slow, func), hold +0.043 ns (fast), +0.131 ns (slow) | sign-off `slack` |
| Scan shift mode | 40 ns | setup +16.33 ns, hold +0.059 ns | setup +16.91 ns, hold +0.043 ns | sign-off `slack` |
| Throughput | 33.3 MSa/s (two lanes: 16.6) | 33.333 MSa/s | 16.667 MSa/s | testbench `bench_msps` |
| Processing latency | at most 28 cycles, constant | 22 cycles, spread 0 | 26 cycles, spread 0 | testbench `bench_latency_cycles` |
| Bit-exact against the model | every beat | every testbench run passes, RTL and gate level | every testbench run passes, RTL and gate level | sign-off `bench`, `gatesim` |
| Power at full load, typical corner (1.2 V, 25 C) | four lanes at most 150.0 mW; two lanes at most 91.8 mW | 145.9 mW, of which clock-tree buffers 13.6 mW (release 1.3: 162.2 and 28.8 mW) | 82.3 mW, of which clock-tree buffers 9.5 mW (release 1.3: 91.8 and 18.2 mW) | sign-off `power`, `goals`; `make power-table` |
| Port budgets | 3.0 ns west, 3.75 ns east | met, skew at the port registers 0.280 ns | met, skew at the port registers 0.180 ns | sign-off `sdc`, `slack`, `clocks` |
| Clock insertion delay | at most 2.7 ns | 2.484 ns, SRAM pins 2.026 to 2.124 ns | 2.526 ns, SRAM pins 2.093 to 2.263 ns | own `clock-report` |
| Clock skew | at most 0.6 ns, SRAM pins included | 0.511 ns (1.972 to 2.484 ns); clock-pin slew at most 111.4 ps | 0.522 ns (2.004 to 2.526 ns); clock-pin slew at most 103.1 ps | own `clock-report`, sign-off `clocks` |
| Stall response | every pipeline register and SRAM enable frozen the next cycle | 6,427 registers and 8 SRAMs held in 2,777 frozen cycles of the final netlist; 182 to 198 freezes and releases in each slot cycle; a commit marker at the head of an empty pipeline in 9 freezes | 5,604 registers and 4 SRAMs held in 1,343 frozen cycles; 13 to 43 freezes and releases in each slot cycle; a commit marker at the head of an empty pipeline in 9 freezes | own `check-stall` |
| Stalled power | at most 15% of full load | 7.6% at slow, 7.6% at typical (final netlist with parasitics) | 10.3% at slow, 10.4% at typical | own `check-power` |
| Outline | 3:2 at 54% starting utilization | 2127 x 1418 um, 54.22% | 1749 x 1166 um, 54.47% | own `check-floorplan` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 empty | met, no TopMetal2 shape | met, no TopMetal2 shape | sign-off `routing`, own `check-topmetal2` |
| Static IR drop | at most 3% per rail | 0.122% (1.46 mV) at 145.9 mW, typical corner | 0.053% (0.64 mV) at 82.3 mW, typical corner | sign-off `ir`, `power` |
| Slew, capacitance, fanout | Liberty and SDC limits, fanout 8 on clock nets too | none over | none over | sign-off `electrical` |
| DRC and LVS | clean, no waiver | 0 markers (main rules), LVS clean; extra rules run once on this GDS, 862 rules, 0 markers | 0 markers (main rules), LVS clean; extra rules run once on this GDS, 862 rules, 0 markers | sign-off `drc`, `lvs` |
| Scan | eight chains, full scan | 7,537 flip-flops in 8 chains (943 and 7 x 942) shift correctly on the final netlist | 6,714 flip-flops in 8 chains (840, 840 and 6 x 839) shift correctly on the final netlist | own `check-scan` |
| Hand-off views | abstract and models true to the layout | LEF abstract checked; both Liberty models within 1.0 ps of flat timing on 27 port slacks; committed views equal to the rebuilt ones | LEF abstract checked; both Liberty models within 1.0 ps of flat timing on 27 port slacks; committed views equal to the rebuilt ones | sign-off `rebuilt`, own `check-views` |
| Cell count | about 54,000 (plan corrected from 31,000; ceiling 62,000; two lanes 85,000) | 54,081 logic cells, 7,539 registers | 43,533 logic cells, 6,716 registers | sign-off `size` |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 in control | 99.4% lines, 98.1% branches; 27 of 30, 19 of 20 | 99.4% lines, 98.1% branches; 29 of 30, 18 of 20 | sign-off `coverage`, `mutants` |

Trial synthesis gave 54,097 logic cells at four lanes and 42,434 at two (run "Trial
synthesis and the lane count"), both well above the plan's estimate of 31,000. Two lanes
would halve the throughput to 16.7 MSa/s, below the specification's 33.3 MSa/s, and the
eight SRAMs to four. Four lanes therefore stand, and the planned size is corrected to
about 54,000 cells. The netlist at RTL freeze had 54,048, and 54,081 since the change of
the commit term.

## Building

Required tools, all installed on the build machine: `signoff` (the project's sign-off
command), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus
Verilog, KLayout and Python 3 with NumPy, with the IHP SG13G2 PDK in `$PDK_ROOT`.
`.ci/run` installs the Debian packages that the checks use.

The test command, which continuous integration runs:

    make ci

It runs the reference model's self-test, `signoff run --only lock,design,bench,coverage,mutants`
for the four-lane block and for the two-lane derivative, the four-lane flow through global
placement (which stops on an unconstrained endpoint, an unmatched constraint name, an
illegal macro or an open supply), the floorplan and scan check, and `signoff run --early`
on the placed database.

Other targets, for the four-lane block or, with `DESIGN=iliamna_pc_2l` added, for the
two-lane derivative:

| Target | What it does |
| --- | --- |
| `make model` | reference model self-test |
| `make cases` | regenerate the testbench vectors in `tests/cases/` from the model |
| `make bench` | lock, design and testbench checks |
| `make placed` | synthesis, floorplan, power grid, placement, repair |
| `make finish` | clock tree, global route and its repair, routing, the ECO and the skew stage on the routed layout, final database and GDS |
| `make views` | every hand-off view of the final layout, in `build/views/` (`build/views_2l/` for the derivative) |
| `make check-views` | the LEF abstract, and each Liberty model's port slacks against flat timing (within 10 ps) |
| `make signoff` | everything from a clean checkout, the full sign-off and the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make own-checks` | the project's own checks on the final views |
| `make clock-power-cts` | clock-tree power of the tree stage's database, estimated with the workload's activity from a sign-off activity file (`CLOCK_POWER_ACTIVITY`) |
| `make power-table` | power by group of cells (SRAMs, registers, clock-tree buffers, clock gates, other) from the full sign-off's power report |
| `make sram-report` | read paths, read-data pin loads and write-pin hold of the SRAMs at placement or global route |

The flow stages and their databases under `build/flow/lanes4/` (`build/flow/lanes2/` for
the derivative) are: floorplan (`2_`),
power grid (`3_`), global placement with the read-capture registers held beside their
SRAM pins and the channel middles blocked (`4_`), repair (`5_`), detailed placement
(`6_`), clock tree (`7_`), global route and its repair (`8_global_repair`), routing
(`9_route`), the ECO on the routed layout (`9_eco`), the skew stage, which strengthens
clock drivers whose pins are too slow and puts a delay cell ahead of each clock gate whose
registers still end paths that miss setup (`9_skew`, `flow/clock_skew_eco.tcl`; it leaves
the layout unchanged where neither is found), and the final database (`10_final`).
Each stage is redone when the content of its scripts or settings changes, and the thread
count is pinned at eight, so a run repeats exactly.

Results go to `build/`, which may be a link to a cache folder.

The derivative's settings differ from the four-lane block's only where its floorplan
needs it: the die height, the sequencer held beside the FIFO during placement, the
corridor beside its corner-turn pair kept free of cells, soft blockages over its pin
channels' open rows between the read-capture registers, channel zones in its clock tree,
its global-route reserves and the ECO's check for room beside a driver. Each is set in its
own branch of
`flow/flow.mk` or `flow/backend.mk`, with the reason in the script that uses it.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | Verilog, one module per file; `iliamna_pc_2l.v` is the derivative's top |
| `tb/` | self-checking top-level testbenches of both tops, sharing one body |
| `designs/` | the derivative's design file (the four-lane block's is `design.json`) |
| `model/` | bit-exact Python reference model and its test |
| `tests/` | generated vectors (`tests/cases/`, `tests/cases/lanes2/`, with their generator) and check harnesses |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | ORFS synthesis settings and the own OpenROAD stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, verification, integration notes, release note |
| `runs/` | run table, run records and the recorded sign-off figures |
| `views/` | the committed LEF abstract and Liberty models (generated, see their headers) |

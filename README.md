# Iliamna-PC

Iliamna-PC is a polyphase pulse compressor with a 16-channel Doppler bank for a marine
radar receiver. It correlates complex 12-bit samples with a length-256 Frank or P4 code
(16 groups of 16 phases) and splits every compressed range sample into 16 Doppler
channels. Samples arrive on a 24-bit AXI4-Stream on the west edge, one at most every
four cycles, and each result leaves as four 144-bit beats on the east edge. The block is
one flat IHP SG13G2 macro at 133.3 MHz with eight two-port 256x32 SRAMs.

![Routed layout](doc/layout.png)

The routed layout of the run "Release 1.2 run from a clean checkout" (in `runs/`,
commit `ba89486`): the delay-line SRAM pairs on the west, the corner-turn pairs on the
east, the logic in the middle band and the centre columns, the pin channels between each
pair kept for the read-capture registers and the memories' interface cells, and the
TopMetal1 supply straps running north to south. `make picture` draws it from the final
GDS.

## Status

**Release 1.2 (built from commit `ba89486`). Signed off: SIGNOFF PASS, every own check
passes, and `signoff/pending` is empty.** One `make signoff SIGNOFF_FLAGS=--record` in a
clean checkout of commit `ba89486` built every stage from synthesis and ran the full
sign-off and the own checks: SIGNOFF PASS with 29 checks, and every own check passed.
`lock` and `record` were not applicable there (the clone has no locked copy beside it,
and the run wrote the record itself). `signoff run --release` on the same build from the
project's checkout, where the lock and the record are compared, then passed with 31
checks and nothing open (run record "Release 1.2 run from a clean checkout"). The
commits after `ba89486` change the documents and the run records only.

Release 1.1 (commit `4bd1d4d`, run "Skew closing run from a clean checkout") was signed
off too. Release 1.2 moves the code that the flow and the checks repeated into shared
procedures (run record "Shared-code run from a clean checkout": the same layout byte for
byte, and one own check that failed on the shared code and was fixed), and keeps every
buffer in the routing session's setup repair, whose buffer removal had cost 0.31 ns at
global route (run record "Setup lost in the routing session's repair"). Setup at sign-off
is +0.039 ns instead of +0.031 ns, and the clock skew 0.526 ns instead of 0.539 ns.

Release 1.0 (commit `d3b7b3e`) missed one own check, the clock skew over every sink
(0.640 ns against 0.6 ns). Release 1.1 clocks the stage-one butterfly registers with
three skew buffers instead of four (skew 0.539 ns), and its ECO buffers weak drivers of
long wires on the paths that miss setup (run record "Clock skew within the limit").

Open: none. Noted weaknesses are listed in the integration notes under "Known limits".

The RTL is frozen at commit `ac01bb4`; the die is 2127.00 x 1418.00 um and the core
2106.72 x 1394.82 um, fixed from that synthesis.

## Targets and results

Figures come from the run "Release 1.2 run from a clean checkout" (flow, sign-off and
own checks from a clean checkout of commit `ba89486`) unless the row names another run.
Slack is with extracted parasitics, 5% derates and the specification's uncertainty.

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| Clock | 7.5 ns (133.3 MHz), setup and hold at every corner | setup +0.039 ns (slow, func), hold +0.040 ns (fast), +0.062 ns (slow) | sign-off `slack` |
| Scan shift mode | 40 ns | setup +16.39 ns, hold +0.051 ns | sign-off `slack` |
| Throughput | 33.3 MSa/s | 33.333 MSa/s | testbench `bench_msps` |
| Processing latency | at most 28 cycles, constant | 22 cycles, spread 0 | testbench `bench_latency_cycles` |
| Bit-exact against the model | every beat | every testbench run passes, RTL and gate level | sign-off `bench`, `gatesim` |
| Port budgets | 3.0 ns west, 3.75 ns east | met, skew at the port registers 0.146 ns | sign-off `sdc`, `slack`, `clocks` |
| Clock insertion delay | at most 2.7 ns | 2.484 ns, SRAM pins 2.061 to 2.208 ns | own `clock-report` |
| Clock skew | at most 0.6 ns, SRAM pins included | 0.526 ns (1.958 to 2.484 ns) | own `clock-report` |
| Stall response | every pipeline register and SRAM enable frozen the next cycle | 6,019 registers and 8 SRAMs held in 1,338 frozen cycles of the final netlist | own `check-stall` |
| Stalled power | at most 15% of full load | 5.8% at slow, 5.7% at typical (final netlist with parasitics) | own `check-power` |
| Outline | 3:2 at 54% starting utilization | 2127 x 1418 um, 54.14% | own `check-floorplan` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 empty | met, no TopMetal2 shape | sign-off `routing`, own `check-topmetal2` |
| Static IR drop | at most 3% per rail | 0.070% (0.83 mV) at 162.2 mW | sign-off `ir`, `power` |
| Slew, capacitance, fanout | Liberty and SDC limits | none over; largest read-data load 7.6 fF (limit 64 fF) | sign-off `electrical` |
| DRC and LVS | clean, no waiver | 0 markers (main rules), LVS clean; extra rules run once on the same layout, 0 markers | sign-off `drc`, `lvs` |
| Scan | eight chains, full scan | 7,537 flip-flops in 8 chains (943 and 7 x 942) shift correctly on the final netlist | own `check-scan` |
| Hand-off views | abstract and models true to the layout | LEF abstract checked; both Liberty models within 0.9 ps of flat timing on 27 port slacks | sign-off `rebuilt`, own `check-views` |
| Cell count | about 54,000 (plan corrected from 31,000; ceiling 62,000) | 54,048 logic cells, 7,539 registers | sign-off `size` |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 in control | 99.4% lines, 98.1% branches; 27 of 30, 19 of 20 | sign-off `coverage`, `mutants` |

Trial synthesis gave 54,097 logic cells at four lanes and 42,434 at two (run "Trial
synthesis and the lane count"), both well above the plan's estimate of 31,000. Two lanes
would halve the throughput to 16.7 MSa/s, below the specification's 33.3 MSa/s, and the
eight SRAMs to four. Four lanes therefore stand, and the planned size is corrected to
about 54,000 cells. The netlist at RTL freeze has 54,048.

## Building

Required tools, all installed on the build machine: `signoff` (the project's sign-off
command), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus
Verilog, KLayout and Python 3 with NumPy, with the IHP SG13G2 PDK in `$PDK_ROOT`.
`.ci/run` installs the Debian packages that the checks use.

The test command, which continuous integration runs:

    make ci

It runs the reference model's self-test, `signoff run --only lock,design,bench,coverage,mutants`,
the flow through global placement (which stops on an unconstrained endpoint, an
unmatched constraint name, an illegal macro or an open supply), the floorplan and scan
check, and `signoff run --early` on the placed database.

Other targets:

| Target | What it does |
| --- | --- |
| `make model` | reference model self-test |
| `make cases` | regenerate the testbench vectors in `tests/cases/` from the model |
| `make bench` | lock, design and testbench checks |
| `make placed` | synthesis, floorplan, power grid, placement, repair |
| `make finish` | clock tree, global route and its repair, routing, the ECO on the routed layout, final database and GDS |
| `make views` | every hand-off view of the final layout, in `build/views/` |
| `make check-views` | the LEF abstract, and each Liberty model's port slacks against flat timing (within 10 ps) |
| `make signoff` | everything from a clean checkout, the full sign-off and the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make own-checks` | the project's own checks on the final views |
| `make sram-report` | read paths, read-data pin loads and write-pin hold of the SRAMs at placement or global route |

The flow stages and their databases under `build/flow/lanes4/` are: floorplan (`2_`),
power grid (`3_`), global placement with the read-capture registers held beside their
SRAM pins and the channel middles blocked (`4_`), repair (`5_`), detailed placement
(`6_`), clock tree (`7_`), global route and its repair (`8_global_repair`), routing
(`9_route`), the ECO on the routed layout (`9_eco`) and the final database (`10_final`).
Each stage is redone when the content of its scripts or settings changes, and the thread
count is pinned at eight, so a run repeats exactly.

Results go to `build/`, which may be a link to a cache folder.

`make synth LANES=2` synthesizes the two-lane option (netlist under `build/flow/results/`,
variant `lanes2`). It is a synthesizable option only. The top-level testbench does not
run it, and no views or sign-off exist for it.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | Verilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and its test |
| `tests/` | generated vectors (`tests/cases/`, with their generator) and check harnesses |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | ORFS synthesis settings and the own OpenROAD stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, verification, integration notes, release note |
| `runs/` | run table, run records and the recorded sign-off figures |
| `views/` | the committed LEF abstract and Liberty models (generated, see their headers) |

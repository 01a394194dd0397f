# Iliamna-PC

Iliamna-PC is a polyphase pulse compressor with a 16-channel Doppler bank for a marine
radar receiver. It correlates complex 12-bit samples with a length-256 Frank or P4 code
(16 groups of 16 phases) and splits every compressed range sample into 16 Doppler
channels. Samples arrive on a 24-bit AXI4-Stream on the west edge, one at most every
four cycles, and each result leaves as four 144-bit beats on the east edge. The block is
one flat IHP SG13G2 macro at 133.3 MHz with eight two-port 256x32 SRAMs.

![Routed layout](doc/layout.png)

The routed layout of the run "Full run from a clean checkout" (in `runs/`):
the delay-line SRAM pairs on the west, the corner-turn pairs on the east, the logic in
the middle band and the centre columns, and the TopMetal1 supply straps running north to
south. `make picture` draws it from the final GDS.

## Status

**Not signed off.** The latest full run from a clean checkout (run "Full run from a
clean checkout" in `runs/`) ends in SIGNOFF OPEN: 26 sign-off checks pass, including
DRC, LVS, routing, antennas, IR drop, gate-level simulation, equivalence against the
synthesized netlist and the RTL, and every own check passes (`make own-checks`). Two
items stay open in `signoff/pending`:

- setup at the slow corner misses by 0.006 ns on one endpoint, an SRAM read-data pin to
  its capture register;
- four SRAM read-data pins drive more than their 64 fF limit (worst 83.7 fF).

Both come from read-capture registers placed away from their SRAM pins; the fix is a
placement step that keeps them in the pin channel. The RTL is frozen at commit
`ac01bb4` ("Split the wide select nets that set the placed critical paths"); the die is
2127.00 x 1418.00 um and the core 2106.72 x 1394.82 um, fixed from that synthesis.

## Targets and results

Figures come from the run "Full run from a clean checkout" (in `runs/`) unless the row
names another run. Slack is with extracted parasitics, 5% derates and
the specification's uncertainty.

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| Clock | 7.5 ns (133.3 MHz), setup at slow, hold at slow and fast | setup -0.006 ns (slow, func), hold +0.022 ns (fast) | sign-off `slack` (open) |
| Scan shift mode | 40 ns | setup +16.77 ns, hold +0.022 ns | sign-off `slack` |
| Throughput | 33.3 MSa/s | 33.333 MSa/s | testbench `bench_msps` |
| Processing latency | at most 28 cycles, constant | 22 cycles, spread 0 | testbench `bench_latency_cycles` |
| Bit-exact against the model | every beat | 11 runs pass, RTL and gate level | sign-off `bench`, `gatesim` |
| Port budgets | 3.0 ns west, 3.75 ns east | met | sign-off `sdc`, `slack` |
| Clock insertion delay | at most 2.7 ns | 2.356 ns, SRAM pins 2.034 to 2.192 ns | own `clock-report` |
| Clock skew | at most 0.6 ns | 0.410 ns | own `clock-report` |
| Stall response | every pipeline register and SRAM enable frozen the next cycle | 6,019 registers and 8 SRAMs held in 1,338 frozen cycles of the final netlist | own `check-stall` |
| Stalled power | at most 15% of full load | 6.2% at slow, 6.1% at typical (final netlist with parasitics) | own `check-power` |
| Outline | 3:2 at 54% starting utilization | 2127 x 1418 um, 54.14% | own `check-floorplan` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 empty | met, no TopMetal2 shape | sign-off `routing`, own `check-topmetal2` |
| Static IR drop | at most 3% per rail | 0.08% (0.91 mV) | sign-off `ir` |
| Slew, capacitance, fanout | Liberty and SDC limits | 4 SRAM read-data pins over 64 fF | sign-off `electrical` (open) |
| DRC and LVS | clean, no waiver | 0 markers, LVS clean | sign-off `drc`, `lvs` |
| Scan | eight chains, full scan | 7,537 flip-flops in 8 chains shift correctly on the final netlist | own `check-scan` |
| Cell count | about 54,000, corrected from the plan's 31,000 (ceiling 62,000) | 54,048 logic cells, 7,539 registers | sign-off `size` |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 in control | 99.4% lines, 98.1% branches; 27 of 30, 19 of 20 | sign-off `coverage`, `mutants` |

Trial synthesis gave 54,097 logic cells at four lanes and 42,434 at two (run "Trial
synthesis and the lane count"), both well above the plan's estimate of 31,000. Two lanes
would halve the throughput to 16.7 MSa/s, below the specification's 33.3 MSa/s, and the
eight SRAMs to four. Four lanes therefore stand, and the planned size is corrected to
about 54,000 cells. The netlist at RTL freeze has 54,048 (run "Full run from a clean
checkout").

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
| `make finish` | clock tree, routing, GDS and the hand-off views |
| `make signoff` | everything from a clean checkout, the full sign-off and the own checks |
| `make own-checks` | the project's own checks on the final views |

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
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |

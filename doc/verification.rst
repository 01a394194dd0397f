Iliamna-PC verification
=======================

Iliamna-PC is checked against its bit-exact reference model, model/pc_model.py, at every level from the arithmetic to the routed netlist.
The model is tested on its own first, the self-checking testbench then compares every output beat of the RTL with it, and the project's own scripts check the netlist and the layout for what a functional simulation cannot see.
The sign-off tool adds line and branch coverage, a mutant check on the RTL and gate-level runs of the same testbench.


Reference model
---------------

You run the model's self-test with ``make model`` (model/test_model.py).
It checks the rounding and saturation helpers against exact fractions, the twiddle and ramp tables against their definitions, and the fixed-point path against floating point for unit echoes of both codes with and without Doppler.
It also checks saturation at each rounding point, the history clears, the configuration rules (every kind of dropped packet), the packing of the output beats, and that LANES does not change any result.
The test prints one line for each check and fails if any check fails.


Testbench
---------

The testbench tb/iliamna_pc_tb.sv drives the block only through its ports.
The two-lane derivative has its own testbench, tb/iliamna_pc_2l_tb.sv, with the same runs.
Both share their body, tb/iliamna_pc_bench.svh, and differ only in the design that they instantiate and in the slot length (``SLOT_CYCLES``, 4 or 8 cycles).
Each run reads three files, written by tests/gen_cases.py from the model: the input beats with their idle gaps, the expected output beats, and the events of the run (stalls on the result port, resets, dropped samples and commit markers, dropped packets, and the beats that must find the block idle).
The four-lane files are in tests/cases/ and the two-lane files in tests/cases/lanes2/.
You regenerate both sets with ``make cases`` after any change to the model or to the generator, and commit them with it.

For a case with no reset and with m_axis_tready high outside its stalls, the generator follows the testbench's timing rule cycle by cycle (slot starts, result beats, the freeze and the FIFO) at a latency of 22 or 26 cycles.
It uses this to start a stall in the cycle in which a given result beat appears, to list every sample and marker that meets a full FIFO, and to fail before writing a case whose stalls do not hold a beat for their full length or whose idle gaps do not find the block empty.

In every run the testbench checks the following:

* every transferred beat and its m_axis_tlast against the model, bit for bit,
* the slot-start rule and a constant latency, learned from the first vector and then applied to every beat,
* that the latency is at most 28 cycles,
* that a waiting beat holds its data and m_axis_tvalid until it is taken,
* the FIFO drop rule, so a sample is dropped exactly when the case says so, and a commit marker listed as dropped meets a FIFO full of samples,
* where the case marks a beat as the end of an idle gap, that the FIFO is empty, no slot is in flight and no result beat waits when the beat arrives,
* both status flags, low until the cycle after their cause and then high until reset,
* s_axis_tready and m_axis_tvalid low in reset, and s_axis_tready low for the two synchronizer cycles after the release (none in test mode),
* a watchdog on the whole run and a limit of 2,000 cycles without progress.

A run passes when its last line is ``BENCH PASS``.
Every run prints the latency and the most samples that waited in the FIFO by the rule.
The workload run also prints the throughput and the load and stall windows that the power analysis uses, and fails if the load window carries less than one vector per slot.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Content
   * - ``+test=workload``
     - 320 samples at full rate with a Frank echo in noise, a load window over 230 samples for the throughput and the power, then a stall of 48 cycles on the result port
   * - ``+test=backpressure +seed=1`` to ``3``
     - four windows of 36 samples spaced 5 to 13 cycles and a P4 packet with a Doppler offset, with m_axis_tready random at 70% (seed 1), in random bursts (seed 2) and random at 50% (seed 3)
   * - ``+test=wait_valid``
     - a detector that raises m_axis_tready only in the cycle after m_axis_tvalid, with slow windows and a burst at full rate
   * - ``+test=gaps``
     - a P4 window of 272 samples, long enough to use every tap and to saturate the history count, then runs of 14 samples at every spacing from 4 to 7 cycles under the Frank code, and a last P4 window (scales 3, 1 and 2)
   * - ``+test=config``
     - a commit in mid-window, both codes, every scale and Doppler ramps, then a short packet, a packet of 19 beats, a packet cut by a sample and a header during a pending commit, each followed by a good packet or a reset
   * - ``+test=windows``
     - four windows of 64 samples at full rate with the 80-cycle gap, each with 48 stall cycles placed near its end, split in two or near its start
   * - ``+test=overflow``
     - a stall of 65 cycles at full rate, beyond the budget, so that exactly one sample meets a full FIFO and stat_overflow is set
   * - ``+test=fullscale``
     - full-scale samples and extreme ramp entries at every scale, which saturate B, A and OUT, then a Frank and a P4 window of 285 corner samples with a tone in each sample column, which clamp B in I and Q and both ways for every bin p+4r with p not 0 (the generator fails if a rounding point never saturates or a branch never takes one of these clamps)
   * - ``+test=reset``
     - resets of 4 cycles in mid-traffic, during a stall and in test mode, each with the next beat offered in the first cycle in which s_axis_tready is high
   * - ``+test=commit_freeze``
     - five samples at full rate, a P4 packet right behind them and 14 stall cycles from the third beat of the last vector, with a Frank packet whose header arrives 3 cycles into the stall while the first commit waits for a running cycle, so that the Frank packet is dropped with stat_cfg_error set in the cycle after its header and the next 24 samples use the P4 configuration

Each two-lane run keeps the content of its four-lane counterpart with the inputs spaced for the slot of eight cycles and the idle gap of 76 cycles.
The table gives what differs.

.. list-table:: Two-lane bench runs
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Content
   * - ``+test=workload``
     - samples every 8 cycles, and the stall of 48 cycles starts in the cycle in which a result beat appears, so that all 48 cycles are frozen
   * - ``+test=backpressure +seed=1`` to ``3``
     - spacing 9 to 17 cycles
   * - ``+test=wait_valid``
     - spacing 9 to 13 cycles, and the burst every 8 cycles
   * - ``+test=gaps``
     - random spacing 8 to 15 cycles, and runs of 14 samples at every spacing from 8 to 15 cycles
   * - ``+test=config``
     - spacing 8 to 10 cycles, and a packet that queues behind a sample while a stall of 24 cycles on the previous vector holds that sample in the FIFO, so that the commit must wait for the front while stage two is already empty
   * - ``+test=windows``
     - four windows of 64 samples every 8 cycles with the 76-cycle gap, 48 stall cycles on the last result beat of the first window, 24 in mid-window and 24 on the last result beat of the second, 48 on the last result beat of the third, which a packet closes instead of TLAST, and 48 near the start of the fourth, and every window start must find the block idle
   * - ``+test=overflow``
     - a freeze of 170 cycles at full rate (an empty FIFO fills after about 128 frozen cycles), in which one sample, the commit marker of a packet and three more samples meet a full FIFO, then a good packet that must still commit, and a burst of 32 samples one cycle apart, faster than the sender may send, which loses 12 of them including its TLAST sample
   * - ``+test=fullscale``
     - samples every 8 cycles
   * - ``+test=reset``
     - the reset during the stall falls about 10 cycles into it
   * - ``+test=commit_freeze``
     - samples every 8 cycles

The runs are short, so the gate-level and mutant checks can repeat them many times.
The same runs are repeated by the sign-off tool on the synthesized netlist and on the final netlist, from random and all-ones starts.


Coverage and mutants
--------------------

The runs together must reach 90% of the RTL's lines and branches, and they reach 99.4% of the lines (480 of 483) and 98.1% of the branches (153 of 156).
The two-lane runs reach 99.4% of the lines (482 of 485) and 98.1% of the branches (153 of 156) of the two-lane build.
The branches that remain are the twiddle cases for the exponents 8 and 12 and the default case of the stage-two twiddle multipliers, which no power reaches.

The mutant check flips or sticks one bit of an operator, a condition, a constant or a register, or removes a reset, and reruns the bench on each mutant.
The bench must catch 26 of 30 mutants drawn over the whole design and 14 of 20 more in the control logic.
Mutants that the tool proves harmless, or sets aside as touching only idle SRAM pins or scan mode, are replaced by new draws.
Every other survivor is answered with a better test where some legal input can show it.
A legal input here keeps the sender's obligations and holds rst_n low for at least 4 cycles with the clock running.

.. list-table:: Mutant results
   :header-rows: 1

   * - Draw
     - Whole design
     - Control logic
   * - no seed (as in CI and sign-off)
     - 27 of 30
     - 19 of 20
   * - seed 1
     - 30 of 30
     - 19 of 20
   * - seed 2
     - 30 of 30
     - 19 of 20

Without a seed the count reads 27 or 28 of 30 from run to run, because the proof that the ``next_sine`` mutant below changes no output can end undecided within its time limit on a loaded machine, and the mutant then stays a survivor instead of being redrawn.

The survivors below cannot change any output under a legal input, so they stay.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 8 30 62

   * - Draw
     - Mutant
     - Why no legal input shows it
   * - no seed
     - In lane 0, bit 0 of the clamp value of the Q saturation after the ramp multiply is stuck at 1
     - The bit is already 1 in the positive clamp value, so only a negative clamp could show it. The Q product of a 16-bit bin and a 12-bit entry is at least -2 x 32,767 x 2,048, which is -65,534 after the 11-bit shift, so the 17-bit result never saturates downward.
   * - no seed
     - The read-valid flag of the delay line loses its reset
     - The flag follows the slot's cycle flags in every running cycle. Reset clears the FIFO, those flags and the stall flop at once, so the pipeline runs with no slot active and the first clock edge of a reset loads a zero. A reset of 4 cycles with the clock running therefore always clears it.
   * - no seed
     - In the stage-two multiplier of power two, the test ``next_sine < 0`` compares with a one-bit signed constant, which reads as -1
     - The two tests differ only at a sine of -1. The table of power two holds the sines 0, -1,448 and -2,048, so the select sign never changes.
   * - no seed
     - The next-state value of the stage-two vector's last flag is inverted
     - The flag is read only on the vector's last beat, four running cycles after the bank load. The mutant stores the inverted flag at the load and inverts it again in each of the three running cycles in between, so the last beat sees the right value. Bank loads are at least four running cycles apart, and a freeze stops the flag with the rest of the control registers.
   * - seed 1
     - In lane 3, the clock gate of column 3's rotation registers loses the issue-valid term and opens only on the sum-valid term
     - The registers still load in every issue cycle after the first of a slot, and the cycle after a slot's last issue already loads the next slot's first branch, since the issue index wraps to 0. The first issue of a slot that follows an idle pipeline therefore sees the values of its own first branch, unless a reset or a commit of the other code type came in between. That slot's sample is then the first after the reset or the commit, with a history of 0, so every tap of group 3, which column 3 adds, is masked to zero, and the rotation of a zero term adds nothing.
   * - seed 2
     - The select-stage valid flag of lane 2 loses its reset
     - The flag's clock gate stays open while the flag is high, and reset clears the sum stage that feeds it, so the first clock edge of a reset loads a zero. The stages after it are reset directly, so the flag cannot start a write or a beat in the meantime.

The reset in test mode of the reset run catches the mutant that ties test_mode low in the reset synchronizer, which no other run can show.

The two-lane build is drawn on its own, and seed N below is the draw of ``signoff run --seed N``.
Three of its first survivors were answered with tests.
A stuck commit when the FIFO is full shows only when a commit marker meets a full FIFO, which the overflow run now makes happen, followed by a packet that must still commit.
Two mutants let a commit ignore the front of the pipeline, and they show only when a marker waits behind a sample that the front still holds while stage two is already empty, which the config run now sets up with a freeze.

.. list-table:: Two-lane mutant results
   :header-rows: 1

   * - Draw
     - Whole design
     - Control logic
   * - no seed (as in CI)
     - 29 of 30
     - 18 of 20
   * - seed 1
     - 30 of 30
     - 19 of 20
   * - seed 2
     - 28 of 30
     - 19 of 20

.. list-table:: Surviving two-lane mutants
   :header-rows: 1
   :widths: 8 30 62

   * - Draw
     - Mutant
     - Why no legal input shows it
   * - no seed
     - The write enable of lane 0's corner-turn SRAM is stuck at 1
     - The write address and data registers load only in the lane's select cycles, so every extra write repeats the last write to the same word with the same data, or writes a row of branch 0, which bypasses the memory and is never read.
   * - no seed
     - The butterfly valid flag of stage one loses its reset
     - Its clock gate stays open while the flag is high, and reset clears the delay line that feeds it, so the first clock edge of a reset loads a zero.
   * - no seed
     - The write valid flag of delay-line bank 0 is stuck at 1
     - The bank then writes in every running cycle, but the held sample and its count change only at a slot start, so each extra write repeats the last write of the bank. After a reset the held count is 0, and word 0 is written by the first sample before any read uses it.
   * - seed 1
     - The write enable of delay-line bank 1 is stuck at 1, also while frozen
     - As for bank 0, every extra write repeats the last write with the same data, and after a reset the held count selects bank 0.
   * - seed 2
     - In output unit 0, bit 4 of the Q remainder is stuck at 0 in the sticky term of the rounding
     - Unit 0 forms channels 0, 4, 8 and 12, where every stage-two twiddle is trivial and multiplies by exactly 2048. Their sums are therefore multiples of 2\ :sup:`11` before the scaling, and bit 4 of the remainder is always 0.
   * - seed 2
     - The busy flag of stage one is stuck at 0 in the front's busy term
     - At two lanes the delay line stays busy from the first to the ninth running cycle after every slot start, until its last fetch is loaded into the tap register, and stage one is busy only within that time, so the front's busy term never changes. A probe of both flags over every two-lane run found no cycle with stage one busy alone.
   * - seed 2
     - The product valid flag of stage two loses its reset
     - It is clocked by the control gate, which runs during reset, and reset clears the butterfly flag that feeds it, so the first clock edge of a reset loads a zero.


Own checks
----------

You run the project's own checks on the final views with ``make own-checks`` (scripts/checks.mk).
Each prints its progress and ends with ``PASS`` or ``FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - What it checks
   * - ``check-reset-x``
     - From an all-X start in a four-state simulator, on the RTL and on the netlist, that a reset of 4 cycles with the clock running leaves no X or Z on s_axis_tready, m_axis_tvalid, m_axis_tlast or the status flags, and that a result beat leaves the block
   * - ``check-stall``
     - On the netlist under random m_axis_tready and then a sweep of short m_axis_tready drops aimed at each cycle of the slot in turn, that in every cycle after a waiting beat every pipeline register holds and every SRAM enable is low, that the slot cycle (from the sequencer's slot wait count and the FIFO head) follows the sequencer in every cycle, that freezes begin and release in every cycle of the slot at least five times each, and, in rounds that send a configuration packet right behind a few samples and drop m_axis_tready as the last vector leaves, that a commit marker sits at the FIFO head with the pipeline empty in frozen cycles. The FIFO's write side (write pointer, entries, overflow flag), the configuration parser with its shadow registers and pending flag, the output and skid registers, the stall flop and the reset synchronizer are not watched, and the check fails if one of these patterns matches no register. The FIFO's read pointer and read select, the sequencer and the active configuration registers are watched
   * - ``check-power``
     - Standard-cell power over the workload run's stall window, at most 15% of the power over its load window
   * - ``check-topmetal2``
     - Nothing on TopMetal2 in the GDS, and the spacing rule for wide lines on the top metals
   * - ``check-scan``
     - That every scan chain is traced from scan_in to scan_out and shifts a random pattern at 25 MHz

``make check-floorplan`` checks the placed database against the floorplan of the specification and runs in continuous integration after global placement.
It covers the utilization and aspect ratio, the SRAM pairs with their channels, corridors and halos, the pin edges, the empty TopMetal2, and the scan chains, which must hold every scan flip-flop on scan_en in balanced chains.

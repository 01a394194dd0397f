Iliamna-PC design review
========================

Before design work, the plan was checked by working concrete cases through it: ordinary operation, limits, errors and mode changes, and the area, timing and clock budgets.
Each finding below comes with the case that fails without its fix.
The specification carries every fix.
Bench runs are named by their testbench argument (``+test=NAME``, with the seeds 1 to 3 for the backpressure run), and the model test is ``python3 model/test_model.py``.
Every bench run compares each output beat with the model bit for bit.
Rows D1 and D2 come from working the two-lane derivative's cases through its plan, and their runs are those of the two-lane testbench.
Rows P1 to P4 come from working the power recovery of release 1.4 through its plan.

.. list-table::
   :header-rows: 1
   :widths: 5 37 12 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With samples 4 cycles apart, groups 0 to 2 of sample n+1 reach the operand register while the lanes still read sample n from it, so 12 of the 16 bins are wrong at every spacing from 4 to 6 cycles.
     - breaks the design
     - A 384-bit collection register holds groups 0 to 2, and the operand register is loaded whole when group 3 completes.
     - test=workload, test=gaps (spacings 4 to 7), test=backpressure at three seeds
   * - R2
     - The same overlap in stage two: group 0 of vector n+1 lands while beats 1 to 3 of vector n are still being formed, so channels 4 to 15 are wrong at full rate.
     - breaks the design
     - A collection register for groups 0 to 2, copied with group 3 into a second bank that the output units read.
     - test=workload, test=gaps, test=backpressure, every channel of every beat compared
   * - R3
     - With the taps newest first, a forward DFT, bin k delayed by k samples and a unit ramp, the filter matches the reversed code.
       A unit Frank echo gives zero in every channel at n = 255 and a peak of 255 at n = 256 in channel 1, and a bit-exact bench cannot see this.
     - breaks the function
     - Branch k takes bin (k+1) mod 16 (Frank) or (k+9) mod 16 (P4), with the zero-Doppler ramp W\ :sup:`k` (Frank) or W\ :sup:`k` exp(-j theta(15-k)) (P4), derived from the code definitions in the specification.
     - model test (Frank and P4 echoes peak at 256 in channel 0 at n = 255, zero in the other channels, the reversed choice shown to fail, +16 cycles per code peaking in channel 15), test=config with both codes, test=gaps with a P4 window that uses every tap
   * - R4
     - Stage two keeps 11 twiddle fraction bits, so dropping only three output bits saturates every output once a bin exceeds 512.
     - breaks the design
     - The output drops 11 + 3 = 14 bits after the 2\ :sup:`s` scaling and then saturates.
     - test=fullscale, model test (saturation at every rounding point)
   * - R5
     - A detector that holds TREADY low until it sees TVALID, as AXI4-Stream allows, never receives a beat if TREADY alone freezes the pipeline, so the FIFO overflows and nothing leaves.
     - breaks a requirement
     - The stall flop registers TVALID high with TREADY low, the freeze follows one cycle later, and one skid register takes the beat produced in that cycle.
     - test=wait_valid, test=backpressure at three seeds.
       The own stall-response check (every pipeline register and SRAM enable frozen one cycle after a waiting beat) passed on the synthesized netlist and on the final netlist of run *Full run from a clean checkout*.
   * - R6
     - At full rate with one stall cycle, the next sample finds the FIFO empty but its slot starts a cycle late, so a latency counted from every handshake reads one cycle more than the fixed figure, then two, and passes the limit of 28 at LANES = 2.
     - breaks a requirement
     - The slot-start rule is stated, and the latency is counted only for a sample whose slot starts in the cycle after its handshake.
     - test=backpressure checks every sample's slot and output time against the rule. The bench measures 22 cycles (FIGURE latency_cycles), and the goal latency_spread holds it constant.
   * - R7
     - Back-to-back windows at full rate with 48 stall cycles each: the backlog of the first carries into the second, and the FIFO overflows about 15 stall cycles into the second window.
     - breaks a requirement
     - The sender leaves an idle gap after every TLAST sample and every configuration packet, stated in the specification with the FIFO budget.
     - test=windows (back-to-back windows with 48 stall cycles each at the stated gap, no overflow), test=overflow (beyond the budget, stat_overflow set and one counted sample dropped)
   * - R8
     - Packet P1 waits for its commit, packet P2 arrives and is rejected but has already written the shadow registers, so the commit activates P2 or a mix of both.
     - breaks the design
     - A packet whose header arrives while a commit is pending is dropped whole and writes no shadow register.
     - test=config (packet during a pending commit, interrupted, short and long packets, active table compared after each), model test
   * - R9
     - The taps of the next sample are fetched during the current slot. A commit or a reset then clears the history, and the first new sample uses stale taps.
     - breaks a requirement
     - Masks are applied where a tap or delayed bin is used, from the history depth of the slot that uses it.
     - test=config and test=reset (packet and reset in mid-traffic with no TLAST before them), model test (history clears).
       The own four-state check after reset passed on the RTL, the synthesized netlist and the final netlist of run *Full run from a clean checkout*.
   * - R10
     - A ramp product of (-32768, -32768) times (-2048, -2048) rounds to 65536 and wraps at 17 bits, and a unit phasor does not fit the table at the scale 2\ :sup:`11`.
     - risk
     - The ramp product saturates at 17 bits (65535 in this case), and the table scale is 2047.
     - test=fullscale with extreme table entries, model test
   * - R11
     - About 6,700 scan flip-flops at 63.5 um\ :sup:`2` leave 0.07 mm\ :sup:`2` for 24,000 other cells if the cells total 0.50 mm\ :sup:`2`. A realistic 0.70 mm\ :sup:`2` puts the planned die at 63% utilization, with the far pin channel 3.2 mm from the clock pin.
     - risk to sign-off
     - The die is sized at RTL freeze from the synthesized area (about 2,070 by 1,380 um expected), corridors open both ends of every pin channel, and each clock gate drives one strong buffer beside it.
     - trial synthesis (run record *Trial synthesis and the lane count*); at RTL freeze 54,048 logic cells and 820,789 um\ :sup:`2`.
       Run *Full run from a clean checkout* fixes the die at 2,127 by 1,418 um (54.14% starting utilization), and its floorplan and scan check passes.
       The own clock report on that run's extracted layout reads 2.356 ns of insertion delay and 0.410 ns of skew, SRAM pins included (run records *Clock tree below cloned gates* and *Full run from a clean checkout*).
   * - S1
     - With the 52-cycle gap of the first plan, window A can put all 48 of its stall cycles on its last beat, after its last sample.
       Those stalls freeze window B's first slots for about 20 cycles, B then adds its own 48 stall cycles, and the FIFO overflows although each window keeps its budget.
     - breaks a requirement
     - The gap is derived from the latency limit, the remaining beats, the stall budget and the commit wait, and set to 80 cycles.
     - test=windows (the stall pattern of this case at the 80-cycle gap)
   * - D1
     - The two-lane derivative's cell ceiling of 85,000 would let a netlist of 75,000 cells pass the size check, which is 89% starting utilization at the derivative's outline.
     - risk to sign-off
     - The ceiling stays at twice the trial synthesis, as for the four-lane block, since synthesis settings alone move the count by half. Growth at the fixed outline is bounded by the outline goal on the die area and by the floorplan check's starting utilization.
     - Sign-off ``size`` on iliamna_pc_2l and the own floorplan check, which holds the starting utilization at the fixed outline of 1,749 by 1,166 um to 54% (54.20% from 43,279 synthesized cells).
   * - D2
     - A four-lane overflow run spaced out to eight cycles drops nothing. With 48 stall cycles at the end of window A and a 52-cycle gap, the FIFO peaks at 10 or 11 entries, so the expected drop and stat_overflow never happen.
     - risk to sign-off
     - The two-lane overflow run is derived again from the two-lane timing: a freeze of 170 cycles at the sender's spacing fills the FIFO, and a burst faster than the sender may send overflows it again, with the drops computed by the vector generator's timing model.
     - Two-lane test=overflow (stat_overflow set in the cycle after the first dropped sample, four samples and one commit marker dropped in the freeze, twelve samples in the burst) and two-lane test=windows (windows at the least gap of 76 cycles with 48 stall cycles each, FIFO peak of 7, no overflow, and a failure at 75 cycles).
   * - P1
     - The plan asked for a few hundred clock buffers with 12 to 24 sinks each, but the kit's fanout limit of 8 holds on clock nets too. The 7,547 clock pins need at least 944 leaf drivers, so such a tree fails the fanout check on hundreds of nets.
     - risk to sign-off
     - Every clock net has at most eight sinks. Leaves of at most eight registers within 120 um are driven by the smallest buffer for their load (``buf_2`` or ``buf_4``), every gate with more than eight registers has two levels below it, small gates drive their registers directly, and strong buffers stand only in the trunk and the levels above the gates.
     - Sign-off ``electrical`` (fanout, on clock nets too) on both release 1.4 layouts. Buffer count, estimated power, insertion and skew of every tree built are in run record *Clock tree built for its load*, and the signed-off trees in run record *Commit held in frozen cycles: both blocks rebuilt* (four lanes: 2,100 buffers, 25 of them ``buf_16``, 13.6 mW, against 2,276 and 28.8 mW; derivative: 1,941 buffers, 30 of them ``buf_16``, 9.5 mW, against 2,088 and 18.2 mW).
   * - P2
     - A slot gate enabled from a register alone sees the stall flop one cycle late. The operand register then loads sample n+1 in the first frozen cycle, so the branches of sample n are formed from n+1, and the load in the release cycle is lost, so sample n+1's branches are formed from n. Up to 16 vectors are corrupted.
     - breaks a requirement
     - A slot gate's enable must be the registered phase decode ANDed with the freeze net from the stall flop, as the existing gates receive it. Release 1.4 adds no slot gate, because the clock tree alone reached the power goal.
     - The own stall-response check freezes and releases in every cycle of the slot and fails unless each has at least five of both (four lanes: 182 to 198 per cycle on release 1.3's netlist, 182 to 198 on release 1.4's; derivative: 13 to 43 per cycle of its eight-cycle slot on release 1.4's). Bench and gate-level runs test=backpressure at seeds 1 to 3 with random stalls, bit-exact.
   * - P3
     - The output register loads on the handshake, not on a slot phase. A beat accepted in a frozen cycle must move the skid register's beat forward, and a phase gate closed in that cycle presents beat 1 twice.
     - breaks the design
     - Handshake-loaded registers (the output register and its skid register) are not slot-gating candidates. Release 1.4 adds no slot gate.
     - Bench and gate-level runs test=backpressure at seeds 1 to 3 and test=wait_valid (TREADY low and high in every slot cycle), bit-exact.
   * - P4
     - The plan said that full-load and stalled power both fall. The stalled figure hardly falls, because a stall already stops the leaf buffers while the trunk keeps running, and new gates add toggling clock pins. The ratio therefore rises: with full load down by 12.2 mW, the 15% limit falls from about 15.2 to 13.4 mW of the own check's measure.
     - risk to sign-off (small: 5.88 mW stalled in release 1.2)
     - The plan states the release figure, and the ratio is measured again on each new layout.
     - The own stalled-power check on the final netlist of each release 1.4 block (four lanes: 6.70 mW stalled against 88.38 mW at full load at the slow corner, 7.6%, against 5.8% in release 1.2; derivative: 5.39 mW against 52.41 mW, 10.3%, against 8.0% in release 1.3).

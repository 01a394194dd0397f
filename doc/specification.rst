Iliamna-PC specification
========================

Iliamna-PC is a pulse compressor with a Doppler bank for a marine radar receiver.
It correlates a stream of complex 12-bit samples with a length-256 Frank or P4 code, built as 16 groups of 16 phases, and splits every compressed range sample into 16 Doppler channels.
It is one flat block on IHP SG13G2 with a single 133.3 MHz clock (7.5 ns), about 53,000 standard cells and eight two-port 256x32 SRAMs.
The block takes one sample and delivers one 16-channel vector every four cycles (33.3 MSa/s).

The ports, packet formats and every case where two requests meet are given in the interface description.
This document gives the function, the arithmetic, the timing and the physical plan.


Data flow
---------

A sample enters on the west edge, passes a 16-entry input FIFO and starts a *slot* of four cycles.
Every slot produces one 16-channel vector, which leaves on the east edge as four 144-bit beats.

#. **Delay line.**
   The last 256 samples are kept in four delay-line banks (DL0 to DL3), one SRAM each.
   Stage one needs the taps x[n], x[n-16], ..., x[n-240] of sample n.
   Tap 0 is the new sample and comes from the sample register.
   The stored taps depend only on the sample count, so the next slot's fifteen taps are fetched during the current slot into a tap register, one group per cycle.
#. **Stage one, first pass.**
   In slot cycle c a radix-4 butterfly combines tap group c (taps c, c+4, c+8, c+12), and three complex multipliers rotate its outputs by the twiddles W\ :sup:`cp`.
   The results are rounded half to even to 16-bit I/Q.
   Groups 0 to 2 wait in a 384-bit collection register, and the 512-bit operand register is loaded whole when group 3 completes.
#. **Bin lanes.**
   The operand register is broadcast to four lanes.
   Lane l owns branches 4l to 4l+3, and in slot cycle j the lanes form branches j, j+4, j+8 and j+12 with the second radix-4 pass, so the four lanes finish the 16 bins of one sample in one slot.
   The code type only selects which stage-one bin each branch takes.
#. **Corner turn.**
   Branch k is delayed by k samples in the lane's corner-turn SRAM (CT0 to CT3).
   Branch 0 has no delay and bypasses the memory.
#. **Ramp multiply.**
   Each lane multiplies its delayed bin by a 12-bit complex entry of the 16-entry ramp table.
   The table carries the code's own phase, the P4 correction and an optional fractional Doppler offset.
#. **Stage two.**
   A radix-4 butterfly and three twiddle multipliers take one branch group per cycle at full precision.
   Groups 0 to 2 wait in a collection register, and all sixteen values are copied into a second bank when group 3 lands.
#. **Output.**
   Four output units run the second radix-4 pass over the bank, one beat (four channels) per cycle, scale by 2\ :sup:`s`, round half to even and saturate to 18-bit I/Q.
   The output stage holds the output register, one skid register and the stall flop.

A history clear makes every stored sample and delayed bin from before the clear read as zero.
It happens after reset, after a committed configuration and after a sample that carries TLAST.
Each receive window is therefore compressed as if it were preceded by zeros.


Codes and the matched filter
----------------------------

Both codes are the standard polyphase codes of the radar literature, the Frank code (Frank, 1963) and the P4 code (Kretschmer and Lewis, 1983), at length 256 with code element i = 16a + b (row a, column b, both 0 to 15):

* Frank: c[16a+b] = exp(j 2 pi a b / 16).
* P4: c[i] = exp(j theta(i)) with theta(i) = pi i\ :sup:`2` / 256 - pi i.

Write W = exp(-j 2 pi / 16).
Stage one forms, for every sample n, the forward DFT across the taps, B\ :sub:`n`\ [b] = sum\ :sub:`m` x[n-16m] W\ :sup:`mb`.
Branch k takes bin s(k) of sample n-k and multiplies it by ramp entry R\ :sub:`k`, and stage two forms the forward DFT across the branches.
Channel d of sample n is therefore

   y\ :sub:`d`\ [n] = sum\ :sub:`k` R\ :sub:`k` W\ :sup:`kd` sum\ :sub:`m` x[n-k-16m] W\ :sup:`m s(k)`.

A filter matched to the code has the response y[n] = sum\ :sub:`t` x[n-t] c*[255-t].
With t = k + 16m the conjugated element is c*[16a+b] with a = 15-m and b = 15-k, and a is congruent to -(m+1) and b to -(k+1) modulo 16.

For the Frank code, c*[16a+b] = W\ :sup:`ab` = W\ :sup:`(m+1)(k+1)` = W\ :sup:`m(k+1)` W\ :sup:`k+1`.
The branch delayed by k samples therefore takes bin s(k) = (k+1) mod 16, and its ramp is W\ :sup:`k+1`.

For the P4 code, theta(16a+b) = pi a\ :sup:`2` + 2 pi ab/16 + theta(b) - 16 pi a, and pi a\ :sup:`2` equals pi a modulo 2 pi, so c[16a+b] = W\ :sup:`-a(b+8)` exp(j theta(b)).
Its conjugate is W\ :sup:`(m+1)(k+9)` exp(-j theta(15-k)) = W\ :sup:`m(k+9)` W\ :sup:`k+9` exp(-j theta(15-k)).
The branch delayed by k samples takes bin s(k) = (k+9) mod 16, and its ramp is W\ :sup:`k+9` exp(-j theta(15-k)).

The ramp table drops the constant factors W (Frank) and W\ :sup:`9` (P4), because a constant phase on every channel does not change detection.
The zero-Doppler entries are therefore W\ :sup:`k` for the Frank code and W\ :sup:`k` exp(-j theta(15-k)) for the P4 code.
A unit echo that ends at sample 255 gives 256 exp(j pi/8) (Frank) or 256 exp(-j 7 pi/8) (P4) in channel 0 at n = 255, and zero in the other 15 channels of that sample.
Note that branch k with bin k and a unit ramp would match the time-reversed code, and a unit Frank echo then gives zero at n = 255 and a peak of 255 at n = 256 in channel 1.

Stage two applies W\ :sup:`kd` to branch k, which compensates a phase step of -2 pi d/16 per sample.
Channel d therefore holds echoes with -16d cycles of Doppler per code, modulo 256.
An echo multiplied by exp(+j 2 pi 16 i/256) peaks at 256 in channel 15 at n = 255, and one multiplied by exp(-j 2 pi 16 i/256) peaks in channel 1.

A fractional Doppler offset f (in channel spacings of 16 cycles per code) multiplies ramp entry k by exp(-j 2 pi f k/16).
Channel d then holds what channel d + f held with no offset.
The offset only corrects the phase within each group of 16 samples, so an echo whose Doppler is not a whole multiple of 16 cycles per code keeps the usual matched-filter Doppler loss across the 16 groups.


Numbers and rounding
--------------------

Complex values are pairs (I, Q) of signed integers.
rhe(x, k) is x / 2\ :sup:`k` rounded half to even, computed exactly, and sat(x, N) clamps x to the range of an N-bit signed number.
A complex product (a + jb)(c + jd) = (ac - bd) + j(ad + bc) is formed exactly, and rounding and saturation are applied to I and Q separately.
Multiplications by 1, -j, -1 and +j are swaps and sign changes.

.. list-table:: Values along the data path
   :header-rows: 1
   :widths: 18 44 12 26

   * - Value
     - Definition
     - Width
     - Note
   * - x
     - input sample
     - 12
     - one per slot
   * - tap m
     - x[n - 16m], or 0 when 16m > h
     - 12
     - h is the slot's history depth
   * - Y\ :sub:`c`\ [p]
     - sum\ :sub:`q` tap[c+4q] (-j)\ :sup:`qp`
     - 15
     - exact, at most 8192
   * - P\ :sub:`c`\ [p]
     - Y\ :sub:`c`\ [p] tw(cp)
     - 28
     - exact, 11 fraction bits
   * - Z\ :sub:`c`\ [p]
     - rhe(P\ :sub:`c`\ [p], 10)
     - 16
     - one fraction bit, at most 23,168, cannot overflow
   * - B[p+4r]
     - sat(rhe(sum\ :sub:`c` Z\ :sub:`c`\ [p] (-j)\ :sup:`cr`, 1), 16)
     - 16
     - DFT at its own scale
   * - D\ :sub:`k`
     - B\ :sub:`n-k`\ [s(k)], or 0 when k > h
     - 16
     - branch 0 is B\ :sub:`n`\ [s(0)]
   * - A\ :sub:`k`
     - sat(rhe(D\ :sub:`k` R\ :sub:`k`, 11), 17)
     - 17
     - ramp product
   * - U\ :sub:`j`\ [p]
     - sum\ :sub:`q` A[j+4q] (-j)\ :sup:`qp`
     - 19
     - exact
   * - V\ :sub:`j`\ [p]
     - U\ :sub:`j`\ [p] tw(jp)
     - 31
     - exact, 11 fraction bits
   * - C[p+4r]
     - sum\ :sub:`j` V\ :sub:`j`\ [p] (-j)\ :sup:`jr`
     - 33
     - exact
   * - OUT[d]
     - sat(rhe(C[d] 2\ :sup:`s`, 14), 18)
     - 18
     - s = 0 to 3, the output scale

The path has exactly four rounding points: Z, B, A and OUT.
Stage two keeps the 11 twiddle fraction bits, and the output drops them together with three more bits (14 in all) after the 2\ :sup:`s` scaling.

Twiddles are signed 12 bits at the scale 2\ :sup:`11`, tw(e) = (round(2048 cos(2 pi e/16)), round(-2048 sin(2 pi e/16))).
The trivial exponents 0, 4, 8 and 12 are applied as swaps and sign changes and count as an exact multiply by 2048, so every product carries the same scale.

.. list-table:: Non-trivial twiddles
   :header-rows: 1

   * - e
     - 1
     - 2
     - 3
     - 6
     - 9
   * - tw(e)
     - (1892, -784)
     - (1448, -1448)
     - (784, -1892)
     - (-1448, -1448)
     - (-1892, 784)

The ramp table holds signed 12-bit entries at the scale 2047, and the product is shifted by 11 bits.
A unit phasor needs the value +1 in I or Q, which 12 bits at 2\ :sup:`11` cannot hold, because 2048 is out of range.
A scale of 2\ :sup:`10` would hold it but double the phase quantization error.
At 2047 every unit phasor fits, the rounding shift stays a power of two, and the only cost is a constant gain of 2047/2048 (-0.004 dB).
The twiddles keep 2048 because their largest component (1892) fits and the trivial values are never multiplied.
Entries are quantized to the nearest integer (round(2047 cos), round(2047 sin)), and no entry of the tables below lies on a tie.

.. list-table:: Default ramp tables (RI, RQ)
   :header-rows: 1

   * - k
     - Frank, W\ :sup:`k`
     - P4, W\ :sup:`k` exp(-j theta(15-k))
   * - 0
     - (2047, 0)
     - (1901, 760)
   * - 1
     - (1891, -783)
     - (-1927, -690)
   * - 2
     - (1447, -1447)
     - (1966, 570)
   * - 3
     - (783, -1891)
     - (-2008, -399)
   * - 4
     - (0, -2047)
     - (2039, 176)
   * - 5
     - (-783, -1891)
     - (-2045, 100)
   * - 6
     - (-1447, -1447)
     - (2003, -424)
   * - 7
     - (-1891, -783)
     - (-1891, 783)
   * - 8
     - (-2047, 0)
     - (1688, -1158)
   * - 9
     - (-1891, 783)
     - (-1375, 1517)
   * - 10
     - (-1447, 1447)
     - (943, -1817)
   * - 11
     - (-783, 1891)
     - (-399, 2008)
   * - 12
     - (0, 2047)
     - (-226, -2035)
   * - 13
     - (783, 1891)
     - (875, 1850)
   * - 14
     - (1447, 1447)
     - (-1465, -1430)
   * - 15
     - (1891, 783)
     - (1891, 783)

Reset loads the Frank table.
The P4 table is loaded by a configuration packet.

The overall gain is 2\ :sup:`s` / 8 times the ramp gain.
A full-scale echo of amplitude 2047 gives a peak of about 65,472 at s = 0 and 130,944 at s = 1, and it saturates at s = 2 and 3.
The saturation points behave as follows:

* B cannot saturate while every input sample has a magnitude of at most 2047. Larger samples (up to 2895 with both components at full scale) can drive an aligned bin past 32767.
* A saturates in exactly one case of 16-bit D and 12-bit R, (-32768, -32768) times (-2048, -2048), whose Q of 65536 becomes 65535.
  With entries of magnitude 2047 or less, A cannot saturate.
* OUT saturates at +131071 and -131072.


Pipeline and latency
--------------------

The pipeline advances in every cycle in which it is not frozen (a *running* cycle).
A slot starts at the later of two cycles: one cycle after its sample's input handshake, and SLOT running cycles after the previous slot's start (SLOT is 4 at LANES = 4 and 8 at LANES = 2).
The slot's cycles 1 to SLOT-1 are the next SLOT-1 running cycles.
Beat 0 of the vector becomes visible on m_axis_tvalid a fixed number of running cycles after the slot start, and beats 1 to 3 follow in the next running cycles.

The *processing latency* L is the number of cycles from the input handshake (cycle H) to the first cycle in which beat 0 is visible, for a sample whose slot starts in cycle H+1 and with no freeze in between.
The RTL gives L = 22 at LANES = 4 and L = 26 at LANES = 2, and L must not exceed 28.
L is constant, and the testbench checks every sample against the slot-start rule and prints the measured value as ``FIGURE latency_cycles``.

.. list-table:: Pipeline at LANES = 4 (sample handshake in cycle H, no freeze)
   :header-rows: 1
   :widths: 16 62 22

   * - Cycles
     - Step
     - Result at the end
   * - H
     - handshake, sample written to the FIFO
     - FIFO entry
   * - H+1
     - slot start with the sample at the FIFO head, tap group 0 selected and masked (tap 0 straight from the head), stage-one butterfly
     - butterfly outputs of group 0
   * - H+2 to H+3
     - two-stage twiddle multiply of group 0
     - twiddle products
   * - H+4
     - rounding to 16 bits
     - Z of group 0 in the collection register
   * - H+5 to H+7
     - groups 1 to 3, one per cycle, and in H+7 the lanes also decode their first branch and issue its corner-turn read
     - operand register
   * - H+8
     - second pass in the lanes for branch group 0, corner-turn read data captured at the SRAM pins
     - sums of branch group 0
   * - H+9
     - rounding and saturation to 16 bits, choice of live or stored bin, history mask, ramp entry
     - D of branch group 0
   * - H+10 to H+11
     - two-stage ramp multiply
     - ramp products
   * - H+12
     - rounding and saturation to 17 bits
     - A of branch group 0 in the lane output registers
   * - H+13
     - stage-two butterfly of group 0, twiddle selects decoded
     - U of group 0
   * - H+14
     - twiddle multiples chosen
     - partial twiddle products
   * - H+15
     - twiddle terms added
     - V of group 0 in the collection register
   * - H+16 to H+18
     - groups 1 to 3, one per cycle, with group 3 loading the second bank while the output units decode the selects of beat 0
     - second bank
   * - H+19
     - output units sum the four groups of beat 0
     - C of beat 0
   * - H+20
     - scaling by 2\ :sup:`s`, rounding and saturation to 18 bits
     - OUT of beat 0
   * - H+21
     - beat 0 leaves stage two and is loaded into the output register
     - output register
   * - H+22
     - m_axis_tvalid high
     - beat 0 visible

The latency splits into four parts: one cycle for the FIFO and the slot start, 12 running cycles from the slot start to group 0 at the output of the lanes (H+13), 8 from group 0 to beat 0 at the output of stage two (H+21), and one cycle for the output register.

At full rate a new slot starts every four cycles and the result port carries one beat in every cycle.
A freeze delays every later slot of the window by its length, until an input gap absorbs the delay.

At LANES = 2 the latency is 26.
The lanes finish a branch group over two cycles, and a hold register pairs their outputs, so the front takes 13 running cycles to group 0.
Stage two receives a group every other running cycle, so the back takes 11 running cycles to beat 0.
The two-lane testbench measures 26 cycles, and 16.667 MSa/s at the 7.5 ns clock.


Backpressure and the freeze
---------------------------

A beat *waits* in a cycle in which m_axis_tvalid is high and m_axis_tready is low.
The stall flop beside the east edge registers this condition, and in the next cycle its output freezes the block:

* every pipeline register holds its value, through the enables of the clock gates,
* every SRAM enable is low, so no SRAM is read or written,
* the slot counter and the sequencer hold.

The input FIFO keeps accepting beats while the pipeline is frozen.
The freeze follows only a waiting beat.
The detector may hold m_axis_tready low until it sees m_axis_tvalid (as AXI4-Stream allows), and the pipeline keeps running meanwhile, because freezing on TREADY alone would never raise TVALID.

Because the freeze starts one cycle after the beat begins to wait, the pipeline can deliver one more beat in the cycle in which the output register first waits.
The skid register takes that beat, and it is sent after the waiting beat, so the order is kept.
A read launched in the last running cycle is safe, because the SRAM holds its read data while its enable is low and the capturing register is frozen too.
The pipeline runs again in the cycle after the waiting beat is accepted, so the number of frozen cycles equals the number of cycles in which a beat waited.


Input FIFO and the sender's obligations
---------------------------------------

The input FIFO has 16 entries of 26 bits (the sample, its TLAST and a commit-marker flag).
s_axis_tready is low only in reset, so a beat that arrives while the FIFO holds 16 entries is accepted at the port and then dropped, and stat_overflow is set until reset.
The occupancy at the start of the cycle decides, so a beat is dropped even when an entry leaves in the same cycle.
A sample leaves the FIFO at the end of the first cycle of its slot, and a commit marker at the end of its commit cycle.
A dropped sample has no effect (no slot, no output vector and no count), and its TLAST is lost with it.
A dropped commit marker sets stat_overflow, and its packet is never committed.

The detector's stalls total at most 48 cycles per receive window, counted at the result port as cycles in which a beat of that window's vectors waits.
A configuration packet inside a window starts a new budget for the samples after it.
The FIFO is sized for this budget only if you keep these obligations as the sender:

* Leave at least 4 cycles between sample handshakes (8 at LANES = 2).
* Leave an idle gap of at least 80 cycles after every TLAST sample and after every configuration packet, before the next beat of any kind.

At full rate every frozen cycle adds a quarter sample to the backlog, so 48 stall cycles queue 12 samples.
With the sample that has just been accepted and one commit marker, the FIFO holds at most 14 entries.
The backlog drains only in input gaps, and a window's stalls can happen after its last sample, while its last vectors leave.
The last beat of a window leaves at most L + 3 + 48 cycles after the handshake of its TLAST sample, which is 73 cycles at the latency of 22 and 79 at the limit of 28.
After a configuration packet the marker commits as described under *Configuration*, at the latest in the cycle after the handshake of the packet's TLAST beat or in the cycle after the last beat ahead of the marker leaves the port, whichever is later.
The packet's own 17 beats cover that wait at least partly, and a gap of 80 cycles covers the drain, the commit and one cycle of margin at any legal latency.
The next window then starts with an empty FIFO, an empty pipeline and its own 48 stall cycles.

A shorter gap is not safe.
At a gap of 52 cycles, let window A put all 48 of its stall cycles on its last beat.
Window B's first sample arrives 53 cycles after A's TLAST sample, and A's stalls go on freezing the pipeline for another 20 cycles, so B's first 5 or 6 samples queue.
B's own 48 stall cycles add 12 more, and the FIFO overflows.

The same obligations hold for the two-lane derivative, whose gap and FIFO occupancy are derived under *Two-lane derivative*.


Configuration
-------------

A configuration packet is a run of 17 beats with s_axis_tuser high: a header (code type and output scale), then the ramp entries R\ :sub:`0` to R\ :sub:`15`, with TLAST on the 17th beat.
Configuration beats never enter the FIFO.
They are written to shadow registers as they arrive.
A well-formed packet leaves one commit marker in the FIFO, so the change takes effect in stream order.

When the marker reaches the head of the FIFO, no new slot starts until the pipeline is empty.
The pipeline is empty once stage two has passed the last beat ahead of the marker to the output or skid register.
The commit comes in the first running cycle in which the marker is at the head and the pipeline is empty, even while that beat waits at the port.
The commit copies the shadow registers to the active ones and clears the history.
A commit is *pending* from the cycle after the handshake of the packet's TLAST beat to the cycle in which the active registers are loaded.
At most 80 cycles pass before the commit when you keep the obligations above.

A packet is dropped whole, and stat_cfg_error is set until reset, in these cases:

* Its header arrives while a commit is pending. Its beats do not write the shadow registers, and the pending commit goes ahead with the earlier packet.
* It has fewer than 17 beats (TLAST too early).
* Its 17th beat has no TLAST. Every further TUSER beat up to and including the next TLAST, or up to the next sample, belongs to the same dropped packet.
* A sample beat (TUSER low) arrives before its TLAST. The sample is processed as a sample.

A sample ends every packet, whether it is being dropped or not, and the next TUSER beat is taken as a header.
A dropped packet leaves no commit marker.
Every commit follows a complete packet that rewrote every shadow field, so a dropped packet has no effect on the active configuration.

Reset loads the Frank code, the Frank ramp table and s = 0.


History clear
-------------

The history depth h of a slot is the number of samples accepted into slots since the last clear, before this one, saturating at 255.
A clear happens after reset, at a commit, and after every sample with TLAST.
The TLAST sample itself still uses the old history, and the next sample has h = 0.

Tap m reads as zero when 16m > h, and the delayed bin of branch k reads as zero when k > h.
The masks are applied where a tap or bin is used, from the h of the slot that uses it.
Taps fetched ahead before a clear, and whatever the memories and the tap register held at reset, are therefore masked too, and no uninitialized word can reach an output.

The sample count n runs modulo 256 from reset, one step per slot, and a clear does not change it.


Reset
-----

rst_n is the only reset, and the block has one clock domain, so a reset always clears the whole block.
It is asserted asynchronously and released through the two-stage synchronizer pc_reset_sync.
Hold rst_n low for at least 4 cycles with the clock running.
The control registers clear at once, and the clock cycles let every clock-gate latch and both ports of every SRAM see the cleared enables on clock edges before the release.

Reset clears the FIFO, the sample count, the history, the slot and pipeline valid tags, the stall flop, the output and skid registers, the configuration state (no packet in progress, no commit pending), both status flags, and loads the reset configuration.
SRAM contents and wide data registers are not reset, and the masks make them harmless.
A beat on the result port that has not been accepted is discarded, and m_axis_tvalid is low throughout reset.

s_axis_tready is low while rst_n is low.
If rst_n rises in cycle c, s_axis_tready is high from cycle c+2.
The first cycle in which s_axis_tready is high accepts a beat.
m_axis_tready is ignored while the block is in reset.


Scan and test mode
------------------

The block is full scan with eight chains, scan_in[7:0] to scan_out[7:0], shifted at 25 MHz on clk.
The chains are stitched by location after global placement, so scan_out is tied low in the RTL.
No chain ends on the first stage of the reset synchronizer, and the SRAMs are not in the chains.

scan_en drives the SCE pin of every clock gate, so every gated register shifts.
scan_en also holds both enables of every SRAM low, so shifting never writes or reads a memory.
test_mode bypasses the reset synchronizer, so the tester controls the internal reset directly from rst_n.


Memories
--------

All eight SRAMs are RM_IHPSG13_2P_256x32_c2_bm_bist behind the wrapper pc_sram_2p, which writes on port A and reads on port B.
Read data is registered at the pins with no logic in front of the register, because clock-to-DOUT is about 5.4 ns at the slow corner.

.. list-table:: Address maps at LANES = 4
   :header-rows: 1

   * - Memory
     - Holds
     - Bank and address
     - Bits used
   * - DL0 to DL3
     - sample n (I in 11:0, Q in 23:12)
     - bank (n/64) mod 4, address n mod 64
     - 24 of 32, 64 of 256 words
   * - CT0 to CT3
     - delayed bin of branch k of lane l = k/4 for sample n (I in 15:0, Q in 31:16)
     - address {k mod 4, n mod 16}
     - 32 of 32, 64 of 256 words

The four taps of a group lie in four different banks, so each bank is read once per cycle.
Tap 0 and branch 0 bypass memory.
A read and a write never address the same word in one cycle.
Every delay-line read is at least 15 samples older than the sample written in that slot, and the corner-turn read of branch k for sample n is issued after the write of B\ :sub:`n-k`, so it returns the new word.


Sizing parameter
----------------

LANES is a parameter of the top with the legal values 4 and 2, and the block is built with 4.
It does not change any result, so the reference model is the same for both.

.. list-table::
   :header-rows: 1

   * - LANES
     - Slot
     - Rate
     - Latency
     - Delay line
     - Corner turn
     - SRAMs
   * - 4
     - 4 cycles
     - 33.3 MSa/s
     - 22 cycles
     - four banks of 64 samples
     - four memories of 4 bins, address {k mod 4, n mod 16}
     - 8
   * - 2
     - 8 cycles
     - 16.7 MSa/s
     - 26 cycles
     - two banks of 128 samples, bank (n/128) mod 2, address n mod 128
     - two memories of 8 bins, address {k mod 8, n mod 16}
     - 4

Stage one and stage two keep their three multipliers in both cases.

The plan estimated about 31,000 cells at four lanes and accepted two lanes as the fallback if trial synthesis came in heavy.
Trial synthesis came in well above the estimate at both values.

.. list-table:: Cell counts against the plan
   :header-rows: 1
   :widths: 26 10 16 48

   * - Netlist
     - LANES
     - Logic cells
     - Source
   * - plan's estimate
     - 4
     - about 31,000
     - requirements
   * - trial synthesis
     - 4
     - 54,097
     - run record *Trial synthesis and the lane count*
   * - trial synthesis
     - 2
     - 42,434
     - run record *Trial synthesis and the lane count*
   * - RTL freeze
     - 4
     - 54,048
     - run *Full run from a clean checkout*, sign-off ``size``

Two lanes would still miss the estimate by more than a third.
They would also halve the rate to 16.7 MSa/s, below the 33.3 MSa/s that this specification requires, and leave four SRAMs instead of the eight described under *Memories*.
LANES = 4 therefore stands, and the planned size is corrected to about 54,000 cells, within the sign-off ceiling of 62,000.

The two-lane build is released as a macro of its own, the derivative described under *Two-lane derivative*.


Floorplan
---------

The die is a rectangle 3 wide by 2 high.
Its size was set at RTL freeze from trial synthesis, for a starting utilization of 54%, counted as the synthesized standard-cell area plus the SRAM area over the core area:

   A\ :sub:`core` = (A\ :sub:`cells` + A\ :sub:`SRAM`) / 0.54, and the die height H solves (1.5 H - 2m)(H - 2m) = A\ :sub:`core`, with W = 1.5 H.

Here m is the core margin of 10 um on each side, and H is rounded to an even micron so that W is a whole micron.
The cell area is taken after the mapper's buffers are removed, because the flow removes them before placement.

.. list-table:: Die size at LANES = 4
   :header-rows: 1
   :widths: 30 30 40

   * - Quantity
     - Value
     - Derivation
   * - A\ :sub:`cells`
     - 820,789 um\ :sup:`2`
     - 54,050 synthesized cells
   * - A\ :sub:`SRAM`
     - 770,133 um\ :sup:`2`
     - 8 x 702.83 x 136.97 um\ :sup:`2` (96,267 um\ :sup:`2` each)
   * - A\ :sub:`core`
     - 2,946,152 um\ :sup:`2`
     - (820,789 + 770,133) / 0.54
   * - H
     - 1,418.00 um
     - 1,418.13 um, rounded to an even micron
   * - W
     - 2,127.00 um
     - 1.5 H
   * - Core
     - 2,106.72 by 1,394.82 um
     - the die less the margin, with its corners snapped to the 0.48 um sites and 3.78 um rows
   * - Starting utilization
     - 54.14%
     - 1,590,922 um\ :sup:`2` over 2,938,495 um\ :sup:`2`

These figures come from the trial synthesis at RTL freeze, and the README names the run.
The utilization lies slightly above 54% because the core loses its margin and snaps to the rows.
The flow keeps this die height (``DIE_HEIGHT`` in the flow settings) for every later run, so the outline does not follow small changes of the synthesized area.

The eight SRAM strips (702.83 by 136.97 um, pins on one long edge, Metal1 to Metal4 blocked) form four facing pairs, one in each corner.
The outer strip of a pair lies along the north or south core edge.
The inner strip faces it across a pin channel, which holds the address, write-data and read-capture registers of both memories.
The channel is planned at 90 um, and because the macros snap to the rows it is 93.6 um in the north pairs and 89.8 um in the south pairs.
The delay-line pairs (DL0 and DL1 northwest, DL2 and DL3 southwest) serve stage one, and the corner-turn pairs (CT0 and CT1 northeast, CT2 and CT3 southeast) serve the lanes.
Corridors are left between the pairs and the west and east core edges, so every pin channel is open at both ends.
They are planned at 50 um and are 49.9 um on the west side and 50.3 um on the east side after snapping to the sites.
A halo of 10 um around every strip is kept free of cells.

Signals cannot cross a strip from north to south, so each pin channel is entered from its ends.
The logic sits in the middle band and the centre columns:

* the FIFO and the sequencer at the west edge,
* stage one and the operand register at the centre west,
* lanes 0 and 1 at the entrance of the northeast channel, lanes 2 and 3 at the southeast one,
* stage two at the centre east,
* the output stage with the stall flop at the east edge.

The sample stream, reset and status pins are on the west edge in the middle band, and the result stream on the east edge in the middle band.
The test ports are on the south edge between the pairs.


Clocking
--------

The clock pin is on the west edge within 50 um of the southwest corner.
A trunk runs from the pin to the centre of the middle band and feeds a balanced tree.
The farthest sinks, at the far ends of the northeast pin channel, are about 3.2 mm of Manhattan distance from the pin, so the tree is planned for an insertion delay of at most 2.7 ns and a skew of at most 0.6 ns, SRAM clock pins included.
SRAM clock pins may be tapped slightly early, which helps both their read path and the 1 ns hold time of their data inputs at the slow corner.

Clock gating uses one pc_clock_gate for each pipeline stage of each unit, placed high in the tree, so that a frozen pipeline stops most of its clock tree.
The gate cell is a weak driver and the kit limits fanout to 8 on clock nets too.
A gate with a few close registers drives them directly, and a larger gate drives root buffers placed beside it, each of which drives leaves of at most eight nearby registers.
Every buffer below a gate is the smallest that keeps its clock pins' slew in bounds, and strong buffers are used only in the trunk and in the levels above the gates, so that the tree's power follows its load.
The FIFO entries and the configuration registers are gated by their own write enables.
Standard-cell power while stalled must be at most 15% of the power at full load, from the sustained run's activity.
The four-lane block's power at full load, from the same activity at the typical corner (1.2 V, 25 C), must be at most 150 mW.

The stall net starts at the stall flop beside the east edge and reaches a few hundred clock-gate enables and eight SRAM enable gates in one cycle.
It is buffered as a planned tree, and the flop may be duplicated beside the east edge if the tree needs it.

Timing is closed at the slow corner (1.08 V, 125 C) with 0.225 ns setup and 0.05 ns hold uncertainty and 5% derates, and hold is also met at the fast corner.
The sample stream has 3.0 ns of input and output delay, the result stream and its TREADY 3.75 ns, and every port 10 ns in scan shift.


Power grid
----------

* Metal1 followpins along the standard-cell rows.
* TopMetal1 straps 6 um wide running north to south, VDD and VSS alternating, each net on a 75.6 um pitch, connected down to the followpins by via stacks. These straps are also the block's supply pins.
* Over each SRAM, Metal5 straps 2 um wide on a 20 um pitch, which cross and connect the SRAM's Metal4 supply pins and are connected up to TopMetal1.

TopMetal2 belongs to the chip and stays empty.
Signals and clocks are routed on Metal1 to Metal5.
The static IR drop must stay within 3% of the supply on each rail, measured from the block's TopMetal1 pins.


Two-lane derivative
-------------------

The derivative iliamna_pc_2l is the LANES = 2 build of the same RTL, hardened as a macro of its own for a receiver that needs half the rate at a smaller outline and power.
Its top module, in rtl/iliamna_pc_2l.v, instantiates iliamna_pc with LANES = 2 as u_pc and has exactly the ports of the four-lane block.
Clock, modes, port budgets, arithmetic and every other target of this specification apply unchanged, and its results are the same bits as those of the four-lane block for the same input stream.
Only their timing differs.

.. list-table:: Derivative against the four-lane block
   :header-rows: 1
   :widths: 34 33 33

   * - Quantity
     - iliamna_pc
     - iliamna_pc_2l
   * - Slot and sender's spacing
     - 4 cycles
     - 8 cycles
   * - Rate at 133.3 MHz
     - 33.3 MSa/s
     - 16.7 MSa/s (at least 16.6 required)
   * - Processing latency
     - 22 cycles
     - 26 cycles, constant (at most 28 required)
   * - SRAMs
     - 8 (DL0 to DL3, CT0 to CT3)
     - 4 (DL0, DL1, CT0, CT1)
   * - Idle gap after TLAST or a packet
     - 80 cycles
     - 80 cycles (76 needed at 26 cycles of latency)
   * - Worst FIFO occupancy within the obligations
     - 14 entries
     - 8 entries
   * - Die
     - 2127 by 1418 um
     - 1749 by 1166 um

Both testbenches measure the latency and rate and print them as ``FIGURE latency_cycles`` and ``FIGURE msps``.

**Memories.**
The two delay-line banks hold 128 samples each, sample n in bank (n/128) mod 2 at address n mod 128.
The two corner-turn memories hold eight bins each, the delayed bin of branch k in memory k/8 at address {k mod 8, n mod 16}.
The read-capture registers are placed in the pin channels, as in the four-lane block.

**Idle gap.**
The slot length does not enter the gap, because a frozen cycle delays every later slot by one cycle at either slot length.
The last beat of a window leaves at most L + 3 + 48 cycles after the handshake of its TLAST sample, which is 77 cycles at the latency of 26.
The next beat may arrive in that cycle, since its slot starts in the following cycle, which runs, so the least gap is 76 cycles.
A packet that directly follows a sample commits at most L + 3 + 48 + 1 - 17 = 61 cycles after its last beat, within the same gap.
At the latency limit of 28 the least gap would be 78, so the obligation of 80 cycles stays as for the four-lane block, and one sender serves both macros.
The two-lane testbench's windows run sends its windows at the least gap of 76, with all 48 stall cycles on the last beat of a window, and fails at 75.

**FIFO.**
At the two-lane slot each frozen cycle adds one eighth of a sample, so 48 stall cycles queue 6 samples.
With the sample that has just been accepted and one commit marker, the FIFO holds at most 8 entries, and the windows run peaks at 7.
An empty FIFO fills only after about 130 frozen cycles at the sender's spacing, so the two-lane overflow run freezes the pipeline for 170 cycles and then sends a burst faster than the sender may, with its drops derived from the two-lane timing.

**Floorplan.**
The outline is fixed from the derivative's first synthesis by the formula under *Floorplan*.

.. list-table:: Die size of the derivative
   :header-rows: 1
   :widths: 30 30 40

   * - Quantity
     - Value
     - Derivation
   * - A\ :sub:`cells`
     - 684,446 um\ :sup:`2`
     - 43,279 synthesized cells
   * - A\ :sub:`SRAM`
     - 385,067 um\ :sup:`2`
     - 4 x 96,267 um\ :sup:`2`
   * - A\ :sub:`core`
     - 1,980,579 um\ :sup:`2`
     - (684,446 + 385,067) / 0.54
   * - H
     - 1,166.00 um
     - 1,165.74 um, rounded to an even micron
   * - W
     - 1,749.00 um
     - 1.5 H
   * - Core
     - 1,728.48 by 1,141.56 um
     - the die less the margin, snapped to the sites and rows
   * - Starting utilization
     - 54.20%
     - 1,069,513 um\ :sup:`2` over 1,973,164 um\ :sup:`2`

The die area of 2,039,334 um\ :sup:`2` is to join the locked limits as a goal on ``die_area_um2`` at the next review of the limits.

The two pairs lie along the south core edge as facing pairs with a channel of 90 um, DL0 and DL1 in the southwest corner next to the clock pin and the sample stream, and CT0 and CT1 in the southeast corner next to the result stream.
Each inner strip is placed unmirrored with its pins down, and each outer strip along the core edge is mirrored to face it.
Corridors of 50 um separate the pairs from the west and east core edges, and the column between the pairs is 222 um wide.
The logic fills the column and the band above the pairs, with the FIFO and the sequencer at the west edge above the delay-line pair, stage one at the east mouth of the delay-line channel, the lanes at the west mouth of the corner-turn channel, stage two above the corner-turn pair and the output stage with the stall flop at the east edge.
The sequencer is held beside the FIFO during global placement, because the placer otherwise pulls it between the two pairs' control pins into the column, which lengthens the path from the FIFO's empty flag to stage one by more than a millimetre.
The corridor between the corner-turn pair and the east core edge is kept free of cells, because the placer otherwise splits each lane between the two ends of its channel.
The stream pins are on the west and east edges in the band above the pairs, the clock pin on the west edge within 50 um of the southwest corner, and the test ports on the south edge in the column.

**Clock, grid and scan.**
The clock plan is that of the four-lane block, with a trunk from the southwest pin to the centre of the core.
The farthest sinks are about 2.9 mm of Manhattan distance from the pin, so the same limits of 2.7 ns insertion delay and 0.6 ns skew apply.
Its power at full load at the typical corner (1.2 V, 25 C) must not exceed 91.8 mW, its figure in release 1.3.
The grid, its layers and the empty TopMetal2 are as in the four-lane block.
Scan uses the same ports, with eight chains stitched by location, each about 840 flip-flops long.


Reference model and test vectors
--------------------------------

model/pc_model.py is the bit-exact reference.
It takes the accepted input beats in stream order and returns the output vectors, and model/test_model.py checks it against floating point and against the rules above.
FIFO overflow is a timing effect and is not modelled, so a vector generator that drops a beat does not pass it to the model.
A dropped commit marker is modelled by not passing its packet.

Vector files in tests/cases/ (four lanes) and tests/cases/lanes2/ (two lanes) are generated and committed with their generator:

* CASE_in.txt holds one input beat per line, ``GAP TUSER TLAST DATA``, where GAP is the number of idle cycles before the beat (decimal) and DATA has 6 hex digits.
* CASE_out.txt holds one output beat per line, ``LAST DATA``, where DATA has 36 hex digits with bit 143 first.

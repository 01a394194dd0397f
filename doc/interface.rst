Iliamna-PC interface
====================

Iliamna-PC takes complex samples and configuration packets on one AXI4-Stream input on its west edge and delivers 16-channel Doppler vectors on one 144-bit AXI4-Stream output on its east edge.
Every port is synchronous to the rising edge of clk, except rst_n, whose assertion is asynchronous.
The arithmetic behind the results is given in the specification, and model/pc_model.py reproduces every output bit.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 16 48

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - clk
     - in
     - 1
     - west, at the southwest corner
     - clock, 133.3 MHz in function, 25 MHz in scan shift
   * - rst_n
     - in
     - 1
     - west
     - reset, active low, asynchronous assertion
   * - s_axis_tdata
     - in
     - 24
     - west
     - sample or configuration word
   * - s_axis_tvalid
     - in
     - 1
     - west
     - input beat valid
   * - s_axis_tuser
     - in
     - 1
     - west
     - high on configuration beats
   * - s_axis_tlast
     - in
     - 1
     - west
     - end of receive window (sample) or end of packet
   * - s_axis_tready
     - out
     - 1
     - west
     - low only in reset
   * - stat_overflow
     - out
     - 1
     - west
     - sticky, a beat or marker was dropped at a full FIFO
   * - stat_cfg_error
     - out
     - 1
     - west
     - sticky, a configuration packet was dropped
   * - m_axis_tdata
     - out
     - 144
     - east
     - four output channels
   * - m_axis_tvalid
     - out
     - 1
     - east
     - output beat valid
   * - m_axis_tlast
     - out
     - 1
     - east
     - last beat of the vector of a TLAST sample
   * - m_axis_tready
     - in
     - 1
     - east
     - detector ready
   * - test_mode
     - in
     - 1
     - south
     - bypasses the reset synchronizer
   * - scan_en
     - in
     - 1
     - south
     - scan shift enable
   * - scan_in
     - in
     - 8
     - south
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - south
     - scan chain outputs

.. list-table:: Port timing budgets
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay
     - Output delay
   * - s_axis_*
     - func
     - 3.0 ns
     - 3.0 ns
   * - m_axis_*
     - func
     - 3.75 ns
     - 3.75 ns
   * - other ports
     - func
     - 3.0 ns
     - 3.0 ns
   * - every port
     - shift
     - 10 ns
     - 10 ns

The budgets are set against the mean clock arrival at the port registers.


Input stream
------------

A beat is accepted in a cycle in which s_axis_tvalid and s_axis_tready are both high.
s_axis_tuser selects its meaning.

.. list-table:: Input beat formats
   :header-rows: 1

   * - Beat
     - s_axis_tuser
     - s_axis_tdata
     - s_axis_tlast
   * - sample
     - 0
     - I in 11:0, Q in 23:12, both signed
     - 1 on the last sample of a receive window
   * - configuration header
     - 1
     - code type in bit 0 (0 Frank, 1 P4), output scale s in bits 2:1, bits 23:3 ignored
     - 0
   * - ramp entry R\ :sub:`k`, k = 0 to 15
     - 1
     - RI in 11:0, RQ in 23:12, both signed
     - 1 on R\ :sub:`15` only

A configuration packet is the header followed by R\ :sub:`0` to R\ :sub:`15`, 17 beats in all.
Its beats may be spaced by any number of idle cycles, but no sample may come between them.

As the sender, you must leave at least 4 cycles between sample handshakes (8 at LANES = 2).
You must also leave an idle gap of at least 80 cycles after every TLAST sample and after every configuration packet, before the next beat of any kind.
The input FIFO then never overflows while the detector's stalls stay within 48 cycles per receive window.


Output stream
-------------

Every accepted sample produces one vector of 16 channels, and the vectors leave in the order of the samples.
A vector is four beats, beat b carrying channels 4b to 4b+3.

.. list-table:: Output beat format
   :header-rows: 1

   * - Bits of m_axis_tdata
     - Content
   * - 17:0
     - channel 4b, I
   * - 35:18
     - channel 4b, Q
   * - 53:36
     - channel 4b+1, I
   * - 71:54
     - channel 4b+1, Q
   * - 89:72
     - channel 4b+2, I
   * - 107:90
     - channel 4b+2, Q
   * - 125:108
     - channel 4b+3, I
   * - 143:126
     - channel 4b+3, Q

Each field is signed 18 bits.
m_axis_tlast is high only on beat 3 of the vector of a sample that carried TLAST.
Channel d holds echoes with -16d cycles of Doppler per code, modulo 256, so channel 15 holds +16 cycles and channel 1 holds -16 cycles.

The block follows AXI4-Stream: once m_axis_tvalid is high, the beat and m_axis_tlast hold until it is accepted, except in reset.


Status flags
------------

.. list-table::
   :header-rows: 1

   * - Flag
     - Set
     - Cleared
   * - stat_overflow
     - in the cycle after a sample or a commit marker is dropped because the FIFO held 16 entries
     - only by reset
   * - stat_cfg_error
     - in the cycle after the beat that decides that a packet is dropped (header during a pending commit, early TLAST, 17th beat without TLAST, or an interrupting sample)
     - only by reset

Both flags are low in reset.


Latency and throughput
----------------------

Call H the cycle of a sample's input handshake.
The sample's slot starts at the later of cycle H+1 and SLOT running cycles after the previous slot's start (SLOT is 4 at LANES = 4 and 8 at LANES = 2).
A running cycle is one in which the pipeline is not frozen.
Beat 0 becomes visible a fixed number of running cycles after the slot start, and beats 1 to 3 follow in the next running cycles.

For a sample whose slot starts in cycle H+1 with no freeze in between, beat 0 is first visible in cycle H+L.
The latency L is constant and at most 28 cycles. It is 22 cycles at LANES = 4 and 26 at LANES = 2.
The testbench measures it and prints it as ``FIGURE latency_cycles``.

At full rate the block accepts one sample and delivers one vector every 4 cycles (33.3 MSa/s at 133.3 MHz), or every 8 cycles at LANES = 2 (16.7 MSa/s).


Two-lane derivative
-------------------

The two-lane macro iliamna_pc_2l has exactly the ports, pin edges, port budgets, packet formats and status flags given above, and it returns the same result bits for the same accepted input stream.
Only the timing at the ports differs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - At the ports
     - iliamna_pc
     - iliamna_pc_2l
   * - Least spacing between sample handshakes
     - 4 cycles
     - 8 cycles
   * - Processing latency L (beat 0 visible after the handshake)
     - 22 cycles
     - 26 cycles
   * - Vectors at full rate
     - one every 4 cycles (33.3 MSa/s)
     - one every 8 cycles (16.7 MSa/s)
   * - Result beats at full rate
     - in every cycle
     - in four of every eight cycles
   * - Idle gap after TLAST or a packet
     - 80 cycles
     - 80 cycles
   * - Stall budget per receive window

       A configuration packet inside a window starts a new budget for the samples after it.
     - 48 cycles
     - 48 cycles

At the two-lane spacing a frozen cycle adds only one eighth of a sample to the FIFO, so within the obligations the FIFO holds at most 8 entries.
If you send samples to the derivative at the four-lane spacing, its FIFO grows by one sample every 8 cycles, overflows after about 32 such samples, and sets stat_overflow.


Where requests meet
-------------------

The table gives the outcome wherever two requests meet on one resource or arrive in an order that the block must resolve.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A packet's header arrives while a commit is pending
     - The commit is pending from the cycle after the handshake of the earlier packet's TLAST beat to the cycle in which the active registers are loaded, so a header in the very next cycle always finds it pending.
       The new packet is dropped whole and writes no shadow register, stat_cfg_error is set, and the earlier packet is committed unchanged.
       A header that arrives 80 or more cycles after the earlier packet's TLAST finds the commit done when you keep the sender's obligations.
   * - A sample arrives in the middle of a packet
     - The sample is processed as an ordinary sample (it enters the FIFO and gives a vector).
       The packet is dropped, leaves no commit marker, and stat_cfg_error is set.
       Its remaining TUSER beats form a new packet, which is short and is dropped too.
   * - A packet with fewer than 17 beats (TLAST early)
     - Dropped at its TLAST, stat_cfg_error set, active configuration unchanged.
   * - A packet whose 17th beat has no TLAST
     - Dropped, stat_cfg_error set.
       Every TUSER beat up to and including the next TLAST, or up to the next sample, belongs to it.
   * - A sample beat arrives while the FIFO holds 16 entries
     - The beat is accepted at the port (s_axis_tready stays high) and dropped.
       stat_overflow is set.
       The dropped sample gets no slot, no vector and no sample count, and its TLAST is lost.
       The occupancy at the start of the cycle decides, even if an entry leaves in the same cycle.
   * - A commit marker meets a full FIFO
     - The marker is dropped and stat_overflow is set.
       The packet is not committed and no commit becomes pending, so the next packet is accepted.
       stat_cfg_error is not set.
   * - A sample and a commit marker in the FIFO
     - They leave in the order of arrival.
       A sample behind a marker starts its slot only after the commit, and it uses the new configuration with h = 0.
   * - TLAST on a sample
     - The sample uses the current history and its vector carries m_axis_tlast on beat 3.
       The history clears after it, so the next sample has h = 0.
       The sample count n is not changed.
   * - TLAST on a configuration beat
     - Ends the packet.
       TLAST on the header alone makes a short packet.
   * - Input beat while rst_n is low, in the cycle in which rst_n rises or in the cycle after it
     - Not accepted, because s_axis_tready is low.
       If rst_n rises in cycle c, s_axis_tready is high from cycle c+2.
       The sender holds the beat (AXI4-Stream).
   * - Input beat in the first cycle in which s_axis_tready is high after reset
     - Accepted.
       A sample gets n = 0 and h = 0 and is processed with the Frank table and s = 0.
       A header starts a packet (no commit is pending after reset).
   * - m_axis_tready low while m_axis_tvalid is high
     - The beat waits and holds.
       Every pipeline register and every SRAM enable is frozen from the next cycle, for as many cycles as the beat waits.
       One more beat, produced in the first waiting cycle, goes to the skid register and follows the waiting beat.
       The input FIFO keeps accepting.
   * - m_axis_tready low while m_axis_tvalid is low
     - No freeze.
       The pipeline runs, and when a beat becomes valid it waits, and the freeze follows from the next cycle.
   * - m_axis_tready high while m_axis_tvalid is low
     - No effect.
   * - A sample arrives while earlier samples are queued (backlog)
     - It waits in the FIFO, its slot starts by the slot-start rule, and its vector follows the previous one in order.
       The fixed latency applies only to a sample whose slot starts in the cycle after its handshake.
   * - A freeze during a window at full rate
     - Every later slot of the window starts later by the number of frozen cycles, until an input gap absorbs the delay.
   * - A read and a write on one SRAM address
     - Never issued in one cycle.
       Tap 0 and branch 0 bypass memory, every delay-line read is at least 15 samples older than the sample written, and each corner-turn read is issued after the write of the word that it reads, so it returns the new word.
   * - A reset in mid-traffic
     - Every queued sample, every slot in flight and every beat not yet accepted is discarded, m_axis_tvalid falls, and the configuration returns to its reset value.
       A packet in progress is forgotten without setting stat_cfg_error.

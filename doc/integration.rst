Iliamna-PC integration notes
============================

Iliamna-PC is a flat hard macro on IHP SG13G2, 2,127.00 by 1,418.00 um, with one clock at 133.3 MHz.
It takes complex samples from the digital down-converter on its west edge and delivers 16-channel Doppler vectors to the CFAR detector on its east edge.
Place it with its west edge toward the down-converter and its southwest corner toward the clock generator.
The ports, stream formats and the latency are given in the interface description, and the function and the physical plan in the specification.

The block is not signed off.
Figures in these notes come from run *Full run from a clean checkout*, which is not signed off (two open items, see the README).


Hand-off views
--------------

The Makefile builds every view from a clean checkout.
``make finish`` runs the clock tree, routing and finishing stages and writes the layout, the abstract, the netlist, the constraints and the parasitics.
``make views`` then writes the timing models from the final database.
The files are placed in ``build/flow/lanes4/``.

.. list-table::
   :header-rows: 1
   :widths: 26 36 38

   * - View
     - File
     - Content
   * - GDS
     - ``10_final.gds``
     - layout with the cells' and the SRAMs' layouts merged in
   * - LEF abstract
     - ``iliamna_pc.lef``
     - outline, pins, and obstructions on Metal1 to TopMetal1
   * - Netlist
     - ``10_final.v``
     - scan-inserted netlist of the routed layout, chains stitched, filler cells removed
   * - Liberty, slow corner
     - ``views/iliamna_pc_slow.lib``
     - timing model at 1.08 V and 125 C from the slow parasitics
   * - Liberty, fast corner
     - ``views/iliamna_pc_fast.lib``
     - timing model at the fast corner from the fast parasitics
   * - SDC
     - ``iliamna_pc.sdc``
     - implementation constraints, written from the final database
   * - SPEF
     - ``iliamna_pc_slow.spef``, ``iliamna_pc_fast.spef``
     - parasitics of the routed layout at the slow and fast corners

The parasitics are extracted with the platform's nominal rules.
The slow file carries 12% more capacitance and the fast file 12% less, which is the spread between the kit's maximum and minimum extraction.

The SDC holds the functional period with scan_en and test_mode left free, so that one set of constraints covers the functional and the shift paths during implementation.
The sign-off constraints by mode are ``constraints/iliamna_pc.func.sdc`` and ``constraints/iliamna_pc.shift.sdc``.

The timing models are written with a clock source latency of zero and without driving cells on the inputs.
The top adds its own source latency and drivers.


Pins
----

Every signal pin is on Metal3 on the west and east edges and on Metal2 on the south edge.
The flow places each group of pins within a region derived from the macro placement, and the LEF abstract gives the exact position of every pin.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Pins
     - Edge
     - Region
   * - s_axis_tdata, s_axis_tvalid, s_axis_tuser, s_axis_tlast, s_axis_tready, rst_n, stat_overflow, stat_cfg_error
     - west
     - middle band, 385.1 to 1,018.2 um from the south die edge
   * - m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tready
     - east
     - middle band, 385.1 to 1,018.2 um from the south die edge
   * - test_mode, scan_en, scan_in, scan_out
     - south
     - between the west and east SRAM pairs, 772.8 to 1,344.6 um from the west die edge
   * - clk
     - west
     - 21.3 to 41.3 um from the south die edge

The middle band lies between the inner SRAM strips of the north and south pairs, and the stream pins face the logic that uses them.
On the current layout the west pins lie between 673.7 and 736.7 um, the east pins between 497.3 and 803.9 um, and the clock pin at 39.5 um.


Power
-----

The supply pins are the block's TopMetal1 straps.
They are 6 um wide and run north to south across the whole core, VDD and VSS alternating, each net on a 75.6 um pitch.
Connect the chip's grid to them with vias from TopMetal2.

TopMetal2 is yours.
The block puts no shape on it, and the LEF abstract declares no obstruction on it, so you can run the chip's straps and wide signals across the block.
Inside the block, signals and clocks use Metal1 to Metal5, and the grid uses Metal1, Metal5 and TopMetal1.

The static IR drop limit is 3% of the supply on each rail, measured from the block's TopMetal1 pins to the cells.
That 3% is the block's own share, because the drops of the levels add.
The drop of the chip's grid from the pads down to the TopMetal1 pins must be budgeted separately at the top.
The final layout of run *Full run from a clean checkout* drops 0.08% (0.91 mV) from those pins at the workload's power.


Clock
-----

clk enters on the west edge near the southwest corner, where the chip's clock generator sits.
A trunk of three strong buffers runs from the pin to the centre of the core, and a tree of four buffer stages reaches the clock gates. Each gate is cloned by location so that its registers span at most 250 um, and every gate drives exactly three buffer stages, so every gated register sits at the same depth. The SRAM clock pins and the few ungated registers are tapped from the tree at the registers' mean arrival, the SRAM pins 0.1 ns earlier.

The insertion delay that the block presents at the clk pin is at most 2.7 ns at the slow corner, with a skew of at most 0.6 ns, SRAM clock pins included.
The Liberty models carry it as the minimum and maximum clock-tree path of clk.
On the extracted layout of run *Full run from a clean checkout*, ``make clock-report`` reads 2.356 ns of insertion delay and 0.410 ns of skew at the slow corner, with the SRAM clock pins at 2.034 to 2.192 ns.
Use the figures of the models that you receive.


Port timing
-----------

The port budgets are part of the block's locked limits.
An input delay is the time that the chip may take from the clock edge to the block's input pin.
An output delay is the time that the chip may take from the block's output pin to its own capturing register.
Both are referred to the mean clock arrival at the block's registers, so the block's insertion delay is not charged to your side.
Minimum delays are zero in every case.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay
     - Output delay
     - Driver
     - Load
   * - s_axis_*
     - func
     - 3.0 ns
     - 3.0 ns
     - sg13g2_buf_4
     - 10 fF
   * - m_axis_*
     - func
     - 3.75 ns
     - 3.75 ns
     - sg13g2_buf_4
     - 30 fF
   * - other ports
     - func
     - 3.0 ns
     - 3.0 ns
     - sg13g2_buf_4
     - 10 fF
   * - every port
     - shift
     - 10 ns
     - 10 ns
     - sg13g2_buf_4
     - 10 fF

The result stream crosses the die to the detector, which is why it has the larger budget and load.
Setup is closed at the slow corner (1.08 V, 125 C) with 0.225 ns of uncertainty and 5% derates, and hold at both corners with 0.05 ns.


Reset and modes
---------------

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - clk
   * - functional
     - 0
     - 0
     - 133.3 MHz
   * - scan shift
     - 1
     - 1
     - 25 MHz

Hold test_mode and scan_en low in functional operation.
The functional constraints fix both at 0, so no other value is timed.

rst_n is active low.
Its assertion is asynchronous, and its release passes a two-stage synchronizer.
Hold rst_n low for at least 4 cycles with the clock running, so that every clock-gate latch and every SRAM port sees the cleared enables.
s_axis_tready stays low while rst_n is low and for two cycles after its release, and the first cycle with s_axis_tready high accepts a beat.
rst_n has the 3.0 ns input budget of the control ports, and its path to every reset pin is held to one period.

With test_mode high the synchronizer is bypassed, and rst_n reaches every reset pin directly, within 40 ns.
Hold rst_n high while you shift, because a low rst_n clears every flip-flop with a reset in the middle of the chains.


Scan
----

The block is full scan with eight chains, scan_in[i] to scan_out[i].
The chains are stitched after global placement by location.
The scan flip-flops are ordered along a serpentine path over horizontal strips 40 um high, from the south core edge to the north one, and the path is cut into eight equal parts.
Chain 0 therefore covers the southern part of the core and chain 7 the northern part.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - chains
     - 8
   * - scan flip-flops on the current layout
     - 7,437
   * - length
     - 930 (chains 0 to 4) and 929 (chains 5 to 7)
   * - shift clock
     - 25 MHz on clk
   * - scan_out driver
     - sg13g2_buf_2 beside the last flip-flop of the chain

The two flip-flops of the reset synchronizer are not scan flip-flops, so no chain passes through the synchronizer's first stage.
The SRAMs are not in the chains.
With scan_en high every clock gate is open, and both enables of every SRAM are held low, so shifting never reads or writes a memory.
Only scan shift is a timed test mode, and capture is not timed as a mode of its own.
The own scan shift simulation (``make check-scan``) shifts a pattern through all eight chains of the final netlist (7,537 flip-flops, 942 or 943 a chain).


What you must keep
------------------

The block meets its input budget only if the sender keeps these rules:

* At least 4 cycles between sample handshakes.
* An idle gap of at least 80 cycles after every sample with TLAST and after every configuration packet, before the next beat of any kind.
* No sample between the beats of a configuration packet.

The detector may hold m_axis_tready low until it sees m_axis_tvalid, as AXI4-Stream allows.
Its stalls must total at most 48 cycles per receive window.
Within that budget the 16-entry input FIFO never overflows.
A beat that meets a full FIFO is dropped and sets stat_overflow, and a dropped configuration packet sets stat_cfg_error.
Both flags stay set until reset, so watch them at the top.

The processing latency is 22 cycles from the input handshake to the first beat of the vector, for a sample whose slot starts in the cycle after its handshake.
Range-gate alignment can use it as a constant offset.
A stall delays the later vectors of the window by its length until an input gap absorbs the delay.


Status of the figures
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Figure
     - Target
     - Status
   * - processing latency
     - at most 28 cycles
     - 22 cycles, measured by the testbench on the RTL
   * - sustained rate
     - 33.3 MSa/s
     - 33.3 MSa/s, measured by the testbench on the RTL
   * - die and starting utilization
     - 3:2, 54%
     - 2,127.00 by 1,418.00 um at 54.14%, fixed at RTL freeze
   * - clock insertion delay and skew
     - 2.7 ns, 0.6 ns
     - 2.356 ns and 0.410 ns
   * - static IR drop
     - 3% per rail
     - 0.08% (0.91 mV)
   * - stall response
     - freeze in the next cycle
     - held on the final netlist
   * - standard-cell power while stalled
     - 15% of full load
     - 6.2% at the slow corner, with parasitics
   * - scan shift through every chain
     - every chain
     - all eight chains on the final netlist

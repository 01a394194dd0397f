Iliamna-PC integration notes
============================

Iliamna-PC is a flat hard macro on IHP SG13G2, 2,127.00 by 1,418.00 um, with one clock pin for 133.3 MHz.
It takes complex samples from the digital down-converter on its west edge and delivers 16-channel Doppler vectors to the CFAR detector on its east edge.
The ports, stream formats and handshakes are given in the interface description, and the function and the physical plan in the specification.

Release 1.4 hands over this block with a clock tree built for its load, which brings its power at full load at the typical corner (1.2 V, 25 C) to 145.9 mW (162.2 mW in release 1.3).
It is signed off: sign-off passes, every own check passes, and its known limits are listed under `Known limits`_.
The two-lane derivative iliamna_pc_2l (`Two-lane derivative iliamna_pc_2l`_) is signed off in the same release and handed over with it.
Every figure in these notes names the run that measured it.
The four-lane figures come from run *Commit held in frozen cycles: both blocks rebuilt*, the four-lane build at commit 405d784, unless a row names another run.


Placement and orientation
-------------------------

Place the macro unrotated (R0).
Its west edge then faces the down-converter, its east edge faces the detector across the die, and its southwest corner faces the chip's clock generator beside the ADC interface.
The pins, the clock entry and the port budgets below all assume this orientation.

The sample stream is short and enters the middle of the west edge.
The result stream has to cross the die to the detector, which is why it has the larger port budget and load.
The clock pin sits at the south end of the west edge, so the clock generator's output can reach it over a short route.

The LEF abstract blocks the outline on Metal1 to TopMetal1 except at the pins.
TopMetal2 is not blocked (see `Power`_).


Pins
----

Every signal pin is on Metal3 on the west and east edges, and on Metal2 on the south edge.
The floorplan places each group within a region derived from the SRAM placement, at least 2 um apart.
The regions below are fixed by the floorplan, and the LEF abstract gives the exact position of every pin.

.. list-table:: Pin regions
   :header-rows: 1
   :widths: 38 10 10 42

   * - Pins
     - Edge
     - Layer
     - Region
   * - s_axis_tdata, s_axis_tvalid, s_axis_tuser, s_axis_tlast, s_axis_tready, rst_n, stat_overflow, stat_cfg_error
     - west
     - Metal3
     - middle band, 385.1 to 1,018.2 um above the south die edge
   * - m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tready
     - east
     - Metal3
     - middle band, 385.1 to 1,018.2 um above the south die edge
   * - test_mode, scan_en, scan_in, scan_out
     - south
     - Metal2
     - between the west and east SRAM pairs, 772.8 to 1,344.6 um from the west die edge
   * - clk
     - west
     - Metal3
     - 21.3 to 41.3 um above the south die edge

The middle band lies between the inner SRAM strips of the north and south pairs, and the stream pins face the logic that uses them.
Within these regions the pins move from run to run.

.. list-table:: Pin positions (pin centres)
   :header-rows: 1

   * - Pins
     - Position
   * - west edge group
     - 677.9 to 740.9 um above the south die edge
   * - east edge group
     - 497.3 to 803.9 um above the south die edge
   * - scan_in, scan_out
     - 774.7 to 810.7 um from the west die edge
   * - test_mode, scan_en
     - 1,062.7 and 1,065.1 um from the west die edge
   * - clk
     - 39.5 um above the south die edge


Clock
-----

clk enters near the southwest corner.
A trunk of strong buffers runs from the pin north along the west corridor and east along the middle band to the centre of the core, and a tree of four buffer stages reaches the clock gates.
Each gate is cloned by location so that its registers span at most 250 um.
A gate with more than eight registers drives root buffers beside it, which drive leaves of at most eight registers within 120 um, each leaf under the smallest buffer for its load; a gate with a few close registers drives them directly.
Delay cells ahead of the gates balance the branches to a common arrival, and the SRAM clock pins and the few ungated registers are tapped at that arrival, the SRAM pins 0.1 ns earlier.

The port budgets are counted from the mean clock arrival at the block's registers.
Your clock tree must therefore deliver the launching and capturing edges of the neighbouring blocks balanced to clk plus this mean insertion delay at each corner.
The Liberty models carry the block's clock-tree path as the minimum and maximum latency of clk, so a top-level timing run with the models balances against it directly.
Use the figures of the models that you receive, and the table below for planning.

.. list-table:: Clock insertion delay and skew
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Figure
     - Slow
     - Typical
     - Fast
     - Source
   * - mean arrival at the registers (insertion delay to balance)
     - 2.063 ns
     - 1.338 ns
     - 0.919 ns
     - sign-off ``clocks``
   * - largest insertion delay over every sink (limit 2.7 ns)
     - 2.484 ns
     - not measured
     - not measured
     - ``make clock-report``
   * - insertion delay at the SRAM clock pins
     - 2.026 to 2.124 ns
     - not measured
     - not measured
     - ``make clock-report``
   * - skew over every sink, SRAM pins included (limit 0.6 ns)
     - 0.511 ns
     - not measured
     - not measured
     - ``make clock-report``
   * - skew at the port registers
     - 0.280 ns
     - 0.170 ns
     - 0.113 ns
     - sign-off ``clocks`` (port_skew)
   * - largest clock-pin slew (limit 150 ps)
     -
     - 111 ps
     -
     - sign-off ``clocks``

Some branches are clocked early or late on purpose, as useful skew: the clock-tree stage moves a gate's registers later where they capture paths with less than 0.6 ns of placed setup slack and launch paths with more, and earlier in the converse case, by at most 0.3 ns.
In this layout 62 of 404 branches are moved, all of them later, among them four copies of the stage-one butterfly gate by +0.14 to +0.30 ns.
Eight of the moved gates clock input FIFO entries (+0.19 ns), whose registers capture s_axis_tdata, and they set the skew at the port registers in the table above.
Sign-off times the port budgets with these arrivals, and the Liberty models carry them.
The earliest sink (1.972 ns) and the latest (2.484 ns) are both stage-two collect registers, at the slow corner.

The insertion delay and skew limits of the specification are held at the slow corner, where the tree is slowest.


Port timing
-----------

The port budgets are part of the block's locked limits and are written into the sign-off constraints of each mode.
An input delay is the time that the chip may take from its launching clock edge to the block's input pin.
An output delay is the time that the chip may take from the block's output pin to its own capturing register.
Both are referred to the mean clock arrival at the block's registers, so the block's insertion delay is not charged to your side.
Minimum delays are zero in every case.

.. list-table:: Port budgets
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
   * - rst_n, stat_overflow, stat_cfg_error, scan ports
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
     - 10 fF, 30 fF on the m_axis outputs

In both modes the constraints load the m_axis outputs with 30 fF.
Setup is closed at the slow corner (1.08 V, 125 C) with 0.225 ns of uncertainty and 5% derates, and hold at the slow, typical and fast corners with 0.05 ns.
rst_n is an asynchronous input, so its budget is a bound instead of a clocked delay (see `Reset`_).


Reset
-----

rst_n is active low and is the only reset.
Its assertion is asynchronous, and its release passes the two-stage synchronizer pc_reset_sync.
Hold rst_n low for at least 4 cycles with the clock running, so that every clock-gate latch and both ports of every SRAM see the cleared enables.
s_axis_tready stays low while rst_n is low.
If rst_n rises in cycle c, s_axis_tready is high from cycle c+2, and that cycle accepts a beat.
m_axis_tvalid is low throughout reset, and m_axis_tready is ignored.

In functional mode the path from rst_n to every reset pin is held to one period (7.5 ns) from the pin, without a hold check.
With test_mode high the synchronizer is bypassed, and rst_n reaches every reset pin directly within 40 ns.


Modes and scan
--------------

.. list-table:: Modes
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
Each mode's constraints fix both pins at a constant, so a change of either one is not timed by sign-off.
Allow at least 40 ns between a change of scan_en or test_mode and the next clock edge.
The implementation constraints held these paths to five functional periods (37.5 ns).

The block is full scan with eight chains, scan_in[i] to scan_out[i].
The chains are stitched after global placement along a serpentine path over horizontal strips 40 um high, from the south core edge to the north one, and the path is cut into eight parts.
Chain 0 therefore covers the southern part of the core and chain 7 the northern part.
Each scan_out is driven by an sg13g2_buf_2 placed beside the last flip-flop of its chain.

To shift, raise test_mode, hold rst_n high, raise scan_en and clock at 25 MHz.
Shift at least as many cycles as the longest chain has flip-flops.
A low rst_n during shift clears every flip-flop with a reset in the middle of the chains.
With scan_en high every clock gate is open, and both enables of every SRAM are held low, so shifting never reads or writes a memory.
The SRAMs and the two flip-flops of the reset synchronizer are not in the chains.
Only scan shift is a timed mode, and capture is not timed as a mode of its own.

.. list-table:: Scan chains
   :header-rows: 1

   * - Item
     - Value
   * - scan flip-flops
     - 7,537
   * - chain 0
     - 943 flip-flops
   * - chains 1 to 7
     - 942 flip-flops each
   * - shift clock
     - 25 MHz on clk
   * - shift through every chain of the final netlist
     - passed (``make check-scan``)

The chain lengths follow from the flip-flop count, so they change when the count does.


Power
-----

The supply pins are the block's TopMetal1 straps.
They are 6 um wide and run north to south across the core, VDD and VSS alternating, each net on a 75.6 um pitch.
Connect the chip's grid to them with vias from TopMetal2.

TopMetal2 is reserved for the chip.
The block puts no shape on it, and the LEF abstract declares no obstruction on it, so you can run the chip's straps and wide signals across the block.
Inside the block, signals and clocks use Metal1 to Metal5, and the grid uses Metal1, Metal5 and TopMetal1.

The static IR drop target is 3% of the supply on each rail, from the chip's pads to the cells.
The drops of the chip's grid and of the block's own grid add, so the 3% is shared between the two levels.
The block is checked from its TopMetal1 pins down to the cells.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 40 20 40

   * - Share
     - Drop per rail
     - Source
   * - block, TopMetal1 pins to the cells, at the workload's power (145.9 mW, typical corner)
     - VSS 0.122% (1.46 mV), VDD 0.057% (0.68 mV)
     - sign-off ``ir`` and ``power``
   * - left for the chip, pads to the block's TopMetal1 pins
     - VSS 2.88% (34.5 mV), VDD 2.94% (35.3 mV)
     - 3% less the block's drop, of the 1.2 V supply

Budget the chip's grid over the block within the second row.


Hand-off views
--------------

``make views`` builds every view from a clean checkout into ``build/views/``.
It runs whatever stages are missing, from synthesis through routing and finishing.

.. list-table:: Hand-off views in ``build/views/``
   :header-rows: 1
   :widths: 22 32 46

   * - View
     - File
     - Content
   * - GDS
     - ``10_final.gds``
     - layout with the cells' and the SRAMs' layouts merged in
   * - LEF abstract
     - ``iliamna_pc.lef``
     - outline, pins, and obstructions on Metal1 to TopMetal1
   * - netlist
     - ``10_final.v``
     - scan-inserted netlist of the routed layout, chains stitched, filler cells removed
   * - Liberty, slow
     - ``iliamna_pc_slow.lib``
     - timing model at 1.08 V and 125 C from the slow parasitics
   * - Liberty, fast
     - ``iliamna_pc_fast.lib``
     - timing model at 1.32 V and -40 C from the fast parasitics
   * - SPEF
     - ``iliamna_pc_slow.spef``, ``iliamna_pc_fast.spef``
     - parasitics of the routed layout at the slow and fast corners
   * - SDC
     - ``iliamna_pc.func.sdc``, ``iliamna_pc.shift.sdc``
     - the constraints of the functional and the scan shift mode

The LEF abstract and both Liberty models are also committed under ``views/``, and sign-off holds the committed files equal to the rebuilt ones (Liberty figures within 1%).
You can therefore plan with the committed files without running the flow.

Each Liberty model is written in a session that loads its corner alone, because with both corners loaded the fast model would take the slow corner's clock-to-output.
The models are written with a clock source latency of zero and without driving cells on the inputs, and the top adds its own.

The parasitics are extracted with the platform's nominal rules.
The slow file carries 12% more capacitance and the fast file 12% less, which is the spread between the kit's maximum and minimum extraction.

.. list-table:: Checks of the views
   :header-rows: 1
   :widths: 28 72

   * - Check
     - What it holds
   * - ``make check-views``
     - the LEF abstract against the layout, and the port-to-register slacks of each Liberty model against flat timing of the routed layout at the same corner, within 10 ps
   * - sign-off ``rebuilt``
     - the committed LEF abstract and Liberty models against the ones just built
   * - sign-off ``drc``, ``lvs``
     - the GDS against the kit's main DRC rules with no waiver, and against the netlist
   * - sign-off ``equiv``, ``gatesim``
     - the final netlist against the synthesized netlist, and the testbench on the final netlist
   * - sign-off ``parasitics``
     - every loaded net of the layout annotated at each corner

The four-lane build of run *Commit held in frozen cycles: both blocks rebuilt* passed drc, lvs, equiv, gatesim, parasitics and ``rebuilt`` on the views that it built.
``make check-views`` on its views passed: the abstract has every pin on its edge and layer, and each model's 27 port slacks lie within 1.0 ps (slow) and 0.9 ps (fast) of flat timing.


Measured behaviour
------------------

The specification asks for three figures beside the sign-off checks.

.. list-table:: Latency, stall response and stalled power
   :header-rows: 1
   :widths: 24 22 30 24

   * - Figure
     - Target
     - Result
     - Source
   * - processing latency, stalls excluded
     - constant, at most 28 cycles
     - 22 cycles, spread 0 over every testbench run
     - testbench (bench_latency_cycles, latency_spread)
   * - stall response
     - every pipeline register and all eight SRAM enables frozen in the cycle after a waiting beat meets m_axis_tready low
     - 6,427 registers and 8 SRAMs held in 2,777 frozen cycles of the final netlist, with 182 to 198 freezes and releases in each cycle of the slot, and a commit marker at the FIFO head with stage two past the last beat ahead of it in 9 freezes
     - ``make check-stall``
   * - standard-cell power at full load, slow corner
     -
     - 88.4 mW (101.5 mW in release 1.2)
     - ``make check-power``
   * - standard-cell power while stalled, slow corner
     - at most 15% of full load
     - 6.70 mW, 7.6% of full load (5.88 mW, 5.8% in release 1.2)
     - ``make check-power``
   * - standard-cell power while stalled, typical corner
     - at most 15% of full load
     - 7.6% of full load
     - ``make check-power``

The stalled power rose while the power at full load fell, because a stall stops only the gated branches of the clock tree: the trunk, the levels above the gates and the delay cells ahead of them keep running.

The latency counts from the input handshake to the first beat of the vector, for a sample whose slot starts in the cycle after its handshake.
Range-gate alignment can use it as a constant offset.
A stall delays the later vectors of the window by its length until an input gap absorbs the delay.
The power figures use the sustained run's activity on the final netlist with extracted parasitics, over its load window and its stall window.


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


Known limits
------------

* Setup closes with +0.116 ns at the slow corner, and the skew over every clock sink is 0.511 ns against the specification's 0.6 ns. The useful skew is set in steps of one delay cell (0.14 to 0.60 ns at the slow corner), and the routed tree's arrivals differ from the clock-tree stage's estimates by up to 0.25 ns in places (the derivative's butterfly branch), so the margin to the skew limit is small.
* The worst clock-pin slew is 111 ps against 150 ps at the typical corner, on lane-2 registers whose leaf buffer, placed in a pin channel, the stage after the ECO strengthened.
* The sections above cover the four-lane block. The two-lane derivative has its own section, `Two-lane derivative iliamna_pc_2l`_, with its own known limits.
* The largest insertion delay and the skew over every sink are measured at the slow corner only. At the typical and fast corners only the mean arrival at the registers is measured.
* Capture in scan mode is not timed as a mode of its own, and a change of scan_en or test_mode is not timed by sign-off.
* Sign-off runs the kit's main DRC rules. The extra rules were run once on the release 1.4 GDS and found no marker in 862 rules; the SRAMs are black boxes to both rule sets, and density was not checked.
* The IR drop is static, at the power of the sustained run.


Two-lane derivative iliamna_pc_2l
---------------------------------

iliamna_pc_2l is the two-lane build of the same RTL, a flat hard macro of its own, 1,749.00 by 1,166.00 um, with four SRAMs and half the rate: one sample and one 16-channel vector every eight cycles (16.7 MSa/s) at the same 133.3 MHz clock.
Its ports, stream formats, modes, reset, port budgets and arithmetic are those of the four-lane block, and everything in the sections above holds for it unless this section says otherwise.
The interface description lists what differs at the ports, and the specification's section *Two-lane derivative* gives the slot, latency, address maps and obligations.

Release 1.4 signs it off: sign-off passes, every own check passes, and nothing is open.
Every figure in this section comes from run *Commit held in frozen cycles: both blocks rebuilt*, the derivative build at commit e080ca5, and describes that layout and the views committed with it.

.. image:: layout_2l.png
   :alt: Routed layout of iliamna_pc_2l

The routed layout: the delay-line pair DL0 and DL1 in the southwest corner, the corner-turn pair CT0 and CT1 in the southeast corner, each pair's pin channel between its two strips, the logic in the column between the pairs and the band above them, and the TopMetal1 straps running north to south.

**Placement and orientation.**
Place the macro unrotated (R0), with its west edge towards the down-converter, its east edge towards the detector and its southwest corner towards the clock generator, as for the four-lane block.
The cell names of the two macros do not clash: each final netlist is one flat module, iliamna_pc_2l for the derivative and iliamna_pc for the four-lane block, and each GDS has its own top cell of that name with the kit's cells and SRAM below it.

**Pins.**
Every signal pin is on Metal3 on the west and east edges and on Metal2 on the south edge, at least 2 um apart, as for the four-lane block.
The regions differ, because both SRAM pairs lie along the south core edge.

.. list-table:: Pin regions and positions of the derivative (pin centres)
   :header-rows: 1
   :widths: 34 8 8 25 25

   * - Pins
     - Edge
     - Layer
     - Region
     - Position
   * - s_axis_tdata, s_axis_tvalid, s_axis_tuser, s_axis_tlast, s_axis_tready, rst_n, stat_overflow, stat_cfg_error
     - west
     - Metal3
     - band above the pairs, 385.1 to 1,102.9 um above the south die edge
     - 551.9 to 614.9 um above the south die edge
   * - m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tready
     - east
     - Metal3
     - band above the pairs, 385.1 to 1,102.9 um above the south die edge
     - 430.1 to 736.7 um above the south die edge
   * - test_mode, scan_en, scan_in, scan_out
     - south
     - Metal2
     - the column between the pairs, 772.8 to 975.4 um from the west die edge
     - scan_in and scan_out 774.7 to 810.7 um, scan_en 873.1 um and test_mode 875.5 um from the west die edge
   * - clk
     - west
     - Metal3
     - within 50 um of the southwest corner
     - 39.5 um above the south die edge

The LEF abstract ``views/iliamna_pc_2l.lef`` gives the exact position of every pin and blocks the outline on Metal1 to TopMetal1 except at the pins; TopMetal2 is not blocked.

**Clock.**
The clock plan is the four-lane block's: a trunk from the southwest pin to the centre of the core, four buffer stages to the cloned clock gates, leaves sized for their load below each gate, delay cells ahead of the gates to balance the branches, and the SRAM clock pins tapped early.
Unlike the four-lane block, each pin channel's registers are kept on branches of their own, and the useful skew moves a branch by at most 0.15 ns either way, because the routed upper tree lands the latest sinks about 0.25 ns after the tree stage's estimate.
In this layout 100 of 374 branches are moved, among them twelve input FIFO entry gates by 0.002 to 0.114 ns earlier.
The stage after the ECO found no slow clock driver and no setup miss, and left the layout unchanged.
Balance your clock tree to clk plus the mean insertion delay below, or use the latency carried by the Liberty models.

.. list-table:: Clock insertion delay and skew of the derivative
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Figure
     - Slow
     - Typical
     - Fast
     - Source
   * - mean arrival at the registers (insertion delay to balance)
     - 2.162 ns
     - 1.406 ns
     - 0.975 ns
     - sign-off ``clocks``
   * - largest insertion delay over every sink (limit 2.7 ns)
     - 2.526 ns
     - not measured
     - not measured
     - ``make clock-report DESIGN=iliamna_pc_2l``
   * - insertion delay at the SRAM clock pins
     - 2.093 to 2.263 ns
     - not measured
     - not measured
     - ``make clock-report DESIGN=iliamna_pc_2l``
   * - skew over every sink, SRAM pins included (limit 0.6 ns)
     - 0.522 ns
     - not measured
     - not measured
     - ``make clock-report DESIGN=iliamna_pc_2l``
   * - skew at the port registers
     - 0.180 ns
     - 0.108 ns
     - 0.067 ns
     - sign-off ``clocks`` (port_skew)
   * - largest clock-pin slew (limit 150 ps)
     -
     - 103 ps
     -
     - sign-off ``clocks``

The earliest sink is an output-unit register of stage two (2.004 ns) and the latest a stage-one multiplier register (2.526 ns), both at the slow corner.

**Port timing.**
The port budgets, drivers, loads, uncertainty and derates are those of `Port timing`_, referred to the derivative's own mean clock arrival.
At the slow corner setup closes with +0.036 ns and hold with +0.131 ns; at the fast corner hold closes with +0.043 ns (sign-off ``slack`` and ``corners``).

**Scan.**
Eight chains, scan_in[i] to scan_out[i], stitched by location after global placement from the south core edge to the north one, shifted at 25 MHz with test_mode and scan_en high, as in `Modes and scan`_.

.. list-table:: Scan chains of the derivative
   :header-rows: 1

   * - Item
     - Value
   * - scan flip-flops
     - 6,714
   * - chains 0 and 1
     - 840 flip-flops each
   * - chains 2 to 7
     - 839 flip-flops each
   * - shift through every chain of the final netlist
     - passed (``make check-scan DESIGN=iliamna_pc_2l``)

**Power and IR drop.**
The grid is the four-lane block's: TopMetal1 straps 6 um wide, north to south, VDD and VSS alternating on a 75.6 um pitch per net, and nothing on TopMetal2.

.. list-table:: Power and static IR drop of the derivative
   :header-rows: 1
   :widths: 40 20 40

   * - Share
     - Value
     - Source
   * - power at the workload, typical corner (1.2 V, 25 C), SRAMs included
     - 82.3 mW
     - sign-off ``power``
   * - block, TopMetal1 pins to the cells, per rail
     - 0.053% (0.64 mV) on each rail
     - sign-off ``ir``
   * - left for the chip, pads to the block's TopMetal1 pins
     - 2.95% (35.4 mV)
     - 3% less the block's drop, of the 1.2 V supply

**Hand-off views.**
``make views DESIGN=iliamna_pc_2l`` builds the GDS, LEF abstract, scan-inserted netlist, Liberty models at the slow and fast corners, SPEF at both corners and the SDC of each mode into ``build/views_2l/``: ``10_final.gds`` and ``10_final.v`` as for the four-lane block, and the other files named as the four-lane ones with iliamna_pc_2l in place of iliamna_pc (``iliamna_pc_2l.lef``, ``iliamna_pc_2l_slow.lib``, ``iliamna_pc_2l_fast.spef``, ``iliamna_pc_2l.func.sdc`` and so on).
The LEF abstract and both Liberty models are committed under ``views/``, and sign-off ``rebuilt`` holds them equal to the rebuilt ones.
``make check-views DESIGN=iliamna_pc_2l`` passed on them: every pin on its edge and layer, and each model's 27 port slacks within 0.7 ps (slow) and 1.0 ps (fast) of flat timing.

**Measured behaviour.**

.. list-table:: Latency, stall response and stalled power of the derivative
   :header-rows: 1
   :widths: 24 22 30 24

   * - Figure
     - Target
     - Result
     - Source
   * - rate
     - at least 16.6 MSa/s
     - 16.667 MSa/s
     - testbench (bench_msps)
   * - processing latency, stalls excluded
     - constant, at most 28 cycles
     - 26 cycles, spread 0 over every testbench run
     - testbench (bench_latency_cycles, latency_spread)
   * - stall response
     - every pipeline register and all four SRAM enables frozen in the cycle after a waiting beat meets m_axis_tready low
     - 5,604 registers and 4 SRAMs held in 1,343 frozen cycles of the final netlist, with 13 to 43 freezes and releases in each cycle of the slot, and a commit marker at the FIFO head with stage two past the last beat ahead of it in 9 freezes
     - ``make check-stall DESIGN=iliamna_pc_2l``
   * - standard-cell power while stalled, slow corner
     - at most 15% of full load
     - 5.39 mW, 10.3% of full load (52.41 mW)
     - ``make check-power DESIGN=iliamna_pc_2l``
   * - standard-cell power while stalled, typical corner
     - at most 15% of full load
     - 10.4% of full load
     - ``make check-power DESIGN=iliamna_pc_2l``

**What you must keep.**
The sender keeps the four-lane rules with the derivative's spacing: at least 8 cycles between sample handshakes, an idle gap of at least 80 cycles after every sample with TLAST and after every configuration packet, and no sample between the beats of a packet.
The detector's stalls must total at most 48 cycles per receive window; within that the input FIFO holds at most 8 of its 16 entries.

**Known limits of the derivative.**

* Setup closes with +0.036 ns at the slow corner, on a path within lane 0 (sum_i to ramp_operand). The skew over every sink is 0.522 ns against 0.6 ns.
* The largest insertion delay and the skew over every sink are measured at the slow corner only.
* Sign-off runs the kit's main DRC rules. The extra rules were run once on the release 1.4 GDS and found no marker in 862 rules; the SRAMs are black boxes to both rule sets, and density was not checked.
* The IR drop is static, at the power of the sustained run.
* The derivative's outline is not yet a locked limit; its die area of 2,039,334 um\ :sup:`2` is in the specification and is to join the locked limits at their next review.

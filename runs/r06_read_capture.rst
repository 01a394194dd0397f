Read capture in the pin channel
===============================

The full run from a clean checkout missed setup by 6 ps on a delay-line read path and
loaded four SRAM read-data pins past their 64 fF limit (worst 83.7 fF). Both had one
cause. Each ``B_DOUT`` pin drives one capture register (``pin_data``), and the placer
had left those registers up to 765 um from their pins, so the read data crossed the
channel and the middle band before its register.

Change
------

``flow/sram_capture.tcl`` finds each capture register by query before global
placement: the only load of each ``B_DOUT`` net, which must be a register's ``D`` pin.
It places the register in the pin channel just outside the halo, centred on its pin,
even bits in the row next to the halo and odd bits in the row beyond, and holds it
(``FIRM``) while the rest is placed. The delay-line banks store 24 of their 32 bits, so
the step placed 224 registers (32 for each corner-turn memory, 24 for each bank) and
counted 32 read-data pins as unread. The first attempt set the orientation after the
location, which flipped the flipped rows' registers one row down and off their rails;
the placement gate stopped on 224 unconnected supply pins (PSM-0069), and the step now
sets the orientation first and checks each final box.

The commit was ``e89f7d4`` with the fix in ``b24ee82``; the run went from global
placement to sign-off timing (``signoff run --only parasitics,slack,clocks,electrical``).

Result
------

``make sram-report`` gave the figures at placement and global route. The twenty worst
endpoints of each list, before and after, are in ``runs/r06_sram_paths.txt``.

=================================== ============= =============
Figure                              Before (r05)  After
=================================== ============= =============
Worst read-data path, placed (ns)   +0.797        +1.408
Largest read-data load, placed      57.5 fF       6.7 fF
Worst read-data path, global route  +0.020        +1.279
Largest read-data load, global rt.  54.9 fF       9.5 fF
Write-pin hold, fast, global route  +0.096        +0.033
Largest read-data load, sign-off    83.7 fF       7.6 fF
Setup, slow, sign-off (ns)          -0.006        -0.944
Hold, fast, sign-off (ns)           +0.022        +0.017
=================================== ============= =============

The read paths gained 1.26 ns at global route and the read-data loads fell tenfold, so
both open items of the previous run were cleared at their cause. Hold on the write
data and address pins kept its margin.

What failed
-----------

Sign-off timing of the routed layout found three other classes open:

::

    fail setup/func/slow_1p08V_125C: -0.94429 ns (at least 0), u_stage_two.g_unit[1].u_output_unit.straight_real$_DFF_P_/Q
         to u_stage_two.g_unit[1].u_output_unit.sum_real[29]$_DFF_P_/D; 65 of 15811 endpoints miss, by 15.74 ns in all
    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_front.g_lane[2].u_lane.u_corner_turn.u_macro/B_ADDR[4] 0.6904 ns
         (at most 0.5952), u_front.g_lane[3].u_lane.u_corner_turn.u_macro/A_DIN[26] 0.6771 ns (at most 0.5952)
    fail slew/func/typ_1p20V_25C: 209.59 ps (at most 150), u_stage_two.g_group[0].g_power[1].g_collect.collected_real[16]$_DFF_P_/CLK

Two causes lay behind them.

* Setup repair at global route left a string of 33 single-load ``rebuffer`` cells on a
  read-address path (4.2 ns of delay at a hold slack of 1.9 ns, so it served nothing),
  and 114 rebuffer cells stood in strings. The string removal that the placement
  repair already had is now a shared procedure (``flow/rebuffer_strings.tcl``), run
  after the repairs at the clock tree and at global route too, followed by a repair
  without buffering.
* The placer had put part of an output unit's adder and some stage-two registers in
  the south-east pin channel. A net from a channel reaches the middle band only around
  the end of a 703 um memory strip, because no free vertical layer crosses the strips.
  The output unit's select net carried 218 fF (0.70 ns of slew), the clock leaf of the
  stage-two registers reached one register 170 um away through 0.22 pF, and the two
  memory input nets detoured the same way. Placement blockages now cover the channel
  rows between the three rows next to each halo, which keep the capture registers and
  the other interface cells (commit ``c6d674a``).

The run was stopped at sign-off timing; the rest of sign-off was not run on it.

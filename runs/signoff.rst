Sign-off of the routed block
============================

We ran the full sign-off three times on routed layouts. Runs 7 and 8 (as numbered in the table) were stopped in
their constraint audit, once their failures were known and a newer RTL or grid was waiting. Run 9, on the frozen
RTL, ran to its end, and its report lines are in ``signoff_report.txt``.

Run 7 failed four checks:

::

  fail unread_input: 23 unread inputs not listed under [[allow]] what = "unread_input": pred_desc[25], ...
  fail unlisted/func: 1 crossings with no [[crossing]] entry: register_port.reg_rdata[19] (clk_reg) to scan_out[0]
  fail qualified/reg_write: register_port.reg_rdata[0] takes reg_write with no select, enable or clock gate ...
  fail rule/M6.W.2: 76 of 'Max. vertical width of M6 : 640nm' at (101.49, 90.28) in cpb, ...
  fail rule/V7.M7.EN.1: 3 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
  fail drop/VDD: 9.3846 % (at most 3), 65.7 mV at front.delay_buffer.macro[3].ram.macro (100.29, 15.024)

- Descriptor bits 47:25 are reserved and ignored by the specification, so they are listed as unread inputs.
- The register-port flops close the first scan chain, so that chain's scan output leaves from a ``clk_reg``
  flop. It is listed as a crossing of scheme other, since the output carries data only while shifting.
- The read data register sampled ``reg_write`` on the ``clk_reg`` side. The RTL now loads it on every
  acknowledge, and the qualified entry names the core-side capture registers.
- The stacks from the M5 straps to the M8 straps drew their via arrays over the whole 1.6 um of an M8 strap,
  which made each M6 landing 1.54 um tall and left the outer V7 cut without its enclosure. The stacks now have
  seven rows of cuts at most.
- The IR drop came from stacks that pdngen had left out: at a pitch of 12 um the M8 straps drifted across the
  M6 pairs, and where a strap met the other supply's M6 strap every stack on it was dropped. Six of the 11 VDD
  straps had none, so the south and north bands of rows hung on M5 alone. The M8 straps now run at the M6
  pitch in the space between the M6 pairs, and every one has its 31 stacks.

Run 8 passed all of these but the IR drop, which fell from 9.4% to 3.7% on VDD and rose to 3.1% on VSS:

::

  FAIL  ir           0 of 2 items passed, 1372 s
          fail drop/VDD: 3.6874 % (at most 3), 25.8 mV at front.delay_buffer.macro[1].ram.macro (100.452, 113.856)
          fail drop/VSS: 3.1097 % (at most 3), 21.8 mV at front.delay_buffer.macro[1].ram.macro (100.452, 113.856)

The worst standard cell dropped 13.7 mV (2.0%). Each macro's 2 mW enters one M5 pair, and the largest currents,
2.5 mA, ran through single stacks of six cuts next to the macros. For run 9 the grid puts an M8 strap of each
supply every 5.4 um and a seventh row of cuts in each stack, so a macro's current spreads over about twice as
many stacks. The drop fell to 2.38% on VDD and 2.33% on VSS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
     - Run 9
   * - structure
     - 23 unread inputs
     - pass
     - pass
   * - crossings
     - 2 items fail
     - pass
     - pass
   * - drc (45 of 221 windows)
     - 79 markers in 2 rules
     - pass
     - pass
   * - IR drop VDD / VSS
     - 9.38% / under 3%
     - 3.69% / 3.11%
     - 2.38% / 2.33%
   * - slack, 48 items
     - pass
     - pass
     - pass

Run 9 ends in ``SIGNOFF FAIL`` on two checks:

::

  FAIL  mutants      1 of 2 items passed, 413 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  FAIL  clocks       14 of 16 items passed, 2429 s
          fail slew/func/TT: 60.244 ps (at most 60), control_back_line.stages[9].data[1]$_DFF_P_/CLK; 2 of 15616 pins over

The mutant draw moved with the frozen RTL, and the bench misses one more than the bar allows. Two clock pins
are 0.24 ps over the typical-corner slew limit. They sit on a leaf near a buffer macro, and the likely cause is
the macro clock pin that the tree stage hangs on that leaf after the tree is built. Upsizing each leaf buffer that
takes a macro pin, or giving each macro pin a buffer of its own, should clear it, and that has not been tried.

.. list-table::
   :header-rows: 1

   * - Figure (run 9)
     - SS
     - TT
     - FF
   * - setup slack, func
     - +23.7 ps
     - +185.3 ps
     - +268.4 ps
   * - hold slack, func and shift
     - +28.9 ps
     - +18.0 ps
     - +8.4 ps
   * - setup slack, shift
     - +4.68 ns
     - +4.77 ns
     - +4.81 ns

Port skew was 26.3 ps against the 30 ps bar, clock skew 38 ps, insertion delay 251 ps. Power at the typical
corner on the workload is 61.3 mW, 32.9 mW of it in the four macros.

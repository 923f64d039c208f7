Runs
====

Runs 1 to 10 built the 8-lane block, the faster grade, as the only level. Its last layout (run 10) signed off,
and the rows stay as its history. Runs 11 to 22 build the 4-lane block ``cpb``, and from run 23 the 8-lane grade
is laid out again as a block of its own, ``cpb8``, in release 1.2. Runs 25 to 33 put spare cells into both bases
and make revision 2 of each grade by a metal-only ECO, in release 1.3. Runs 34 to 39 close the 1.25 GHz grade
``cpb_fast`` and release it with the others, in release 1.4. Runs 48 to 50 lay out revision 2 of every configuration anew, in
release 1.7.

Each row is one run of the layout flow from the placed database on. Netlist A was synthesized before the RTL
timing fixes, B part way through them, C from the RTL with all of them, D after the read data register of the
register port stopped sampling ``reg_write``, and E from the frozen RTL, with copies of every mode and position
register that feeds the lanes. Setup and hold are the flow's own
worst slack at the last stage reached (estimated before routing, extracted after it), and the sign-off figures are
in the records. Overflow is global routing's at its end, DRC the router's count after detailed routing. The
logs of runs 4 and 5 were overwritten by the next run before their slack was noted. Run 10 redid the flow from
the floorplan, with the outline fixed at RTL freeze and a clock buffer of its own for each macro clock pin.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Utilization
     - Record
   * - 1
     - A
     - clock tree
     - +1.1
     - 0
     - +10.0
     -
     -
     - 59.9%
     - `Clock tree`_
   * - 2
     - A
     - clock tree
     - +1.3
     - 0
     - +7.6
     -
     -
     - 59%
     - `Clock tree`_
   * - 3
     - A
     - global route, stopped at the fillers
     - +17.1
     - 0
     - +7.9
     - 0
     -
     - 58.9%
     - `Routing`_
   * - 4
     - A
     - global route, stopped at detailed routing
     - not kept
     - not kept
     - not kept
     - 0
     -
     - 58.9%
     - `Routing`_
   * - 5
     - B
     - global route, stopped at detailed routing
     - not kept
     - not kept
     - not kept
     - 0
     -
     - 58%
     - `Routing`_
   * - 6
     - B
     - hand-off views
     - +8.7
     - 0
     - +8.7
     - 0
     - 0
     - 59%
     - `Shift hold`_
   * - 7
     - C
     - hand-off views, sign-off
     - +15.8
     - 0
     - +8.3
     - 0
     - 0
     - 59%
     - `Sign-off`_
   * - 8
     - D
     - hand-off views, sign-off
     - +17.3
     - 0
     - +9.1
     - 0
     - 0
     - 59%
     - `Sign-off`_
   * - 9
     - E
     - hand-off views, sign-off
     - +16.8
     - 0
     - +8.8
     - 0
     - 0
     - 58%
     - `Sign-off`_
   * - 10
     - E
     - hand-off views, sign-off
     - +15.5
     - 0
     - +9.7
     - 0
     - 0
     - 58.4%
     - `Sign-off`_


Four lanes
----------

Each run here went from synthesis to the ECO with the outline following the netlist at 54% (die 154.2 x
119.1 um), until the RTL freeze fixed it. Netlist F is the first 4-lane RTL, with a registered column tree stage.
G merges the four-input trees into the accumulator's stage, which takes one cycle out of the latency. H gives
the window's odd-row selects and the lookups' chroma selects more copies, so that each stays within 24 loads,
and I does the same for the buffer's odd-row selects. I is the frozen RTL, and run 15 is its first run on the
outline fixed from it. Setup and hold are the flow's own worst slack at the ECO, and the placement WNS is the
slow-corner figure before the clock tree. The utilization of runs 11 and 13 was not noted before the next run
overwrote their logs.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Cells after synthesis
     - Stage reached
     - WNS at placement (ps)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Utilization
     - Record
   * - 11
     - F
     - 48,622
     - ECO, then physical and timing sign-off checks
     - +22.4
     - +19.2
     - 0
     - +10.4
     - 0
     - 0
     - not noted
     - `Four lanes`_
   * - 12
     - G
     - 48,260
     - hand-off views, physical and timing sign-off checks
     - +21.1
     - +17.4
     - 0
     - +9.8
     - 0
     - 0
     - 58.5%
     - `Four lanes`_
   * - 13
     - H
     - 48,584
     - ECO
     - +19.8
     - +19.9
     - 0
     - +10.7
     - 0
     - 0
     - not noted
     - `Four lanes`_
   * - 14
     - I
     - 47,986
     - placement, stopped when the outline was fixed
     - +23.9
     -
     -
     -
     -
     -
     -
     - `Four lanes`_
   * - 15
     - I
     - 47,986
     - ECO, frozen outline
     - +10.3
     - +13.4
     - 0
     - +10.2
     - 0
     - 0
     - 59.5%
     - `Four lanes`_
   * - 16
     - I
     - 47,982
     - hand-off views, sign-off (``make signoff`` from a clean clone)
     - +10.3
     - +13.4
     - 0
     - +10.2
     - 0
     - 0
     - 59.4%
     - `Sign-off at four lanes`_
   * - 17
     - I
     - 47,982
     - hand-off views, sign-off and release (commit 848beeb, ``v1.0``)
     - +10.3
     - +13.4
     - 0
     - +10.2
     - 0
     - 0
     - 59.4%
     - `Sign-off at four lanes`_

Release 1.1
-----------

Each run here goes from synthesis to the ECO on the outline of release 1.0. Netlist J is the RTL with the buffer
macros' write and read clocks gated. Setup and hold are the flow's own worst slack at the ECO, and the hold
buffers are those of the final netlist, counted by ``tests/count_hold_buffers.py``.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Change
     - Stage reached
     - WNS at placement (ps)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Hold buffers
     - Overflow
     - DRC
     - Utilization
     - Record
   * - 18
     - J
     - chains stitched by clock gate; each macro clock gate hung above the leaf buffers with a buffer to its pin
     - hand-off views, then placement, routing, size, clock, slack and power sign-off checks
     - +14.9
     - +20.5
     - 0
     - +9.9
     - 2,291
     - 0
     - 0
     - 58%
     - `Release 1.1`_
   * - 19
     - J
     - hold padded with the kit's delay cells; clk_reg tree delayed to the clk_core tree
     - hand-off views, sign-off (``make signoff``), record renewed
     - +14.9
     - +24.3
     - 0
     - +10.7
     - 1,110
     - 0
     - 0
     - 57.2%
     - `Release 1.1`_
   * - 20
     - J
     - none: release run of commit 837fd3a (``v1.1``) from a clean clone
     - hand-off views, sign-off (``make signoff``) and release
     - +14.9
     - +24.3
     - 0
     - +10.7
     - 1,110
     - 0
     - 0
     - 57.2%
     - `Release 1.1`_
   * - 21
     - J
     - none: the release run again, of commit 46bb02b, from a clean clone on a new machine
     - hand-off views, sign-off (``make signoff``) and release
     - +14.9
     - +24.3
     - 0
     - +10.7
     - 1,110
     - 0
     - 0
     - 57.2%
     - `Release 1.1`_

Release 1.2
-----------

Each run here goes from synthesis to the hand-off views through the flow split by block (``make BLOCK=NAME``).
Netlist J is the RTL of release 1.1, with ``cpb`` as its top (J4) or ``cpb8`` (J8), which instances it at 8
lanes. The columns are those of release 1.1.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Change
     - Stage reached
     - WNS at placement (ps)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Hold buffers
     - Overflow
     - DRC
     - Utilization
     - Record
   * - 22
     - J4
     - the flow split into stage scripts and a settings file for each block
     - hand-off views, each file equal to run 21's
     - +14.9
     - +24.3
     - 0
     - +10.7
     - 1,110
     - 0
     - 0
     - 57.2%
     - `Release 1.2`_
   * - 23
     - J8
     - first layout of cpb8, on the outline fixed from its first synthesis
     - hand-off views, sign-off (all but the record) and the own checks
     - +22.3
     - +11.8
     - 0
     - +9.2
     - 1,043
     - 0
     - 0
     - 56.8%
     - `Release 1.2`_
   * - 24
     - J4, J8
     - none: the release run of commit 8d0d352, both blocks from a clean clone
     - hand-off views, sign-off (``make signoff``) and release, at both blocks
     - +14.9, +22.3
     - +24.3, +11.8
     - 0
     - +10.7, +9.2
     - 1,110, 1,043
     - 0
     - 0
     - 57.2%, 56.8%
     - `Release 1.2`_

Release 1.3
-----------

Runs 25 to 27 go from synthesis to the hand-off views with the spare-cell islands in the floorplan. Runs 28 to 32
are the metal-only ECO of revision 2 on those bases, and run 33 is the release run of all four. The ECO's figures are the ECO script's own, at SS for setup
and at FF for hold, extracted after routing, and the hold buffers and utilization are the base's, which the ECO
keeps. The columns are those of release 1.2.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Change
     - Stage reached
     - WNS at placement (ps)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Hold buffers
     - Overflow
     - DRC
     - Utilization
     - Record
   * - 25
     - J4
     - spare-cell islands in the floorplan (63 islands, 1,212 cells)
     - hand-off views, sign-off with ``--record`` and the own checks
     - +14.1
     - +21.6
     - 0
     - +8.5
     - 748
     - 0
     - 0
     - 57.9%
     - `Release 1.3`_
   * - 26
     - J8
     - spare-cell islands with a control area 52 um wide
     - hand-off views; the spare-cell check found three control registers short
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - 0
     - 0
     - not kept
     - `Release 1.3`_
   * - 27
     - J8
     - control area widened to 66 um (93 islands, 1,907 cells)
     - hand-off views, sign-off with ``--record`` and the own checks
     - +8.1
     - +21.4
     - 0
     - +11.4
     - 1,357
     - 0
     - 0
     - 57.8%
     - `Release 1.3`_
   * - 28
     - scratch
     - ECO routing method, on a scratch layout with spare cells placed by hand
     - ECO route; the router moved an untouched net's patch
     - -
     - -
     - -
     - -
     - -
     - -
     - 0
     - -
     - `Release 1.3`_
   * - 29
     - J4, ECO
     - first table: all-ones test on the carry chain's end
     - ECO route; setup missed at SS
     - -
     - -151.5
     - not kept
     - not kept
     - 748
     - -
     - 0
     - 57.9%
     - `Release 1.3`_
   * - 30
     - J4, ECO
     - table as released (12 spare gates)
     - ECO, hand-off views, sign-off of ``cpb_eco`` with ``--record`` and the own checks
     - -
     - +21.6
     - 0
     - +4.7
     - 748
     - -
     - 0
     - 57.9%
     - `Release 1.3`_
   * - 31
     - J8, ECO
     - first table, one reader of the hold term left out
     - ECO; random-vector simulation against the patched RTL failed
     - -
     - not kept
     - not kept
     - not kept
     - 1,357
     - -
     - 0
     - 57.8%
     - `Release 1.3`_
   * - 32
     - J8, ECO
     - table as released (13 spare gates)
     - ECO, hand-off views, sign-off of ``cpb8_eco`` with ``--record`` and the own checks
     - -
     - +21.4
     - 0
     - +11.4
     - 1,357
     - -
     - 0
     - 57.8%
     - `Release 1.3`_
   * - 33
     - J4, J8, ECO
     - none: the release run of commit 292beb5, both bases and both ECOs from a clean clone
     - hand-off views, sign-off (``make signoff``) and release, at all four configurations
     - +14.1, +8.1
     - +21.6, +21.4
     - 0
     - +4.7, +11.4
     - 748, 1,357
     - 0
     - 0
     - 57.9%, 57.8%
     - `Release 1.3`_

Release 1.4
-----------

Runs 34 to 38 lay out the speed grade ``cpb_fast``, and run 39 is the release run of all five configurations.
Netlist F4 is the patched copy of revision 2 synthesized at 800 ps. Setup is the flow's at SS and hold its at FF,
extracted after routing, against the 800 ps clock, and the utilization is the final layout's. Run 39 gives ``cpb``,
``cpb8`` and ``cpb_fast`` in that order. The columns are those of release 1.3.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Change
     - Stage reached
     - WNS at placement (ps)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Hold buffers
     - Overflow
     - DRC
     - Utilization
     - Record
   * - 34
     - F4
     - first layout at 800 ps: synthesis at 800 ps, tree and placement as in ``cpb``
     - hand-off views; sign-off slack and electrical
     - +16.1
     - +12.6
     - 0
     - +9.6
     - 1,127
     - 0
     - 0
     - 58.5%
     - `Release 1.4`_
   * - 35
     - F4
     - read clock gates two levels above the leaf buffers, skew bound 10 ps
     - hand-off views; sign-off slack, electrical, clocks and constraints
     - +16.1
     - +13.6
     - 0
     - +8.5
     - 1,068
     - 0
     - 0
     - 58.4%
     - `Release 1.4`_
   * - 36
     - F4
     - as run 35 with an SLVT tree (scratch clone), not taken
     - hand-off views
     - +16.1
     - +9.2
     - 0
     - +8.6
     - 1,297
     - 0
     - 0
     - 58.4%
     - `Release 1.4`_
   * - 37
     - F4
     - as run 35 with the skew bound at 20 ps (scratch clone): final DEF equal to run 35's
     - hand-off views
     - +16.1
     - +13.6
     - 0
     - +8.5
     - 1,068
     - 0
     - 0
     - 58.4%
     - `Release 1.4`_
   * - 38
     - F4
     - none: run 35's layout rebuilt at commit 410e7be
     - hand-off views, sign-off with ``--record`` and the own checks
     - +16.1
     - +13.6
     - 0
     - +8.5
     - 1,068
     - 0
     - 0
     - 58.4%
     - `Release 1.4`_
   * - 39
     - J4, J8, ECO, F4
     - none: the release run of commit 6a30868, all five configurations from a clean clone
     - hand-off views, sign-off (``make signoff``) and release, at all five configurations
     - +14.1, +8.1, +16.1
     - +21.6, +21.4, +13.6
     - 0
     - +4.7, +11.4, +8.5
     - 748, 1,357, 1,068
     - 0
     - 0
     - 57.9%, 57.8%, 58.4%
     - `Release 1.4`_


Release 1.5
-----------

Runs 40 and 41 lay out and sign off the compact derivative ``cpb_compact``, and runs 42 and 43 are the release
run of all six configurations; run 42 did not complete, and run 43 made it again. The flow figures of run 43 are
those of ``cpb_compact``, whose final DEF equals run 40's. Netlist ECO is the patched copy of revision 2 at
889 ps, the netlist of ``cpb_eco``. Setup is the flow's at SS and hold its at FF, extracted after routing, and the
utilization is the final layout's. The columns are those of release 1.3.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Change
     - Stage reached
     - WNS at placement (ps)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Hold buffers
     - Overflow
     - DRC
     - Utilization
     - Record
   * - 40
     - ECO
     - first layout of ``cpb_compact``: 397 rows by 2,593 sites, placement density 0.66, everything else as in
       ``cpb``
     - hand-off views; sign-off without ``--record`` (28 passed, the record row missing) and the own checks
     - +20.6
     - +20.3
     - 0
     - +10.7
     - 1,382
     - 0
     - 0
     - 68.3%
     - `Release 1.5`_
   * - 41
     - ECO
     - none: run 40's layout
     - sign-off with ``--record``
     - +20.6
     - +20.3
     - 0
     - +10.7
     - 1,382
     - 0
     - 0
     - 68.3%
     - `Release 1.5`_
   * - 42
     - J4, J8, ECO, F4
     - none: the release run of commit ec2ecc0, all six configurations from a clean clone
     - hand-off views of all six, with the final DEFs of release 1.4 and of run 40; ``SIGNOFF PASS`` at ``cpb``,
       ``cpb8``, ``cpb_eco`` and ``cpb8_eco``; stopped with the machine before the sign-off of ``cpb_fast`` and
       ``cpb_compact`` and before any ``--release`` run
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `Release 1.5`_
   * - 43
     - J4, J8, ECO, F4
     - none: the release run of commit ec2ecc0 made again on a new machine, all six configurations from a clean
       clone
     - ``make signoff``: ``SIGNOFF PASS`` at all six with the own checks passing; ``--release``: see the record
     - +20.6
     - +20.3
     - 0
     - +10.7
     - 1,382
     - 0
     - 0
     - 68.3%
     - `Release 1.5`_


Release 1.6
-----------

Runs 44 and 45 lay out the macro-less derivative ``cpb_flopbuf``, and runs 46 and 47 are the release runs. Netlist
FB is the patched copy of revision 2 with the four buffer slices of flops in place of the macro wrapper,
synthesized at 889 ps. Setup is the flow's at SS and hold its at FF, extracted after routing, and the utilization
is the final layout's (the placed layout's for run 45). The columns are those of release 1.5; the figures of run 47
are those of ``cpb_flopbuf``.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Change
     - Stage reached
     - WNS at placement (ps)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Hold buffers
     - Overflow
     - DRC
     - Utilization
     - Record
   * - 44
     - FB
     - first layout of ``cpb_flopbuf``: no macro, the slices placed from the pins and the data flow, placement
       density 0.63, everything else as in ``cpb``
     - hand-off views; sign-off with ``--record`` and the own checks
     - +20.3
     - +18.9
     - 0
     - +10.4
     - 1,046
     - 0
     - 0
     - 63.9%
     - `Release 1.6`_
   * - 45
     - FB
     - run 44's netlist with the slices in regions 4 to 40 um east of the centre line (``SLICE_REGION``)
     - placement; not kept, since the mask store moved between the front and the slices
     - +16.3
     - -
     - -
     - -
     - -
     - -
     - -
     - 62.8%
     - `Release 1.6`_
   * - 46
     - J4, J8, ECO, F4, FB
     - none: the release run of commit 3989b42, all seven configurations from a clean clone
     - hand-off views of all seven, with the final DEFs of release 1.5 and of run 44; ``SIGNOFF PASS`` at ``cpb``
       and ``cpb8``; stopped with the machine during the sign-off of ``cpb_eco`` and before any ``--release`` run
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `Release 1.6`_
   * - 47
     - J4, J8, ECO, F4, FB
     - none: the release run of commit 3989b42 made again on a new machine, all seven configurations from a clean
       clone
     - ``make signoff``: ``SIGNOFF PASS`` at all seven with the own checks passing; ``--release`` at
       ``cpb_flopbuf`` and ``cpb``: see the record
     - +20.3
     - +18.9
     - 0
     - +10.4
     - 1,046
     - 0
     - 0
     - 63.9%
     - `Release 1.6`_

Release 1.7
-----------

Runs 48 to 50 lay out revision 2 anew with the registers' reset flop, and run 51 signs revision 1 off again. Netlist K4 is the patched copy of revision 2
synthesized at 889 ps for the 4-lane block (``cpb_eco`` and ``cpb_compact``), K8 for the 8-lane block, KF at 800 ps
and KB with the buffer slices of flops. Setup and hold are the flow's at SS and FF, extracted after routing, and
the utilization is the final layout's. Every layout reached the hand-off views. Run 48 is the five layouts from
commit 5aace99's files and their sign-offs at 196a12b.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Change
     - Stage reached
     - WNS at placement (ps)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Hold buffers
     - Overflow
     - DRC
     - Utilization
     - Record
   * - 48
     - K4
     - ``cpb_eco``: first layout of revision 2 with the registers' reset flop, the settings of ``cpb``
     - sign-off with ``--record`` and the own checks
     - +11.1
     - +11.7
     - 0
     - +10.6
     - 1,150
     - 0
     - 0
     - 57.7%
     - `Release 1.7`_
   * - 48
     - K8
     - ``cpb8_eco``: the same with the settings of ``cpb8``
     - sign-off with ``--record`` and the own checks
     - +14.2
     - +15.7
     - 0
     - +8.6
     - 1,433
     - 0
     - 0
     - 57.1%
     - `Release 1.7`_
   * - 48
     - KF
     - ``cpb_fast``: the same at 800 ps with the settings of ``cpb_fast``
     - sign-off with ``--record``: crossings failed, chain 0 ended on a synchronizer's first stage
     - +6.9
     - +19.1
     - 0
     - +9.7
     - -
     - 0
     - 0
     - -
     - `Release 1.7`_
   * - 48
     - K4
     - ``cpb_compact``: the same with the settings of ``cpb_compact``
     - sign-off with ``--record`` and the own checks
     - +22.5
     - +15.5
     - 0
     - +10.3
     - 1,125
     - 0
     - 0
     - 68.0%
     - `Release 1.7`_
   * - 48
     - KB
     - ``cpb_flopbuf``: the same with the settings of ``cpb_flopbuf``
     - sign-off with ``--record``: passed; the spare-cell check failed at one control register
     - +17.8
     - +20.9
     - 0
     - +11.6
     - 1,168
     - 0
     - 0
     - 64.4%
     - `Release 1.7`_
   * - 49
     - KF
     - run 48's ``cpb_fast`` with the stitcher knowing the synchronizers' first stages by name
     - sign-off with ``--record`` and the own checks
     - +9.3
     - +17.8
     - 0
     - +10.1
     - 1,032
     - 0
     - 0
     - 58.5%
     - `Release 1.7`_
   * - 50
     - KB
     - run 48's ``cpb_flopbuf`` with the control logic's flops in the control area (``CONTROL_REGION``)
     - sign-off with ``--record`` and the own checks
     - +13.3
     - +18.5
     - 0
     - +11.2
     - 1,129
     - 0
     - 0
     - 63.4%
     - `Release 1.7`_
   * - 51
     - J4, J8
     - none: revision 1 of ``cpb`` and ``cpb8`` at commit 694ef1d, whose final DEFs equal release 1.6's
     - sign-off without ``--record`` and the own checks: ``SIGNOFF PASS`` at both
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `Release 1.7`_

.. _Release 1.7: release_1_7.rst
.. _Release 1.6: release_1_6.rst
.. _Release 1.5: release_1_5.rst
.. _Release 1.4: release_1_4.rst
.. _Release 1.3: release_1_3.rst
.. _Release 1.2: release_1_2.rst
.. _Release 1.1: release_1_1.rst
.. _Four lanes: four_lanes.rst
.. _Sign-off at four lanes: signoff_four_lanes.rst
.. _Clock tree: cts_macro_clock.rst
.. _Routing: route_macro_access.rst
.. _Shift hold: shift_hold.rst
.. _Sign-off: signoff.rst

The records of the 8-lane block are "Clock tree: macro clock pins and hold buffers", "Routing: no access to the
buffer macros' pins", "Sign-off timing: hold in shift between the two clocks" and "Sign-off of the routed block",
with "First synthesis and the lane count" and "Placement at 889 ps" before them, and its sign-off report lines
are in ``signoff_report_eight_lanes.txt``. The 4-lane block's are "Lane count synthesis", "Layout at four lanes"
and "Sign-off at four lanes", with the report lines of its release run in ``signoff_report.txt`` (``make
signoff``) and ``release_report.txt`` (``--release``). Release 1.1's record is "Release 1.1: gated macro
clocks and scan chains stitched by clock gate", with the report lines of its release run in
``signoff_report_1_1.txt`` (``make signoff``) and ``release_report_1_1.txt`` (``--release``). Release 1.2's
record is "Release 1.2: the 8-lane grade cpb8 beside cpb", with the report lines of its release run for both
blocks in ``signoff_report_1_2.txt`` and ``release_report_1_2.txt``. Release 1.3's record is "Release 1.3:
spare cells and revision 2", with the report lines of its release run for all four configurations in
``signoff_report_1_3.txt`` and ``release_report_1_3.txt``. Release 1.4's record is "Release 1.4: the 1.25 GHz
speed grade cpb_fast", with the report lines of its release run for all five configurations in
``signoff_report_1_4.txt`` and ``release_report_1_4.txt``. Release 1.5's record is "Release 1.5: the compact
derivative cpb_compact", with the report lines of its release run (run 43) for all six configurations in
``signoff_report_1_5.txt`` and ``release_report_1_5.txt``: the lines of the logs that the sign-off command and the
project's own checks print, kept by the filter that the record gives. The layout pictures are drawn by ``make
picture``: ``cpb_layout.png`` is the 4-lane block of release 1.1 from run 19, which runs 20 and 24 rebuilt the
same, and ``cpb8_layout.png`` the 8-lane block from run 23, which run 24 rebuilt the same. The pictures of
revision 2, with the spare cells drawn in blue, are those of release 1.7: ``cpb_eco_layout.png``,
``cpb8_eco_layout.png`` and ``cpb_compact_layout.png`` from run 48, ``cpb_fast_layout.png`` from run 49 and
``cpb_flopbuf_layout.png`` from run 50. ``cpb_compact_congestion.png`` and ``cpb_flopbuf_congestion.png``,
drawn by ``make congestion-picture``, are the demand per gcell of the global routes of runs 40 and 44. Release
1.7's record is "Release 1.7: the core reset taken into the registers at a clock edge", with the report lines of
runs 48 to 51 in ``signoff_report_1_7.txt``.

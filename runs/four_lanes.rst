Layout at four lanes
====================

Runs 11 to 15 took the 4-lane RTL through the flow while it was brought to its
freeze. Each went from synthesis to the ECO at 8 threads, with the outline
following the netlist at 54% until the freeze (run 15 on the frozen outline).
The 8-lane floorplan was not scaled. The west and east pins were placed again in
four lane bands, band ``k`` holding rows ``2k`` and ``2k + 1``, since lane
``k`` takes those rows and buffer macro ``k`` holds them.

Placement
---------

The first 4-lane netlist (F) placed with +22.4 ps of slow-corner slack before
the clock tree, well inside the bar of -44 ps, and reached the ECO with +19.2
ps setup and +10.4 ps hold. The latest path that synthesis reported for the
later netlists ran from a port register through the window to the weighted
sums of the gradient stage, the stage that also limited the 8-lane block.

One cycle out of the budget
---------------------------

With four lanes the column trees have four inputs, one adder level fewer than
with eight. Netlist G lets the accumulator add the tree sums in the same cycle
and drops the tree register, which takes the subblock latency from 27 to 26
and the column latency from 41 to 40 without changing any output. The stage is
now as deep as the 8-lane tree stage, and the slack moved little:

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Subblock latency
     - WNS at placement (ps)
     - Setup at the ECO (ps)
     - Hold at the ECO (ps)
   * - 11
     - F, registered trees
     - 27
     - +22.4
     - +19.2
     - +10.4
   * - 12
     - G, trees in the accumulator's stage
     - 26
     - +21.1
     - +17.4
     - +9.8

Selects over 24 loads
---------------------

The fanout check on run 12's layout found copy registers over 24 loads, all
new with the half-column sequencing:

- the mask store's one-hot column selects, at 41 loads, because each lane now
  reads two entries, one for each of its rows
- the buffer format's refine selects, at 25
- the window's odd-row selects once they were checked, at 33 to 36 with one
  copy per operand and 25 to 26 with one per half word, since both the upper
  and the centre operand read the centre row
- the buffer's odd-row selects at the read side, at 33 to 36

Netlists H and I give the column selects one copy per row read, the refine
selects one per half byte, the window selects one per third of a word and the
read-side selects one per byte. Every copy then stayed within 24 loads. The
copies add 252 registers (13,374 for G, 13,626 for I), while the cell count
after synthesis moved within the noise of synthesis (48,260 for G, 47,986 for
I).

Hold buffers
------------

Repair put in between 3,800 and 5,100 hold buffers over the clock tree,
routing and the ECO in these runs, against about 1,000 in the 8-lane block.
On the layout of run 16 most of them pad scan inputs between flops behind
different clock gates (the sign-off record at four lanes has the count). They
cost area, not timing, and setup at the ECO stayed between +13 and +20 ps.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Result
   * - 11
     - F
     - ECO at +19.2 ps setup, +10.4 ps hold
   * - 12
     - G
     - ECO at +17.4 ps and +9.8 ps, then the hand-off views. The sign-off
       command's slack, electrical, corners, parasitics, placement, macros,
       grid and routing checks passed on it,
       but for power and IR drop, whose workload still ran the 8-lane bench
       on the 4-lane netlist. The fanout check failed (above).
   * - 13
     - H
     - ECO at +19.9 ps and +10.7 ps. Fanout check failed on the read-side
       selects.
   * - 14
     - I (frozen RTL)
     - placement at +23.9 ps, stopped at the clock tree when the outline was
       fixed from its netlist
   * - 15
     - I, frozen outline
     - see the run table

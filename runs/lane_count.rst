Lane count synthesis
====================

The RTL was synthesized at both legal lane counts with the same script and
settings (slow corner, LVT and RVT with SLVT where timing needs it, registers
kept, 889 ps), changing only ``LANES``. Cells are counted as synthesis reports
them, before scan and layout. The area includes the four buffer macros.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Area (um2)
     - Clock by the layout estimate
   * - 4
     - 48,260
     - 13,374
     - 8,539.0
     - met, 7 ps to spare
   * - 8
     - 63,150
     - 15,628
     - 10,615.5
     - met, 4 ps to spare

The estimate is about 50,000 cells. Four lanes land 1,740 under it and eight
lanes 13,150 over it, so the block is built with ``LANES`` = 4. The earlier
estimate of about 44,000 for four lanes assumed that the gradient lanes would
halve. They kept two thirds of their cells, because the window's odd-row
selects count with them (see below).

Per unit
--------

The netlists are flat, so only registers keep their unit's name.
``runs/unit_counts.py`` counts every other cell with the registers whose
inputs it feeds, which puts shared logic with its first reader. The figures
below are its output on the two netlists.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 4 lanes
     - Registers, 4 lanes
     - Cells, 8 lanes
     - Registers, 8 lanes
   * - solver
     - 9,799
     - 1,367
     - 9,645
     - 1,367
   * - gradient lanes
     - 7,385
     - 716
     - 11,379
     - 1,352
   * - mask generator
     - 6,941
     - 569
     - 10,904
     - 1,060
   * - mask store
     - 6,719
     - 5,440
     - 6,683
     - 5,412
   * - blend lanes
     - 4,126
     - 740
     - 7,552
     - 1,480
   * - input stage and window
     - 3,313
     - 1,686
     - 4,024
     - 2,021
   * - column information lines
     - 2,765
     - 1,393
     - 2,136
     - 1,113
   * - product lanes
     - 2,628
     - 408
     - 5,220
     - 816
   * - column trees and accumulator
     - 1,133
     - 114
     - 1,925
     - 207
   * - register port and resets
     - 816
     - 187
     - 811
     - 187
   * - block control
     - 684
     - 211
     - 926
     - 298
   * - output stage
     - 653
     - 122
     - 872
     - 82
   * - delay buffer, with the four macros
     - 452
     - 276
     - 54
     - 12
   * - offset broadcast
     - 197
     - 77
     - 444
     - 149
   * - lane control copies
     - 85
     - 68
     - 98
     - 72
   * - cells that drive only output ports
     - 564
     - 0
     - 477
     - 0
   * - total
     - 48,260
     - 13,374
     - 63,150
     - 15,628

Halving the lanes halved the product and blend lanes and nearly halved the
per-lane mask lookups, as planned. The solver and the mask store are the same
at both counts and are now a third of the 4-lane unit. The delay buffer grew
by the 256 hold registers for the even rows on the way in and the odd rows on
the way out, and the column information lines by the longer pipeline.

The 4-lane netlist came from the RTL that merges the column trees into the
accumulator's stage. An earlier 4-lane netlist with a registered tree stage
counted 48,622 cells and 13,511 registers.

Clock tree: macro clock pins and hold buffers
=============================================

The first tree was built with RVT buffers, and each buffer macro's clock pins were hung after the tree on the
leaf net of the nearest flop of their clock, measured from the macro's origin. Setup closed after the tree, but
hold repair at a margin of 10 ps inserted 6,460 buffers, 4.4% of the cell area.

The hold report showed two causes. The worst endpoints were the macros' data pins, whose clock came 94 ps after
the leaf buffer:

::

  21.86  176.39 ^ clkbuf_leaf_58_clk_core/Y (BUFx8_ASAP7_75t_R)
  23.84  218.48 ^ clkbuf_leaf_227_clk_core/Y (BUFx8_ASAP7_75t_R)
  93.84  312.33 ^ front.delay_buffer.macro[1].ram.macro/wclk (fakeregfile_64x64)
  50.00  359.67   library hold time
         -90.68   slack (VIOLATED)

Several macro pins had picked the same flop, so one leaf carried the load and the wire of up to four macro clock
pins, and the flops on that leaf were late too (scan shift paths into them failed by 42 ps). Second, the margin
of 10 ps on top of the 8 ps hold uncertainty took in about 2,600 more endpoints than a margin of 0, most of them
scan shift paths, for slack that placement estimates can't resolve.

Three things changed in the clock tree stage:

- each macro clock pin goes onto the nearest leaf buffer of its flops that no other macro pin uses, measured from
  the pin itself;
- the tree is built from LVT buffers, which cut the insertion delay and with it the derated part of the skew;
- hold is repaired at a margin of 5 ps after the tree; routing and the ECO repair again on better parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - clk_core insertion delay (SS)
     - 361 to 377 ps
     - 288 to 302 ps
   * - worst hold into a macro before repair (FF)
     - -90.7 ps
     - -33.8 ps
   * - hold endpoints before repair (SS / FF)
     - 576 / 981
     - 435 / 730
   * - hold buffers inserted after the tree
     - 6,489
     - 3,499
   * - setup after the tree (estimated)
     - +1.1 ps
     - +1.3 ps

Both runs used the netlist placed before the RTL timing fixes. The macro pins still hang 12 to 65 um from their
leaf buffer, since few ungated flops sit near the macros, so writes into the macros still need hold buffers at
every corner.

In the final run (run 10) each macro clock pin has a buffer of its own off the net that drives its nearest leaf,
which took the last clock-pin slew from 60.24 ps to 30.9 ps (see the sign-off record). The tree stage's own
report, taken after the tree and before routing at SS, gives these latencies:

::

  clk_core  304.33 ps latest register (control_front_line.stages[0].data[0]/CLK), 139.25 ps earliest sink,
            a clock-gate cell, which the tree feeds early on purpose
  clk_reg    84.39 ps latest register, 73.20 ps earliest

Sign-off measured 250.7 ps of insertion delay and 21.2 ps of skew among the registers of clk_core at SS.

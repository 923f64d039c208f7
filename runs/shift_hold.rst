Sign-off timing: hold in shift between the two clocks
======================================================

The first routed layout passed setup and hold in ``func`` at every corner, and failed hold in ``shift``:

::

  fail hold/shift/SS: -0.18352 ns (at least 0), reg_wdata[11] to register_port.access_write_data[11]$_DFFE_PP_/D;
       40 of 30097 endpoints miss, by 7.204 ns in all
  fail output_hold/shift/SS: -0.084208 ns (at least 0), register_port.reg_rdata[19]$_DFFE_PP_/QN to scan_out[0];
       1 of 123 endpoints miss, by 0.08421 ns in all

Both paths cross between ``clk_reg`` and ``clk_core``. In ``func`` the constraints bound each crossing by one
core period and drop its hold check, since every crossing meets a synchronizer or a qualifier. In ``shift`` both
clocks come from the tester and these checks stand. Inputs of the register port count from the ``clk_reg``
registers' mean arrival (67 ps), and the flops that take them sit on the ``clk_core`` tree (300 ps), so each
input needs about 220 ps more delay than it has. The scan output of the chain that ends in the ``clk_reg`` flops
is the same case in the other direction.

The layout flow reads the constraints as ``implement``, which until then dropped the hold checks between the
clocks as ``func`` does, so no stage repaired them. The constraints now drop them in ``func`` alone. The flow
keeps the core-period bounds for setup and repairs hold between the clocks, as ``shift`` times it.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, SS)
     - Before
     - After
   * - hold, shift
     - -183.5 ps, 40 endpoints
     - met
   * - output hold, shift
     - -84.2 ps, 1 endpoint
     - met
   * - hold buffers after the tree
     - 4,283
     - 3,568

The before column is the layout from the netlist synthesized at 16:44, the after column the one from the RTL
with the timing fixes, so part of the change in buffer count is the netlist's.

Release 1.7: the core reset taken into the registers at a clock edge
===================================================================

Release 1.7 changes revision 2 of every grade. Every run below is at 8 threads. Setup and hold are the worst slacks
of the flow's extraction after routing, at SS and FF. Sign-off figures are marked as such.

Cause
-----

``rst_core_n`` is asserted asynchronously, and the core reset synchronizer's output rises as soon as it falls.
Revision 1 gates the register port's access strobe with that output (``access = captured & ~reset_core``), and
the port's ``captured``, ``acknowledge`` and ``read_hold`` flops sample the strobe at every ``clk_core`` edge. Only
the register-port reset clears them. An assertion inside the setup and hold window of the edge that performs an
access therefore reaches 34 flops that may each take either outcome: ``reg_ack`` with part of the read data, or
an acknowledged access that stays captured and is performed again after the release, so that a write outlives
the reset that should undo it. The registers themselves clear at that edge or the next, bit by bit, so an access
performed one edge later would read a mix of old and cleared bits. The gate on the strobe must therefore see the
reset at the same edge as the registers.

The bench passed, since a simulation without delays resolves the race one way in every flop, and the sign-off's
crossing check judges the synchronizer's structure, not what its output feeds while it asserts.

A search of the flattened RTL of revision 1 (both grades, and ``cpb_flopbuf``'s slices) listed every flop that the
synchronizer's output reaches through logic alone, as data, load enable or clock-gate enable, and that the core
reset does not clear. Besides the register port's 34 flops it found the per-lane copies of the subblock offsets
(``offset_x``, ``offset_y``: 48 flops at 4 lanes, 96 at 8), whose load enable the reset gates and whose clock gate
it opens. The search ran with ``scan_mode`` held low and was not kept as a check of the project.

Fix
---

Revision 2's RTL patch adds one ``clk_core`` flop, ``reset_registers_sampled``, which samples the synchronizer's
output. The registers take it as their synchronous reset and the register port gates the access strobe with it,
so both see the assertion at the same clock edge, one edge after the pipeline. With ``scan_mode`` high the flop is
bypassed, as the synchronizer is. The patch also clears the offset copies with the core reset. The same search on
the patched RTL lists only the new flop, which samples the reset as a synchronizer stage does, and
``offset_broadcast.age``, whose synchronous clear the search read as a combined term although the reset clears it.

The cost at the ports is one ``clk_core`` edge. An access that the core performs at or before the first edge
after ``rst_core_n`` falls completes with the registers as they stood before the reset, and one not performed by
then waits until ``E4`` (``E3`` in revision 1). The new flop may go metastable on an assertion, and it has the
rest of the cycle, less the path to the registers and the port, to settle.

The change adds state, and the spare islands hold no flop, so revision 2 can no longer be made by the metal-only
ECO of releases 1.3 to 1.6. Each configuration of revision 2 is laid out from the patched copy with its grade's
settings, outline and pin plan: ``cpb_eco`` and ``cpb8_eco`` now take ``flow/blocks/cpb_eco.mk`` and
``cpb8_eco.mk``, which include their grade's settings, and their sign-off configurations lose the frozen section
and the cell and net goals of the ECO. ``eco/metal_eco.tcl``, its connection tables and settings stay in ``eco/``
outside the build, and run at commit 3989b42.

Test
----

Revision 2's bench (``+test=core_reset``) now drops ``rst_core_n`` 5 ps before the edge ahead of the access edge,
5 ps before the access edge and 5 ps after it, for a read of ERROR_COUNT, a write of ERROR_COUNT and a write of
CTRL, and holds each result to the value before the reset or the value after the release. An assertion that close
to the access edge reaches some flops before the edge and others after it in silicon, so the results on both sides
of the edge must agree. The test works from the ports: the sign-off's design check refuses a bench that reaches
inside the design.

.. list-table:: The new test against revision 2's RTL
   :header-rows: 1

   * - RTL
     - Simulator, 4 and 8 lanes
     - Sign-off's bench run (``--only design,bench``)
   * - revision 2 of 3989b42
     - fails at seeds 1, 3 and 7 (4 lanes) and 1 and 3 (8 lanes), three errors each
     - ``FAIL bench 15 of 16`` at ``cpb_eco`` and ``cpb8_eco``
   * - revision 2 with the fix (5aace99)
     - all 12 tests of each design description pass at seeds 1 and 7
     - ``PASS bench 16 of 16`` at both

The first failure on the unmended RTL, at 4 lanes::

    cycle 5430: read of 04 waits for the release with rst_core_n falling 5 ps before the access edge, but is
    performed before the reset with it falling after

The test takes ``core_reset`` from 4,778 to 5,586 ns of simulated time at 4 lanes and from 3,415 to 4,218 ns at 8.

Weaknesses of the test: it counts the access edge as the fourth ``clk_core`` edge after ``reg_req`` rises, a
constant of the bench, so a port that performed accesses earlier would leave it testing nothing; and it sees a
split only where the split changes what the ports show. With ``scan_mode`` high the new flop is bypassed, so an
assertion in test mode can still race an access; test mode drives the resets from the tester.

Runs 48 to 50: the layouts of revision 2
-----------------------------------------

Run 48 laid out the five configurations of revision 2 from the files of commit 5aace99, each in about two minutes,
and signed each off with ``--record`` at commit 196a12b, which adds the test. Every layout met setup and hold at
the flow's extraction, with no overflow at the global route's end and no router violation. Two configurations
did not pass at once:

- ``cpb_fast``: the crossing check failed. The stitcher ends each chain on the last flop that is no synchronizer
  first stage, and knew a first stage only by a D input that buffers and inverters reach from a port or from the
  other clock. The wrapper's first stage loads through its synchronous reset gate, so chain 0 ended on it:

  ::

    FAIL  crossings    8 of 9 items passed, 313 s
            fail synchroniser/register_port.acknowledge$*: register_port.acknowledge to
            register_port.acknowledge_sync.first: stage 1 of 2 (register_port.acknowledge_sync.first) must feed
            one flip-flop of its own clock and nothing else, and feeds register_port.acknowledge_sync.second,
            scan_out[0]

  The stitcher now also knows the data synchronizers' first stages by name (commit e3993f6). Run 49 rebuilt
  ``cpb_fast``, whose chain 0 now ends on ``register_port.reg_rdata[17]``, and signed it off.
- ``cpb_flopbuf``: the sign-off passed, but the spare-cell check failed at ``block_control.col_first``, which the
  placer had pulled east to x 61.8 um by its loads, with 8 two- and three-input spare gates and no four-input one
  within 10 um (15 and 2 wanted). CI's placement checks failed on it too. ``CONTROL_REGION``, set only for
  ``cpb_flopbuf``, holds the 396 flops of the control logic in the spare cells' control area (commit 1d6cb39), and
  run 50 rebuilt and signed it off.

Each flow change was seen to leave the other layouts alone: after each, every configuration that it did not aim
at rebuilt to the same final DEF, revision 1 to release 1.6's.

.. list-table:: Final DEFs, MD5
   :header-rows: 1

   * - Configuration
     - Final DEF
     - Run
   * - ``cpb`` (revision 1)
     - 218e54ef711ca3b5686d0121a4a8a328
     - release 1.6
   * - ``cpb8`` (revision 1)
     - ff531677f48c01ee898604b535ec1586
     - release 1.6
   * - ``cpb_eco``
     - fbd97e2d72c8a119cdbb500c95a1579c
     - 48
   * - ``cpb8_eco``
     - 01e484fdbd7c60cc10ede86299ce5abc
     - 48
   * - ``cpb_fast``
     - 026b6044770bde816ef4f8d3b3d2d803
     - 49
   * - ``cpb_compact``
     - 3c239bf70b19afa4cf2ecc71ebf9651f
     - 48
   * - ``cpb_flopbuf``
     - 0ba9f6acb374a87960277bf0432be09c
     - 50

.. list-table:: Sign-off figures of revision 2, release 1.6 (metal-only ECO, or the layouts of runs 38, 41 and 44)
   against release 1.7
   :header-rows: 1

   * - Configuration
     - Cells after synthesis
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - Wire length (um)
   * - ``cpb_eco``
     - 47,924 / 48,070
     - +25.7 / +16.8
     - +5.8 / +10.3
     - 40.1 / 39.4
     - 271,812 / 268,820
   * - ``cpb8_eco``
     - 63,211 / 63,367
     - +32.8 / +22.9
     - +11.4 / +8.6
     - 59.7 / 59.2
     - 350,390 / 350,852
   * - ``cpb_fast``
     - 49,402 / 49,423
     - +18.3 / +24.5
     - +8.5 / +9.9
     - 43.3 / 44.1
     - 274,973 / 282,530
   * - ``cpb_compact``
     - 47,924 / 48,070
     - +28.4 / +23.0
     - +10.3 / +9.9
     - 40.2 / 39.4
     - 264,154 / 260,800
   * - ``cpb_flopbuf``
     - 55,057 / 54,967
     - +24.6 / +24.9 ps
     - +10.3 / +11.0 ps
     - 21.7 / 21.5 mW
     - 312,655 / 309,080

Synthesis gives 146 more cells at 4 lanes and 156 at 8.
The new layouts lose 4 to 10 ps of setup at the 1.125 GHz grades against the ECO layouts, which kept the bases of
release 1.3, and every configuration keeps at least 16 ps. ``cpb_eco`` now takes 1,150 hold buffers (748 in the
ECO layout), under the bar of 1,500. Power moves by less than 1 mW.

A clean clone of commit 1d6cb39 rebuilt the five layouts of revision 2 (``make BLOCK=NAME finish``) to the final
DEFs in the table, byte for byte. What was not run: a release run (``make signoff`` from a clean clone at all seven configurations, and
``--release``). Run 51 signed off revision 1 again at commit 694ef1d, without ``--record``, since its final DEFs equal release
1.6's: ``SIGNOFF PASS cpb: 29 passed`` and ``SIGNOFF PASS cpb8: 29 passed``, the record check passing at both,
with every own check passing.
The GDS of a rebuild differs from the signed-off one in its bytes while the final DEF is equal; the sign-off's
GDS check judged the GDS of each run.

The report lines of runs 48 to 51 are in ``signoff_report_1_7.txt``. The first sign-off of ``cpb_fast`` in run
48 was overwritten by run 49's, and its failing line above is the one kept from it.

CI
--

``.ci/run`` from a clean clone of commit 1d6cb39, with an empty HOME and PATH set to /usr/local/bin:/usr/bin:/bin:
33 passed, 0 failed, 1 skipped (``cpb_compact``'s function checks, whose design description equals
``cpb_eco``'s) in 903 s for the whole of ``.ci/run``. A clean-clone rebuild of the five layouts of revision 2 ran
on the machine at the same time. An earlier run at commit e3993f6, before the control region, failed only
``cpb_flopbuf project-checks``, on the spare-cell check that run 50 mends, in 677 s.

Routing: no access to the buffer macros' pins
==============================================

Global routing ended without overflow, at 16% of the tracks, with the tightest gcells beside the south macro
pair at 108%. Detailed routing then stopped before its first pass:

::

  [ERROR DRT-0073] No access point for front.delay_buffer.macro\[1\].ram.macro/rdata_out[0] (fakeregfile_64x64).
  416 pins have none (fakeregfile_64x64/raddr_in[0] FN: 2, ...)

Only the two mirrored macros failed. Their pins are 24 nm squares on M4 at the east edge, and a VDD strap of the
M5 grid ran 24 nm from the pin column (strap 103.924 to 104.044 um, pins from 104.068 um), so no via from M5
could reach them. The west macros' column had 208 nm to the nearest strap.

The power grid now takes the M5 strap position from the macros. Of the 28 places of the strap pairs within a
pitch that keep each strap centred between reserved M7 tracks, it takes the one that leaves the most room to any
macro pin column (2.1 um here).

After a new synthesis the die grew by 0.7 um, the macros moved with it, and all four failed (832 pins). The
floorplan placed them with ``-exact``, which does not bring pins onto the routing tracks. The macros are now
placed without it, so the placer moves each by up to one M4 pitch onto the track grid, and a north macro that
then passes the core edge goes one pitch lower.

.. list-table::
   :header-rows: 1

   * - Run
     - Pins without access
     - Detailed routing
   * - mirrored macros beside an M5 strap
     - 416
     - stopped
   * - strap place from the pins, macros placed exactly
     - 832
     - stopped
   * - strap place from the pins, macros on the tracks
     - 0
     - 0 violations in 21 s

The filler step failed once before (DPL-0050, no fillers for LVTN): the rows mix three threshold flavours, each
with its own implant layer, so fillers of all three are now given.

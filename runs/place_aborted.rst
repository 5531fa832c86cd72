==========================================================
Run place_aborted: two placements of the larger netlists
==========================================================

Two placement runs ended without a database.

The first placed the 138,480-cell netlist with timing-driven global
placement.  Each of the placer's two timing passes ran the resizer's
buffering over the whole netlist for about 15 minutes::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   ...
       Iter   |    Area   | Removed | Inserted |   Pins
       64500 |     +0.0% |    3320 |     2335 |     64803

The run then stopped 35 minutes in, after the scan chains were stitched::

   Error: place.tcl, 112 invalid command name "}"

The stage script had been edited while it ran, and OpenROAD reads its
script as it goes.  Long runs now start from an exported copy of the
committed flow (``git archive HEAD``), and global placement is for wire
length, with the repair after stitching doing the timing work.

The second run placed a 183,560-cell netlist (46,000 flops) and was stopped
during repair, because the reassembler's context count was lowered to 8 in
the RTL meanwhile.  Global placement for wire length took under 3 minutes
on that netlist.

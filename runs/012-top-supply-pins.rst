Top supply pins on TopMetal2 only
=================================

After the TopMetal2 straps were turned north to south, the floorplan check failed on the top::

    FAIL layers.supply_pins: supply pins on TopMetal2 TopMetal1

The grid builder made 48 small TopMetal1 pin shapes where the TopMetal1 straps end under the TopMetal2 pins at
the north and south edges. The power stage now removes every supply pin shape that isn't on TopMetal2, and the
check passes (32 of 32). Timing and routing were unchanged (setup +0.727 ns, hold +0.066 ns at the final
stage).

Sign-off on this layout passed slack (42 items, by the partitions' views), electrical (19), clocks (10),
placement, macros, grid, routing and antenna, with setup slack 0.553 ns and hold slack 0.068 ns. Its lvs
stopped at the partition (``inside/beam_port``: nothing showed that the macro was clean), because the
partition's own drc and lvs run had not finished yet; that run has since passed on the same GDS, and the top's
lvs and drc are still to be run again. The stricter antenna deck of the kit, run on the top's merged GDS, found
no marker in any of its 31 rules (21 minutes).

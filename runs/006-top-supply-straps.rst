Top supply straps over the partitions
=====================================

The top's TopMetal2 straps run north to south, so that both ends of each reach the north and south edges,
where the supply enters, and sit exactly over the partitions' TopMetal1 supply pins. The first build of the
grid failed its check::

    PDN-0110 No via inserted between TopMetal1 and TopMetal2 at (1383.38, 1357.70) - (1384.48, 2681.14) on VSS
    PSM-0038 Unconnected shape on net VDD at (68.060um, 10.220um) - (70.260um, 1333.660um), layer: TopMetal1.
    flow: FAIL supply net VDD: PSM-0069

Each overlap was 1.1 um wide, half a strap: the grid builder takes a strap's offset as its centre line, and the
script gave the west edge. With the offset moved by half a width, every partition pin is joined and the check
passes (96 straps on each top layer).

Straps at the notch
===================

The layout checks of run 4 failed one rule:

::

    supply pins near the notch         2 within 20 um (VDD)                           FAIL

The power grid trims its straps 5 um short of the notch, so the TopMetal2 straps under y = 1,000 um
ended at x = 1,605 um, inside the 20 um keep-out. The floorplan now places obstructions on TopMetal1
and TopMetal2 over the keep-out strips before the grid is built, and the straps end at 1,590 um. Run 5
passes all 34 floorplan rules and the TopMetal2 spacing check (worst spacing 8 um between wide lines).
The Metal5 stripes over the weight memories and B6 and B7 still reach the notch, as the SRAM arrays
themselves do.

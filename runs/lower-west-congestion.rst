Lower west congestion
=====================

Run 2 fenced the input mapper, link output, equalizer and carrier output into the lower west region
and stopped at global routing:

::

    [WARNING GRT-1285] 4490 nets must cross the edge of the area from (0.0, 0.0) to (835.2, 1000.8) um,
    but at these settings the router counts 2328 tracks across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.

The worst spot, 909% of capacity near (921.6, 273.6) um, was the west mouth of the lower weight
channel. Counting the nets of the placed DEFs of runs 2 to 4 by the region of their pins showed three
causes.

- The weight memories' wrappers lie inside the equalizer, so their input and output registers were
  fenced into the lower west region, up to 785 um from their SRAM pins, and every weight bit crossed
  a channel mouth.
- Cells that repair adds join no fence, and the legalizer pushed them out of it. Most of the
  crossing nets were leaves of the ``scan_en`` and reset buffer trees, driven from just outside the
  fence (``SCE`` and ``RESET_B`` loads on about 1,600 of the crossing nets).
- The tree builder placed all 400 or so clock buffers of the lower west region outside the fence, so
  the clock tree showed 961 ps of skew and 637 mm of clock wire.

The fixes, in the order they were tried:

1. The wrappers of the SRAMs stay out of the fence. The weight column reaches up to 990 um, 10 um
   under the south row, which raises each channel from 72 to 107 um. Run 3 still failed, with
   3,359 nets against 2,331 tracks.
2. ``scan_en`` and the resets are left untouched through global placement and then get a buffer
   tree built by location, every added cell inside the fence joins it before legalization, and the
   fence is removed once the cells are legalized.

==========================================  ======  ======  ======
nets crossing the lower west boundary       run 2   run 3   run 4
==========================================  ======  ======  ======
counted by the global router                4,490   3,359   routed
scan enable and reset leaves (own count)    --      1,600   about 90
==========================================  ======  ======  ======

Run 4 routed with no router violations, and the clock tree came to 1.77 to 2.13 ns of latency, 360 ps
of skew and 217 mm of clock wire. The fence still holds the units where the plan puts them: the lower
west region is 58 to 60% full against about 50% planned. About 290 nets join the band and the lower
west region, against the 310 to 330 signals that the plan expects through the south row's gap.

First routed design
===================

The first global route after the new clock tree kept the platform's adjustment of 0.25 on every layer.
It left 60 tracks of overflow against the adjusted capacity, 59 of them on M6, and 29 after the repairs that follow it.
The congestion report puts the overflowing gcells along the west edge of IX, where its pins face the inner corner (x 145 to 150 um, y 60 to 100 um), and on M6 over IX, just under the notch (y 100 um), where the M6 straps and the notch's obstruction leave one or two tracks.
Every such edge still had free tracks, so the reserve alone was short.

The route hook (``flow/global_route.tcl``, run before global routing) lowers the reserve on the two horizontal layers that carry the SRAM pin wires, M4 and M6, to 0.15.
The placer still reads the platform's adjustments, so placement is unchanged.

The global route then took reserves of 25% on M2, M3, M5 and M7 and 15% on M4 and M6, and left 32 gcell edges over the adjusted capacity by 32 tracks, all with free tracks.
Its tightest area, at (160.7, 83.2) to (163.0, 85.5) um, stood at 104% of what detailed routing can fill, and 0.2% of the die stood above 100%.
The router's own log lines are kept with the tool notes in ``tools/log_excerpts.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.25 on every layer
     - 0.15 on M4 and M6
   * - Overflow of the first full route
     - 60 tracks
     - 32 tracks
   * - Overflow after the repairs
     - 29 tracks
     - 32 tracks
   * - Setup slack at global route, slow corner
     - +19.2 ps
     - +19.5 ps
   * - Hold slack at global route, fast corner
     - +15.0 ps
     - +15.0 ps

The change halved the first route's overflow, but the repairs that follow it brought the count back to about 30 either way, so the overflow left is in the cells that the repairs add beside IX.
Detailed routing then finished with no violations after six iterations, so the remaining overflow was not pursued further.

From the detailed route log::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 685544 um.

The flow's final report on the extracted design gave a worst setup slack of +28.2 ps at the slow corner, no negative slack, and a worst hold slack of +13.0 ps at the fast corner.
The design holds 85,145 cells without fill, decap and tap cells (73,373 after placement), on 25,376 um² of cells, 42% of the L.
The overflow left beside IX is open, and so is a placement that keeps repair cells off IX's pin edge.

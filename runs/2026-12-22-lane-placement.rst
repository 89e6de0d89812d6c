Tile placement at 666 ps
========================

Run: ``make place-lane`` on the first full tile RTL, 4 threads. The outline comes from
the synthesized area at 72% and 1.5:1 and was then widened to 1,940 sites (106.92 x
71.82 um), so that the tile's south pins stay on the top's M5 tracks when the lower row
is turned by 180 degrees.

First placement
---------------

The first placement had no setup repair after global placement and missed by 46.9 ps,
on one endpoint in the setup pipeline's partial products, where a full adder cell drove
a long net (192 ps for one FAx1). A timing repair step after placement brought it to
+8.9 ps without a logic change.

Result
------

::

    cells        25672
    taps         1166
    flops        8378
    scan_flops   8378
    buffers      807
    Design area 4876 um^2 67% utilization.
    wns 8.4
    tns 0.0

The tightest paths are the setup multipliers of edge 0
(``u_setup.g_edge[0].u_plane.b_mid`` to ``b_product``), +8.4 ps. The stencil loop of
``ds_update`` has about 190 ps to spare, so the planned LVT/SLVT loop (DR-13) was not
needed at this stage. Hold at placement is -10.3 ps on the SRAM read-data inputs,
which take a minimum input delay of 0 until the clock tree sets the real SRAM clock.

The 67% is before the clock tree and hold buffers. The outline is frozen at RTL freeze
from the area measured then.

Not run: clock tree, routing, the SLVT share script.

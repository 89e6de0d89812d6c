Top placement at 666 ps
=======================

Runs: ``make place-estampie`` with the tile's abstract from its placed database, 4
threads, default seed unless noted. Die 467.208 x 204.930 um (2.28:1), tile pitch
116.64 um, channels 9.72 um, spine 51.03 um.

top-place-1: reset path and port paths
--------------------------------------

::

    ring_rst_n -> u_ring_reset_sync (test-mode bypass, one OA222) -> ring_out_valid
    slack -2263.6 ps (set_max_delay 1000 less the 2500 ps output delay)

The pin reached the handshake output through the synchronizer's test-mode bypass, and
no exception can bound that path without dropping the output budget. Apart from it the
top missed by 78.8 ps: the resolve FIFO read pointer, its 16:1 mux and the 80 um
crossing of the lower tile in one cycle (-78.8 ps), the tile's ``rst_n`` with about
270 ps of fan-out inside the tile (-56.9 ps), and ``res_valid`` and ``prim_ready``
gated by a reset released at the spine centre (-55.1 and -43.4 ps).

The RTL changed at all four causes: the handshake outputs are gated by
synchronizers of their own, taken after the second stage without the bypass, the tile
registers ``rst_n`` once, and the assembled beat is registered at the spine.

top-place-2: distributor spread over two clusters
-------------------------------------------------

::

    u_distributor.credit_nonzero_q[4] -> ... -> u_distributor.credit_count_q[4][0]
    arrival 1106.1 ps, required 620.8 ps, slack -485.3 ps

The start and end registers were 0.5 um apart, but the path ran about 375 um and wire
took 505 ps of it. ``prim_valid`` and ``prim_ready`` sat at the west end of their pin
group, and the port register fixed beside them pulled the handshake half of the
distributor into the channel between lanes 0 and 1, while its credit counters stayed
at the spine. Moving the two pins beside ``clk`` at the centre (and reversing the low
half of ``prim_data`` so the opcode and box bits lie near it) gave -1.7 ps. Keeping the
3,400 direct tile-to-SRAM nets unbuffered during placement removed the SRAM misses,
where buffers could only stand up to 40 um away from the pin channel.

top-place-3: seed spread
------------------------

============ ====== ======= ====== ====== ======
Seed         1      2       3      4      5
============ ====== ======= ====== ====== ======
WNS (ps)     -1.7   -41.8   +8.5   -46.2  -45.0
TNS (ps)     -2.5   -380    0      -54    -141
============ ====== ======= ====== ====== ======

Every miss was a resolve FIFO's read pointer decode feeding the beat register, and the
worst default-seed path was the 32-bit primitive counter. A placement region for the
distributor, ordering ``res_data`` pins by column and freeing the beat register from
the south margin were each tried and were worse (-153, -13 to -196, -84 to -265 ps).

top-place-4: RTL at the two causes
----------------------------------

The read pointer became a one-hot read select (96 flops) and the primitive counter was
split at bit 16 with a registered carry. Result::

    u_resolve   -25.3 ps, 5 failing endpoints
    wns -25.3   tns -40.6   (func)
    wns 205.7   tns 0.0     (shift)

This is within 5% of the period. The worst path is still the resolve read select into
``beat_data_q``, because the port-register rule of the floorplan fixes the beat register
in the south margin beside the output register. That rule and the seed spread are the
first things to revisit after the clock tree.

Not run: seeds other than the default on top-place-4, the clock tree, routing.

top-place-5: routed tile abstract and stitched chains
-----------------------------------------------------

Once the tile's abstract came from the routed tile, the top's placement (ideal clocks)
read -209.5 ps, led by the tile chains' scan pins (-209.5 ps on ``scan_out``) and the
tile's ``scan_in`` pins, which the two-cycle setup of those pins in ``func`` removed.
With the chains stitched after the first global placement the top then read
-141.3 ps::

    u_distributor.issue_data_q[180] -> rebuffer4213 (BUFx5) -> _26198_ (INVx1, 299.9 ps)
      -> four BUFx2 -> max_length20921 -> u_bcast_1.cmd_data_out[180]
    slack -141.3 ps

An x1 inverter drove the broadcast wire after legalization had moved the cells that
repair had sized. A second setup repair on the legal placement, followed by another
legalization, gives +20.1 ps and no failing endpoint at SS in ``func`` (the same at 4 and at 8
threads), with hold at -11.6 ps before the tree.

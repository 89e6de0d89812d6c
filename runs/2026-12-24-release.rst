Release run on the build of 6f49330
===================================

The whole run of ``runs/2026-12-24-port-skew-eco.rst`` (``make signoff THREADS=4
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a fresh clone of 6f49330) wrote its figures
to the clone's ``runs/signoff.csv``. In the same clone and build, the release runs
were then started by hand, each with ``--release`` and its own ``--out``: first
``signoff run signoff/lane.toml --release -j 8``, and after it had ended
``signoff run signoff/estampie.toml --release -j 8``, so that the top found the
tile's finished run. Both compared their figures with that record. ``make handoff
THREADS=4`` ran in the same build beside the top's release run. The clone stood
beside the project's checkout, so the lock check compared the limits with the locked
ones.

Verdicts
--------

- lane-release-2: SIGNOFF PASS at the release bars (``signoff/lane-release-2.txt``),
  28 checks passed, among them lock and record. Setup +15.8 ps, hold +8.8 ps,
  34.98 mW, the figures of lane-signoff-12.
- top-release-2: SIGNOFF FAIL at the release bars (``signoff/estampie-release-2.txt``).
  29 checks passed, lock and record among them. ``ir`` fails, since the release bars
  allow nothing open:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 743 s
         fail drop/VDD: 2.8434 % (at most 1.44), 19.9 mV at u_ds0_ram_7.u_macro (468.526, 99.024)
         fail drop/VSS: 2.764 % (at most 1.44), 19.3 mV at u_ds0_ram_0.u_macro (14.224, 111)
   SIGNOFF FAIL estampie (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The clone holds the pending rows of 6f49330, so the ``[open: ...]`` text that the run
prints beside each failure is the row of top-signoff-9. The rows now in
``signoff/pending`` carry the figures of top-signoff-10, which are the same.

Hand-off views
--------------

``make handoff`` built and checked every view of both levels:

================================ ==================================================
Check                            Result
================================ ==================================================
tile abstract                    749 pins by name, direction, use, layer and shape;
                                 10 VDD and 10 VSS M7 straps as pins; all M1 to M6
                                 metal under an obstruction or a pin; M7 free
tile SS Liberty                  457 setup and hold arcs and 287 output delays
                                 within 1.9 ps of the routed tile's own timing;
                                 minimum period 666.0 ps
top abstract                     834 pins; M9 supply straps as pins; all M1 to M9
                                 metal of ``estampie.gds``, the tiles' included,
                                 under an obstruction or a pin
top SS Liberty                   348 setup and hold arcs within 0.01 ps and 477
                                 output delays within 1.62 ps of the routed top's
                                 own timing; minimum period of ``clk`` 653.7 ps
manifests                        12 views of each level, with sizes
                                 and checksums
================================ ==================================================

The TT and FF views, the SPEF files and the physical netlists were built but not
compared with anything.

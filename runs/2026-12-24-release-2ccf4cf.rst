Release run on the build of 2ccf4cf
===================================

The whole run of ``runs/2026-12-24-top-ir-fix.rst`` (``make signoff THREADS=4
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a fresh clone of 2ccf4cf) wrote its figures
to the clone's ``runs/signoff.csv``. In the same clone and build the release runs were
then started by hand, each with ``--release`` and its own ``--out``: first
``signoff run signoff/lane.toml --release -j 6``, and after it had ended
``signoff run signoff/estampie.toml --release -j 8``, so that the top found the
tile's finished run. Both compared their figures with that record. ``make handoff
THREADS=4`` ran in the same build beside them. The clone stood beside the project's
checkout, so the lock check compared the limits with the locked ones.

This build replaces that of 6f49330 (``2026-12-24-release.rst``) as the release,
because its top has the lower IR drop with the same timing closure.

Verdicts
--------

- lane-release-3: SIGNOFF PASS at the release bars (``signoff/lane-release-3.txt``),
  28 checks passed, among them lock and record. Setup +15.8 ps, hold +8.8 ps,
  34.98 mW, the figures of lane-signoff-13.
- top-release-3: SIGNOFF FAIL at the release bars (``signoff/estampie-release-3.txt``).
  29 checks passed, lock and record among them. ``ir`` fails, since the release bars
  allow nothing open:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 475 s
         fail drop/VDD: 2.5963 % (at most 1.44), 18.2 mV at u_ds0_ram_7.u_macro (468.526, 99.024)
         fail drop/VSS: 2.486 % (at most 1.44), 17.4 mV at u_ds0_ram_0.u_macro (14.224, 111)
   SIGNOFF FAIL estampie (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The clone holds the pending rows of 2ccf4cf, so the ``[open: ...]`` text printed
beside each failure is the row of top-signoff-10. The rows now in ``signoff/pending``
carry the figures of top-signoff-11.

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
                                 within 1.89 ps of the routed tile's own timing;
                                 minimum period 666.0 ps
top abstract                     834 pins; 80 VDD and 79 VSS M9 wires as pins; all
                                 M1 to M9 metal of ``estampie.gds``, the tiles'
                                 included, under an obstruction or a pin
top SS Liberty                   348 setup and hold arcs within 0.01 ps and 477
                                 output delays within 1.68 ps of the routed top's
                                 own timing; minimum period of ``clk`` 649.8 ps
manifests                        12 views of each level, with sizes and checksums
================================ ==================================================

The TT and FF views, the SPEF files and the physical netlists were built but not
compared with anything.

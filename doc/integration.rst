Integration notes
=================

estampie-zs is delivered as one hard block, ``estampie``, that contains its eight
``lane`` tiles and its 24 SRAM macros. The chip sees only the top's ports, which are
listed in the interface specification.

Views
-----

``make`` builds every view from the repository. The hand-off set is the top's GDS, its
LEF abstract, a Liberty view for each corner, the final netlist, SPEF for each corner
and the SDC of each mode, together with the tile's abstract (LEF with its grid and a
timing view for each corner) and the IR maps of every instance. The status of each
view is kept in the README.

Clocks and resets
-----------------

- ``clk`` (666 ps) and ``ring_clk`` (5.0 ns) are asynchronous to each other. Both must
  run while their reset is asserted.
- ``rst_n`` must stay low for at least 32 ``clk`` cycles and ``ring_rst_n`` for at
  least 4 ``ring_clk`` cycles. Either may be asserted alone at any time.
- ``scan_clk`` (10.0 ns) is used only with ``test_mode`` = 1, which also bypasses the
  reset synchronizers. ``test_mode`` is static in functional operation.

Start-up
--------

1. Release ``ring_rst_n`` and ``rst_n`` in any order.
2. Write CLEAR_DEPTH, CLEAR_STENCIL and CLEAR_TAG over the ring, then CTRL with
   ENABLE = 1. ENABLE must be written last: the block takes no configuration
   before it.
3. Wait for ``prim_ready``. The block clears its SRAMs (128 cycles) before it raises
   it. STATUS.RUNNING reads 1 once the clear has been issued.
4. Send each tile's OPAQUE primitives, then its shadow primitives, then RESOLVE. The
   next tile's commands may follow the RESOLVE at once.

A ``clk`` reset alone repeats steps 3 and 4 with the configuration that the ring side
still holds. A ring reset alone leaves rendering running. Software repeats step 2
after it.

Tiler obligations
-----------------

- The tiler applies the tie rule of its API by biasing c of the edges that must not
  own their boundary (the block covers samples with E >= 0).
- Slopes are given as a mantissa and a shared exponent (zexp 0 to 12), chosen so the
  mantissa uses its range.
- ``prim_valid`` and ``prim_data`` are held until accepted, and ``res_ready`` may be
  driven low at any time.

Physical
--------

- The package's bumps are a fixed 50 um VDD/VSS checkerboard, VDD at the die's
  lower-left bump site. The top's M9 straps lie under the bump columns.
- Signals use M1 to M7. M8 and M9 carry power only.
- ``prim_``, clocks, resets and test controls enter on the north edge, ``ring_`` on the
  north edge left of centre, ``res_`` and ``scan_out`` leave on the south edge.

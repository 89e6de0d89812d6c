estampie-zs specification
=========================

estampie-zs resolves stencil shadow volumes for one shader core of a tile-based
deferred GPU. It renders one 32x32-pixel tile at 4x MSAA (4,096 samples). Opaque
primitives write depth and a 16-bit tag, shadow-volume primitives then count an 8-bit
stencil by the depth-fail rule, and a RESOLVE streams the tag and stencil of every
sample to the shader dispatcher. The block is built on ASAP7 at 1.5 GHz (``clk`` of
666 ps) and signed off at SS, 0.63 V, 100 C with 5% on-chip variation.

The ports, the command encoding, the arithmetic, the ordering rules, the register ring
and the reset behaviour are specified in the interface specification (Interface of
estampie-zs). Here we describe the structure behind them and derive the main sizes
and margins.

Names
-----

============================== ==================================================
Item                           Name
============================== ==================================================
top level                      ``estampie``
tile level, eight instances    ``lane``, ``u_lane_0`` .. ``u_lane_7``
clocks                         ``clk`` (666 ps), ``ring_clk`` (5.0 ns),
                               ``scan_clk`` (10.0 ns)
modes                          ``func``, ``shift``
resets                         ``rst_n`` (``clk`` domain), ``ring_rst_n`` (ring)
test controls                  ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
link prefixes                  ``prim_``, ``res_``, ``ring_``
sizing parameter               ``LANE_SAMPLES`` (samples per lane per clock)
power workload                 bench run ``+test=virus``
============================== ==================================================

The period is 666 ps everywhere (1.5015 GHz), since 667 ps would fall below 1.5 GHz.
In ``shift`` the ``clk`` port of the tile carries ``scan_clk``.

Throughput
----------

Each lane updates one pixel (4 samples) a cycle. The eight lanes therefore fill
8 x 4 / 666 ps = 48.05 Gsample/s, against a budget of 48 Gsample/s. With a margin of
0.1%, a single bubble per primitive would miss the budget. The shadow path must take
one primitive a cycle at every stage (``prim_``, the distributor, the broadcast bus,
the lane queue and the setup pipeline) and walk one pixel a cycle with no gap between
primitives. The testbench measures the rate (see `Verification`_).

OPAQUE pixels go at one every two cycles, because the tag macro has a single port and
no write mask. Shadow primitives do not touch the tags and keep the full rate. Resolve
also runs at one pixel every two cycles per lane, which matches the 16 samples a
cycle of the ``res_`` link.

``LANE_SAMPLES`` is 4. Below 4 the fill budget is missed. At 6 a lane would walk one
and a half pixels a cycle. The depth/stencil word of 6 samples needs three 1R1W
macros and the six tags need two single-port macros, which gives the block 40 macros
instead of 24. The sizing rule takes 6 only if it comes clearly nearer the planned
size of about 330,000 cells and 24 macros. Its macro count moves away from that size,
and we keep 4.

The first synthesis gave 24,311 cells a tile and 19,966 at the top, 214,446 in all
with the eight tiles, against planned counts of about 38,000, 30,000 and 330,000. The
planned counts are corrected to these, not padded. The cell limits of both levels
stay at twice the first planned estimate.

Structure
---------

Top level (``estampie``)
~~~~~~~~~~~~~~~~~~~~~~~~

- ``distributor``: the skid buffer on ``prim_``, opcode decode, the lane mask from the
  box rows, per-lane credit counters, issue of one command a cycle to the broadcast
  bus, the clear walk after a ``clk`` reset, the status counters and the error flag.
  It fills the clear values into a RESOLVE as it accepts it.
- broadcast stages: the 256-bit command bus runs from the spine centre east and west
  with one register stage per tile column. Each stage feeds the upper and lower lane
  of its column and carries their resolve entries back. The credits return through a
  single register.
- ``resolve``: a FIFO of 16 entries of 48 bits per lane, the assembly of a 384-bit
  beat from one entry of every lane into a register at the spine, and the ``res_``
  output slots, a FIFO of two 384-bit registers, beside the south pins. The beat
  register keeps the FIFO read select and the 80 um crossing of the lower tile in
  separate cycles.
- ``reg_ring``: the ring node on ``ring_clk`` with the configuration registers and
  shadow copies of the status, and the two handshakes that cross to ``clk``.
- wrappers: ``ds_ram`` (fakeregfile_128x64), ``tag_ram`` (fakeram7_128x64),
  ``clock_gate`` (ICGx1), ``clock_mux``, ``sync_cell`` and ``reset_sync``.
- all 24 SRAMs, three for each lane.

Tile (``lane``)
~~~~~~~~~~~~~~~

- ``lane_queue``: 8 commands, one credit back per pop.
- ``lane_setup``: per primitive, the lane's first row, the start values of the three
  edges and the depth plane at the first pixel, and the per-sample offsets. It accepts
  one primitive a cycle.
- ``interp``: incremental evaluation, one pixel a cycle, of 3 edges x 4 samples and
  4 depths, with x and row stepping.
- ``ds_update``: the read-modify-write of depth and stencil with forwarding.
- ``tag_update``: the read-modify-write of a pixel's four tags.
- ``lane_resolve``: the RESOLVE and CLEAR walks.

Queue depth
~~~~~~~~~~~

The distributor issues a command in cycle 0 from its issue register. The outer
columns see it at the tile input 2 cycles later, and the lane returns the credit from
its output register 2 cycles after that. Credits come back through a single register
for every lane, because a second stage would make the outer loop 9 cycles. With a
round trip of 7 cycles for the outer columns, a queue of 8 lets a stream of
single-pixel primitives into one lane at one a cycle. The queue depth matches the
round trip only because a credit can be spent in the cycle it arrives and a lane
returns its credit in the cycle it pops. A cycle more on either side needs a ninth
entry. The resolve FIFOs have 16 entries, because their credit loop also passes the
beat assembly and the read pipeline of the lane (about 10 cycles).

The stencil loop
----------------

=========== ==================================================================
Edge        Event
=========== ==================================================================
e0          read address leaves the tile's output register
e1          the 1R1W macros capture it; data is valid about 240 ps later
e2          read data is captured by the tile's input register
e3          compare, stencil step and forwarding select; the result is captured
            by the write-data output register
e4          the macros write the word
=========== ==================================================================

The loop from read address to write is 4 cycles, within the limit of 6. A read at e1
misses the writes of the three pixels ahead of it, which commit at e1, e2 and e3. The
update stage therefore selects, newest first, the result of the pixel one, two or
three ahead when its address matches, and the word from the macro otherwise. Address
matches are computed a cycle early, and the one-cycle loop that remains (one-hot
select, 24-bit compare, stencil increment or decrement, result select) is the
critical path of the tile. It is about 14 gate levels deep, which misses 666 ps in
RVT at SS and fits in LVT or SLVT.

Depth is forwarded with the stencil. An OPAQUE followed at once by a SHADOW on the
same pixel therefore tests against the new depth. The tag pipeline uses the same
scheme at its two-cycle pitch. Tag reads fall on odd cycles and writes on even
cycles, and the one pixel ahead is forwarded.

A lane starts a RESOLVE or CLEAR walk only when its depth/stencil and tag pipelines
are empty, and starts the next command only after the walk's last write has been
committed. The first rule is needed because a resolve entry is taken from the read
data register without forwarding. The clear writes pass through the write-data and
forwarding registers like any update. The second rule is therefore kept for the sake
of the interface rather than for correctness (the pipeline model passes without it).

Arithmetic
----------

The edge functions of a tile fit in 26 bits. With ``|a|``, ``|b|`` < 2^11 and
x, y < 2^9, each product is below 2^20, and c adds 2^23.

Depth is carried exactly in units of 2^-12. The slopes are 20-bit mantissas with a
shared exponent zexp of 0 to 12, and a slope reaches 2^19 x 2^12 units of 2^-12 per
sample unit. Across the 511 sample units of a tile that gives 2^40, and the depth
accumulators are therefore 42 bits signed. A fixed binary point cannot serve both
steep shadow walls and ordinary opaque depth. A wall from 0x100000 to 0xF00000 over
16 pixels needs 57,344 depth units per sample unit, while a slope step of one unit
would cost up to 511 units of error across the tile. The exponent gives the wall
zexp = 12 and a flat plane zexp = 0, where the error at the far corner is below 1/8
of a depth unit.

Memories
--------

============================ ===== ===================================================
Macro                        Count Use
============================ ===== ===================================================
fakeregfile_128x64 (1R1W)    16    two per lane, two samples of {stencil, depth} each
fakeram7_128x64 (one port)   8     one per lane, the four tags of a pixel
============================ ===== ===================================================

The address is the pixel index within the lane (0 to 127). The 1R1W macros are
written with whole words, because their write mask is tied on. The PDK ships no
usable model of either macro. The project therefore has models of both in
``models/``, with the read-during-write behaviour of the interface specification.

Clocks
------

``clk`` enters on the north edge, runs down the central channel to the spine and
drives the top registers, the 24 SRAM clock pins and the 8 tile clock pins. The
design plan expected an insertion delay of 200 to 250 ps at SS inside the tile. The
routed tile has a BUFx12 tree with a BUFx24 root and measures 265 ps at SS, 191 ps at
TT and 149 ps at FF (skew 28, 18 and 16 ps), or 294, 208 and 159 ps with the BUFx4
driver that sign-off puts on the clock pin of the tile. The top delivers the tile
pins early by the measured insertion of the tile at each corner, so that top and tile
registers see one arrival within 30 ps.

The SRAM clock pins are taken off the macro tree and connected to the register tree,
at least 60 ps early at FF (about 100 ps at SS). The lead covers the 50 ps hold of the
macros with its 10% derate without hold buffers, and adds the same time to the read
path, which has slack. Routing moves each feed by 10 to 25 ps. The ECO therefore puts
a trim buffer at the clock pins of an SRAM that comes more than 135 ps early at SS,
as long as the SRAM stays 62 ps early at FF. The lead of an SRAM at SS is two to three
and a half times its lead at FF, because the register tree behind the clock gates
slows from FF to SS more than the feeds do. The SRAMs at the ends of the die
therefore stay under 60 ps at FF (``runs/2026-12-24-port-skew-eco.rst``).

Sign-off requires every register on a port path to be clocked within 5% of the period
(33.3 ps) of the mean arrival at each corner. Clock tree synthesis balances the gated
subtrees only within its 60 ps bound. After clock tree synthesis, the port registers
of a leaf that come more than 15 ps early at SS therefore move to a separate clock
buffer placed among them. This is a BUFx4 for up to 8 registers, a BUFx8 for up to 24
and a BUFx12 above, in SLVT where RVT makes them late. That step works on placement
estimates. The routed wires of a long gated subtree can be faster than estimated, and
can take its port registers more than 33.3 ps early at SS. Each pass of the ECO
therefore reads the routed and extracted timing and puts a trim buffer of the same
sizes among the port registers of each leaf that come more than 30 ps early at SS,
as long as none of them is more than 10 ps late at FF and their data pins keep 15 ps
of hold, since the trim takes their clock about 10 to 15 ps later at FF.

``ring_clk`` clocks only the ring node. ``scan_clk`` exists only in ``shift``, where
two ``clock_mux`` cells at the roots select it for both domains.

Modes
~~~~~

========= ===================== =========== ==================================
Mode      Clocks                test_mode   scan_en
========= ===================== =========== ==================================
func      clk, ring_clk         0           0
shift     scan_clk (both roots) 1           free
========= ===================== =========== ==================================

``scan_en`` is left free in ``shift``, so that the functional paths, the crossings
between the ring and ``clk`` registers included, are timed on ``scan_clk`` as the
capture cycle of a stuck-at test uses them. The ``clk`` registers are clocked about
one tile insertion later than the ring registers in that cycle, and their hold is
therefore repaired at both corners.

Resets
------

``rst_n`` and ``ring_rst_n`` each pass a ``reset_sync`` (asserted at once, released
synchronously). Inside the block, resets are synchronous, because ASAP7 has no scan
flop with an asynchronous reset. The ``clk`` reset is pipelined to the tiles so that
the lanes leave reset after the top. In ``test_mode`` the pins bypass the
synchronizers.

Internal flops reset only at a clock edge. ``prim_ready``, ``res_valid`` and
``ring_out_valid`` are therefore gated by the asynchronously asserted output of a
reset synchronizer, and no transfer completes at the first edge of a reset.
``prim_ready`` and ``res_valid`` each have a separate synchronizer placed near their
pins, and the gate takes its second stage without the test-mode bypass. The reset pin
then reaches the output only through the asynchronous clear of the synchronizer,
which is bounded like any asynchronous input, and the released reset does not have to
cross a tile within the 300 ps output budget. The tile registers ``rst_n`` once before
its fan-out, and the reset pin of the tile keeps the budget of its other inputs.

Each clock gate that drives flops with a reset value has the reset in its enable.
Those flops then reset while the gate would otherwise be closed.

The interface specification describes a reset of one domain alone. The main
decisions are these:

- After a ``clk`` reset the distributor asks for the configuration, waits for one with
  ENABLE set and runs the clear walk before ``prim_ready`` rises. No tile is then
  cleared with reset values.
- After a ring reset the ring side sends nothing until software writes ENABLE = 1
  again. The ``clk`` side keeps its last configuration. Sending the reset values, or
  sending the other registers' reset values with the first later write, would change
  the clear values of a running block.
- The held data of both handshakes is loaded only while the handshake is idle and is
  not reset. A reset of one side therefore cannot change data that the other side may
  be capturing.

The minimum reset width is 32 ``clk`` cycles for ``rst_n``, which covers the reset
pipeline to the tiles and the credit return, and 4 ``ring_clk`` cycles for
``ring_rst_n``.

Test
----

Every flop but the reset synchronizers is a scan flop. The SDFHx1 of the PDK has only
an inverting output, and the chains therefore invert. Chains stay inside one clock
domain and one level and do not end on the first stage of a synchronizer. Each tile
has 4 chains, fixed by its ports, of 2,094 and 2,095 flops. The top passes the 32 tile
chains to its pins and adds 8 chains for its ``clk`` registers and one for the ring,
each at most 1,600 flops long. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``,
and chain j of lane k is chain 4k + j. The chains are stitched by location after the
first global placement. The first synthesis of the top has about 10,000 ``clk``
registers, which gives about 1,250 for each of the 8 chains.

Clock gates (ICGx1, test enable on ``scan_en``) gate the lane pipeline when idle,
every queue and FIFO entry, and the ring registers. No gate takes its enable from a
port, because a gate lies above its registers in the tree and would see the enable of
the port too late (``runs/2026-12-23-top-ports.rst``).

- The head and skid registers of the distributor are split into eight slices of
  38 bits. Their gates open on registered state alone, in every cycle in which the
  register could take a command, and ``head_valid_q`` and ``skid_valid_q`` tell
  whether it did.
- The output of ``resolve`` is a FIFO of two 384-bit slots. A beat moves into the
  slot that the write pointer names when that slot is empty, and the gate of each
  slot opens on that move, which registered state alone decides. ``res_ready`` clears
  the valid flag of the slot being read, advances the read pointer, and marks the end
  of a tile for ``tile_count``, which counts it one clock later. The read pointer has
  one copy for each 48 bits of ``res_data``, so that each copy drives 48 selects near
  its pins. ``res_ready`` thus reaches five registers and no wide enable. In the same
  way ``prim_count`` counts an accepted primitive one clock after ``prim_valid`` and
  ``prim_ready`` meet. The FIFO accepts a beat whenever it holds one or none and
  offers one whenever it holds one or more. The earlier output register with its skid
  register behaved in the same way, and the interface is unchanged
  (``runs/2026-12-23-hold-trim.rst``).

Floorplan
---------

RTL freeze is declared at the first full pass, and the outlines below are set from
the area measured then. Later RTL changes need a reason from a report, a review
finding or a failing test.

Tile
~~~~

The tile is 1.5:1 at 72% utilization. Its cell area after the scan swap is
4,729.5 um2 (4,118.8 um2 synthesized). The first routed tile grew that area by 19%
with its clock tree, hold buffers and repairs (77.1% of an outline sized at 10%
growth). The outline is therefore the swapped cell area grown by 19%, at 72%, which
gives 2,012 sites by 268 rows, 110.808 x 74.520 um and 8,257 um2. The routed tile
fills 66.4% of its rows (5,183 um2 of cells in lane-hold-4). The width is rounded up to whole sites until the pin tracks
of the tile mirror onto themselves, so that the R180 row keeps its pins on the M5
tracks of the top.

All signal pins lie on M5 on the south edge, the long edge facing the spine. In the
frame of the tile, the ``ds0_`` and ``ds1_`` pins lie over the ds pin channel of the
spine (x from 3.5 to 31.1 um), the ``tag_`` pins over the tag channel (46.9 to
60.0 um), ``clk`` at 61.3 um, and the command, credit, resolve, reset, ``lane_id`` and
scan pins in the east half. The tile uses M1 to M6 for signals. Its grid has M1/M2
rails, M5 and M6 straps at 5.4 um pitch, and M7 straps of 0.544 um at 10.8 um pitch
as its supply pins. The M7 straps leave every other M7 site for the IR fix stage.

Top
~~~

================================ =====================================================
Item                             Value
================================ =====================================================
die                              482.760 x 210.330 um (2.30:1), 101,539 um2
tiles                            upper row R0 (lanes 0 to 3, west to east), lower row
                                 R180 (lane c + 4 below lane c), pitch 120.528 um
channels                         9.72 um between tiles, 5.2 um margins at the edges;
                                 the north and south margins have no rows
spine                            51.03 um between the rows
top pins                         on M7; ``prim_``, clocks, resets and test controls on
                                 the north edge over the two middle upper tiles, with
                                 ``prim_valid`` and ``prim_ready`` beside ``clk``;
                                 ``ring_`` north over tile 0; ``res_`` and ``scan_out``
                                 south over the two middle lower tiles
routing                          up to M7; the top crosses the tiles on M7
================================ =====================================================

The design plan had the six macros of a column face one shared pin channel. That
needs the three macros of each lane stacked, 33.6 + 33.6 + 21.6 um with gaps, or about
95 um of spine, and would make the die about 21% taller. We keep the 51 um spine and
place the macros of a column as three facing pairs instead:

- The ``ds0`` and ``ds1`` macros of each lane face each other across a 12 um pin
  channel in the half of the column that belongs to that lane.
- The tag macros of the upper and lower lanes face each other across an 8 um channel
  at the column centre.
- The macros of the upper lane are flipped in y so that their pins lie next to the
  tile above, and the macros of the lower lane are the mirror image.

A regfile has 210 signal pins, 146 of them to the tile, and the RAM 138. Taking half
of the M3, M5 and M7 tracks as usable (about 32 a micron), the ds channel needs 9.1 um
and the tag channel 4.3 um. The SRAM pin and channel numbers are kept in one place,
and both the pins of the tile and the macros of the top are placed from them.

``distributor`` and ``resolve`` are placed at the spine centre, and the main reset
synchronizers are fixed there. The registers behind the ``prim_`` and ``res_`` pins
are placed in the spine, and their wires cross a tile on M7, about 75 um with no
buffer.
The first full pass had them fixed in the north and south margins next to their
pins, where their clock, scan and buffer wiring overflowed the global route along the
5 um strip. The macros keep a 2 um halo.

Power grid and IR drop
----------------------

M8 and M9 carry power only. The package bumps are placed 9 by 4 on a fixed 50 um
VDD/VSS checkerboard centred on the die, with VDD at the lower-left bump site of the
die, which gives each rail 18 bumps. M8 (horizontal) and M9 (vertical) are meshes over
the whole die of 2 um wires with VDD and VSS alternating. The PDK caps both layers at
2 um wires (M8.W.5, M9.W.5) and requires 1 um between edges longer than 1 um (M8.S.8,
M9.S.8). We leave the minimum of 1 um, which gives a pitch of 6 um for a VDD and VSS
pair. Each rail then covers 2 / 6 = 33.3% of both layers, the most that the rules
allow. The pitch no longer divides the bump pitch, and the M9 wires under a pad shift
by 2 um from one bump column to the next. The VDD wires lie a quarter pitch west of
the middle column, and each pad covers two or three wires of its net. A bump lands on
those wires at points 4 um apart under its pad (8 to 10 points a bump, 156 a rail),
and the floorplan writes these points as the feed points for sign-off. Every crossing
from M9 down to M7 has a full via array. M7 carries straps of 0.544 um at 5.4 um pitch
in the spine and the channels. It has none over the tiles, where M7 holds the supply
pins of the tiles and the signals of the top. M5 and M6 straps and the M1/M2 rails
feed the cells of the top and the SRAMs.

The limit is 3% per rail at 1.25 times virus power. Static drop is linear in current,
and the limit is therefore 2.4% at virus power, which is what sign-off measures. The
drops of the two levels add, and we share the limit between them:

======== =============== =============================================================
Level    Share           Reason
======== =============== =============================================================
top      1.44% (10.1 mV) bump to tile pin and the top's cells, on M7 to M9
tile     0.96% (6.7 mV)  tile pin to cell; every tile strap costs interpolator tracks
======== =============== =============================================================

The top carries the larger share because its M8 and M9 cost no signal tracks. The
tile keeps unused strap sites for the IR fix stage. The 1R1W macros count 3 mW each
and the single-port macros 2 mW.

Expected drop at the top
~~~~~~~~~~~~~~~~~~~~~~~~

The PDK gives M7 0.401 ohm a square (12.5 ohm/um at its 0.032 um width) and gives
no figure for M8 and M9. We take M8 and M9 at the value of M7, as sign-off does. The
virus draws about 537 mW with the tiles at their sign-off power, which is 0.767 A a
rail, or 42.6 mA a bump. Each bump feeds about 5,640 um2 (the die over 18 bumps).

- One rail covers 33.3% of M8 and of M9, which gives its mesh 1.20 ohm a square in
  x and in y. The mesh at 6.25 um pitch had 1.25 ohm a square.
- A bump spreads its current into the mesh from its landing points. For a round cell
  of radius R = 42.4 um around a contact of radius a, the drop from the contact to the
  cell edge is I Rs / 2 pi (ln(R / a) - 1/2). With I = 42.6 mA, Rs = 1.20 ohm and a
  between 4 um (half the landed length of a wire) and 8 um (the pad), this is 9.6 to
  15.2 mV.
- The bump array leaves 41 um of die beyond the outer columns and 30 um beyond the
  outer rows, which a bump feeds from one side only. The drop at the ends of the die
  is therefore larger still.
- The drop from M8 down through M7 to M5 and the cells comes on top.

The mesh part of the drop scales with 1 / coverage, and the densest mesh that the
rules allow gains only 4% on it. A sheet model of M8 and M9 (``scripts/ir_mesh.py``,
with the current spread evenly over the die) compares the grids at 537 mW:

======================================== ============= ============= =============
Figure (one rail, M8 and M9 alone)       Column straps Mesh, 6.25 um Mesh, 6 um
======================================== ============= ============= =============
worst, at a die corner                   48.5 mV       29.6 mV       27.8 mV
worst between the outer bump columns     37.6 mV       25.4 mV       23.4 mV
median over the die                      13.3 mV       12.8 mV       12.0 mV
======================================== ============= ============= =============

The column straps (at 535 mW) read 32.9 mV at worst in top-signoff-6, and the mesh at
6.25 um read 21.3 mV in the IR maps of top-grid-2. The model therefore overstates the
worst case by 1.4 to 1.5 times, because the lower metal also carries current sideways
and the corners of the die draw less than the average. Scaled by 27.8 / 29.6 from the
model, the mesh at 6 um should read about 20.0 mV (2.86%) at worst in the IR maps,
still twice the share.

The spreading at the bumps hardly changes with the grid, because the rules keep the
coverage near one third a rail. At this drop the share would hold at about 270 mW of
virus power, while the tiles (8 x 35.7 mW) and the SRAMs (229 mW with their Liberty
power) draw about 515 mW between them. The share of the top is therefore out of reach
of M8 and M9 with this bump map. With the SRAMs at the requirements' 3 and 2 mW alone
the virus draws 380 mW, and the IR maps read 1.928% at the top, still over the share
(``runs/2026-12-24-port-skew-eco.rst``).

IR fix stages
~~~~~~~~~~~~~

Each level has a fix stage between the clock tree and routing. It solves both rails on
the placed layout, with the bumps or the tile pins as ideal sources, and changes only
the grid or the placement, never the netlist.

- In the tile, a large clock buffer draws its current through a rail segment of
  0.018 um between two via stacks. The stage moves the buffers on the segment of the
  worst pin onto a column of M5 straps, round by round, until the worst drop is under
  0.75% (``runs/2026-12-22-lane-ir-fix.rst``).
- At the top, the worst points are the depth/stencil macros at the ends of the die. On
  top-int-27 we solved the grid again with the resistance of whole layers set to
  nearly zero (``runs/2026-12-24-top-ir-fix.rst``). At the worst macro, 16 of the
  20.8 mV lie in M8 and M9, 0.3 mV in M7, and about 4.2 mV in M6, M5 and their vias
  down to the macro's M4 pins. The M5 straps of 0.12 um and the M6 straps of 0.288 um
  are 2.16 and 4.32 um a pair. The stage gives the SRAM at the worst point a second
  set of both, half a pitch from the first, with vias to its M4 pins and to M7, and
  repeats while the worst point is an SRAM without them.
  ``make ir-layers`` makes the same solve on the routed top with M9 to M5 made ideal one
  at a time. On top-int-31 M9 and M8 hold 14.3 of the 18.8 mV on VDD at
  ``u_ds1_ram_7``, which the stage left without a second set of straps, and 16.7 of
  the 18.7 mV on VSS at ``u_ds0_ram_0``. M5 to M7 hold 4.3 mV at ``u_ds1_ram_7`` and
  1.8 mV at ``u_ds0_ram_0``. The stage judges on the placed top at an activity of 0.17
  and stopped after three macros, while the maps of the routed top in the virus's
  shadow window find their worst point of VDD at a fourth
  (``runs/2026-12-25-clk-reset-config.rst``).

The top stage leaves the mesh part as it is, since M8 and M9 are at the most that the
rules allow. On top-int-28 it strapped four macros, and sign-off read 2.596% on VDD
and 2.486% on VSS against 2.843% and 2.764% without the stage
(``runs/2026-12-24-top-ir-fix.rst``). On top-int-31 it strapped three, and took the
worst drop of its own solve on the placed top from 3.030% to 2.769% on VDD and from
3.076% to 2.772% on VSS. Sign-off read 2.6146% and 2.4959% on the routed top, with the
top's power taken in the shadow window (top-signoff-14,
``runs/2026-12-25-clk-reset-config.rst``).

Timing budgets
--------------

============================== =======================================================
Item                           Budget
============================== =======================================================
``prim_``                      input 270 ps, ``prim_ready`` output 300 ps, against the
                               mean clock arrival
``res_``                       output 300 ps, ``res_ready`` input 270 ps
``ring_``                      input and output 2.5 ns of 5.0 ns
crossings, asynchronous inputs set_max_delay of at most 1.0 ns
uncertainty                    20 ps setup, 10 ps hold on every clock
derates                        5% on cells and nets at every corner, 10% on the SRAMs,
                               whose views are typical only
SLVT                           at most 35% of cells at each level
============================== =======================================================

Timing exceptions
~~~~~~~~~~~~~~~~~

Each exception in the constraints has its reason written beside it. The exceptions
inside one clock rest on these arguments:

- The scan pins of the clk chains at the top (``scan_in[39:0]`` and
  ``scan_out[39:0]``) get two cycles for setup in ``func``, because the wires of the
  tile chains to the outer tiles take more than one, and the first flop of a top chain
  may be placed far from its pin. In ``func``, ``scan_en`` is 0. The equivalence check
  holds ``scan_en`` at 0 and proves every register and every compared output of the
  netlist against the RTL, in which ``scan_in`` is unread. No capture in ``func``
  therefore depends on ``scan_in``. ``scan_out`` has no defined value in ``func``
  (interface specification, section Scan chains), and nothing samples it. In
  ``shift`` both are timed in one cycle of ``scan_clk``.
- Chain 40 (the ring chain) is timed on ``ring_clk`` in ``func``, as its registers are.

Tile port budgets
~~~~~~~~~~~~~~~~~

The port budgets of the tile follow from the floorplan and are set by the project.
They count from the mean clock arrival at the registers of the tile. The latest
arrivals are taken at SS:

- SRAM read data into the tile: the SRAM clock arrives 100 ps early, the
  clock-to-output of the macro is 218 ps typical and 240 ps with its derate, and the
  wire and one buffer in the spine take about 40 ps. The data therefore arrives at
  -100 + 240 + 40 = 180 ps.
- SRAM address, enables and write data out of the tile: 55 ps of setup with derate,
  40 ps of wire and the 100 ps early clock give 195 ps.
- Command, credit, reset and ``lane_id`` into the tile: the top's clock-to-output
  (about 55 ps), 30 ps of skew and about 70 um of wire with a buffer (60 to 80 ps)
  give about 165 ps.
- Credit and resolve out of the tile: wire and buffer (about 80 ps), the top's setup
  (about 30 ps) and skew (30 ps).

The tile's SDC takes 200 ps on every input and 250 ps on every output, which covers
each of these with margin and leaves the rest to the top.

The earliest arrivals set the hold of the tile. The SRAM read data cannot change
until the clock-to-output of the macro has passed after its clock edge, and the top
places that edge within a fixed window. The top holds every SRAM clock pin 60 to
140 ps ahead of the mean arrival at the top registers at FF, and no more than 140 ps
ahead at any corner. It connects the tile clock pins so that the mean arrival at the
tile registers lies within 30 ps of the mean at the top registers. We count the wire
from the macro to the tile pin as zero. The earliest read data then arrive as
follows:

================================================= =========
Term                                              ps
================================================= =========
macro clock-to-output, typical view               +218.0
early derate of 0.90 on the macro                 -21.8
SRAM clock pin at most 140 ps before the top      -140.0
tile registers at most 30 ps after the top        -30.0
earliest read data against the tile's mean        +26.2
================================================= =========

Both macros give 218 ps at every input slew and output load. The table therefore
holds for ``ds0_rdata``, ``ds1_rdata`` and ``tag_rdata`` in both modes, because in
``shift`` the top clocks the macros from ``scan_clk`` through the same tree. The hold
uncertainty of 10 ps comes on top of it.

Note that the delay of the macro comes from a typical view and does not grow towards
SS, while the delays of the tree do. An SRAM clock pin that is 140 ps early at FF is
earlier still at SS, and the bound must therefore be met at SS as well. The planned
aim of about 100 ps early at SS leaves 40 ps.

The SDC files do not yet use this budget. The sign-off configuration of the tile
judges each port by the first budget entry that matches it. The entry for every port
comes first and bounds the minimum input delay at 0 in both modes, and the read data
therefore keep a minimum of 0. A minimum of 25 ps in ``func`` alone would save none
of their delay cells, because the same read-data paths need the padding for
``shift``.

The other inputs keep a minimum of 0. Each is launched by a top register, whose
clock-to-output at FF (about 35 ps with derate) less the 30 ps of alignment leaves
about 5 ps.

Power virus
-----------

The virus is the worst legal traffic for current. After an OPAQUE pass over the whole
tile, each clock carries one shadow primitive, 1 pixel wide and 8 rows high, fully
covered and depth-failing, with the face alternating and new random edge and depth
values. Each lane then takes a new primitive in every cycle. The ``prim_`` bus, the
distributor, the broadcast bus, all eight queues and the setup pipelines therefore
switch in each cycle, the interpolators load new values in each cycle, and both ports
of all 1R1W macros are busy. Full-tile shadow primitives would keep the fill rate but
leave the bus, queues and setup idle for 127 cycles of 128.

The power window is the shadow phase. Shadow primitives do not use the tag macros,
which count at their fixed 2 mW. The IR script of the project also maps an OPAQUE and
RESOLVE window, where the tag ports are busy, and reports the worse of the two for
each instance.

Verification
------------

- A reference model (a SystemVerilog package) is the scoreboard of the testbench. It
  applies the arithmetic and ordering rules of the interface specification sample by
  sample.
- The self-checking top-level testbench drives ``prim_``, ``res_ready`` and the ring
  at the clocks of the design and compares every resolve beat and every ring
  response.
- The ``virus`` run measures the fill rate from the first to the last stencil write of
  the shadow phase and fails when a depth/stencil macro of any lane misses a write in
  any cycle of that span.
- Two Murphi models check the command flow with credits and the lane's
  read-modify-write pipeline (``make model``, described in Ordering models).
- Mutants and coverage run in CI. The ``depth_bits`` run writes a flat stored depth
  and then steps the interpolators over a full-height strip with each integer depth
  bit clear and set, so that a wrong bit in any row step flips a depth test.

One mutant of the tile survives by construction. With ``reset_n_q`` stuck at 1 in
``ds_update`` (``stage1_valid`` no longer cleared), the extra entry reaches a port only
when the reset of the tile covers a single clock edge. After a reset of two edges or
more the two designs differ only in registers without a reset (``stage2_address``,
``stage2_depth``, ``read_word0`` and the like), and each reader of those is qualified
by ``stage2_valid`` or by a fresh read of its own. The top does not give the tile a
reset of one edge. The pin reset passes the two-flop synchronizer, the register of the
top, the column stage and the register of the tile. The tile therefore sees at least
4 edges in func and 3 in test mode, and the interface asks for at least 32 cycles.

Two mutants of the top survive because no input lets them change a port. Each passed
the ten testbench runs that stood before ``test=clk_reset_config`` in both simulators
when applied by hand. Sign-off's mutant check, which runs the current eleven, still
draws both, and ``slot_last_q[0]`` below, as survivors (top-signoff-13 and -14).

- Bit 2 of ``command_y0`` stuck at 0 in ``first_row_above`` of lane 7. With
  ``lane_id`` tied to 7 the sum is y0 + 7 - 7, which stays within its 6 bits.
  ``first_row_above`` is then y0 >> 3 and reads only bits 4:3 of y0. In each other
  lane the fault moves the first row for some y0 (in lane 0, y0 = 4 gives row 0
  instead of 1), and the testbench fails when the fault is applied to all eight
  lanes.
- Bit 94 of ``issue_data_q`` stuck at 0. The lanes read this bit only as bit 0 of the
  constant c of edge 1, because a RESOLVE carries its clear values in bits 50:3. Every
  sample position is even in x and in y, and the setup planes and the interpolator add
  to c only multiples of 2 (the sample offsets times a or b, the column step 16a and
  the row step 128b). Bit 0 of each edge value is therefore c[0] and does not carry,
  while coverage reads only the sign bit (bit 25). The reference model agrees, because
  an edge with odd c passes through no sample. Bit 0 of c in edge 2 (bit 142) is
  unobservable in the same way. That of edge 0 (bit 46) is not, because it is also
  bit 11 of the clear tag of a RESOLVE.

Four more mutants of the top survive the draw for the same reason. Three of them
passed the ten runs that stood before ``test=clk_reset_config`` in the simulator when
applied by hand to a copy of the RTL, and the fourth changes no bit that the design
stores. Of the three, only ``slot_last_q[0]`` has met the eleventh run, in sign-off's
draw; the other two were not run against it.

- Bit 3 of the tag address inverted at the address pin of the tag macro of lane 5.
  The macro has a single port. Each read and each write of word a therefore goes to
  word a xor 8, and a read still returns what the last write to its address left
  there. The clear walk that follows a ``clk`` reset is the first command of each
  lane and writes all 128 words before the lane starts the next command. No read
  therefore sees a word that was not written. A check in the macro model found no
  such read in any of the ten runs. Sign-off would set this mutant aside as an
  address bit inverted at every access, but it cannot model the memories of the
  design and leaves it open.
- Bit 15 of ``edge_value_plus`` inverted on a write port of ``edge_value`` in the
  ``interp`` of lane 2. Yosys reads ``edge_value`` as a memory of three 104-bit
  words, one per edge with four samples of 26 bits. Each sample is written through a
  separate port, whose data repeat the 26-bit value in all four lanes of the word and
  whose enable is set for the lane of that sample alone. The mutated bit lies in the
  lane of sample 3 on the x-step port of edge 2, sample 2, where the enable is 0. The
  bit is therefore not written, and in the mutated netlist the inverter drives
  nothing. The same fault on the stored value (bit 15 of edge 2, sample 2 after an
  x step in lane 2) fails six of the ten runs.
- ``release_q`` stuck at 1 in ``request_q | release_q`` of ``status_crossing``, which
  makes ``release_q`` follow ``acknowledge_sync`` alone. The two values can part only
  at an edge where ``acknowledge_sync`` is high and ``request_q`` and ``release_q``
  are low, and that edge either moves a high ``launch_q`` into ``request_q`` or sets
  ``launch_q``. The designs therefore keep the same ``launch_q`` and ``request_q``,
  and ``release_q`` differs only while one of them is high. ``send_start`` is low in
  those cycles in both designs, and ``release_q`` reaches nothing else. This holds for
  any acknowledge sequence, and resets of either domain therefore do not expose it. A
  model check of the module against the mutant, with both clocks, both resets and
  ``scan_en`` free, proves the two equal from a start of zeros.
- ``slot_last_q[0]`` never loaded (the enable of the gate of slot 0 stuck at 0 as
  the condition of the load) in ``resolve``. Beat n after a reset is popped with
  ``beat_count_q`` at n mod 256 and moves into slot n mod 2, because
  ``write_slot_q`` toggles on every move and the beat register holds one beat. Both
  counters are cleared at the same edge by every ``clk`` reset, wherever it cuts a
  tile, in either mode. ``beat_last_q`` is set only for n mod 256 = 255, which is odd.
  The last beat of a tile therefore always lands in slot 1, and slot 0 loads only 0
  into ``slot_last_q[0]``, its reset value. A model check of ``resolve`` with all
  inputs free proves that slot 0 cannot load a set ``beat_last_q``.

Interface of estampie-zs
========================

estampie-zs renders one 32x32-pixel tile at 4x MSAA. Primitives arrive on ``prim_``
one per clock, the eight lane tiles update depth, stencil and tag in their SRAMs, and
a RESOLVE streams the tag and final stencil of every sample out on ``res_``. A
register ring on a separate clock holds the configuration. Everything that is
visible at the ports and registers of both levels, ``estampie`` and ``lane``, is
specified here.

Notation
--------

Bit ranges are little-endian (``[n:0]``). Numbers in ``0x`` form are hexadecimal.
Signed fields are two's complement. "Cycle" means a ``clk`` cycle unless a ring
cycle is named.

Top ports (``estampie``)
------------------------

All ``prim_`` and ``res_`` ports are synchronous to ``clk``, all ``ring_`` ports to
``ring_clk``. ``rst_n`` and ``ring_rst_n`` are asynchronous at the pins.

=================== ===== ======= ======================================================
Port                Dir   Width   Use
=================== ===== ======= ======================================================
clk                 in    1       main clock, 666 ps
ring_clk            in    1       ring clock, 5.0 ns, asynchronous to ``clk``
scan_clk            in    1       scan clock, 10.0 ns, used only when ``test_mode`` is 1
rst_n               in    1       reset of the ``clk`` domain, active low
ring_rst_n          in    1       reset of the ring domain, active low
test_mode           in    1       1 selects ``scan_clk`` for both domains and bypasses
                                  the reset synchronizers
scan_en             in    1       1 shifts the scan chains
scan_in             in    41      scan chain inputs (see `Scan chains`_)
scan_out            out   41      scan chain outputs
prim_valid          in    1       a command is offered
prim_ready          out   1       the command is accepted when valid and ready are 1
prim_data           in    256     command word (see `Command word`_)
res_valid           out   1       a resolve beat is offered
res_ready           in    1       the beat is taken when valid and ready are 1
res_data            out   384     16 samples (see `Resolve beats`_)
res_last            out   1       1 on the last beat (number 255) of a tile
ring_in_valid       in    1       a flit arrives
ring_in_data        in    48      flit (see `Register ring`_)
ring_out_valid      out   1       a flit leaves
ring_out_data       out   48      flit
=================== ===== ======= ======================================================

``prim_`` and ``res_`` are valid/ready links. A sender holds valid and data until the
transfer. ``prim_ready`` and ``res_valid`` are 0 while the ``clk`` domain is in reset,
and ``ring_out_valid`` is 0 while the ring domain is in reset, from the moment the
reset pin falls (they are gated by the asynchronously asserted reset, not by a
register).

Tile ports (``lane``)
---------------------

All ``lane`` ports are synchronous to the ``clk`` of the tile, and each output is
driven straight from a register. Inputs from the SRAMs (``*_rdata``) are captured by a
register before any logic. The eight instances ``u_lane_0`` .. ``u_lane_7`` are
identical and tell their lane number by ``lane_id``.

======================= ===== ======= ==================================================
Port                    Dir   Width   Use
======================= ===== ======= ==================================================
clk                     in    1       clock (carries ``scan_clk`` in ``shift`` mode)
rst_n                   in    1       synchronous reset, active low
scan_en                 in    1       scan shift enable, also the clock gates' test enable
scan_in                 in    4       scan chain inputs
scan_out                out   4       scan chain outputs (tied low in the RTL)
lane_id                 in    3       lane number k, tied at the top
cmd_valid               in    1       a command from the broadcast bus is for this lane
cmd_data                in    256     command word in lane form (see `Lane commands`_)
cmd_credit              out   1       one pulse for each command that leaves the queue
res_valid               out   1       a resolve entry is sent
res_data                out   48      two samples (see `Lane resolve entries`_)
res_credit              in    1       one pulse for each entry that the top's FIFO frees
ds0_raddr               out   7       read address, depth/stencil macro of samples 0-1
ds0_ren                 out   1       read enable
ds0_waddr               out   7       write address
ds0_wen                 out   1       write enable
ds0_wdata               out   64      write word
ds0_rdata               in    64      read word
ds1_raddr .. ds1_rdata                the same for the macro of samples 2-3
tag_addr                out   7       address of the tag macro
tag_ce                  out   1       access enable
tag_we                  out   1       1 writes, 0 reads
tag_wdata               out   64      write word
tag_rdata               in    64      read word
======================= ===== ======= ==================================================

The tile has no ``test_mode`` port. Its reset is synchronous and comes from the top,
which bypasses its reset synchronizer in test mode.

Sample grid and tile walk
-------------------------

Positions are given in sample units of 1/16 pixel, from the tile's top-left corner,
x to the right and y down, so that a tile spans 0 to 511 in each axis. Pixel (px, py)
holds four samples:

====== ============== ==============
Sample x              y
====== ============== ==============
0      16*px + 6      16*py + 2
1      16*px + 14     16*py + 6
2      16*px + 2      16*py + 10
3      16*px + 10     16*py + 14
====== ============== ==============

Lane k owns the pixel rows py with py mod 8 = k. Its pixel index is
p = 32*(py div 8) + px, from 0 to 127, and this is the SRAM address of the pixel.
A lane walks the pixels of a primitive that lie in its rows and in the bounding box,
row by row from the top, left to right in a row. It walks one pixel a cycle for
shadow primitives and one every two cycles for OPAQUE.

Command word
------------

One command is 256 bits. Unused and reserved bits are ignored.

========= ======= ==========================================================
Bits      Field   Meaning
========= ======= ==========================================================
[1:0]     op      0 OPAQUE, 1 SHADOW_BACK, 2 SHADOW_FRONT, 3 RESOLVE
[6:2]     x0      bounding box, first pixel column (inclusive)
[11:7]    x1      last pixel column (inclusive)
[16:12]   y0      first pixel row (inclusive)
[21:17]   y1      last pixel row (inclusive)
[33:22]   a0      edge 0, signed 12 bits
[45:34]   b0      edge 0, signed 12 bits
[69:46]   c0      edge 0, signed 24 bits
[117:70]  edge 1  a1 [81:70], b1 [93:82], c1 [117:94]
[165:118] edge 2  a2 [129:118], b2 [141:130], c2 [165:142]
[193:166] z0      depth at sample position (0, 0), unsigned, 4 fraction bits
[213:194] dzdx    depth slope mantissa in x, signed 20 bits
[233:214] dzdy    depth slope mantissa in y, signed 20 bits
[249:234] tag     16-bit tag written by OPAQUE
[254:250] zexp    slope exponent, 0 to 12 (13 to 31 act as 12)
[255]     \-      reserved
========= ======= ==========================================================

For RESOLVE only ``op`` is read. The rest of the word is ignored.

Coverage
~~~~~~~~

For edge i and a sample at (x, y), E_i = a_i*x + b_i*y + c_i, computed exactly
(at most 26 bits signed). A sample is covered when its pixel lies in the bounding box
and E_0, E_1 and E_2 are all at least 0. Samples that lie on an edge (E_i = 0) are
covered. The tiler applies the tie rule of its API by subtracting one from c_i of
every edge that must not own its boundary, and the block therefore has no tie logic.

Depth
~~~~~

With s = 2 to the power of min(zexp, 12), the depth in units of 2^-12 is exact::

    zf(x, y) = z0*256 + dzdx*s*x + dzdy*s*y
    depth(x, y) = min(max(floor(zf / 4096), 0), 16777215)

so the slopes are in units of 2^-12 depth per sample unit, scaled by s. A mantissa of
20 bits with zexp 12 reaches 2^19 depth units per sample unit, enough for a full
24-bit ramp over half a pixel. With zexp 0 the error at the far corner of the tile is
below 1/8 of a depth unit, and opaque depth keeps its low bits.

Update of one sample
~~~~~~~~~~~~~~~~~~~~

Each covered sample with stored depth D, stencil S and tag T:

============= =================================================================
op            action
============= =================================================================
OPAQUE        if depth <= D: D := depth and T := tag. S is kept.
SHADOW_BACK   if depth > D (depth fail): S := S + 1 modulo 256. D and T are kept.
SHADOW_FRONT  if depth > D: S := S - 1 modulo 256. D and T are kept.
============= =================================================================

Uncovered samples are not changed.

Ordering
~~~~~~~~

The updates of one sample are applied in the order in which their commands were
accepted on ``prim_``, whatever the distance between them. This holds in particular
for a pixel touched again one, two or three cycles later (the lane forwards its
writes), for OPAQUE followed at once by SHADOW on the same pixel (SHADOW tests against
the new depth), and for consecutive single-pixel primitives on one lane.

A RESOLVE sees every update of every command accepted before it, and no update of
any command accepted after it. Commands after a RESOLVE belong to the next tile and
update the cleared buffers.

Commands whose bounding box is empty (x0 > x1 or y0 > y1) are accepted and dropped,
and set the sticky flag BBOX_ERROR. The distributor drops such a command in its turn
among the commands ahead of it. The flag can therefore rise some time after the
acceptance while earlier commands wait for credits, and it is set at the latest once
all commands ahead of it have been issued. A command whose box has no row of lane k
does not reach lane k.

Resolve
-------

RESOLVE reads every sample of the tile, sends it on ``res_``, and writes the clear
values behind the read. The clear values are those that the ``clk`` side holds when
the RESOLVE is accepted (see `Configuration and reset`_).

Resolve beats
~~~~~~~~~~~~~

A tile leaves in 256 beats, number n = 0 to 255, in order. Lane k fills
``res_data[48*k+47:48*k]`` of every beat with two samples of its pixel p = n div 2:

================= ===================================================
Bits of the field Content
================= ===================================================
[7:0]             stencil of sample 2*(n mod 2)
[23:8]            tag of sample 2*(n mod 2)
[31:24]           stencil of sample 2*(n mod 2) + 1
[47:32]           tag of sample 2*(n mod 2) + 1
================= ===================================================

The pixel of lane k at index p lies at px = p mod 32, py = 8*(p div 32) + k.
``res_last`` is 1 with beat 255. ``res_ready`` may be held low for any number of
cycles, and beats resume in order.

Register ring
-------------

The ring is a daisy chain of nodes on ``ring_clk``. Every flit that enters on
``ring_in`` leaves on ``ring_out`` one ring cycle later. The ring has no
flow control. A flit that arrives while the ring domain is in reset is lost.

Flit
~~~~

=========== ========= ==========================================================
Bits        Field     Meaning
=========== ========= ==========================================================
[31:0]      data      write data, or read data in a response
[37:32]     addr      register address
[38]        response  set by the node that served the flit
[39]        write     1 write, 0 read
[47:40]     node      destination node; this block is node 0x2A (parameter
                      ``RING_NODE``)
=========== ========= ==========================================================

A flit with node = ``RING_NODE`` and response = 0 is served. A read leaves with
response = 1 and the register's value in data. A write updates the register and leaves
with response = 1 and its data unchanged. Every other flit, responses included, passes
unchanged.

Registers
~~~~~~~~~

==== ============= ====== ============ ================================================
Addr Name          Access Reset        Content
==== ============= ====== ============ ================================================
0x00 CTRL          rw     0x00000000   [0] ENABLE: the configuration is complete
0x01 CLEAR_DEPTH   rw     0x00FFFFFF   [23:0] depth written by the clear
0x02 CLEAR_STENCIL rw     0x00000000   [7:0] stencil written by the clear
0x03 CLEAR_TAG     rw     0x00000000   [15:0] tag written by the clear
0x04 STATUS        ro     0x00000000   [0] RUNNING: the ``clk`` side has a configuration
                                       and has issued its clear walk; [1] BBOX_ERROR
0x05 PRIM_COUNT    ro     0x00000000   commands accepted on ``prim_``, modulo 2^32
0x06 TILE_COUNT    ro     0x00000000   tiles whose last beat has left ``res_``
0x07 ID            ro     0x45535A01   block identity
==== ============= ====== ============ ================================================

Unused bits read 0. Other addresses read 0 and ignore writes. Writes to read-only
registers are ignored (the flit still gets response = 1).

STATUS, PRIM_COUNT and TILE_COUNT are ring-side copies of ``clk``-side values. The
``clk`` side sends a fresh copy whenever the previous one has been taken, which keeps
a copy at most 16 ring cycles old in functional mode, counting only time in which both
domains run. After a ring reset they read 0 until the first copy arrives, which can be
one taken before the reset. After a ``clk`` reset the counters and BBOX_ERROR restart
from 0.

Configuration and reset
-----------------------

The ring side sends its whole configuration (ENABLE, CLEAR_DEPTH, CLEAR_STENCIL,
CLEAR_TAG) to the ``clk`` side over a request/acknowledge handshake with held data.
It sends only while ENABLE is 1, and then after every write to one of the four
registers and whenever the ``clk`` side asks. Software therefore writes the clear
values first and ENABLE = 1 last. Clearing ENABLE stops further sends. The ``clk``
side keeps the last configuration that it received and keeps rendering. A write
followed within 12 ring cycles by clearing ENABLE may wait for the next ENABLE = 1.

A RESOLVE takes the clear values that the ``clk`` side holds in the cycle in which the
RESOLVE is accepted on ``prim_``, and a ring write during a tile therefore applies
from a later tile on. A RESOLVE accepted before the write flit enters ``ring_in`` uses
the old values, and one accepted more than 12 ring cycles after it uses the new ones
in functional mode.
In between, either may apply, but one tile is always cleared with one set of values.

Reset of the ``clk`` domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` low returns the distributor, the broadcast stages, resolve and all lanes to
idle. Commands in flight and a resolve in progress are lost, and the SRAM contents
are undefined. ``prim_ready`` and ``res_valid`` fall at once. After the release the
``clk`` side asks the ring side for the configuration, waits until it has one with
ENABLE set, and issues a clear walk to all lanes with those values (128 cycles of
writes in each lane). Only a configuration that the ring side loads after the release
is taken, so a write made during the reset applies to the clear walk. ``prim_ready`` rises once the clear walk has been issued, and
commands accepted from then on queue behind it. The ring side keeps its registers.

``rst_n`` must stay low for at least 32 ``clk`` cycles, with ``clk`` running. This
covers the reset pipeline to the tiles and the credit return, so that no credit from
before the reset arrives after it. The top leaves reset at the third rising edge of
``clk`` after ``rst_n`` rises, and the lanes up to three cycles later. A command offered
from the first cycle after the release waits for ``prim_ready``.

Reset of the ring domain
~~~~~~~~~~~~~~~~~~~~~~~~

``ring_rst_n`` low returns the ring node and its registers to their reset values and
drops a flit in flight. ``ring_out_valid`` falls at once. A configuration send in
progress is abandoned. The ``clk`` side either receives it whole or not at all,
keeps the last configuration it received and keeps rendering. No configuration is
sent after a ring reset until software writes ENABLE = 1.

``ring_rst_n`` must stay low for at least 4 ``ring_clk`` cycles, with ``ring_clk``
running. The reset is released through a two-stage synchronizer, and the ring domain
leaves reset at the second rising edge of ``ring_clk`` after ``ring_rst_n`` rises. A
flit that enters at or before that edge is lost. The first flit may enter at the next
edge.

Lane commands
-------------

The distributor forwards commands to the lanes on a broadcast bus. ``cmd_valid`` is
1 for a lane when the command has a row of that lane in its box, or is a RESOLVE or a
CLEAR. For OPAQUE and SHADOW the word is the command word unchanged. For RESOLVE and
for the clear walk after a ``clk`` reset (CLEAR) the distributor fills in the clear
values:

========= =========== ===================================================
Bits      Field       Meaning
========= =========== ===================================================
[1:0]     op          3
[2]       clear_only  1 for CLEAR (no resolve output), 0 for RESOLVE
[26:3]    depth       clear depth
[34:27]   stencil     clear stencil
[50:35]   tag         clear tag
========= =========== ===================================================

Each lane holds a queue of 8 commands. The credit counter of the distributor for
each lane starts at 0 after a reset, and a lane returns 8 credits once it is out of
reset, one a cycle. The distributor issues a command only when every lane that it is
for has a credit, and takes one from each. Commands reach the lanes of the outer
columns (0, 3, 4 and 7) two cycles after issue and the inner ones one cycle after,
while every credit comes back through a single register. The round trip from issue
to the return of the credit is therefore at most 8 cycles for every lane, and a
stream of single-pixel primitives to one lane is accepted at one a cycle.

The block holds up to 18 commands for one lane that is still walking: 3 in the
distributor (skid, head and decode registers), 8 in the lane queue, 6 in the setup
pipeline and the one being walked.

A lane starts a RESOLVE or CLEAR walk only when its depth/stencil and tag pipelines
are empty, and starts the next command only after the walk's last write has been
committed.

Lane resolve entries
~~~~~~~~~~~~~~~~~~~~

A lane sends one entry a cycle during a RESOLVE, in beat order, two entries for each
pixel. ``res_data`` holds the 48-bit field of `Resolve beats`_. The top keeps a FIFO
of 16 entries for each lane, and the credit counter of the lane starts at 16 after
its reset. The top is out of reset before the lanes, and its FIFOs are therefore
empty when a lane starts.

SRAM words
----------

Each lane has three macros at the top, addressed by the pixel index p.

============== =================== ====================================================
Macro          Instance            Word
============== =================== ====================================================
ds0 (1R1W)     fakeregfile_128x64  [31:0] sample 0, [63:32] sample 1; each sample is
                                   {stencil[7:0], depth[23:0]} with depth in [23:0]
ds1 (1R1W)     fakeregfile_128x64  [31:0] sample 2, [63:32] sample 3
tag (1 port)   fakeram7_128x64     [16*s+15:16*s] tag of sample s
============== =================== ====================================================

The 1R1W macro returns the old word when a read and a write of one address meet at one
edge. Its write mask is tied on, which makes every write a whole word. The single-port
macro reads when ``ce`` is 1 and ``we`` is 0, writes when both are 1, and keeps its
read data otherwise.

Scan chains
-----------

``scan_in[4*k+3:4*k]`` and ``scan_out[4*k+3:4*k]`` are the four chains of lane k.
``scan_in[39:32]`` are the ``clk`` chains of the top and ``scan_in[40]`` the ring
chain. Every flop but the reset synchronizers is a scan flop. The scan flop has only
an inverting output, and a chain therefore inverts at each flop.

Chains are stitched after placement, and the RTL ties ``scan_out`` low. With
``scan_en`` = 0, ``scan_in`` is not read and ``scan_out`` carries no defined value. A
receiver must not sample it then.

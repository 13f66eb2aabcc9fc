Arran-BPU specification
=======================

Arran-BPU paints lidar points with camera semantics for an AGV perception SoC. Points
enter on the core clock and are broadcast to four identical camera partitions
(``arran_cam``). Each partition projects a point into its camera's image. In pass one it
keeps the nearest depth of each image cell in a z-buffer. In pass two it gathers class
scores from its camera's segmentation map, drops occluded points and returns the winning
class with the point's bird's-eye-view (BEV) cell. The top (``arran_bpu``) counts those
results in a class histogram and streams it out on request. The block is built in ASAP7
at 1.06 GHz.

The ports, packets and reset behaviour are in :doc:`interface`. This page gives the
arithmetic exactly, so that the reference model (``model/arran_model_pkg.sv``) and the RTL
agree bit for bit, then the memories, pipeline, test structure, clocking and floorplan.

Arithmetic
----------

All operations below are on integers. ``>>>`` is an arithmetic shift right, which rounds
towards minus infinity. No intermediate value overflows its stated width for any input.

Projection
~~~~~~~~~~

A point holds ``x``, ``y`` and ``z`` as signed 16-bit integers (Q8.8 metres). Camera
``c`` holds a 3 x 4 matrix ``P`` of signed 18-bit coefficients (Q8.10). For row ``r`` =
0, 1, 2:

.. code-block:: text

   acc[r] = P[r][0]*x + P[r][1]*y + P[r][2]*z + (P[r][3] << 8)     (36-bit signed)
   q[r]   = acc[r] >>> 10                                            (26-bit signed, Q18.8)

``q[0]`` is ``u*w``, ``q[1]`` is ``v*w`` and ``q[2]`` is the depth ``w``, all in units of
1/256. The software folds the intrinsics and extrinsics into ``P``, so that
``u = q[0]/q[2]`` and ``v = q[1]/q[2]`` are pixel coordinates.

Depth test
~~~~~~~~~~

The point is in front of the camera when ``128 <= q[2] <= 65535`` (0.5 m to just under
256 m). Otherwise it is dropped. The depth ``d = q[2][15:0]`` is then an unsigned 16-bit
integer (Q8.8).

Reciprocal
~~~~~~~~~~

``p`` is the position of the leading one of ``d`` (7 to 15). The depth is normalized to
``m = d << (15 - p)``, so ``m[15] = 1``, and a 64-entry table gives a first estimate of
``2^31 / m`` from ``i = m[14:9]``. One Newton step refines it:

.. code-block:: text

   T[i] = floor(2^23 / (129 + 2*i))          (16-bit unsigned, i = 0 to 63)
   e    = m * T[i]                            (32-bit unsigned)
   f    = (2^32 - e) >> 15                    (17-bit unsigned)
   r    = (T[i] * f) >> 16                    (17-bit unsigned, about 2^31 / m)

For example ``d = 256`` (1 m) gives ``p = 8``, ``m = 32768``, ``i = 0``, ``T = 65027``,
``e = 2130804736``, ``f = 66045``, ``r = 65532``.

Pixel coordinates
~~~~~~~~~~~~~~~~~

The pixel coordinates are kept with four fractional bits:

.. code-block:: text

   u4 = (q[0] * r) >>> (12 + p)               (product 43-bit signed)
   v4 = (q[1] * r) >>> (12 + p)

The point is on the image when ``0 <= u4 <= 2031`` and ``0 <= v4 <= 1007``, that is when
its top-left bilinear neighbour ``(u0, v0) = (u4 >> 4, v4 >> 4)`` lies in columns 0 to
126 and rows 0 to 62, so that all four neighbours exist. Otherwise it is dropped. The
fractions are ``fu = u4[3:0]`` and ``fv = v4[3:0]``.

BEV cell
~~~~~~~~

The grid origin ``(ox, oy)`` is signed Q8.8 and the scale ``s`` unsigned Q4.12 (cells per
metre):

.. code-block:: text

   col = ((x - ox) * s) >>> 20                (x - ox: 17-bit signed, product 34-bit)
   row = ((y - oy) * s) >>> 20

The point is inside the grid when ``0 <= col <= 63`` and ``0 <= row <= 63``. Otherwise it
is dropped in both passes. The cell is ``cell = row*64 + col`` (``{row[5:0], col[5:0]}``).

Z-buffer
~~~~~~~~

The z-buffer holds one depth for each 2 x 2 pixel cell, 64 x 32 cells. For a point on the
image, ``zx = u0 >> 1`` (0 to 63) and ``zy = v0 >> 1`` (0 to 31). A cleared cell holds
``16'hFFFF``.

* Pass one: ``zbuf[zy][zx] = min(zbuf[zy][zx], d)``.
* Pass two: the point is visible when ``d <= zbuf[zy][zx] + 64`` (a tolerance of 0.25 m,
  computed in 17 bits). An occluded point is dropped.

Gather and class
~~~~~~~~~~~~~~~~

A visible pass-two point reads the four pixels ``(u0 + dx, v0 + dy)``, ``dx, dy`` in
{0, 1}, of its camera's map. With ``score(x, y, c)`` the 4-bit score of class ``c``:

.. code-block:: text

   W(0,0) = (16 - fu) * (16 - fv)      W(1,0) = fu * (16 - fv)
   W(0,1) = (16 - fu) * fv             W(1,1) = fu * fv
   S[c]   = sum over dx, dy of W(dx,dy) * score(u0 + dx, v0 + dy, c)     (12-bit, at most 3,840)
   class  = the c with the largest S[c]; the lowest c among equals

The result is ``(class, cell)``, and the histogram count ``H[cell][class]`` is increased
by one, saturating at 255.

Memories
--------

Each macro sits behind a wrapper that multiplexes functional and BIST requests and
registers them, so every macro pin is driven from a flop. A request presented in cycle
``t`` is taken into the wrapper at edge ``t+1`` and by the macro at edge ``t+2``. Read
data is valid after edge ``t+2``.

.. list-table::
   :header-rows: 1

   * - Use
     - Wrapper
     - Macro
     - Count
     - Organization
   * - Z-buffer
     - ``arran_rf_128x64``
     - ``fakeregfile_128x64`` (1R1W)
     - 4 a partition
     - Macro ``zy[4:3]``, address ``{zy[2:0], zx[5:2]}``, depth lane ``zx[1:0]`` in bits
       ``16*lane+15:16*lane``, written by bit mask.
   * - Segmentation map
     - ``arran_sram_256x128``
     - ``fakeram_256x128`` (single port)
     - 8 a partition
     - Bank ``{y[0], x[0]}`` (row and column parity), macro ``2*bank + y[5]``, address
       ``{y[4:1], x[6:3]}``, pixel ``x[2:1]`` in bits ``32*k+31:32*k``.
   * - Histogram
     - ``arran_sram_256x128``
     - ``fakeram_256x128`` (single port)
     - 8 at the top
     - Two cells a word, in ``HIST_BANKS`` banks by a hash of row and column (below).

The four pixels of a bilinear neighbourhood have all four parities, so each map bank
serves exactly one of them and a point reads one word from each bank in one cycle. The
map writer pairs two beats (eight pixels of one row) into one full word for each of the
two banks of that row's parity, because the macro has no write mask.

Map fail flags and BIST numbering: bits 7:0 of ``bist_fail`` are the map macros in the
order above (``2*bank + y[5]``), bits 11:8 the z-buffer macros 0 to 3.

Histogram banks
~~~~~~~~~~~~~~~

A word holds cells ``2j`` and ``2j+1``, cell ``2j`` in bits 63:0 and ``2j+1`` in bits
127:64, class ``c`` at bits ``8c+7:8c`` of each half. With ``row`` and ``col`` the
cell's coordinates:

.. list-table::
   :header-rows: 1

   * - ``HIST_BANKS``
     - Bank
     - Address within the bank
     - Macro
   * - 8
     - ``row[2:0] ^ col[3:1]``
     - ``{row[5:0], col[5:4]}`` (8 bits)
     - the bank
   * - 4
     - ``row[1:0] ^ col[2:1]``
     - ``{row[5:0], col[5:3]}`` (9 bits)
     - ``2*bank + address[8]``, word ``address[7:0]``

A run of cells along either grid axis therefore spreads over every bank. A bank is single
port, so it completes one read-modify-write every two cycles. Updates to one word that
arrive in one cycle are merged into one, and a later update to a word that is still in
flight merges with it.

Pipeline and latency
--------------------

One point a cycle in both passes. The budget from ``pt_tdata`` to the histogram macro's
write, with no contention:

.. list-table::
   :header-rows: 1

   * - Segment
     - Level
     - Cycles
   * - Ingress register, decode, skid buffer
     - top
     - 2
   * - Broadcast repeater register in the spine
     - top
     - 1
   * - Partition input register and FIFO bypass
     - partition
     - 1
   * - Projection, 3 x 4 multiply and add
     - partition
     - 4
   * - Reciprocal, table and Newton step
     - partition
     - 6
   * - Pixel coordinates and image bounds
     - partition
     - 3
   * - Z-buffer read and occlusion test, map read and select in parallel
     - partition
     - 3
   * - Bilinear weights and class sums
     - partition
     - 3
   * - Argmax
     - partition
     - 2
   * - Partition output register
     - partition
     - 1
   * - Spine repeater register
     - top
     - 1
   * - Crossbar and bank queue
     - top
     - 2
   * - Macro read, increment, write
     - top
     - 3
   * - Total
     -
     - 32

The limit is 40 cycles. The BEV cell is computed beside the projection.

The z-buffer's compare-and-write loop closes in one cycle. A write reaches the macro two
edges after the read of the same point, so two write stages are in flight when a later
point reads. The stored depth is replaced by the newest in-flight write to the same word
and the same depth lane, if any, and compared with the new depth; the smaller is written
under the lane's mask. At SS with the 10% derate on the typical-only register file this
loop is estimated at about 780 of the 943 ps, the tightest one-cycle path. The map read
path (macro access, 2:1 macro select, 4:1 pixel select, 4 x 4 corner select, about 600
ps) comes next.

Partition flow control
~~~~~~~~~~~~~~~~~~~~~~

Packets wait in the partition's input FIFO and issue into the pipeline in order, one a
cycle. The head issues unless one of these holds:

* it is a pass-two point and the map is not loaded;
* the output queue and the results in flight could exceed the output queue's room;
* it is a clear with the z-buffer bit, which first waits for the pipeline to empty, then
  clears the z-buffer (128 cycles) and then issues as a marker;
* it is a pass packet that ends pass two, which waits for the map to be loaded and the
  pipeline to empty, releases the map and then issues, so that every pass two uses up
  exactly one map of each camera, even a pass two without points;
* a hardware clear is running.

Configuration packets take effect at issue, for every packet issued after them.

Top-level distribution registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals that fan out from one place at the top to all four partitions would cross up to
400 um of the die in one cycle. The top therefore registers them once more for each
partition, and the placer sets each register on the way to its partition.

.. list-table::
   :header-rows: 1

   * - Signal
     - Registers
     - Effect
   * - Core reset (``rst_n`` after its synchronizer)
     - one for the top's own logic, one per partition
     - All five release on the same ``clk`` edge, three edges after ``rst_n`` rises.
   * - Map beats (``map_valid``, ``map_first``, ``map_last``, ``map_data``) and
       ``map_unload``
     - one set per partition
     - One more beat in the credit round trip. After a partition's ``map_ready`` falls,
       at most four beats can still arrive, and its beat queue holds ten.

A result queue's ``res_ready`` is computed from the count before the cycle's pop, which
comes late from the crossbar. The count is then one too high at most, so the credit can
fall a cycle early but never late.

BIST
----

Each partition has a March C- controller for its 12 macros and the top has one for its
8. All macros of a controller are tested in parallel at core speed, with the elements

.. code-block:: text

   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

over addresses 0 to 255, where 0 is an all-zero word and 1 an all-one word. A register
file takes part at addresses 0 to 127 only, in the same order. That is 2,560 operations,
so a run takes under 3,000 cycles, well inside the 20,000-cycle limit.

Each read is compared with the expected word, and a mismatch sets that macro's sticky
fail flag. The signature is a 32-bit modular multiple-input signature register (the
structure of Lecture 25, Built-In Self-Testing Pattern Generation and Response
Compaction, section Multiple-Input Signature Register). Its characteristic polynomial is
``x^32 + x^22 + x^2 + x + 1``, which is primitive. The lecture gives no polynomial of
degree 32, so this one is taken from standard tables and checked by
``tests/check_misr_polynomial.py``. The register starts at all ones and, in each cycle
that carries read data, takes

.. code-block:: text

   fold(k)   = XOR of the 32-bit slices of macro k's read word
   in        = XOR over macros k of rotate_left(fold(k), 3*k)
   next      = {sig[30:0], 1'b0} ^ (sig[31] ? 32'h00400007 : 0) ^ in

The macros are numbered as their fail flags, and a macro that is not read in a cycle
contributes 0 to ``in``. A fault-free run gives the same signature in
all four partitions and in the histogram's controller, ``32'h9983F49E``. With solid
backgrounds every fold of a good read is 0, so that value is the register stepped 1,280
times from all ones, and any wrong read bit moves it. Which macro failed is told by the
fail flags, not the signature.

``bist_mode`` is synchronized into ``clk``. The wrappers' multiplexers switch only while
the controllers are idle, and a controller clears when ``bist_mode`` falls.

Test
----

Full scan with synchronous resets. Each partition has 6 chains on its own scan ports,
wired straight to ``scan_in[6k+5:6k]`` and ``scan_out[6k+5:6k]`` for ``u_cam<k>``, and
the top has 8 on bits 31:24, so 32 chains in all, each at most 1,500 flops and within 5%
of the others of its level. A partition has 7,799 flops (1,300 a chain). The top had
5,960 scanned flops at the first synthesis, and the distribution registers added at RTL
freeze bring it to 6,494, which four chains could not hold (1,624 each), so the top has
eight (812 each). Flops are swapped to scan flops after the floorplan and stitched by
placement. A chain that passes between ``npu_clk`` and ``clk`` flops gets a lockup
latch. In the top's stitched layout five of its eight chains have one each, and the
partition's chains stay in ``clk`` and have none. The level's scan description
(``build/LEVEL/LEVEL.scan``) gives every chain's order, clocks and latches. The TAP is
not scanned.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Modes
   * - ``clk``
     - 0.943 ns
     - func, bist
   * - ``clk``
     - 10 ns
     - shift, capture
   * - ``npu_clk``
     - 1.25 ns
     - func, bist (``clk`` drives its flops in test mode)
   * - ``tap_tck``
     - 20 ns
     - every mode

The three clocks are asynchronous to each other. Setup uncertainty is 28 ps on ``clk``
and ``tap_tck`` and 35 ps on ``npu_clk``, hold uncertainty 8 ps.

Floorplan
---------

The outline is a 3:2 rectangle. The partitions sit at the four corners, ``u_cam2`` and
``u_cam3`` in R0 along the south edge and ``u_cam0`` and ``u_cam1`` mirrored (MX) along
the north edge, so every partition's pins face the spine between them. The two
partitions of one edge stand at most 12 um apart. The spine holds the top logic and the
eight histogram macros, which stand in mirrored pairs between the partitions' result
pins, west of the keep-out. A 25 um square keep-out for the SoC's thermal sensor and
process monitor is centred on the spine's centre line at 70% of the die width from the
west edge and blocks placement and routing on M1 to M7. The map queue sits east of it,
near the ``seg_*`` pins. The point broadcast and the result crossbar route around it.

Point, readout, TAP and scan pins lie at the west end of the spine and the
segmentation-map pins at the east end. Partition pins lie in the middle third of the
spine-facing edge.

Inside a partition the map macros stand in four mirrored pairs, one pair a bank, each pair
facing a channel that holds its bank's select logic. The z-buffer register files sit
beside the pixel stage with the compare logic and the wrapper flops, with their clock
pins balanced to those flops. Macros stand upright (R0 or MY), because their pins are on
M4 at the left edge.

Sizes
~~~~~

A partition holds 12,360 um2 of macros (8 x 16.72 x 84 um and 4 x 8.36 x 33.6 um). The
first estimate of its cells is 4,200 um2 after synthesis, plus 1,000 to 2,000 um2 for the
scan swap, hold buffers at the 1,680 macro inputs and timing repair. At the 54%
utilization target, measured on the routed partition (cells, taps and macros over the
core, without fill), the core is then about 268 x 128 um. The macros are 84 um tall, so
the spine is about 109 um tall and the die about 548 x 365 um. These figures are redone
from the first placed run (:ref:`measured-sizes`).

Signals use M1 to M6 in a partition and M1 to M7 at the top. M8 and M9 carry power only.

Power
-----

The partition grid has M1 and M2 rails, M5 vertical and M6 horizontal straps, and M5
straps over the macros' M4 supply pins. Its supply pins are its M6 straps. Where a row
ends at a macro's halo, its rails are fed from one side only, through the first M5 strap of
each net, which can lie a whole strap pitch (2.16 um) in. The busiest cells of the
partition, the SRAM clock buffers and the hold buffers, gather at the macros' pins, so the
partition keeps cells off each such row end up to the first strap of both nets
(``runs/005-rail-ends.rst``). The top adds
M7 straps and an M8 and M9 mesh fed from bumps on a 50 um array, VDD and VSS
alternating, so each rail has one bump per 5,000 um2. M8 and M9 carry nothing else, so
they are covered with 0.46 um straps 0.08 um apart, VSS and VDD in turn. Straps under
0.5 um keep the kit's least spacing, so each net gets about 43% of each layer, against
33% with the widest straps (2.0 um at 1.0 um spacing). Each bump feeds the mesh over its
pad footprint, taken as a 16 um square, which no document fixes and which errs small, so
the drop is not understated. The feed points lie on a 4 um grid over each pad, each on
the nearest M9 strap of the bump's net (``signoff/bump_sources.py`` writes them into the
sign-off configuration).

A partition draws its current along the whole length of its M6 straps. The top's drop
analysis reads the partition's abstract, and puts a block's current at the middle of each
of its pin shapes, so the abstract lists each strap also as pieces 2.16 um long, which
lie inside the strap. With each strap as one shape, the current of a partition entered
the top's grid at 31 points on its centre line, and the estimate of the top's drop rose
from 0.37% to 3.6% (``runs/004-second-pass.rst``).

The static IR-drop limit is 3% per rail at 1.25 times the pass-two power. Drop is linear
in current, so at the workload's own power the two levels together may drop 2.4%. The
partition, fed over all its M6 straps, gets 0.4% and the top 2.0%; their drops add. In
the analysis each 256x128 macro draws 2.4 mW and each 128x64 macro 1.6 mW (121.6 mW in
all, estimates). A second analysis uses the BIST workload, with every macro cycling.

.. _measured-sizes:

Measured sizes
~~~~~~~~~~~~~~

The first synthesis gave 33,470 cells in the partition, and 35,828 once synthesis aimed at
80% of the period to leave the layout its margin (``runs/001-first-synthesis.rst``). The
top, with ``HIST_BANKS`` at 4, gave 26,699 cells. Eight banks would add about 5,800 cells
for no gain in throughput, because the four results of one point share a word and merge,
so the top keeps four.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
     - Run
   * - Partition cells at synthesis
     - 28,000
     - 35,828 (7,799 flops)
     - 001
   * - Top cells at synthesis
     - 17,000
     - 26,699 (6,139 flops)
     - 001
   * - Partition cell area, placed
     - 5,200 to 6,200 um2
     - 6,320 um2
     - 002
   * - Partition core
     - 268 x 128 um
     - 274.32 x 130.14 um (die 276.48 x 132.3 um)
     - 002
   * - Partition utilization, placed
     - 54% routed
     - 52.3%
     - 002
   * - Die
     - 548 x 365 um
     - 568.944 x 380.70 um
     - 002
   * - Spine height
     - 109 um
     - 111.8 um
     - 002

The partition core grew because the first placement at 268 x 128 um already reached 55%
before the clock tree and hold repair. The die follows from two partitions and their gap
across, and two partitions and the spine up.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The outline above was sized from placement, and the routed partition then used less than
planned. In cam-8 (``runs/005-rail-ends.rst``) the cells, taps and macros took 18,918 um2
of a 35,700 um2 core, or 53.0%. At 54% the core needs 35,030 um2, so the outline was redone
from that figure.

The top is 3:2, so its area follows from the partition's width, and the width is what
shrinks. The partition loses 2.16 um of width, one strap pitch, and 1.62 um of height (six
rows), which keeps the logic above the 84 um map macros at 44.5 um. Its core is then
272.16 x 128.52 um (34,978 um2, 54.1% at the cam-8 figure) and its die 274.32 x 130.68 um
(35,848 um2). The top keeps its 11.66 um channels, so its width is 564.624 um. Of the
heights near 3:2 the top takes 376.92 um, which puts the north partitions' origin on the
0.048 um grid that macros are placed on and leaves a spine of 111.24 um. The die is then
212,818 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - cam-8 and bpu-3
     - At RTL freeze
   * - Partition die
     - at most 36,000 um2
     - 276.48 x 132.3 um (36,578 um2)
     - 274.32 x 130.68 um (35,848 um2)
   * - Partition utilization, routed
     - 54%, within 0.5 points
     - 53.0%
     - 54.1% (estimate from cam-8)
   * - Top die
     - at most 214,500 um2
     - 568.944 x 380.70 um (216,597 um2)
     - 564.624 x 376.92 um (212,818 um2)
   * - Spine height
     - holds the histogram macros
     - 111.8 um
     - 111.24 um

The README gives the figures that the layouts on this outline reached.

RTL freeze
----------

The RTL is frozen at commit 00e3033, which added the top-level distribution registers. Both
levels were taken to GDS and signed off on it (``runs/005-rail-ends.rst``, cam-8 and
bpu-3). From here on
an RTL change needs a reason from a report, a review or a failing test, and the reason is
recorded in ``runs/`` with the change. One change has been made since, at commit 1f4fdc0:
the pass packet that ends pass two waits for the camera's map (DR-19 in
:doc:`design_review`, ``runs/007-outline.rst``).

Release 1.0 (commit a1b4b20) was signed off on that RTL. ECO 1 then changes the released
top without changing ``rtl/``: its patch (``eco/rtl.patch``) makes ``npu_rst_n`` alone legal
at every point of a frame (DR-18, ``eco/README.rst``), and a scripted layout ECO applies it
to release 1.0's routed top (``runs/010-eco.rst``). The partition is unchanged.

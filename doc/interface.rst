Arran-BPU interface
===================

This page fixes what is seen at the ports of the top (``arran_bpu``) and of the camera
partition (``arran_cam``): every port, packet, bit position, format and reset effect. A
testbench can be written from it and from the arithmetic in :doc:`specification`.
Bit 0 is the least significant bit everywhere. Fixed-point numbers are written Qm.f (m
integer bits including the sign for signed values, f fractional bits).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - -
     - Core clock, 1.06 GHz (0.943 ns). 100 MHz in scan shift and capture. Each clock may
       run below its nominal frequency, at any ratio to the others.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously, synchronized into ``clk``.
   * - ``npu_clk``
     - in
     - 1
     - -
     - Segmentation-map stream clock, 800 MHz, asynchronous to ``clk``. Each clock may run
       below its nominal frequency, at any ratio to the others.
   * - ``npu_rst_n``
     - in
     - 1
     - async
     - NPU stream reset, active low.
   * - ``pt_tdata``
     - in
     - 64
     - clk
     - Point stream, AXI4-Stream slave (packets below).
   * - ``pt_tvalid``, ``pt_tready``
     - in, out
     - 1
     - clk
     - Handshake of the point stream.
   * - ``hist_tdata``
     - out
     - 64
     - clk
     - Histogram readout, AXI4-Stream master.
   * - ``hist_tvalid``, ``hist_tlast``
     - out
     - 1
     - clk
     - Readout valid, and last beat of a readout.
   * - ``hist_tready``
     - in
     - 1
     - clk
     - Readout handshake.
   * - ``seg_tdata``
     - in
     - 128
     - npu_clk
     - Segmentation map, AXI4-Stream slave.
   * - ``seg_tvalid``, ``seg_tlast``
     - in
     - 1
     - npu_clk
     - Map beat valid, last beat of a map.
   * - ``seg_tdest``
     - in
     - 2
     - npu_clk
     - Camera (partition) that the map is for.
   * - ``seg_tready``
     - out
     - 1
     - npu_clk
     - Map handshake.
   * - ``tap_tck``, ``tap_tms``, ``tap_tdi``
     - in
     - 1
     - tap_tck
     - IEEE 1149.1 test access port, 50 MHz. Each clock may run below its nominal
       frequency, at any ratio to the others.
   * - ``tap_trst_n``
     - in
     - 1
     - async
     - TAP reset, active low.
   * - ``tap_tdo``
     - out
     - 1
     - tap_tck
     - Test data out, changes on the falling edge of ``tap_tck``.
   * - ``scan_en``
     - in
     - 1
     - clk
     - Scan shift enable. Must be 0 except in scan shift.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - clk
     - Scan chains (chain assignment in :doc:`specification`). ``scan_out`` is 0 while
       ``test_mode`` is 0.

Every AXI4-Stream port follows the AXI4-Stream rules: a beat transfers in a cycle where
valid and ready are both 1, and a master holds its data stable while valid is 1 and ready
is 0.

Point stream packets
--------------------

Each beat on ``pt_tdata`` is one packet. Bits 63:60 give its type. Reserved bits are
ignored. A packet of a reserved type (7 to 15) is accepted and has no effect.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Fields
   * - 0
     - point
     - ``x`` = 15:0, ``y`` = 31:16, ``z`` = 47:32, each signed Q8.8 in metres.
   * - 1
     - matrix
     - ``value`` = 17:0 (signed Q8.10), ``col`` = 33:32 (0 to 3), ``row`` = 37:36 (0 to
       2), ``cam`` = 41:40. Writes coefficient P[row][col] of camera ``cam``. Row 3 is
       ignored.
   * - 2
     - grid origin
     - ``ox`` = 15:0, ``oy`` = 31:16, signed Q8.8 in metres.
   * - 3
     - grid scale
     - ``scale`` = 15:0, unsigned Q4.12, cells per metre (the reciprocal of the cell size).
   * - 4
     - pass
     - bit 0: 0 selects pass one, 1 selects pass two.
   * - 5
     - clear
     - bit 0 clears the z-buffers, bit 1 clears the histogram.
   * - 6
     - readout
     - Streams the histogram out on ``hist_*``.

After ``rst_n`` every matrix coefficient is 0, the origin is (0, 0), the scale is 1.0
(``16'h1000``) and pass one is selected. With a zero matrix every point has depth 0 and is
dropped.

Configuration is applied in stream order. A matrix, grid or pass packet applies to every
point that follows it on ``pt_tdata`` and to none before it. A clear or readout applies to
exactly the points ahead of it. A readout counts every pass-two point accepted before it,
and none after it. A histogram clear removes the counts of every point accepted before
it. Back-to-back packets of any types in any order are legal, and ``pt_tready`` may fall
while they are taken.

Histogram readout
-----------------

A readout packet produces one packet of 4,096 beats on ``hist_*``, beat ``k`` for BEV
cell ``k`` (cell ``k`` is row ``k / 64``, column ``k % 64``). ``hist_tlast`` is 1 on beat
4,095 only. Bits ``8c+7:8c`` of ``hist_tdata`` hold the count of class ``c`` (0 to 7) in
that cell, an unsigned 8-bit count that saturates at 255. A readout does not clear the
counts. Two readouts in a row give the same data.

While a readout or a histogram clear is in progress, no later point is counted, so
``pt_tready`` falls once the internal queues fill. A histogram clear that follows a
readout waits until the readout's last beat has been accepted.

Segmentation-map stream
-----------------------

A map is one packet of 2,048 beats in raster order. Beat ``b`` holds the four pixels
``x = 4*(b % 32) + k``, ``y = b / 32``, for ``k`` = 0 to 3, pixel ``k`` in bits
``32k+31:32k``. Within a pixel, bits ``4c+3:4c`` hold the score of class ``c``, an
unsigned 4-bit value. ``seg_tdest`` on the first beat of a packet selects the camera, and
``seg_tdest`` on later beats is ignored.

A map counts only when ``seg_tlast`` is 1 on beat 2,048 exactly. A packet that ends
early, or runs past 2,048 beats, is written as far as it goes and does not count: its
camera's map is then not loaded, and the map must be sent again. Beats after the 2,048th
of a long packet are discarded, and so are beats that follow a last beat without a new
first beat.

Maps are taken in stream order from one queue. A map waits while its camera still holds
a loaded map, and every map behind it waits too. A camera's map is loaded when its whole
map has been written, and is released when pass two ends (a pass packet selecting pass
one after pass two has been taken through that camera's partition). Pass-two points wait
for their camera's map. The NPU must therefore send the four maps of a frame, in any
camera order, before any map of the next frame. A stream that breaks this rule (two maps
for one camera within a set) has no specified outcome: the second whole map for a camera
within one set is dropped, and the cameras' maps no longer follow the frames until
``rst_n``.

Maps are counted in sets of four on the NPU side (release 1.0 counted them again on the
core side, for ``map_unload``). Only maps
that count (exactly 2,048 beats) are counted, so a map that is sent again after a bad one
stays in its frame's set. A set starts with the first map after reset, or after the
fourth map of the previous set.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 16 cycles of the slower of ``clk`` and ``npu_clk`` (20 ns at the nominal
       frequencies), with ``clk`` and ``npu_clk`` running
     - Clears all core logic and every partition, the configuration and every map-loaded
       flag. Flushes both sides of the map queue. Clears the TAP's mode register
       (``test_mode``, ``bist_mode``) asynchronously, without ``tap_tck``. Clears the
       record of the cameras whose whole map of the open set was taken. After release,
       clears the z-buffers and the histogram in hardware; ``pt_tready`` stays 0 until
       that ends (at most 300 ``clk`` cycles). A readout in progress ends without
       ``hist_tlast``.
   * - ``npu_rst_n``
     - 16 cycles of the slower of ``clk`` and ``npu_clk`` (20 ns at the nominal
       frequencies), with ``clk`` and ``npu_clk`` running
     - Cuts the map that was being sent. Every beat already taken on ``seg_*`` stays in
       the map queue and is delivered, except beats that the NPU side drops or discards.
       Keeps the record of the cameras whose whole map of the open set was taken, every
       map-loaded flag, points, the histogram and the configuration.
   * - ``tap_trst_n``
     - 2 cycles of ``tap_tck`` (40 ns)
     - Resets the TAP controller, its instruction and mode register asynchronously.
       ``bist_mode`` falls, and every BIST controller clears its state and flags.

While a domain is in reset no port behind it accepts a transfer: ``pt_tready`` and
``hist_tvalid`` are 0 while ``rst_n`` is asserted (and ``pt_tready`` until the hardware
clear ends), and ``seg_tready`` is 0 while either reset is asserted. Because ``rst_n``
reaches the NPU side through a synchronizer, ``seg_tready`` can stay 1 for up to three
``npu_clk`` cycles after ``rst_n`` falls. Beats taken in that window are dropped with the
flush, but the NPU side counts them as taken, and the NPU goes on from the beat after them.
A set whose first beat is taken in the window is open when ``rst_n`` acts, so the rest of it
is discarded. A set whose last beat is taken there has ended, and the next set is taken
normally.

After a reset the NPU side handles the stream as follows.

* After ``npu_rst_n`` alone the NPU sends the open set again, from beat 0 of its first
  map. A set is open from the first beat of its first map taken on ``seg_*`` until the
  last beat of its fourth whole map is taken. If no set is open, the NPU goes on with the
  next set. The map that was cut by the reset does not count; its camera drops it when
  its next map begins with a first beat.
* The NPU side keeps a record of the cameras whose whole map of the open set it has taken
  and kept. A packet for a camera in that record, whole or not, is dropped whole, and a
  whole one still counts towards the set. So after ``npu_rst_n`` alone each camera keeps
  the map of the open set that it took first, whether it still holds it, is still
  receiving it, or has already used it in pass two and released it, and a camera whose
  map was cut takes the resent one. The record is cleared when a set's fourth whole map
  is taken, and by ``rst_n``.
* After ``rst_n`` alone, while no map set was started (no beat taken since the last
  fourth map of a set, or since ``npu_rst_n``), the next beat is a first beat and nothing
  is discarded.
* After ``rst_n`` alone in the middle of a set, the rest of that set is discarded on the
  NPU side: beats up to and including the ``seg_tlast`` that ends the set's fourth map.
  ``rst_n`` does not restart the NPU side's count of beats and maps, so a map that it
  interrupts still counts towards its set. The first map of the next set is then taken
  normally. This keeps every camera's map of one frame together.

``npu_rst_n`` alone may be asserted at any point of a set and of a frame, with the
outcome above. In release 1.0 (commit a1b4b20) it was not allowed from the pass packet
that starts a frame's pass two until that frame's fourth map had been taken; that top
flushed the queue on ``npu_rst_n`` and loaded a camera that had already used its map a
second time (DR-18 in :doc:`design_review`).

At power-up and after scan, ``rst_n`` and ``npu_rst_n`` must both be asserted, because only
``npu_rst_n`` clears the NPU side's set counter and only ``rst_n`` clears the record, and
scan leaves both at any value. The two resets overlap when both are asserted together for
at least four ``npu_clk`` cycles, in either order. Then the map queue is flushed, the record
is cleared and nothing is discarded: the NPU sends the open set again, every map of it is
taken, and the frame starts again. Resets asserted together for one to three ``npu_clk``
cycles have the same outcome, because ``seg_tready`` stays 0 from the end of the first
reset's window until both have ended, so no beat is taken between them. Resets that are
not asserted together act one after the other, each as described above for it alone, on
the beats taken on ``seg_*`` between them. For example,
``npu_rst_n`` alone, one beat of the resent set, and then ``rst_n`` alone discard the rest
of that set. The window in which ``seg_tready`` can stay 1 after a reset is asserted
applies to ``npu_rst_n`` as well, and beats taken in it are delivered and count towards
the set. While a discard that ``rst_n`` alone started is running, beats taken in the window
of ``npu_rst_n`` are discarded, and they still count. If one of them is the last beat of the
set, the set has ended and the NPU goes on with the next set. Otherwise it sends the set
again, which is taken whole, since ``rst_n`` has cleared the record.

A reset shorter than its minimum length has no specified outcome. Both clocks must run
during ``rst_n`` and ``npu_rst_n``. ``rst_n`` is required after BIST and before functional
use.

Partition ports
---------------

Every functional partition port is registered at the partition edge. Credit ports
(``pb_ready``, ``map_ready``, ``res_ready``) are registered and stay 1 while the receiver
has room for every beat that the round trip can still deliver, so a sender may send in
every cycle where it sees 1.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, synchronized to ``clk`` and registered by the top.
   * - ``cam_id``
     - in
     - 2
     - Camera number, tied at the top (``u_cam0`` to ``u_cam3`` get 0 to 3).
   * - ``pb_valid``, ``pb_data``
     - in
     - 1, 64
     - Point broadcast, the point-stream packets as taken at the top.
   * - ``pb_ready``
     - out
     - 1
     - Credit for the broadcast.
   * - ``res_valid``, ``res_marker``
     - out
     - 1, 1
     - A result, or a marker when ``res_marker`` is 1.
   * - ``res_class``, ``res_cell``
     - out
     - 3, 12
     - Class and BEV cell of a result. For a marker, ``res_class[0]`` is 1 for a readout
       and ``res_class[1]`` is 1 for a clear with the histogram bit set; ``res_cell`` is 0.
   * - ``res_ready``
     - in
     - 1
     - Credit for results.
   * - ``map_valid``, ``map_first``, ``map_last``
     - in
     - 1
     - Map beat, its first-beat flag and last-beat flag.
   * - ``map_data``
     - in
     - 128
     - Map beat data, as on ``seg_tdata``.
   * - ``map_ready``
     - out
     - 1
     - Credit for map beats. 0 while ``map_loaded`` is 1.
   * - ``map_loaded``
     - out
     - 1
     - 1 while a whole map is held for pass two.
   * - ``map_unload``
     - in
     - 1
     - One-cycle pulse that releases the loaded map. A map that is being written is
       abandoned too, and beats up to the next first beat are dropped. The top of release
       1.1 holds it at 0; release 1.0's top pulsed it after ``npu_rst_n``.
   * - ``bist_start``
     - in
     - 1
     - One-cycle pulse that starts March C- on the partition's 12 macros.
   * - ``bist_done``
     - out
     - 1
     - 1 once the test has ended, until ``bist_mode`` falls.
   * - ``bist_fail``
     - out
     - 12
     - Sticky fail flag for each macro (bits 7:0 the map macros, bits 11:8 the z-buffer
       macros; see :doc:`specification`).
   * - ``bist_signature``
     - out
     - 32
     - MISR over all read data of the test.
   * - ``test_mode``, ``bist_mode``, ``scan_en``
     - in
     - 1
     - Static controls, buffered, not registered.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - Scan chains; ``scan_out`` is tied to 0 in RTL and rewired by scan insertion.

A marker is returned for every clear and readout packet, behind every result of the
points ahead of it. Pass-one points return nothing. A pass-two point returns one result
when it is on the image, inside the BEV grid, in front of the camera and not occluded.

Ordering and shared resources
-----------------------------

These are the places where requests meet on one address or resource, with the outcome.

* Two histogram updates to one cell, from one point seen by several cameras or from
  successive points, are both counted. Saturating increments commute, so the order in
  which they are applied is free and the counts do not depend on it.
* Z-buffer updates to one cell from successive points in pass one: every update is
  applied in stream order, so the cell holds the minimum depth of all of them, whatever
  their spacing in cycles and whichever of the four depths of a word they touch.
* A map write and a pass-two read of the same map macro in one cycle: the read wins and
  the write waits. This can only occur after ``map_unload``, which the top of release 1.1
  never pulses.
* A readout and later points: the readout reads the counts of every point ahead of it
  and of none behind it.
* A histogram clear and a readout ahead of it: the readout completes first.
* A z-buffer clear and the points around it: points ahead of it update the z-buffer
  before it is cleared, points behind it see the cleared z-buffer.
* A map and the pass-two points of its camera: points wait for the map, and the map
  waits for the previous pass two to end.
* BIST and functional traffic: BIST owns every macro while ``bist_mode`` is 1. Functional
  results during BIST are not specified, and ``rst_n`` is needed before functional use.

Test access port
----------------

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register and no
boundary-scan register. It selects scan, starts BIST and reads its results, and it runs on
``tap_tck`` (50 MHz), asynchronous to ``clk``. The instruction register and every data
register shift bit 0 first, with ``tap_tdi`` entering at the top bit of the selected
register. Capture-IR loads ``4'b0001``.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Length
     - At Update-IR
   * - ``4'b0001``
     - IDCODE
     - Identification
     - 32
     - -
   * - ``4'b0010``
     - SCAN_MODE
     - Bypass
     - 1
     - Sets ``test_mode``
   * - ``4'b0011``
     - BIST_RUN
     - Bypass
     - 1
     - Sets ``bist_mode``, which starts every BIST controller
   * - ``4'b0100``
     - BIST_STATUS
     - BIST status
     - 57
     - -
   * - ``4'b0101``
     - BIST_SIGNATURE
     - BIST signatures
     - 160
     - -
   * - every other code, ``4'b0000`` and ``4'b1111`` included
     - BYPASS
     - Bypass
     - 1
     - -

Data registers
~~~~~~~~~~~~~~

Every data register is captured in Capture-DR and shifted out in Shift-DR. None has an
update stage, so Update-DR changes nothing and the bits shifted in are discarded.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Captured value
   * - Identification
     - 31:0
     - ``32'h1A7B0001``: version 1 (bits 31:28), part ``16'hA7B0`` (bits 27:12),
       manufacturer 0 (bits 11:1) and bit 0 set
   * - Bypass
     - 0
     - 0
   * - BIST status
     - 0
     - 1, all controllers done
   * -
     - ``12k+12:12k+1``
     - ``bist_fail[11:0]`` of partition ``u_cam<k>`` (``k`` = 0 to 3)
   * -
     - 56:49
     - Fail flags of the eight histogram macros 7 to 0
   * - BIST signatures
     - ``32k+31:32k``
     - ``bist_signature`` of partition ``u_cam<k>``
   * -
     - 159:128
     - Signature of the histogram's controller

The two BIST registers capture these values only once the done flag, joined over all five
controllers in a ``clk`` register, has passed a two-flop synchronizer into ``tap_tck``.
Until then they capture all zeros, so a status read as zero means that BIST has not
finished. For example, a passing run reads BIST_STATUS as ``57'h1``. The fail flags and
macro numbering within a partition are those of the specification (section Memories).

The manufacturer field of the identification register is 0. The block has no input or
parameter that sets it.

Mode register and reset
~~~~~~~~~~~~~~~~~~~~~~~

``test_mode`` and ``bist_mode`` come from a two-bit mode register in ``tap_tck``. Update-IR
of SCAN_MODE or BIST_RUN sets its bit, and the bit stays set when other instructions are
loaded afterwards, so BIST_STATUS and BIST_SIGNATURE can be read while BIST_RUN holds.
Loading SCAN_MODE after BIST_RUN sets both bits. Loading BIST_RUN while ``bist_mode`` is
set has no effect.

.. list-table::
   :header-rows: 1

   * - Event
     - Controller
     - Instruction
     - Mode register
     - ``tap_tdo``
   * - ``tap_trst_n`` asserted
     - Test-Logic-Reset, asynchronously
     - IDCODE, asynchronously
     - Cleared asynchronously
     - 0, asynchronously
   * - Six ``tap_tck`` cycles with ``tap_tms`` high
     - Test-Logic-Reset
     - IDCODE
     - Cleared
     - 0
   * - ``rst_n`` asserted
     - Kept, and running on ``tap_tck``
     - Kept, and running on ``tap_tck``
     - Cleared asynchronously
     - 0, asynchronously

After ``tap_trst_n`` or ``rst_n`` is released, the mode register and ``tap_tdo`` stay clear
for two more rising edges of ``tap_tck``, because their release passes a reset
synchronizer. ``tap_tdo`` follows its register again from the falling edge after the
second. The shift registers behind the instruction and data registers have no reset
and are known after their first capture. ``tap_tdo`` changes on the falling edge of
``tap_tck``. It is bit 0 of the instruction register in Shift-IR and bit 0 of the selected
data register in Shift-DR, and 0 in every other state. It is always driven.

BIST run
~~~~~~~~

A BIST run through the TAP goes as follows.

#. Reset the TAP (five ``tap_tck`` cycles with ``tap_tms`` high) and go to Run-Test/Idle.
#. Load BIST_RUN. ``bist_mode`` is set at the ``tap_tck`` edge that leaves Update-IR.
#. Keep ``clk`` running at speed for at least 3,000 cycles.
#. Load BIST_STATUS and shift out 57 bits.
#. Load BIST_SIGNATURE and shift out 160 bits.
#. Reset the TAP, which ends BIST, and assert ``rst_n`` before functional use.

A passing run reads done = 1, every fail flag 0 and every 32-bit field of BIST_SIGNATURE
equal to the expected signature of the specification (section BIST).

``bist_mode`` reaches ``clk`` through a two-flop synchronizer. Counted in rising ``clk``
edges from the Update-IR edge of BIST_RUN, the histogram's controller starts at edge 6 and
each partition's at edge 7, since the partition registers its start pulse. Every
controller is done 2,563 cycles after its start, at edge 2,569 for the histogram and 2,570
for the partitions, and the joined done flag is set at edge 2,571. The synchronizer can
add one cycle to each figure, depending on the phase of ``tap_tck`` to ``clk``. The done
flag then takes two more ``tap_tck`` edges to reach the status register, which the load
of BIST_STATUS in step 4 covers. The 3,000 cycles of step 3 leave about 400
cycles of margin.

The gate-level probe (``make bist-cycles``) measures these figures on the final netlists
of both levels and fails when a fail flag is set, a done flag never rises or rises before
the update, or a run exceeds the 20,000-cycle limit of the specification.
``make tap-map`` writes this map from the RTL as ``build/arran_bpu/arran_bpu_tap.json``, and
``make bist-description`` writes the BIST description of each level.

No BSDL file is delivered. The block's pins are not chip pads, so the TAP has no
boundary-scan register and none of the boundary-scan instructions that a BSDL file
describes. The SoC's own boundary scan covers its pads.

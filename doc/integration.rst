Integration notes
=================

These notes are for the SoC team that places ``arran_bpu``. The ports and their
behaviour are in :doc:`interface`, and the design in :doc:`specification`.

Clocks and resets
-----------------

``clk`` (1.06 GHz), ``npu_clk`` (800 MHz) and ``tap_tck`` (50 MHz) are asynchronous to
each other, and the block synchronizes every crossing itself. The SoC must drive
``npu_clk`` and ``npu_rst_n`` from the NPU's clock domain and ``pt_*``, ``hist_*`` and
``rst_n`` from the core's.

At power-up, assert ``rst_n`` and ``npu_rst_n`` together for at least 20 ns with both
clocks running, and ``tap_trst_n`` too if the TAP is used. ``tap_tck`` may stay stopped:
``rst_n`` alone leaves the block in functional mode. After ``rst_n`` is released the
block clears its z-buffers and histogram, and ``pt_tready`` rises within 300 cycles.
Wait for it before the first packet.

A typical frame is sent as follows.

#. Matrix packets for each camera (12 coefficients each), the grid origin and scale.
#. A clear packet with both bits set, if the previous frame's counts are no longer
   needed.
#. The four maps on ``seg_*`` at any time before pass two, one per camera.
#. The pass-one points, then a pass packet selecting pass two, then the same points
   again, then a pass packet selecting pass one.
#. A readout packet, and 4,096 beats on ``hist_*``.

The next frame's maps may be sent during the current frame. They wait until pass two
has ended.

Test
----

The TAP is a 4-bit IEEE 1149.1 controller without a boundary-scan register, because the
block's pins are not chip pads. The instruction map is in :doc:`interface`.

BIST: load BIST_RUN, let ``clk`` run at speed for at least 3,000 cycles, then read
BIST_STATUS (57 bits) and BIST_SIGNATURE (160 bits). A good part reads done, all 56 fail
flags 0 and every signature equal to ``32'h9983F49E``. Assert ``rst_n`` before going back
to functional use, because BIST leaves the macros holding test patterns.

Scan: load SCAN_MODE, which sets ``test_mode``, then shift at up to 100 MHz on ``clk``
with ``scan_en`` high. Hold ``rst_n`` and ``npu_rst_n`` high during scan, since the
synchronized resets are loaded through the chains. In ``test_mode`` the ``npu_clk`` flops
are clocked from ``clk``. ``scan_out`` is 0 outside ``test_mode``.

Physical views
--------------

``make handoff LEVEL=arran_bpu`` writes the block's views into ``build/arran_bpu/handoff``:
GDS, LEF, Liberty at SS, TT and FF, the netlist, SPEF and SDC. Each Liberty view is written
in a session of its own, from the functional constraints with the inputs undriven, so the
SoC's own drivers are timed once. The SRAM figures in them rest on typical-only views and
are estimates.

The die is 568.944 x 380.70 um. Signals use M1 to M7, with the pins on M4 and M6 at the
west edge of the spine (points, readout, TAP, scan, ``clk`` and ``rst_n``) and at its east
edge (the map stream, ``npu_clk`` and ``npu_rst_n``). M8 and M9
carry only power, as a mesh of 0.46 um straps, VSS and VDD in turn, which the SoC's bumps
feed directly. The bumps are taken on a 50 um array starting half a pitch from the die's
lower-left corner, VDD where the column and row numbers add up to an even number, with a
pad of at least 16 um. A 25 um square at 70% of the die width on the spine's centre line is
left free of cells and of M1 to M7 for the SoC's thermal sensor and process monitor.

At 418 mW with the functional workload the block drops 0.53% of its supply inside its
mesh, and 0.53% with the BIST workload (estimates, ``runs/004-second-pass.rst``). The bumps
and the package take the rest of the 3% limit.

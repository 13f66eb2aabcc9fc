Rail ends beside macros, closed channels and the final sign-off
================================================================

After run 004 one own check still failed: the partition dropped 0.450% of the supply on VSS
with the BIST workload (``make bist-ir``), against its 0.4% share, at the same spot beside
the z-buffer register files where sign-off's functional analysis read 0.399%. This run
found the cause, changed the partition's floorplan at it, and took both levels to GDS and
a full sign-off run again. The RTL did not change (frozen at 00e3033).

Repeat of the old layout
------------------------

The layouts were first rebuilt from commit 1bc7b9f on a new machine, with an empty build
folder, at 8 threads. The partition's sign-off run on it (cam-6) passed with the figures of
cam-5 to the last digit (setup +26.955 ps, hold +8.181 ps, 6,415.2 um2, 90.235 mW), and
``make bist-ir`` gave 0.450% again. The flow repeats exactly at a fixed thread count.

Cause
-----

Our own analysis of that layout (OpenROAD's static analysis, as in ``make bist-ir``, the
scratch runs not kept) gave these readings:

* With the macros' power set to zero the worst drop stayed at 3.15 mV on VSS and 3.01 mV
  on VDD, the same as with it. The macros do not cause it.
* The average drop was 0.07 mV. The worst pins all lie on the first few microns of a row
  that starts at a macro's halo, on the macro's pin side: a hold buffer at (119.07, 83.16)
  and the SRAM clock buffer beside it, east of register file 0; the same at register file
  1 (119.1, 49.7) and at map macros 2 and 4 (73.8, 85.9 and 185.7, 84.8).
* Those rows start at x = 118.80, 2.0 um east of the register file. The first M5 VSS strap
  that lies over the row is at 120.42, 1.62 um in; the one at 118.26 ends west of the row
  and joins nothing. Up to there the cells hang on the 18 nm M1 and M2 rails, fed from one
  side only.

A cell between two straps of its net is at most 1.08 um from each and is fed from both
sides. A cell on such a stub can be 2.16 um from its only feed, and the macros' pin sides
are where the busiest cells of the partition gather: the SRAM clock buffers, which switch
every cycle, and the hold buffers of the macro inputs, which switch with each BIST address.

Fix
---

The floorplan now puts a placement blockage on each row end beside a macro, from the row's
end to the first M5 strap of both nets, leaving the end caps in place
(``flow/floorplan.tcl``, "Rail ends beside macros"; the setting ``rail_end_layer``). The
partition got 12 such boxes, 1,005 um2 in all. Its utilization does not change, since the
figure counts cells and macros against the core. The top keeps cells on its rail ends,
since its drop is a quarter of its share.

Writing this showed that no blockage of the flow had ever been hard: odb's ``setSoft``
takes no argument and marks a blockage soft whatever it is given, and the floorplan called
``setSoft 0``. The placer keeps out of soft blockages but timing repair does not, and bpu-2
had 7 repair buffers in the top's south channel between two partitions, which should hold
no cells. Blockages are now left hard, and the channels lose their rows as the keep-out
does, since a hard blockage over rows with end caps stops the detailed placer (DPL-0033).

The first full sign-off run of the new partition (cam-7) failed one item of ``lvs``: 482
n-wells reached no tap, since the filler placement keeps out of blockages too, and the
rail ends stayed empty. The final stage now removes every blockage that lies over rows
before the fill, so that every row is filled again (``flow/final.tcl``). Fill cells draw no
current, so the drop figures stand.

Partition results
-----------------

All on the partition layout of commit bffdf36 (RTL of 00e3033), built at 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - cam-6 (old floorplan)
     - cam-8 (rail-end blockages)
   * - Setup, SS (ps)
     - +27.0
     - +31.0
   * - Hold, FF (ps)
     - +8.2
     - +4.7
   * - Sign-off drop, functional workload, VDD and VSS
     - 0.399%, 0.399% (cam-5)
     - 0.268%, 0.272%
   * - Own drop, BIST workload (``make bist-ir``), VDD and VSS
     - 0.430%, 0.450%
     - 0.244%, 0.263%
   * - Power, functional workload (mW)
     - 90.2
     - 90.3
   * - Standard-cell area (um2)
     - 6,415
     - 6,426

cam-8 gave SIGNOFF PASS with 27 checks (``runs/signoff-arran_cam.txt``). The worst hold
path, +4.7 ps at FF, is a scan connection inside the partition (``u_recip.r[2]`` to the
scan input of ``u_pixel.u_high_1[26]``); the ECO's hold repair did not lengthen it even
when asked for 10 ps of margin, and only added 746 buffers elsewhere, so the margin stayed
at 3 ps. The new sign-off drop now sits in the register file itself, at its current's
entry point, and no longer at a row end. The drop figures are estimates, since the SRAM
power is the specification's.

Top results
-----------

The top was taken from synthesis to GDS again with the new partition's hand-off views and
the hard, rowless channels, in 8 minutes at 8 threads, and its full sign-off run (bpu-3)
gave SIGNOFF PASS with 29 checks, ``levels`` among them (``runs/signoff-arran_bpu.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - bpu-2 (run 004)
     - bpu-3
   * - Setup, SS (ps)
     - +84.6
     - +83.5
   * - Hold, FF (ps)
     - +7.6
     - +9.9
   * - Sign-off drop, VDD and VSS
     - 0.529%, 0.504%
     - 0.490%, 0.509%
   * - Own drop, BIST workload (``make bist-ir``)
     - 0.530%
     - 0.496% (VDD; VSS 0.434%) at 236 mW
   * - Power (mW)
     - 418.2
     - 418.4
   * - Standard-cell area (um2)
     - 5,357
     - 5,323

The worst setup path runs from ``hist_tready`` into the readout, the worst hold path is a
scan connection inside the readout. The two levels' drops together are 0.78% with the
functional workload (0.272% and 0.509%) and 0.76% with the BIST workload, against the
requirement's 2.4% at the workload's own power.

Own checks on these layouts
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift simulation, both final netlists (``make scan-sim``)
     - 32 of 32 chains pass; partition chains 1,299 to 1,300 flops, top 811 to 812 with
       5 lockup latches
   * - ``tests/check_targets.py``
     - passes: SLVT 10.2% in the partition and 8.3% at the top, utilization 53.0%,
       channels 11.66 um, 32 chains, layers
   * - Gate-level BIST on the final netlists (sign-off's ``gatesim`` in cam-8 and bpu-3,
       bench ``+test=bist``)
     - passes from all four start states at both levels: BIST_STATUS shows done with all
       56 fail flags clear at the first capture, 4,033 ``clk`` cycles after BIST_RUN, and
       4,034 for the run after ``tap_trst_n``. The bench reads the status over the TAP
       only after reading the signature register, so the count is an upper bound on the
       BIST run, not its length.
   * - Latency and four-state reset probes (``make probes``)
     - 31 cycles; no control output unknown after reset
   * - Static drop with the BIST workload (``make bist-ir``)
     - partition 0.263% against 0.4%, top 0.496% against 2.0%: both pass
   * - Flat timing (``make flat-timing``)
     - passes in every mode at SS and FF: setup +30.8 ps at SS (func, bist),
       hold +4.7 ps at FF, on the same scan connection inside the partition as in the
       partition's own run; the worst paths across the partition's edge have +133.4 ps of
       setup and +42.8 ps of hold

CI (``.ci/run`` in a fresh clone with an empty HOME) passed in 14.5 minutes at commit
63bdb6b.

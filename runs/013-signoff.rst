013: make signoff and CI with the bench that holds ECO 1
=========================================================

Commit 3ca2992 holds the locked bench, which holds ECO 1's behaviour of ``npu_rst_n``, the
partition's bench built around the ECO'd top, ``make signoff`` on the partition and the
ECO'd top, and CI on the ECO'd top (``runs/012-ci.rst``). None of the layout inputs
changed since release 1.1 (commit 7c1174c). We cloned 3ca2992 beside the working copy, with
an empty build folder, and ran ``make signoff``, ``signoff run --release`` on the partition and
on the ECO'd top, and ``.ci/run`` in a second fresh clone with an empty ``HOME``.

make signoff
------------

``make signoff`` passed all 26 steps (``SIGN-OFF OF THE PARTITION AND THE ECO'D TOP
PASSED``) in 232 minutes on 15 cores. The layout steps took 5 minutes for the
partition, 10 for release 1.0's top and 8.5 for the ECO, since the router replays an
unchanged run. The partition's sign-off took 27 minutes, its own checks and release 1.0's
top's own checks 29, the ECO'd top's sign-off 114, and its own checks and hand-off set 36.
A release run of the partition shared the machine from the 48th minute to the 166th, and CI
from the 189th to the 206th, so the time is an upper bound for ``make signoff`` alone.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - Power over pass two
     - Static drop
   * - arran_cam (cam-19)
     - SIGNOFF PASS, 28 checks, ``lock`` 3 of 3, goal 35,848 um2
     - +24.2 ps
     - +8.0 ps
     - 96.3 mW
     - 0.272%
   * - arran_bpu_eco (eco-4), the ECO'd top
     - SIGNOFF PASS, 30 checks, ``lock`` 2 of 2, ``frozen``, ``levels`` and 7 goals
     - +30.6 ps
     - +8.0 ps
     - 442.4 mW
     - 0.560%

Power and drop are estimates, since they rest on the SRAMs' typical-only views. The
``figures`` lines of cam-19 and eco-4 equal those of cam-16 and eco-2 (run 011) character
for character, and ``--record`` left ``runs/signoff.csv`` unchanged. Run 011's build is no
longer on this machine, so the layouts were not compared byte for byte. The lock check has
one more item than in run 011, the locked bench. ``runs/signoff13-arran_cam.txt`` and
``runs/signoff13-arran_bpu_eco.txt`` hold every check line.

The partition's bench and mutant check ran inside the ECO'd top: ``bench`` 15 of 15, and
``mutants`` 29 of 30 over all modules and 20 of 20 in control logic (survivor: the inverted
``u_grid.row_low[0]`` of ``rtl/cam/cam_grid.sv``, listed in ``tb/README.rst``). eco-4's
``bench`` (17 of 17) and ``gatesim`` (24 of 24) include the run ``+test=mapsets +seed=1
+npu_reset_points``, which applies reset points a to h, on the patched RTL and on the
synthesized and final netlists from four start states. Its RTL log names every group, for
example::

    1326447.213 ns, clk cycle 1406625: reset point h8191: rst_n alone in a set, then npu_rst_n as beat 2047 of camera 3's map ends the set

This is the first full sign-off run that includes reset points e to h.

``make eco-picture`` then drew the ECO'd top's layout from this build
(``runs/arran_bpu.png``).

Own checks in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0's top (the ECO's start)
     - ECO'd top
   * - Scan shift simulation
     - 32 of 32 chains
     - 32 of 32 chains, longest 1,300 flops, 1,364 cycles
   * - Gate-level BIST through the TAP
     - done 2,570 (partitions) and 2,569 (top) cycles after BIST_RUN, 56 flags clear
     - the same
   * - Flat timing, worst setup at SS and hold at FF
     - not a step (no sign-off run of this top)
     - +23.1 ps, +7.9 ps
   * - BIST-workload drop
     - partition 0.264%, top 0.517%
     - top 0.517%
   * - Probes
     - latency 31 cycles, reset X, map-unload
     - latency 31 cycles, reset X, map-unload
   * - ``tests/check_targets.py``
     - pass, top chains 811 to 812 flops
     - pass, top chains 794 to 812 flops (2.2% spread)

Release runs
------------

The release runs used the clone in place, each with its own ``--out``. The clone stands
beside the working copy, so ``lock`` had the locked limits to compare.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - arran_cam (cam-20), started after ``make signoff`` had passed the partition's
       sign-off
     - SIGNOFF PASS, 30 checks: ``lock`` 3 of 3, ``faults`` 4 of 4, ``record`` 18 of 18
     - 118 minutes, 3 cores, beside ``make signoff``
   * - arran_bpu_eco (eco-5), ``-D partition_views=handoff``, started as ``make signoff``
       wrote the ECO'd top's own checks
     - SIGNOFF PASS, 32 checks: ``lock`` 2 of 2, ``frozen`` 6 of 6, ``levels``, 7 goals,
       ``faults`` 7 of 7, ``record`` 19 of 19
     - 125 minutes, 12 cores

``runs/release13-arran_cam.txt`` and ``runs/release13-arran_bpu_eco.txt`` hold every check
line. The figures equal those of ``make signoff`` above, and ``record`` found every figure as in
``runs/signoff.csv``.

CI
--

``.ci/run`` in a fresh clone of 3ca2992, with an empty ``HOME`` and an empty build folder,
passed in 972 s (16.2 minutes), while ``make signoff`` ran the end of the ECO'd top's
sign-off and its own checks beside it. The ECO'd top's checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        17 of 17 items passed, 253 s
    PASS  coverage     3 of 3 items passed, 256 s
    PASS  mutants      2 of 2 items passed, 915 s

The partition's lock (3 of 3) and design (14 of 14) checks, and the early runs of the
partition, release 1.0's placed top and the ECO's placed netlist, passed; each damaged case
of the placement check and of the layout check was caught.

Not run here: other ``--seed`` draws of the
mutants and of the DRC windows, and a release run of release 1.0's top, which no longer
passes the bench (``runs/012-ci.rst``).

011: Release 1.1, make signoff and the release runs in a fresh clone
====================================================================

Release 1.1 is commit 7c1174c. It is release 1.0 with ECO 1 (``eco/README.rst``,
``runs/010-eco.rst``) on the top, so that ``npu_rst_n`` alone is allowed at every point of a
set and of a frame, and the ECO'd top is the top that chip integration takes. We cloned the
commit beside the working copy, with an empty build folder, and ran ``make signoff``, which
builds both levels of release 1.0, makes the ECO, signs off all three configurations and
runs the own checks, and then ``signoff run --release`` on each configuration.

make signoff
------------

``make signoff`` passed all 27 steps in 199 minutes on 15 cores (``SIGN-OFF OF BOTH LEVELS
AND THE ECO PASSED``). The layout steps of both levels took 8 minutes and the ECO's 5, since
the router replays an unchanged run. The sign-off runs took most of the rest: the partition
16 minutes, the top 64 and the ECO'd top 68, and the own checks 18 and 20. For about 160 of
the 199 minutes a release run (below) shared the machine, so the time is an upper bound for
``make signoff`` alone on this machine.

The layouts are those of release 1.0 and of eco-1. The final DEF and netlists of both levels,
the fast Liberty views, the ECO's netlist difference and the ECO'd top's final DEF and netlist
are byte-identical to those in the build of runs 008 and 010, and every figure below equals
the recorded one.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - Power over pass two
     - Static drop
   * - arran_cam (cam-16)
     - SIGNOFF PASS, 28 checks, goal 35,848 um2
     - +24.2 ps
     - +8.0 ps
     - 96.3 mW
     - 0.272%
   * - arran_bpu (bpu-11), release 1.0's top
     - SIGNOFF PASS, 29 checks, ``levels`` and 3 goals
     - +30.8 ps
     - +8.0 ps
     - 442.5 mW
     - 0.560%
   * - arran_bpu_eco (eco-2), the ECO'd top
     - SIGNOFF PASS, 30 checks, ``frozen``, ``levels`` and 7 goals
     - +30.6 ps
     - +8.0 ps
     - 442.4 mW
     - 0.560%

Power and drop are estimates, since they rest on the SRAMs' typical-only views. eco-2's
``frozen`` check and the items of its ECO goals, as its report gives them::

    PASS  frozen       6 of 6 items passed, 357 s
    ports 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes; placement 0 changes
    cells_added 128 (at most 150); cells_removed 171 (at most 300); cells_moved 0 (at most 10); nets_rerouted 484 (at most 1000)

Own checks in the same run, on release 1.0's top and on the ECO'd top:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0's top
     - ECO'd top
   * - Scan shift simulation
     - 32 of 32 chains
     - 32 of 32 chains
   * - Gate-level BIST through the TAP
     - done 2,570 (partitions) and 2,569 (top) cycles after BIST_RUN, 56 flags clear
     - the same
   * - Flat timing, worst setup at SS and hold at FF
     - +24.1 ps, +7.9 ps
     - +23.1 ps, +7.9 ps
   * - BIST-workload drop
     - partition 0.264%, top 0.517%
     - top 0.517%
   * - Probes
     - latency 31 cycles, reset X, map-unload
     - latency 31 cycles, reset X, map-unload on the one-map-per-camera stream
   * - ``tests/check_targets.py``
     - pass, top chains 811 to 812 flops
     - pass, top chains 794 to 812 flops (2.2% spread)

The hand-off sets are in ``build/arran_cam/handoff``, ``build/arran_bpu/handoff`` and
``build/arran_bpu_eco/handoff``. The ECO'd top's LEF equals release 1.0's top's, and its
netlist, Liberty views, scan and BIST descriptions equal those of the eco-1 build.

Release runs
------------

The release runs used the clone in place, each with its own ``--out``, so that the tops'
``levels`` checks read the partition's run of ``make signoff`` (cam-16). The clone stands
beside the working copy, so ``lock`` had the locked limits to compare.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - arran_cam (cam-17), started during ``make signoff``
     - SIGNOFF FAIL, ``faults`` 3 of 4: the scan fault's build found no
       ``build/arran_cam/scan_sim``, since ``make signoff`` had not yet reached its scan shift
       simulation
     - 59 minutes, 4 cores
   * - arran_cam (cam-18)
     - SIGNOFF PASS, 30 checks: ``lock`` 2 of 2, ``faults`` 4 of 4, ``record`` 18 of 18
     - 55 minutes, 4 cores
   * - arran_bpu, first try
     - no verdict: ended by the kernel's out-of-memory handler after 14 minutes, with the
       ECO's sign-off and the partition's release run alongside
     - 6 cores
   * - arran_bpu (bpu-12), ``-D partition_views=handoff``
     - SIGNOFF PASS, 31 checks: ``lock`` 2 of 2, ``levels``, 3 goals, ``faults`` 8 of 8,
       ``record`` 19 of 19
     - 72 minutes, 8 cores
   * - arran_bpu_eco (eco-3), ``-D partition_views=handoff``
     - SIGNOFF PASS, 32 checks: ``lock`` 1 of 1, ``frozen`` 6 of 6, ``levels``, 7 goals,
       ``faults`` 7 of 7, ``record`` 19 of 19
     - 75 minutes, 7 cores

The main process of a sign-off run of a top peaked at 18 to 20 GB here, so two of them and
a partition's run do not fit in 47 GB together; two at a time did. The verdict lines
(``runs/release11-arran_*.txt`` hold every check line of the passing runs, and
``runs/signoff11-arran_*.txt`` those of ``make signoff``)::

    SIGNOFF PASS arran_cam: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS arran_bpu: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS arran_bpu_eco: 32 passed; not applicable: antenna, rebuilt

The figures equal those of ``make signoff`` above, and ``record`` found every figure as in
``runs/signoff.csv``.

Flat-timing fault of the ECO'd top
----------------------------------

Before the ECO's release run we planted its flat-timing fault by hand in a scratch clone,
as the configuration describes (the top's functional clock at 600 ps, the kept parasitics of
eco-2 copied in), and saw it fail for its reason. eco-3 then caught it with the other six::

    FLAT TIMING FAILED: func at SS: negative slack
    func     SS  setup wns   -319.9 tns -2685722.4   hold wns     23.3 tns        0.0

After the release
-----------------

The ECO bench gained reset points e to h after commit 7c1174c (DR-23, and three cases that
``doc/interface.rst``, "Resets", now states: short overlaps, and beats taken in a reset's
window). They change no RTL, and release 1.1's sign-off runs did not include them. They ran
on the patched RTL first (``runs/010-eco.rst``).

With them, sign-off's bench build of the ECO configuration did not finish: the simulator
inlines a task at each call, and the six loops that called the points, and the two places
that called the loops, put twelve copies of every point into one function of 241,929 lines
(19 MB of C++), whose compile had not ended after 45 minutes. Every point is now called
from one place (commit 43d9a49). The bench's C++ is 5.4 MB again, it compiles in 2.4
minutes on 2 cores, and the whole ``+test=mapsets +seed=1 +npu_reset_points`` run ends at
1,372,648 ns with ``BENCH PASS``, as before the change, with the same point lines (for
example ``1326447.213 ns, clk cycle 1406625: reset point h8191``). Points e1 and g0 run alone
end at the same times as before (67,249 and 60,821 ns), and b and d0 alone pass.

On commit 43d9a49 we then ran sign-off's ``bench`` and ``gatesim`` checks of the ECO
configuration (``signoff run signoff/arran_bpu_eco.toml -D partition_views=handoff --only
bench,gatesim -j 3``, no verdict) on the ECO'd netlists of this build::

    PASS  bench        17 of 17 items passed, 186 s
    PASS  gatesim      24 of 24 items passed, 955 s

The ``mapsets`` run with every reset point, a to h, passed on the synthesized and the final
netlist from each of the four start states, ending at 1,372,648 ns as on the RTL.

Not run here: other ``--seed`` draws of the mutants and of the DRC windows on these builds.

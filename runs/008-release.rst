Release 1.0: make signoff and the release runs in a fresh clone
================================================================

Release 1.0 is commit a1b4b20. This run rebuilds it from a fresh clone with an empty build
folder, as chip integration would, and applies the release bars, which also plant each own
check's bad input (the ``[[fault]]`` entries with ``release = true``).

make signoff
------------

``make signoff`` in a fresh clone of a1b4b20 passed every step in 103 minutes on 15 cores
(``SIGN-OFF OF BOTH LEVELS PASSED``). The layouts equal those of run 007: the figures below
are the same to the last digit, and a second clone built alongside gave byte-identical
final DEF, netlists and fast Liberty of both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - Power over pass two
     - Static drop
   * - arran_cam (cam-13)
     - SIGNOFF PASS, 27 checks, goal 35,848 um2
     - +24.2 ps
     - +8.0 ps
     - 96.3 mW
     - 0.272%
   * - arran_bpu (bpu-8)
     - SIGNOFF PASS, 28 checks, ``levels`` and 3 goals, die 212,818 um2
     - +30.8 ps
     - +8.0 ps
     - 442.5 mW
     - 0.560%

Own checks, in the same run: scan shift 32 of 32 chains, latency 31 cycles, reset X and
map-unload probes pass, BIST done 2,570 (partitions) and 2,569 (top) ``clk`` cycles after
the update of BIST_RUN with every fail flag clear, flat timing +24.1 ps setup at SS and
+7.9 ps hold at FF (boundary paths +46.1 ps hold and +130.3 ps setup), BIST-workload drop
0.264% and 0.517%, utilization 54.1%, SLVT 8.0% and 9.1%, and the layout check. The
hand-off views and the descriptions are in ``build/LEVEL/handoff``; ``make handoff`` at both
levels afterwards found them up to date.

Release runs
------------

The clone was then moved beside the working copy, so that the ``lock`` check had the locked
limits to compare (``signoff lock``: LOCK PASS), and ``signoff run --release`` ran on both
levels side by side, the top on 8 cores and the partition on 4, each with its own
``--out``.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
   * - arran_cam (cam-14)
     - SIGNOFF PASS, 30 checks: ``lock`` 2 of 2, ``faults`` 4 of 4, ``record`` 18 of 18
       (every figure as in ``runs/signoff.csv``), and the 27 of the make signoff run
     - 48 minutes
   * - arran_bpu (bpu-9), ``-D partition_views=handoff``
     - SIGNOFF PASS, 31 checks: ``lock`` 2 of 2, ``levels``, 3 goals, ``faults`` 8 of 8,
       ``record`` 19 of 19
     - 79 minutes

The verdict lines (``runs/release-arran_cam.txt`` and ``runs/release-arran_bpu.txt`` hold
every check line)::

    SIGNOFF PASS arran_cam: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS arran_bpu: 31 passed; not applicable: frozen, antenna, rebuilt

``antenna`` is not applicable, since the kit has no antenna rules, and ``frozen`` and
``rebuilt`` because the configurations freeze nothing and commit no view. The figures equal
those of the make signoff run above.

Release faults
--------------

Before the release runs, every release fault was planted through ``signoff run --only
faults`` in a third clone of the same commit, built with the same steps, with the
``release`` keys taken out of its copy of the configurations (a release run can't be
limited to one check): 4 of 4 caught at the partition and 8 of 8 at the top, each failing
for the reason that its ``says`` names. The flat-timing fault, for example, ended with::

    FLAT TIMING FAILED: func at SS: negative slack
    func     SS  setup wns   -318.9 tns -2672875.8   hold wns     23.3 tns        0.0

Not run here: the design was not judged at other ``--seed`` draws of the mutants or of the
DRC deck's windows (79 of 392 windows at the partition and 434 of 2,166 at the top).

Bench after the release
-----------------------

The partition's mutant check in these runs left four survivors that the bench's list did
not name. Three are now caught by bench changes made after the release, which touch no
RTL, constraint or flow file: a run with a stuck read bit in one SRAM and one register
file of partition 0 (``+test=bist_fault``), which shows a wrong compare and a wrong
signature fold, and a step of ``+test=review_maps`` that leaves map beats waiting in a
partition's beat queue. The fourth, ``u_grid.row_low[0]`` inverted, was proved equivalent
(``tb/README.rst``, "Mutants"). The macro models needed the stuck bit to find their
instance at gate level too: the first form matched only RTL names, and sign-off's
``gatesim`` failed the new run on both netlists of the partition with::

    ERROR at 5203.370 ns (clk cycle 5518): stuck bits in partition 0: BIST fail flags 00000000000000, expected 00000000000201

Sign-off on those commits, with the layouts of this run (``--only``, so no verdict):

.. list-table::
   :header-rows: 1

   * - Check
     - arran_cam
     - arran_bpu
   * - bench
     - 15 of 15 runs
     - 17 of 17 runs
   * - coverage
     - lines 100%, branches 99.4%
     - lines 99.8%, branches 97.7%
   * - mutants
     - 29 of 30, and 20 of 20 in control (before: 27 of 30, 19 of 20)
     - 27 of 30, and 17 of 20 in control (unchanged)
   * - gatesim
     - 24 of 24 items
     - 24 of 24 items
   * - design
     - not run
     - 14 of 14 items

The layouts, the constraints and the RTL are those of release 1.0. The changed files are
the bench, the reference model, the macros' simulation models and the lists of bench runs.
The release runs below repeat every check on them.

Release bars on the later bench
-------------------------------

The release clone was then brought to commit cbd90b6, which holds those bench changes, and
``signoff run --release`` ran again on the same build, the partition first (its run is the
one that the top's ``levels`` check reads) and then the top, on 7 and 14 cores.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
   * - arran_cam (cam-15)
     - SIGNOFF PASS, 30 checks: ``bench`` 15 of 15, ``gatesim`` 24 of 24, ``mutants``,
       ``faults`` 4 of 4, ``record`` 18 of 18
     - 39 minutes
   * - arran_bpu (bpu-10), ``-D partition_views=handoff``
     - SIGNOFF PASS, 31 checks: ``bench`` 17 of 17, ``gatesim`` 24 of 24, ``levels`` on cam-15, 3 goals, ``faults`` 8 of 8, ``record`` 19 of 19
     - 85 minutes

The layouts, and so every layout and timing figure, are those of cam-13 and bpu-8.

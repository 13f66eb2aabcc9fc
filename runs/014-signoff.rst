014: make signoff and CI with release 1.0's bench and ECO 1's bench patch
=========================================================================

Commit c4818f8 takes the lock's bench files again: ``tb/arran_tb.sv`` is release 1.0's
bench (as at commit 7fddc65) and ``eco/bench.patch`` holds ECO 1's change to it, the bench
source only. Applied to the bench, the patch gives the ``tb/arran_tb.sv`` of commit a2e2e25
byte for byte, which is the bench that runs 012 and 013 tested the ECO'd top on. The same
commit undoes the other changes that bench had forced in commits b87c47e and e1892a2: the
ECO's copy again holds ``model/`` and ``tb/`` with ``eco/bench.patch`` applied, the
partition's bench again runs inside release 1.0's top, and ``make signoff`` again signs off
release 1.0's top, with its flat timing and hand-off parasitics. CI keeps the ECO'd top's
checks and runs release 1.0's top's lock, design and bench checks again. No layout input
changed.

We cloned c4818f8 with an empty build folder and ran ``make signoff``, and ``.ci/run`` in a
second fresh clone with an empty ``HOME``.

make signoff
------------

``make signoff`` passed all 27 steps (``SIGN-OFF OF BOTH LEVELS AND THE ECO PASSED``) in
338 minutes on 15 cores, its main sign-off process peaking at 20 GB. The layout steps of
both levels took 17 minutes, since the router replays an unchanged run. The partition's
sign-off took 34 minutes, release 1.0's top's 116 and the ECO'd top's 106, with CI sharing
the machine for the first 24 minutes and a second run of the partition (below) for 92
minutes. Release 1.0's top's own checks took 28 minutes and the ECO's layout steps 6.
The ECO'd top's own checks and hand-off set took 33 minutes, and its LEF equals release
1.0's top's.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - Power over pass two
     - Static drop
   * - arran_cam (cam-21)
     - SIGNOFF PASS, 27 checks, goal 35,848 um2, ``lock`` not applicable
     - +24.2 ps
     - +8.0 ps
     - 96.3 mW
     - 0.272%
   * - arran_bpu (bpu-13), release 1.0's top
     - SIGNOFF PASS, 28 checks, ``levels`` and 3 goals, ``lock`` not applicable
     - +30.8 ps
     - +8.0 ps
     - 442.5 mW
     - 0.560%
   * - arran_bpu_eco (eco-6), the ECO'd top
     - SIGNOFF PASS, 30 checks, ``lock`` 2 of 2, ``frozen`` 6 of 6, ``levels`` and 7 goals
     - +30.6 ps
     - +8.0 ps
     - 442.4 mW
     - 0.560%

Power and drop are estimates, since they rest on the SRAMs' typical-only views. The
``figures`` lines of cam-21, bpu-13 and eco-6 equal those of cam-16, bpu-11 and eco-2
(run 011) character for character. The final DEF, database and netlist of both levels are
byte-identical to those of run 013's build, and their GDS files differ only in the date
records (KLayout's layout comparison finds no difference). ``runs/signoff14-arran_*.txt``
hold every check line.

The clone stood in a folder without the lock beside it, so the lock check of cam-21 and
bpu-13 had nothing to compare::

    N/A   lock         there is no ../shared/lock, so nothing was compared

The lock was linked beside the clone while bpu-13 ran, seconds after its lock check, so
eco-6's lock check compared it. We then ran the partition's whole sign-off again in the
clone (cam-22, ``-j 3``, its own ``--out``, without ``--record``), which passed 29 checks
with ``lock`` 3 of 3 and ``record`` 18 of 18 and the same ``figures`` line, and release
1.0's top's lock check alone (3 of 3). CI's lock checks passed on every configuration
(below).

The partition's bench ran inside release 1.0's top again: ``bench`` 15 of 15, and
``mutants`` 29 of 30 over all modules and 20 of 20 in control logic (survivor: the inverted
``u_grid.row_low[0]`` of ``rtl/cam/cam_grid.sv``, listed in ``tb/README.rst``). Release 1.0's
top passed its own bench again, ``bench`` 17 of 17, with ``mutants`` 27 of 30 and 17 of 20,
the six listed survivors of runs 011 and 013.

eco-6's bench and gatesim ran on the bench made by ``eco/bench.patch`` in the ECO's copy,
with the reset points a to h: ``bench`` 17 of 17, ``gatesim`` 24 of 24, ``mutants`` 27 of 30
and 17 of 20 with the same six survivors. Its ``frozen`` check found no change of ports,
pins, pin order, outline or placement beyond the 171 listed removals, and its goals::

    cells_added 128 (at most 150); cells_removed 171 (at most 300); cells_moved 0 (at most 10); nets_rerouted 484 (at most 1000)

The ECO'd top's final DEF, database and netlist are byte-identical to those of run 013's
build, and its GDS is the same layout.

Own checks in the same run:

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
   * - ``tests/check_targets.py`` and the layout check
     - pass, top chains 811 to 812 flops, partition utilization 53.5% placed
     - pass, top chains 794 to 812 flops (2.2% spread)

CI
--

``.ci/run`` in a fresh clone of c4818f8, with an empty ``HOME`` and an empty build folder,
passed in 24.3 minutes while ``make signoff`` ran the partition's sign-off beside it. The
bench checks::

    arran_bpu_eco  PASS  lock         2 of 2 items passed, 0 s
    arran_bpu_eco  PASS  design       14 of 14 items passed, 9 s
    arran_bpu_eco  PASS  bench        17 of 17 items passed, 332 s
    arran_bpu_eco  PASS  coverage     3 of 3 items passed, 340 s
    arran_bpu_eco  PASS  mutants      2 of 2 items passed, 1204 s
    arran_bpu      PASS  lock         3 of 3 items passed, 0 s
    arran_bpu      PASS  design       14 of 14 items passed, 24 s
    arran_bpu      PASS  bench        17 of 17 items passed, 197 s
    arran_cam      PASS  lock         3 of 3 items passed, 0 s
    arran_cam      PASS  design       14 of 14 items passed, 28 s

The early runs of the partition, release 1.0's placed top and the ECO's placed netlist
passed (lock, placement, constrained, sdc and exceptions), and each damaged case of the
placement check and of the layout check was caught. Release 1.0's top's bench adds about
3.5 minutes to the bench branch, so CI now runs past its 20-minute aim when the machine is
shared. A first try of ``.ci/run`` with the environment emptied (``env -i``) stopped in
synthesis, since the tools need ``FLOW_HOME``; it was an error of the try, not of CI.

Not run here: release runs (``signoff run --release``) on this commit, other ``--seed``
draws of the mutants and of the DRC windows.

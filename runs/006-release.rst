Rebuild from an empty build folder, and release runs
====================================================

The signed-off layouts (cam-8 and bpu-3, run 005) were built in a working build folder.
This run asks whether the committed files alone give the same layouts, and whether the
release bars pass on them.

Layout stages' thread count
---------------------------

A layout repeats exactly only at a fixed thread count. Every recorded layout was built
with ``THREADS=8``, but the default was 4, so the documented commands from an empty
folder would have built other layouts than those signed off. Commit 9bd5bd1 makes 8 the
default.

Rebuild
-------

A fresh clone of commit 9bd5bd1, with an empty build folder, ran the documented commands
with no settings on the command line::

    make gds LEVEL=arran_cam
    make handoff LEVEL=arran_cam
    make gds LEVEL=arran_bpu PARTITION_VIEWS=handoff

They took 39 minutes. Each result was compared byte for byte with the one behind cam-8 and
bpu-3:

.. list-table::
   :header-rows: 1

   * - Result
     - arran_cam
     - arran_bpu
   * - Synthesised netlist
     - identical
     - identical
   * - Routed DEF, final netlist, SPEF
     - identical
     - identical
   * - Hand-off LEF and Liberty (slow, fast)
     - identical
     - (not built for the top)
   * - GDS
     - same size; only the BGNLIB and BGNSTR records differ (creation dates)
     - same size; only the BGNLIB and BGNSTR records differ (creation dates)

Release runs
------------

``signoff run --release`` on the rebuilt clone (14 cores), runs cam-9 and bpu-4: the release bars, with nothing
allowed to stand open.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
   * - arran_cam
     - SIGNOFF PASS, 27 checks; ``record`` 16 of 16 (every figure as in
       ``runs/signoff.csv``)
     - 29 minutes
   * - arran_bpu, ``-D partition_views=handoff``
     - SIGNOFF PASS, 29 checks, ``levels`` among them; ``record`` 17 of 17
     - 111 minutes

The figures equal those of cam-8 and bpu-3: setup +31.0 ps and +83.5 ps at SS, hold +4.7 ps
and +9.9 ps at FF, 90.3 mW and 418.4 mW. The verdict lines::

    SIGNOFF PASS arran_cam: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS arran_bpu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

In the clone the ``lock`` check had no locked limits to compare, since they lie outside
the repository; ``signoff lock`` in the working copy gave LOCK PASS, and CI runs the
``lock`` check on every commit. ``antenna`` is not applicable, since the kit has no antenna
rules. Gate-level BIST on both levels' final netlists in these runs again showed done with all 56 fail
flags clear at the first status capture, 4,033 cycles after BIST_RUN.

Not run here: the own checks (scan shift simulation, flat timing, BIST-workload drop,
``tests/check_targets.py``, probes) were not repeated on the clone, since every input they
read is identical to run 005's.

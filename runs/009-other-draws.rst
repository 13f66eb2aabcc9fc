009: Other draws of the sampled checks
======================================

Sign-off samples three checks: ``mutants`` (30 mutants over all modules and 20 in control
logic), ``drc`` (79 of the partition's 392 windows, 434 of the top's 2,166) and the random
starts of ``gatesim`` and ``rtl``. Release 1.0 was judged on the default draw. We ran draws
2, 3 and 4 with ``signoff run ... --only ... --seed N`` on the build of release 1.0 (layouts
cam-13 and bpu-8), with the bench of commit fc21ac9.

Layout and netlist draws
------------------------

Every other draw passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - ``drc``, draws 2, 3 and 4
     - PASS each (79 windows a draw; 814, 1,332 and 1,324 s)
     - PASS each (434 windows a draw; 2,147, 4,100 and 4,030 s)
   * - ``gatesim``, draw 2
     - PASS, 24 of 24
     - PASS, 24 of 24
   * - ``rtl``, draw 2
     - PASS, 7 of 7
     - PASS, 6 of 6

Mutant draws
------------

Two draws fell below the bar on that bench:

.. list-table::
   :header-rows: 1

   * - Draw
     - Partition, all and control
     - Top, all and control
   * - default (sign-off)
     - 29 of 30, 20 of 20
     - 27 of 30, 17 of 20
   * - 2
     - 28 of 30, 16 of 20
     - **25 of 30 (FAIL, 85% needed)**, 18 of 20
   * - 3
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - 4
     - **24 of 30 (FAIL)**, 16 of 20
     - 27 of 30, 19 of 20

Thirty-four survivors came out of these draws, and each was worked through by hand. Those
that now fail a bench run are in the second table of ``tb/README.rst``, "Mutants", with the
first failing line. The others change nothing at the ports and stand in its first table
with the reason. The runs that catch them are extensions of existing runs (the
list still has twelve): stuck read bits in every macro of every partition and in the
histogram (``bist_fault``), a TAP update right after ``rst_n`` (``bist``), a sweep of scales,
origins, depths and image borders (``random``), a reset right after an origin packet
(``mapsets``), tie maps, bank bursts and far depths in every z-buffer lane
(``review_points``), and resets while results stream and during a z-buffer clear
(``resets``). No RTL, constraint or layout file changed.

Each set of bench changes was confirmed on its own with the draws it addressed (top draws
2, 3 and 4 and the default draw all passed with the BIST and histogram changes). The
partition's draw 4 still failed on each set alone (24 or 25 of 30), since its survivors
were spread over the sets. The merged bench (commit 524f58c) passes ``design`` (14 of 14)
and ``bench`` (17 of 17), and the partition's default mutant draw (29 of 30, 20 of 20). Its
partition draw 4 still fails, at 25 of 30 (16 of 20 in control): ``v_2[16]``,
``input_type[3]``, ``write_select`` and ``finish[1]`` are among the listed survivors, and
``u_backend.u_zbuffer.s1_depth[10]`` stuck at 1 in the near-range compare survives without a
listed reason. That draw stays a listed miss. The top's default draw passes on the merged
bench (27 of 30, 17 of 20, the six survivors already listed). Its draws 2 to 4 and a
release run on the merged bench were not run before this record was written.

Draws on the merged bench
-------------------------

Later, on the bench of commit b1a4ff4 (the merged bench; ``tb/`` as at 524f58c) and the same
build, we ran the top's draws 2 to 4, the gate-level runs of both levels with the widened
``bist_fault``, and the partition's draw 4 again after its last two survivors had been
worked through.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Top mutants, draw 2
     - PASS, 28 of 30 and 19 of 20
   * - Top mutants, draw 3
     - PASS, 30 of 30 (one more proved equivalent) and 18 of 20
   * - Top mutants, draw 4
     - PASS, 29 of 30 and 19 of 20
   * - Partition mutants, draw 4
     - **FAIL, 25 of 30** (85% needed), 16 of 20
   * - ``gatesim``, default draw, top
     - PASS, 24 of 24 (every run, ``bist_fault`` with stuck bits in every macro included,
       on the synthesized and the final netlist)
   * - ``gatesim``, default draw, partition
     - PASS, 24 of 24

The partition's draw 4 keeps the same nine survivors. Each now stands in ``tb/README.rst``
with the reason no port shows it: ``write_taken`` in ``write_select[5]``, ``v_2[16]``,
``input_type[3]``, ``finish[1]``, ``s1_depth[10]`` in the near-range compare (proved
equivalent in two parts), ``bist_done | finish[2]``, ``element[2]``, the ``clear_state``
fall-back while a clear's marker waits, and ``beat_index[0]`` in ``write_valid``. The five
survivors among the 30 are all listed as changes that no port shows, one of them proved
equivalent, so no bench step was added for them. The draw stays a listed miss at 25 of 30.
The default draw, which sign-off judges, passes at both levels.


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

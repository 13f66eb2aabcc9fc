012: CI on the ECO'd top, and the bench that holds ECO 1
=========================================================

Chip integration takes release 1.1's top, which is release 1.0's top after ECO 1, but CI
built and tested release 1.0's top alone. It ran the top's bench checks on the unpatched
``rtl/`` and placed release 1.0's top. Nothing in it applied the ECO's patches. At commits
b3fe2d3 and 2743503 the ECO's bench patch no longer applied (its ``tb/README.rst`` hunk), so
every ECO target failed, and both commits still landed with CI passing.

At the same time the locked bench (``tb/arran_tb.sv``) became the bench that the ECO's
bench patch used to make, byte for byte. The lock check can't be left open, so it was copied
in, and the patch went: its README part now stands in ``tb/README.rst``. This bench holds
ECO 1's behaviour of ``npu_rst_n``, which changes what CI and ``make signoff`` can judge.

The locked bench on release 1.0's RTL
-------------------------------------

On a clone of commit 16fde27 with the locked bench copied in, sign-off's bench check failed
on release 1.0's top and on the partition, whose bench builds the top around it::

    FAIL  bench        16 of 17 items passed, 187 s
            fail run/test=mapsets,seed=1: BENCH FAIL, after: ERROR at 31852.964 ns (clk cycle 33778):
            readout 1 beat 112 (row 1 column 48): got 0001000000010000 expected 0000000000020000
    FAIL  bench        14 of 15 items passed, 213 s      (arran_cam, the same run and line)

The ``mapsets`` run asserts ``npu_rst_n`` alone with cameras 0 and 1 loaded and sends the
set again with new images. Release 1.0's top unloads cameras 0 and 1 and uses the new
images, where the interface of release 1.1 keeps their first maps. This is DR-18's
behaviour, which ECO 1 removed, so release 1.0's top can no longer pass the bench. Its
configuration (``signoff/arran_bpu.toml``) stays as the record of releases 1.0 and 1.1.

The partition's design description now takes the two files that ECO 1 changes
(``bpu_map_npu.sv``, ``bpu_map_dist.sv``) from the patched copy that ``make eco-src``
builds, so its bench runs inside the top that chip integration takes. On commit 16fde27
with these changes (no lock folder): design 14 of 14, bench 15 of 15 in 233 s.

What CI and make signoff run now
--------------------------------

``make ci`` builds the patched copy and the ECO's design description first. Two branches
then run side by side (``make -j 2 --output-sync=recurse``):

- ``ci-bench``: ``signoff run signoff/arran_bpu_eco.toml --only
  lock,design,bench,coverage,mutants`` with 7 jobs, and the partition's lock and design
  checks.
- ``ci-flow``: the partition's flow through placement and its checks, equivalence and early
  run, the placement of release 1.0's top and its early run, and the ECO's synthesis,
  placed and stitched by the release's flow, with the ECO configuration's early run on it.

``make signoff`` builds both levels of release 1.0 and the ECO as before, and signs off the
partition and the ECO'd top. Release 1.0's top's sign-off run, its flat timing and the
copying of its sign-off parasitics are no longer steps.

Before the mend
---------------

The new ``ci`` target, put into the tree of b3fe2d3, stopped at its first step after
9 seconds with exit status 2::

    patching file tb/README.rst
    Hunk #3 FAILED at 90.
    1 out of 7 hunks FAILED -- saving rejects to file tb/README.rst.rej
    make[1]: *** [eco/eco.mk:21: build/arran_bpu_eco/src/patched] Error 1

The early run on the bare synthesized netlist
---------------------------------------------

The first run of the new CI (``.ci/run`` in a fresh clone of c7374f9, empty ``HOME``) ran the
ECO configuration's early run on the synthesized netlist, and it failed after 909 s in all::

    FAIL  exceptions   2 of 3 items passed, 58 s
            fail paths: 4 of 30 exceptions match no path in any mode: set_max_delay at
            constraints/arran_bpu/func.sdc:23, set_false_path at constraints/arran_bpu/func.sdc:24,
            set_max_delay at constraints/arran_bpu/bist.sdc:23, set_false_path at constraints/arran_bpu/bist.sdc:24

These exceptions bound ``scan_in`` into ``npu_clk`` flops, which only the top's own chains
reach, and those are stitched after placement. This is why release 1.0's top's early run
reads its stitched layout. CI now places and stitches the ECO'd netlist with the release's
flow (25 s) and runs the early check on that layout, where all 30 exceptions match
(placement, constrained 33 of 33, sdc 40 of 40, exceptions 3 of 3, in 2 minutes). The
rest of that first run passed: the ECO'd top's design 14 of 14, bench 17 of 17, coverage 3
of 3 and mutants 2 of 2 (27 of 30 and 17 of 20, 872 s), and the partition's design.

After the mend
--------------

``.ci/run`` in a fresh clone of 245ef6f, with an empty ``HOME``, passed in 863 s (14.4
minutes) on 15 cores. ``ci-flow`` ended after 9.3 minutes and ``ci-bench`` after 14.2, so
the ECO'd top's mutant check sets CI's time::

    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        17 of 17 items passed, 218 s
    PASS  coverage     3 of 3 items passed, 227 s
    PASS  mutants      2 of 2 items passed, 829 s
    SIGNOFF PARTIAL arran_bpu_eco (not signed off): 4 passed; not applicable: lock; ...
    PASS  design       14 of 14 items passed, 13 s      (arran_cam)

The early runs passed on the partition (placement, exceptions 3 of 3, constrained 33 of 33,
sdc 38 of 38), on release 1.0's placed top and on the ECO'd netlist's placement (each
placement, constrained 33 of 33, exceptions 3 of 3, sdc 40 of 40). The mutant check's
survivors are the six listed in ``tb/README.rst`` for the top.

A broken patched RTL
--------------------

CI before the mend never built the patched RTL. To see that its bench step now catches a
fault there, we took a clone of 245ef6f, made ``eco/rtl.patch`` give the NPU side
``assign drop = 1'b0`` (the record never drops a map), and ran CI's first two steps, the
patched copy and the ECO configuration's bench check, which failed::

    FAIL  bench        16 of 17 items passed, 216 s
            fail run/test=mapsets,seed=1,npu_reset_points: BENCH FAIL, after: ERROR at 58800.603 ns
            (clk cycle 62355): pt_tready held 0 for 40000 cycles with packet 0000001aefc3ef1f

The second whole map for a camera in the record then waits for that camera's loaded map, and
the queue stalls.

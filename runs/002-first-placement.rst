First placement of both levels
==============================

Both levels went through floorplan, scan swap, placement and scan stitch on the netlists
of the 80% synthesis aim (layout scripts of commit 563baf5, RTL of commit 81305b8).
Timing is at SS with estimated wires and ideal clocks, 5% OCV, 10% on the SRAMs and
28 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization
     - Cells placed
     - func WNS / TNS (ps)
     - shift WNS (ps)
     - Hold WNS (ps)
     - Worst congestion
   * - arran_cam
     - 276.48 x 132.3
     - 52.3%
     - 38,662
     - +44.3 / 0
     - +3,718
     - -6.8
     - 119%, 1% of the die over 100%
   * - arran_bpu
     - 568.944 x 380.70
     - 76.4% (partitions as macros)
     - 29,876
     - -45.5 / -62.3
     - -3,423
     - -5.9
     - 127%, none over 100%

The first placed partition at the planned 268 x 128 um reached 55%, before the clock tree
and hold repair, so the outline grew to 276.48 x 132.3 um, which keeps the spine near its
planned 109 um. Macro and partition positions were also moved onto a grid that lines
their pins up with the routing tracks, after the router had reported 3,264 block pins
that it could not reach.

At the top, the only failing func endpoints were ``scan_in[18]`` into ``u_cam3``
(-45.5 ps) and ``scan_in[6]`` into ``u_cam1`` (-16.8 ps). The partition's timing view had
been written from the flow SDC, where ``scan_en`` is free, so it carried scan-input setup
times to pins across the die. The worst functional path had +1.4 ps. In shift and capture
the -3.4 ns came from the reset exceptions: a 943 ps bound from ``rst_n`` to
``pt_tready`` and ``hist_tvalid``, against a 4 ns output budget. Both are constraint
faults and go to the next run.

Two RTL faults showed here. The test clock multiplexer, written as a conditional
assignment, became one complex gate with a ``clk | npu_clk`` term, so ``clk`` reached the
``npu_clk`` flops whatever ``test_mode`` was and case analysis could not stop it. It is
now built from kit cells. The top's four scan chains held 1,490 and 1,491 flops, 0.6%
under the limit, so the top now has eight chains. Both changes landed in commit
af898bf, after this run.

After the constraint fixes (scan-input exception, resets held in scan modes) and the RTL
fixes of commit af898bf, both levels were placed again (layout scripts of commit
563baf5, constraints of commit 5e7c26c). Placed timing at SS, in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - func WNS / TNS
     - bist WNS / TNS
     - shift WNS / TNS
     - capture WNS / TNS
     - Hold WNS
   * - arran_cam
     - +35.3 / 0
     - +35.3 / 0
     - +3,707.7 / 0
     - +3,707.7 / 0
     - -6.7
   * - arran_bpu
     - -3.6 / -3.6
     - -3.6 / -3.6
     - +359.7 / 0
     - +359.7 / 0
     - -4.0

The top's one func miss was a result-queue path (``g_result[1].u_result_queue.head_q[1]``
to ``g_result[2]``), well inside the 47 ps allowed at placement. The hold misses come
before the clock tree and its hold repair.

Run 34: why the ECO's router went over the whole block in run 26
================================================================

In run 26 the ECO stage put 53 hold cells into the routed database and ran
the incremental global route and the detailed router. The router went over
the whole block, had 18,078 markers after its first iteration and stopped
with 489. Run 34 reads that stage's log (``eco_planA.log``, commit 8f3f9a3's
``flow/eco.tcl``) against the route stage's log of the same build, and
repeats the stage's sequence on a copy of release 1.1's ``5_2_route.odb``
(OpenROAD 26Q2, six threads, one router at a time).

Cause
-----

The router ran a second time in one OpenROAD session after its first call
had stopped part way. The first call was incremental, as the tool is by
default on a database with wires: nets that keep their wires are not ripped
up in the first three iterations. It stopped on DRT-1231 at a flop that the
ECO had not touched, between 30% and 40% of its first iteration. The recovery took the
wires of that flop's five nets and called ``detailed_route`` again in the
same session, where the router keeps its own copy of the design from the
first call. The second call routed every net as a fresh route does, and
began with the first call's 489 markers already counted::

   first call, iteration 0:
       Completing 30% with 489 violations.
   [ERROR DRT-1231] Pin u_back.u_window.g_entry\[28\].row_q\[48\]$_DFF_P_/SE does not have access point
   eco: 5 nets of the instances named lose their wires; the router runs again
   second call, iteration 0:
       Completing 10% with 489 violations.
       Completing 30% with 3682 violations.
   [INFO DRT-0199]   Number of violations = 18078.
   [INFO DRT-0267] cpu time = 02:45:34, elapsed time = 00:15:13, memory = 27244.03 (MB), peak = 30080.29 (MB)
   Total wire length = 465374 um.

The route stage's first iteration on the same build, from no wires at all,
read 3,060 markers at 30%, 17,563 at its end, and 465,366 um of wire, in
14:29. A fresh route at 10% of its first iteration has no markers yet, so
the 489 were carried over from the first call. They were still there at
the end: 489 after iteration 5 and after each of the fifteen iterations that
followed, which took no time. The first call's access-point state is kept
too: the session held 17.6 GB when the second call's pin access ended,
against 3.0 GB at the first call's.

Candidates ruled out
--------------------

.. list-table::
   :header-rows: 1

   * - candidate
     - evidence
   * - wires of every net destroyed
     - the stage destroyed 55 nets' wires, the recovery 5 more. In the
       repetition 53,557 of 53,557 routable nets had wires after the full
       global route, ``-start_incremental`` and the legaliser, and
       53,325 of 53,607 after ``global_route -end_incremental`` (50 nets new,
       50 destroyed by the script, 182 more by the incremental global route).
       The second call has no global route of its own beyond the recovery's
       five nets
   * - guides dropped
     - 643,341 guides in both router calls, against 643,167 in the route stage
   * - ``-end_incremental`` rerouting all nets
     - ``[INFO GRT-0009] rerouting 96 nets.`` in the repetition
   * - the router reading no routed state
     - the first call did read it: 489 markers at 30% of iteration 0 in
       run 26 and 608 in the repetition, against 3,060 and 3,408 in the
       route stages' fresh first iterations. Run 26's second call, after
       the stop, worked as if it had none (3,682 at 30%)
   * - fill or filler removal
     - the stage reads the router's database before fill; the first call saw
       the same 63,969 components as the route stage's router
   * - the recovery destroying too many nets
     - five nets of one flop
   * - the router's default without an incremental option
     - on a routed database it is incremental by itself, but its first
       iteration still visits every part of the block: 26:48 on six threads
       in the repetition, as long as a fresh first iteration
   * - legalisation moving many cells
     - the legaliser with every cell free moved none (displacement 0.0 um);
       with the others locked, 51 and 54 cells, at most 2.0 um
   * - a changed routing layer setting
     - the stage sources the platform's ``fastroute.tcl`` and
       ``flow/grt_pre.tcl`` as the route stage does: M2 to M7, clocks from M4

The repetition
--------------

On the copy of release 1.1's ``5_2_route.odb``: ``remove_fillers``,
``pin_access``, a full ``global_route -allow_congestion``,
``global_route -start_incremental``, ``detailed_placement`` with every cell
free, 50 ``HB1xp67_ASAP7_75t_R`` cells by ``insert_buffer`` at scan inputs
spread over the block with the other cells locked, ``detailed_placement``,
the wires of the 50 nets that the cells split destroyed,
``global_route -end_incremental -allow_congestion``, then
``detailed_route -droute_end_iter 0`` (one iteration). A second call then
followed in the same session, as the recovery's: one flop's five nets lost
their wires, the incremental global route ran, and ``detailed_route
-droute_end_iter 0`` again. The first call ran to its end here, where run
26's stopped on DRT-1231, and the second call was stopped at 30% of its
iteration, before 18:00.

.. code-block:: none

   router's first iteration                  markers at 30%   at the end   time
   release 1.1 route stage (no wires, 12 thr)     3,408          18,719     13:44
   repetition, first call (6 threads)               608           1,787     26:48 (7:23 to 30%)
   repetition, second call in the session         2,535          (stopped)   7:45 to 30%
   run 26, first call (12 threads)                  489          (DRT-1231)  4:01 to 30%
   run 26, second call, after DRT-1231            3,682          18,078      15:13

The repetition's second call began with the first call's 1,787 markers
(``Completing 10% with 1787 violations.``). Whether or not the regions that
it had gone over lost their old markers, it found 750 to 1,300 new ones in
its first 30%, near the first call's 608 and far from a fresh route's
3,408. A second call after a finished first call therefore stays
incremental, and the whole-block route of run 26 came with a second call
after a first call that had stopped part way. Both kept the earlier call's markers.

Wire length after the first call's iteration was 486,275 um, against 487,713
um after the route stage's first iteration.

Fix
---

``flow/eco.tcl`` no longer runs the router a second time in one session.
After DRT-1231 it still takes the wires of the named instances' nets and
runs the incremental global route, then writes ``eco_drt1231.odb`` beside
the stage's database and stops with an error that says the database needs a
router session of its own. The stage's retry loop is gone.

What was not run
----------------

- No router ran in a fresh session on a database whose wires the recovery
  had taken, so it is not shown that such a session routes only the changed
  nets and clears DRT-1231. Before it is, the stage cannot finish a round
  that meets DRT-1231 by itself.
- The changed stage was not run: ``ECO_HOLD_ROUNDS`` stays 0, so the flow
  does not reach the router in this stage, and no whole flow was run.
- A first call stopped part way, as DRT-1231 stops it, was not repeated:
  the repetition's first call met no DRT-1231. Which of the router's data drops the incremental rip-up after
  such a stop was read from the logs, not from the tool's source of this
  release.
- Why the pin ``g_entry[28].row_q[48]/SE`` lost its access point in runs 25
  and 26 was not found.

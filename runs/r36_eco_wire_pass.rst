Run 36: the ECO's wire pass on the release 1.2 candidate's routed block
=======================================================================

Commit 82eb7c6 adds a wire pass to the ECO stage (``flow/eco.tcl``) and
changes nothing before it: the flow up to the detailed router is that of run
35. It was cloned clean into ``/work/rel121`` with an empty build folder
(``/var/cache/vrs_rel121``), and ``make signoff SIGNOFF_ARGS="--record -j
12"`` started at 23:19 UTC on 2026-12-23 without moving the checkout.

What the wire pass does
-----------------------

Run 35 left four kinds of miss that threshold swaps cannot mend, since each
needs cells that change wires: hold on 42 scan inputs and a few other
endpoints, slew on the 99 loads of ``net8311``, clock slew on two register
clock pins, and setup on five window endpoints whose paths had no more
cells to swap. After the swap rounds, the stage now takes the last timing of
its nine sign-off-like sessions (each mode at each corner,
``flow/eco_timing.tcl``, which now also lists every endpoint under 4 ps of
hold, every pin over the slew target with its driver, and every register
clock pin over 58 ps at TT with its driver) and, in its own session on the
extracted wires with propagated clocks:

- gives a clock driver that is already SLVT the next larger cell
  (``ECO_CLOCK_UPSIZE``);
- runs the resizer's setup repair by sizing alone (no buffers, no pin
  swaps) where a mode fails setup;
- splits the loads of a net over the slew target whose driver is already
  SLVT into groups of at most 25, nearest together, each behind a
  ``BUFx6f_ASAP7_75t_SL`` at the group's centre, where every load has 25 ps
  of setup room over the 10 ps reserve;
- puts the delay cell of least area that covers each endpoint's hold need
  (4 ps over its worst slack in any mode at any corner, a slow corner's need
  scaled by the delay cells' SS to FF ratio) in front of the endpoint, or in
  front of the buffer that drives an output port or SRAM pin, within the
  endpoint's setup room less the reserve;
- legalises the new and resized cells with every unchanged cell locked,
  takes the wires of the nets that they touch, and redoes the global route
  incrementally;
- writes the database and runs the detailed router in a session of its own
  (``flow/eco_route.tcl``). After DRT-1231 the named instances' nets lose
  their wires in the first session and a new router session starts, three at
  most (run 34 showed that a second router call in one session after a stop
  routes the whole block);
- runs the stage's script again in a new session on the routed database, as
  its second pass: extraction, timing, swap rounds and, if anything is left
  and the pass count allows (``ECO_WIRE_PASSES`` = 2), another wire pass.
  The last pass fills and writes the stage's database.

Before the release run, the pass's timing lines and its cell insertion,
legalisation and incremental global route were tried on the trial build's
``5_1_grt_plain.odb`` (global route, no wires, placement parasitics in place
of the extraction, three threads): 641 delay cells at 644 endpoints, no
Tcl error, the router session not reached. The load split, the clock-cell
swap and the pin look-up were tried on the trial's ``4_cts.odb``: a net of
144 loads went into 8 groups of 18. Neither try is a figure of the block.

Flow up to the ECO
------------------

Every figure up to the detailed router equals run 35's: 52 threshold swaps
at global route and -19.9 ps on 13 endpoints after the repairs, router
violations 19,395, 2,144, 1,491, 56, 3, 3, 0. The route stage took 11,117 s
against run 35's 6,602 s on the same twelve threads with the same markers;
its iterations took 31:43, 43:23 and 33:43 minutes for the first three.
Beside the route stage the machine ran only one-thread reads of the trial
database; the CI rehearsal had ended before it. The cause of the slower
iterations was not looked at.

ECO, first pass (figures from ``5_3_eco.log``)
----------------------------------------------

Timed as sign-off times it, the routed block before any swap equals run 35's
before its ECO: func SS setup -34.65 ps on 38 endpoints; hold -5.47 ps (func
SS, 2), -3.42 ps (func FF, 4), -8.88 ps (shift and capture FF, 44). The
swap rounds took 41, 7, 6 and 9 cells (round 0: 6 under the margin, 12 on
failing paths, 13 slew drivers, 10 clock drivers) and left func SS at
-10.54 ps on 5 endpoints, as in run 35. They left 169 endpoints under 4 ps
of hold, 65 pins over 0.30 ns (all on ``net8311``, whose BUFx10 is SLVT) and
11 clock pins over 58 ps at TT.

.. code-block:: none

   setup repair by sizing:   5 endpoints, 2 cells resized (1 up, 1 threshold), 117 s;
                             the stage's own view then reads no setup failure
   net8311:                  99 loads split over 4 buffers (208.5 ps of setup room)
   clock:                    clkbuf_3_7__f_u_back.u_shader_if.quad_clk BUFx12 SL to BUFx16f SL
                             (register clock pins under it at 58.4 and 61.8 ps at TT after its swap)
   hold:                     169 delay cells at 169 endpoints (19 at output ports, in front of
                             their buffers; 1 at an SRAM pin's buffer), none left for want of room
   legalisation:             53,433 unchanged cells locked
   wires:                    175 instances new, moved or resized; 1,124 nets without wires in the
                             router's input, among them all 346 net terminals of the new cells

The script itself took no wire: the count of nets that lose their wires read
0, because the nets of the new and resized cells had none left by then, as
a read of ``eco_wired_p1_1.odb`` shows (``insert_buffer`` and the
incremental global route had taken them).

A fault found in this pass: ``all_registers -clock_pins`` includes the SRAM
macros' clock pins, so eight SRAM clock pins (58.4 to 115.4 ps at TT) were
listed as register clock pins. Their BUFx4 drivers took SLVT in round 0, and
the pass reported them as having no larger cell. Sign-off's clock check
counts 12,565 register clock pins without them (run 35) and passed release
1.1 with them. ``flow/eco_timing.tcl`` now leaves the macros' clock pins
out; that change was made after this run began and is not in its commit.

Router sessions
---------------

The first router session on ``eco_wired_p1_1.odb`` (twelve threads) ran
incrementally: 597 markers at 30% of its first iteration, 1,765 at its end
after 29:05 minutes (a fresh route's first iteration ended at 19,395), and
772 after its second (28:24). At 40% of its third iteration it stopped with
DRT-1231 on ``u_back.u_window.g_entry[9].log2h_q[1]$_DFF_P_/SI``, after 4,225
s in all. That flop is no hold endpoint of the pass, keeps its place and
master, and no new cell stands in its row or the rows above and below within 1 um of it (read of
``eco_wired_p1_1.odb``); like ``g_entry[28].row_q[48]/SE`` in runs 25 and 26,
the pin lost its access point on a router call that had not touched it.

As the stage now does, the first session took the wires of that flop's five
nets, redid the global route incrementally, wrote ``eco_wired_p1_2.odb`` and
started a second router session at 04:30 UTC. That session starts again from
the pass's placement, so it needs about an hour to reach the point where the
first one stopped; it was still in its first iteration when the session
ended, and the run with it.

A read for the next plan
------------------------

On the trial build's ``5_1_grt.odb`` (the same global route as runs 35 and
36), with global-route parasitics at FF, ``net8311``'s 99 loads read at most
297.5 ps, driven by ``place8312``, a BUFx10 at LVT then. Extracted after the
detailed route they read 343 ps (run 35), 15% more, so the global route's
slew repair at 0.32 ns left it alone; a 15% slew margin there would have
taken it.

On the same database, timed with the shift SDC alone at FF (global-route
parasitics, on-chip variation, one corner in the session), run 35's worst
shift hold endpoint, ``g_entry[0].cov_q[24]/SI`` from ``scan_in[1]``, read
+0.33 ps, and 143 endpoints read under 5 ps (152 under 10, 1,043 under 15).
The global route's hold repair times the flow's SDC, where the scan inputs'
budgets count from ``core_clk``'s mean arrival rather than each group's scan
clock, and read these endpoints over its 10 ps margin. The shift misses
therefore come mostly from the repair's SDC, not from the step from global
route to extraction (0.33 to -8.88 ps on that endpoint). ``g_entry[20].row_q[6]/SI``
from ``scan_in[5]``, a func miss in run 35 (-5.47 ps at SS), read +24.48 ps
in this shift session.

What was not done
-----------------

- Run 36 gave no verdict: the stage's second router session, its second
  pass, the final stage, the sign-off command and the own checks did not
  run. ``signoff/pending`` keeps run 35's figures.
- Whether the second router session clears DRT-1231 is not known. If the
  pin loses its access point again, the third session will too, since each
  starts from the same placement; a router stop cannot be resumed from its
  partly routed state by this stage.
- Why a pin that the pass did not touch loses its access point in the
  router's third iteration was not found.
- The incremental router took about 29 minutes an iteration on this block
  (twelve threads), near a fresh route's, since each iteration still visits
  the whole block.

Run 27: shift constraints and the ECO's timer, on run 26's database
==================================================================

Two questions were settled on run 26's databases (build of 0445818), before
the release run of 1.0.1: why the shift SDC of release 1.0 left the
registers behind the clock gates untimed in OpenSTA, and where the ECO's
timer and sign-off's part. Run 27 itself is the ECO stage of 30aea52 (in its
last form but for one SDC comment) on run 26's routed database
``5_2_route.odb``, then the final stage and ``signoff run --only
slack,electrical,parasitics`` on the result. Every session named here was
run; OpenROAD 26Q2 (OpenSTA 3.1.0) throughout.

The clock gate in the smallest case
-----------------------------------

One gated scan flop, ``u_front.u_selector.a_q[67]$_DFF_P_`` behind
``u_front.u_selector.u_a_gate.u_icg`` (ICGx1), on run 26's ``6_final.odb``
at FF without parasitics, the 1.0 shift SDC read, clocks propagated:

.. code-block:: none

   Liberty                     scan_en value on        hold path to a_q[67]/SI    report_disabled_edges at u_a_gate
   kit's SEQ (stock)           the port                No paths found             CLK GCLK constant SE=1
                                                                                  CLK GCLK when: !ENA*!SE constant SE=1
   kit's SEQ (stock)           12,565 scan flop SE     27.56 ps (MET)             (none on CLK to GCLK)
   sign-off's copy of SEQ      the port                27.56 ps (MET)             CLK GCLK when: !ENA*!SE constant SE=1

In the kit's view, the clock gate's rising arc CLK to GCLK has no
condition; its falling arc has ``when : "(ENA) + (!ENA * SE)"``, and the
cell's function with SE at 1 is GCLK = CLK. OpenSTA still disables the
unconditional arc once SE is a constant 1, and with it every register behind
the gate: a fault of the timer, not of the Liberty or of the design.

Sign-off's timing reads a copy of the sequential Liberty in which that
``when`` is gone (a diff of its copy against the kit's file shows the ten
lines, one in each ICG cell), and so it timed the gated registers in run 26:
its shift timing facts at FF list all 12,565 register clock pins as clocked,
and its FF hold report has paths through ``u_a_gate``. The run 26 record's
"not timed in shift by the sign-off command" was wrong: the count came from
the project's own OpenSTA sessions with the kit's Liberty. The hand-off view
``vrs_slice_shift.sdc`` is read by the top level with the kit's Liberty,
though, and there the hole was real.

The shift SDC as corrected
--------------------------

The value now sits on the scan flops' SE pins (it selects the scan path and
stops no clock), and ``scan_en`` is a clocked input in shift: the test
modes' 2 ns budget from ``scan_clk_g0``, two group periods for setup, hold at
the launching edge. Two other statements were tried first and dropped:

- ``set_max_delay 2000 -ignore_clock_latency -from scan_en``: the scan_en
  tree at SS is about 2.5 ns deep to its last buffers (-547 ps), and a
  budget of 2 ns from group 0 misses group 1's edge 1.25 ns later (-2,627 ps
  at the clock gates' SE pins at SS).
- ``set_max_delay 5000`` to the clock gates' SE pins: sign-off's sdc check
  refuses it (``limits/shift: set_max_delay: 5 (at most 0.909)``).

Endpoints on run 26's ``6_final.odb`` with sign-off's SPEF and the kit's
Liberty, each SDC as written:

.. code-block:: none

   shift SDC      corner  setup (ps)  hold (ps)  SI untimed     clock-gate SE untimed  SRAM inputs untimed
   release 1.0    FF        +662.51     +7.37    8,985 of 12,565   86 of 86            526 of 1,162
   corrected      FF        +662.51     +0.93        0             0                    14 (constant)
   corrected      SS        +329.47     +7.21        0             0                    14 (constant)

The 14 SRAM inputs are held by test mode (the chip enables of the eight tile
banks, the two result-store macros and the density buffer, and three address
bits of the density buffer). With the gated registers in, the hold figures
are sign-off's of run 26 (+0.93 ps at FF), since sign-off had timed them.

``signoff run --only timing`` on run 26's build with the corrected SDC
(before the multicycle lines had comments of their own): slack 54 of 54,
electrical 19 of 19, corners, parasitics, clocks 36 of 36, constrained 26 of
26, sdc 37 of 37, with the figures of run 26; exceptions failed on the two
missing comments. ``signoff run --early`` on run 26's placed database with
the comments: exceptions, constrained and sdc pass, and it notes that the two
multicycle paths need the project's proof or assertion; the scan shift bench
now asserts that ``scan_en`` holds for a whole group period before any group
clock edge (``make scan-shift-test`` plants one set 1 ns before the first
edge, and the bench stops on it: ``scan_en changed 1.000 ns before a group
clock edge``). The bench sets ``scan_en`` once before it shifts, so the
assertion covers the bench's own protocol, not a tester's.

Where the ECO's timer and sign-off part
---------------------------------------

Sessions on run 26's databases, each changing one thing; worst slack in ps,
and on ``5_2_route`` every failing setup endpoint:

.. code-block:: none

   database     session                                   slow/SS setup           fast/FF hold
   6_final      sign-off (run 26)                         +4.606                  +0.501
   6_final      func SDC, one corner, SPEF first          +4.606                  +0.501
   6_final      flow SDC, one corner, SPEF first          +4.606                  +0.501
   6_final      flow SDC, both corners, SPEF first        +4.606                  -0.684
   5_2_route    func SDC, one corner, SPEF first          -7.754 and -1.681       +0.501
   5_2_route    flow SDC, both corners, SPEF first        -7.754 and -1.681       -0.684
   5_2_route    flow SDC, both corners, SDC first         -8.788 (1 endpoint)     -2.433 (4 endpoints)
   5_2_route    the ECO's own session (run 26)            -8.8 (1 endpoint)       -2.4 (4 endpoints)

- Extraction is not where they part: the ECO's SPEF and sign-off's are the
  same file but for the date line and the filler cells' names (``diff``);
  the database already carries the platform's via resistances.
- The ECO's own session read the SDC before the extracted parasitics. The
  SDC asks for clock arrivals (the port budgets count from the mean
  arrival), and the timer then keeps delay models that the later SPEF does
  not fully replace. That alone gives the ECO's figures of run 26: it missed
  the endpoint ``u_back.u_window.g_entry[54].row_q[34]`` that sign-off read
  at -1.7 ps, and it read four hold endpoints failing at FF (worst -2.4 ps,
  ``g_bank[7]`` write data) that sign-off reads as met.
- With both corners in one session, FF hold reads 1.2 ps worse than with FF
  alone (``u_back.u_window.ready_q[40]``), as the closing notes of the tool
  describe for several corners loaded at once.
- The flow's SDC (modes merged, ``scan_en`` free) read the same worst
  figures as each mode's SDC on these databases.

The ECO now times each mode at each corner in a session of its own, reading
the parasitics before the SDC (``flow/eco_timing.tcl``). On run 26's
``6_final.odb`` its 18 figures equal sign-off's to 0.001 ps:

.. code-block:: none

   mode     corner   setup ECO / sign-off (ps)   hold ECO / sign-off (ps)
   func     SS        4.606 /   4.606              7.215 / 7.215
   func     TT      219.362 / 219.362              4.343 / 4.343
   func     FF      282.061 / 282.061              0.501 / 0.501
   shift    SS      329.469 / 329.469              7.215 / 7.215
   shift    TT      547.732 / 547.732              4.343 / 4.343
   shift    FF      662.508 / 662.508              0.929 / 0.929
   capture  SS      329.469 / 329.469              7.215 / 7.215
   capture  TT      547.732 / 547.732              4.343 / 4.343
   capture  FF      662.508 / 662.508              0.929 / 0.929

(Sign-off's shift figures there are from the 1.0 shift SDC with its own
Liberty copy; the ECO's from the corrected SDC with the kit's Liberty.)

The ECO stage of run 27
-----------------------

On ``5_2_route.odb``, timed as sign-off times it, the routed block reads func
SS setup -7.75 ps (2 endpoints) and meets hold everywhere (func FF +0.50 ps,
shift and capture FF +0.93 ps), so the hold rounds stay off. With the margin
at 15 ps the swaps went on for four rounds (56, 5, 2, 1 and 3 cells) to +12.1
ps; with the margin at 1 ps, the 1 ps bound that the comparison above
meets, one round swapped 19 cells (17 on failing paths, with their launching
registers, and 2 slew drivers) and the next found none. Each round's nine
sessions took 62 to 88 s side by side.

.. code-block:: none

   mode     corner   setup ECO / sign-off (ps)   hold ECO / sign-off (ps)
   func     SS        3.350 /   3.350              7.215 / 7.215
   func     TT      219.455 / 219.455              4.343 / 4.343
   func     FF      282.061 / 282.061              0.501 / 0.501
   shift    SS      328.213 / 328.213              7.215 / 7.215
   shift    TT      547.825 / 547.825              4.343 / 4.343
   shift    FF      662.620 / 662.620              0.929 / 0.929
   capture  SS      328.213 / 328.213              7.215 / 7.215
   capture  TT      547.825 / 547.825              4.343 / 4.343
   capture  FF      662.620 / 662.620              0.929 / 0.929

Sign-off (``--only slack,electrical,parasitics`` on that final database):
slack 54 of 54, electrical 19 of 19, parasitics 3 of 3.

What was not run here
---------------------

No router ran in run 27 (the ECO changes no wire), and no whole sign-off: the
release run of 1.0.1 does that from an empty build folder.

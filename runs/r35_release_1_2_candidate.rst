Run 35: the release 1.2 candidate on the 540-row outline
========================================================

Commit d6c1fa0 holds the plan that run 33 chose: the 540-row outline (220.32
x 146.88 um), the density buffer in the south-west corner, each leaf's chain
path shortened by reversals, and the scan links taken off near-failing launch
nets at global route. It was cloned clean into ``/work/rel120`` with an empty
build folder (``/var/cache/vrs_rel120``), and ``make signoff
SIGNOFF_ARGS="--record -j 12"`` ran through to the verdict without moving the
checkout, from 18:37 UTC. Its placement, tree and global-route figures equal
trial 1b's (``3_place.odb`` and ``4_cts.odb`` byte-identical).

Verdict
-------

The command gave ``SIGNOFF FAIL vrs_slice (not signed off): 25 passed;
failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
levels, faults, record``. Every check that passed in run 31 passed here
except those three.

.. code-block:: none

   FAIL  electrical   10 of 19 items passed
         fail slew/func/FF: 41 pins over; worst _74568_/A 0.3434 ns (at most 0.32)
         fail slew/func/SS: 27 pins over; worst _74568_/A 0.3246 ns (at most 0.32)
   FAIL  slack        42 of 54 items passed
         fail setup/func/SS: -0.010544 ns, u_back.u_store_out.wb_parity$_SDFFE_PN0P_/QN
              to u_back.u_window.g_entry[2].row_q[18]$_DFF_P_/D; 5 of 26375 endpoints miss
         fail hold/func/SS: -0.00547 ns, scan_in[5] to u_back.u_window.g_entry[20].row_q[6]$_DFF_P_/SI; 2 miss
         fail hold/func/FF: -0.003422 ns, the same start; 4 miss
         fail hold/shift/FF: -0.008875 ns, scan_in[1] to u_back.u_window.g_entry[0].cov_q[24]$_DFF_P_/SI; 42 miss
         fail output_hold/shift/FF: -0.000339 ns, u_front.u_reader.axi_araddr[29]$_DFFE_PP_/QN to axi_araddr[29]; 2 miss
         (capture as shift; shift and capture SS and TT 1 and 3 endpoints)
   FAIL  clocks       33 of 36 items passed
         fail slew/func/TT: 63.375 ps (at most 60), u_back.u_shader_if.quad_data[21]$_DFF_P_/CLK; 2 of 12565 pins over
         (shift and capture the same)

Causes as read
--------------

- Slew. Every pin over the limit is a load of one net, ``net8311``, which a
  BUFx10 (``place8312``) drives to 99 loads in the density fetch by the
  south-west corner. The slew repair at global route met it on the
  estimate. On the extracted wires it reads 0.325 ns at SS and 0.343 ns at
  FF. The ECO swaps a driver to SLVT, and this one already is, and a buffer
  would change wires.
- Setup. The five endpoints are dependency bits of the window, launched under
  a gated entry subtree that arrives about 93 ps after the ungated registers
  that capture them, the skew that run 33 read at global route. The ECO took
  the extracted block from -34.6 ps (38 endpoints) to -10.5 ps (5) in four
  rounds of threshold swaps (53 cells), where its paths had no more cells to
  swap.
- Clock slew. Two register clock pins read 63.4 ps at TT against 60. Their
  leaf was not read.
- Hold. The misses end at scan inputs, most on the first flops of chains fed
  from the ``scan_in`` ports, at up to -8.9 ps at FF. The global route's
  repair left them over its 10 ps margin on its estimate. The ECO's hold
  rounds are off, since their cells need the incremental router; run 34 found
  why the old recovery reran the whole block, but no hold round was run on
  this database.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 31 (release 1.1)
     - Run 35
   * - Die (um2)
     - 33,319.4
     - 32,360.6 (-2.9%)
   * - Hold cells after the tree
     - 5,568 (register 1,865, scan input 118, SRAM 3,585; 374.1 um2)
     - 5,640 (register 2,514, scan input 115, SRAM 3,011; 362.7 um2)
   * - Hold cells at global route
     - 389 (134, 42, 213; 22.6 um2)
     - 915 (88, 41, 786; 53.7 um2), and 19 scan-link buffers
   * - Global-route wire (um)
     - 594,292
     - 582,408
   * - Setup at global route before the swaps, swaps
     - -46.6 ps on 424, 331
     - -45.7 ps on 79, 52
   * - Router violations by iteration
     - 18,719, 1,946, 1,221, 61, 0
     - 19,395, 2,144, 1,491, 56, 3, 3, 0
   * - Route stage (s)
     - 4,853
     - 6,602
   * - Setup, extracted, before the ECO and after it
     - (ECO 28 swaps) +5.51 ps
     - -34.6 ps on 38, -10.5 ps on 5 (53 swaps)
   * - ECO stage (s)
     - 205
     - 581
   * - Sign-off's ``cell_area_um2``
     - 8,614.55
     - 8,624.67
   * - Sign-off's ``power_mw`` (peak window, with the SRAMs' Liberty and stated powers)
     - 71.46
     - 71.74
   * - Sign-off's ``wire_length_um``
     - 486,157
     - 476,322

A CI rehearsal of the same commit ran beside the run's synthesis, placement
and tree on three pinned cores (18:37 to 18:58 UTC) and passed. The router
took two more iterations than in run 31, whose markers were not mapped.

The own checks on the same database: the scan shift on the routed netlist
passed (16 chains, 931 shift cycles), the reset simulation on the RTL
passed, and the own IR check passed 7 of 7 at 1.25 times each mode's peak:
func 1.30% on VDD and 1.29% on VSS (47.9 mW), shift 0.43% and 0.39%, capture
0.44% and 0.39% (stated SRAM powers on typical-only models: estimates). Their
fault tests had passed or were still running when this record was written,
and the run had not ended. ``make targets``, run by hand on the final
database, passes its four checks: routed
utilization 55.64% (standard cells 8,705.6 um2 with taps, macros 9,081.0
um2, core 31,965.2 um2), SLVT 12.48%, the die exactly 3:2 on the grids, and
the 538-row outline would give 56.06%, over the band.

What was not done
-----------------

The release run's ``--release``, ``make views`` and ``make reports`` were
not run on this build, since the command did not pass. No hold round and no
buffer on ``net8311`` was tried on the routed database: each needs the
incremental router (about half an hour at this size, run 34) and a new whole
run of the release commit to count.

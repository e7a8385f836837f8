Graciosa-VRS design review
==========================

The plan of the block was reviewed before design work by reviewers who had no
part in it and who were given only the requirements and the plan. Each finding
below comes with a failing case that was worked through the plan. The plan and
the specification carry every fix. A second reading of the plan found cases 12
to 15, which the specification also fixes. Case 16 comes from setup timing
after the clock tree and changes the ordering window's pick rule. Cases 17 to
21 come from the plan of release 1.2, which moves the block to a smaller 3:2
outline at 56% routed utilization. A reader who had no part in that plan
checked it against the budgets and against the rules that the requirements
fix. The plan carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Back-to-back fully covered 2x2 bins. The next bin's returns arrive
       during the current bin's writeback and wait out its 512-cycle store-out
       behind the bin barrier, so a drain time counted from the first return is
       about 840 cycles against a bound of 272. A 1x1 bin after another bin
       takes about 1,000 cycles to send its quads against 528.
     - high
     - ``drain_cycles`` counts from the later of the bin's first accepted return
       and the previous bin's last store-out beat, for every bin after the
       first. ``quad_cycles`` is measured on a 1x1 bin without clear that is the
       first of its run. The sustained period of a cleared full bin (about 768
       cycles) is stated.
     - Bench runs ``workload`` and ``quad_cycles``; locked goals
   * - 2
     - Reset, then a bin with clear and one small triangle: store-out returns
       2,032 pixels of undefined bank contents. A bin with clear colour C1 after
       a bin with C0 streams out C0, because store-out wrote the stored bin's
       own colour behind its reads.
     - high
     - Store-out of a bin writes the next bin's clear colour when the next
       bin's begin packet was decoded before the store-out started. Otherwise,
       and always for the first bin after a core reset, a 256-cycle clear pass
       runs before the next bin's first pick.
     - Bench run ``bins``; gate-level runs from random and all-ones memory
       contents
   * - 3
     - Full 2x2 bin, then an empty bin, then a bin overlapping the first
       one's right half. The third bin takes parity 0 while the first is still
       writing, its quads pass the barrier as the first bin's, and both bins'
       outputs are corrupted.
     - high
     - At most two bins are in flight. A bin's parity, density half and clear
       state are held until its store-out ends, and the rate selector does not
       start a bin whose parity is still held.
     - Bench run ``bins``, checked against the reference model
   * - 4
     - Last bin of a frame at 4x4 whose last primitive covers one stamp of a
       region: the partial quad waits for a primitive or region change that
       never comes, so store-out never starts. At 2x4 with stamps in raster
       order, one partial quad cannot hold both quad positions of the region.
     - high
     - Stamps carry first-of-draw and last-of-bin bits. The assembler keeps one
       partial quad for each quad position of the region and flushes on a
       primitive, region, size or bin change.
     - Bench run ``bins`` at 4x4, 2x4 and 4x2 with partial regions at bin end
       and stamps in raster order; quad counts against the model
   * - 5
     - A window depth of 72: tags 5 and 69 share result-store word 5. With tag
       5 unpicked in macro A and reads in B, tag 69 cannot be written, waits
       and reaches the bank nine cycles after arrival. Eight such waits exhaust
       the return credits. The sizing rule would choose such a depth whenever
       64 synthesizes short of the planned size.
     - high
     - ``WINDOW_DEPTH`` is at most 64 (32 to 64). If 64 synthesizes short of
       the planned size, the planned size is corrected instead.
     - RTL latency assertion; bench run ``latency``; the trial-synthesis
       record in runs/
   * - 6
     - Core reset alone while idle: the quad credit counter restarts at zero
       but the shader never sends credits again, so the slice hangs. With quads
       in flight, returns land on reallocated tags. Core reset two beats into
       an AXI burst: the old third and fourth beats are taken as the next
       fetch's first beats and every later map shifts.
     - high
     - The shader side of both credit loops is reset with the slice and sends
       its initial credits again, as does the bench's shader model. After a
       core reset the AXI side finishes and drops the outstanding burst before
       it takes a new fetch.
     - Bench runs ``core_reset`` and ``axi_reset``: each reset alone in
       mid-traffic and a transfer in the first cycle after it
   * - 7
     - Capture mode with the raw reset in place of the synchronized one: the
       reset reaches flops of all four groups, so with a 2.0 ns input delay on
       ``scan_clk_g0`` a group 1 flop capturing at 1.25 ns misses setup by
       about 1.1 ns at SS. The same holds for any port whose registers span
       groups.
     - high
     - In test mode the raw resets are blocked by ``test_mode`` and the reset
       synchronizers are scan flops. Each interface's port registers belong to
       one group, whose clock its test-mode delays reference.
     - Sign-off timing in capture and shift; scan shift simulation through
       every chain
   * - 8
     - A result-store channel 12 um wide and hard-blocked: 786 SRAM nets and
       the 265-bit return bus must leave through a mouth of about 770 vertical
       tracks, and the port register and the SRAM inputs' hold buffers are
       pushed into the dense centre.
     - medium
     - The channel is 28 um wide and open to cells (``ret_`` port register, read
       multiplexer, hold buffers). The ``ret_`` pins enter over the macros on M5
       and M7.
     - Global-route overflow at the channel mouth in the first placement record
   * - 9
     - Bumps from (25, 25) on a 216 x 144 um die: none east of x = 175, and one
       VDD bump feeds a quarter of the die with 44% of the bank power, about
       2.8% drop from the SRAMs alone at 1.25 times power.
     - medium
     - The bump grid is centred on the die, and strap widths follow from the
       current per bump.
     - Own IR script for each mode at 1.25 times peak; sign-off ``ir`` with the
       same sources
   * - 10
     - The planning outline is at 56.5% before taps, hold buffers (about 3,500
       in shift), the clock tree and repair, so the routed block would be near
       60 to 63%.
     - medium
     - Utilization of 56% is measured on the routed block without fill and
       decap. The planning outline is about 226 x 150 um and is fixed at RTL
       freeze from the first full pass.
     - Floorplan check in CI; sign-off placement figures
   * - 11
     - The workload alternates 256 cycles of writeback with 512 of store-out,
       so its average power is about 0.77 of the peak, and a 2.4% limit at that
       power would allow about 3.9% at 1.25 times the peak.
     - high
     - The sign-off power window is the workload's steady writeback stretch,
       bounded by FIGURE lines.
     - Sign-off ``power`` and ``ir``; own IR script at 1.25 times each mode's
       peak
   * - 12
     - The slice and the shader cluster synchronize the core reset apart, so
       their releases can differ by cycles. If the slice sends its eight return
       credits three cycles before the cluster leaves reset, the cluster counts
       five and returns stay below one a cycle until the next reset. Eight
       cycles apart it counts none and the slice hangs. Quad credits fail the
       same way in the other direction.
     - high
     - The releases must lie within eight cycles of each other, and each side
       sends its initial credits from the 16th cycle after its own release.
     - Bench run ``credit_skew`` with the cluster released up to eight cycles
       before and after the slice
   * - 13
     - A bin replays draws A (1x1), B (2x2) and C (4x4), and B covers no pixel
       centre, so the rasterizer sends no stamp for it. C's first stamp then
       takes B's draw state and C is shaded at 2x2, and C's state is left for
       the next bin.
     - high
     - Each draw-state packet is matched by exactly one first-of-draw stamp,
       which has zero coverage when the draw covers nothing, in empty bins too.
     - Bench run ``bins`` with zero-coverage draws between draws of other
       rates
   * - 14
     - The core has popped three of a map's four beats when the AXI reset is
       asserted alone. The write pointer clears to 0 and reaches the core a
       cycle before the reset indication, so the core sees a non-empty FIFO,
       pops a stale word as the fourth beat and counts the map as complete.
       Equal synchronizers in simulation hide it.
     - high
     - The FIFO pointers are cleared only through a request and acknowledge
       handshake, after the other side has stopped using the FIFO, and neither
       side uses it again before the handshake has ended and the pointers
       agree. The interrupted fetch is issued again.
     - Bench run ``axi_reset`` with the reset after three beats popped; the
       pointer order itself rests on the handshake, which no simulation with
       equal synchronizers can show
   * - 15
     - In the workload as first planned, the next bin's first 64 quads return
       during the previous store-out and then one return arrives every two
       cycles, so the steady writeback stretch carries half the required
       return rate and the IR limit can pass on too little power.
     - high
     - The workload's shader holds each bin's quads until the previous bin's
       store-out ends, then returns one a cycle, so all eight banks write while
       returns arrive every cycle. The power window is that stretch.
     - Bench run ``workload`` (FIGURE lines ``peak_start_ns`` and
       ``peak_end_ns``); sign-off ``power`` and ``ir``
   * - 16
     - Setup at SS after the clock tree, with placement parasitics: 804
       endpoints fail, worst -130.5 ps, total -17.05 ns (run 14, after hold
       repair). By the tree report of run 12, on the same tree, the worst
       endpoint is the enable of the pick register's clock gate, whose clock
       arrives early because it is the root of a gated subtree, and the
       window's row registers follow at -97.2 ps. The path
       runs from a row register through the OR of the row, the eligibility,
       the round-robin pick and the grant back to the rows and to the gate's
       enable, about fifteen levels in 909 ps.
     - high
     - Each entry's eligibility is registered a cycle ahead in a ready bit,
       from its returned flag and its row as it stands before the pick clears
       it. The OR of the row then lies beside the pick. The pick register
       loads by an enable in place of its clock gate, whose early clock still
       left the enable 62.2 ps short after the tree of run 19. A return to an
       entry with a zero row keeps its six-edge latency. A quad waits one
       cycle more behind an overlapping quad of one write cycle, so such a run
       of overlapping quads is picked every other cycle (Graciosa-VRS
       specification, Ordering window). A review of the change by a reader
       outside it worked through the latency, order, tag reuse, deadlock,
       reset and the model's agreement with the RTL without a fault, and
       showed that this halved rate falls short of the requirements' one
       coarse quad per cycle in each direction: 16 quads on one 1x1 footprint
       take 31 cycles against 16. It stands as a deviation for the customer
       to accept.
     - Cycle-level model check with the ready bit; RTL assertions of the ready
       bit and the writeback latency; bench run ``ordering`` (tags of the
       same-cycle pick bins, and the pick rate of a chain of overlapping 1x1
       quads as ``overlap_chain_cycles``); sign-off setup at SS on the next
       clock-tree database
   * - 17
     - ``make targets`` accepts routed utilization up to 57.0% (56% with a
       one-point margin), has no lower bound, and only reports the 3:2
       outline without judging it. The block of release 1.1 at 54.04%
       (run 31), a block at 56.8% or a die slightly off 3:2 therefore pass
       ``make signoff``.
     - high
     - ``make targets`` fails unless routed utilization is from 55.5% to
       56.0% and the die is exactly 3:2 on the site and row grids.
     - ``make targets-test`` with three planted faults (release 1.1's
       outline at 54.04%, a die that is not 3:2, a block over 56.0%); the
       release run's ``make targets``
   * - 18
     - With 0.27 um rows, 0.054 um sites and the 0.54 um core margin, a 3:2
       die moves in steps of 0.54 x 0.81 um (two rows), about 0.41 points of
       utilization each. The first estimate of 219.6 x 146.4 um lies off the
       grid. With run 31's cell and macro area, 538 core rows give 56.06% and
       540 give 55.65%, so a limit of 56.0% alone leaves a single legal
       outline, which a small change in cell area can push out.
     - medium
     - The plan gives both grid outlines (538 rows, die 219.51 x 146.34 um,
       and 540 rows, die 220.32 x 146.88 um) and a band of 55.5% to 56.0%,
       wider than one step. ``make targets`` runs on each trial's
       global-route database, and the outline moves one step before the
       detailed route when the area leaves the band.
     - The outline trials' records at global route (run 33 onward); the
       release run's ``make targets``
   * - 19
     - The requirements keep a target that three attempts have missed on the
       pending list, and the README must then say that the design is not
       signed off. The README of release 1.1 said that it was signed off
       while the pick rate of overlapping quads (case 16) stood on the
       pending list.
     - high
     - The README, the integration notes and the summaries of the run
       records say that the sign-off command gives SIGNOFF PASS and the
       project's own checks pass, but that the design is not signed off
       while a listed miss remains, and they name the miss.
     - README, integration notes and run record summaries of the release
       1.2 commit
   * - 20
     - The locked ``die_area_um2`` goal (at most 33,320 um2) passes on any
       smaller die, so the locked limits do not hold the new outline.
     - low
     - None. The goal is kept as it is, because the locked limits do not
       change after RTL freeze and release 1.1 must still pass against them.
       The smaller outline is held by ``make targets`` (case 17).
     - The release run's ``make targets``; sign-off's ``die_area_um2`` goal
   * - 21
     - The func SDC sets a BUFx4 driving cell on every input, the clock
       ports included, and the Liberty timing models of the hand-off views
       are written from it. If ``write_timing_model`` counts that driver
       into each arc, the top level, which sets its own driver, counts it
       twice.
     - medium
     - The views' check compares the model's arcs with the block's own
       timing at the same input slew and load, for a few ports of each
       interface, and the views are corrected if the driver is counted.
     - The timing models' comparison of run 32, repeated on the release 1.2
       views

The rate that case 16 gave up has been sought in three designs of the pick. The
first took each entry's eligibility from its dependency row in the pick cycle.
It picked overlapping quads at one a cycle but failed setup after the clock
tree (run 14). The second is the ready bit above, which met setup on the routed
block (run 21) and picks 16 overlapping 1x1-rate quads in 31 cycles. It is the
frozen RTL. The third added a fast path for an entry whose only remaining
dependency is the quad allocated before it. Such an entry stores that quad's
tag and becomes eligible in the cycle after that quad's pick, when the tag
matches the registered pick index. It took ``overlap_chain_cycles`` to 16 in
the bench. Built with the same flow to the clock tree (commit 4560ced), it was
compared with the frozen RTL of run 25 at the start of the setup repair after
the tree, at SS with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Pick design
     - ``overlap_chain_cycles``
     - Worst setup slack (ps)
     - Failing endpoints
     - Total negative slack (ns)
   * - Ready bit, frozen RTL (run 25)
     - 31
     - -61.5
     - 63
     - -1.21
   * - Fast path by predecessor tag (branch ``pick3``)
     - 16
     - -81.3
     - 839
     - -12.87

The third design also failed the tag check of the bench's ``ordering`` run,
and the models of the window were not updated for it. It was therefore not
taken. The frozen RTL stays, and the halved rate of overlapping quads of one
write cycle stands as a deviation for the customer to accept.

Three points were raised without a failing case and are settled in the
specification: a transfer accepted in the cycles between a reset's assertion
and the synchronized reset reaching the port logic is lost with the rest of the
domain's state; a rate-selector read and a fetch write on the density buffer in
one cycle give the read, and the write waits; an AXI error response gives its
beat's texels full density. A fetch that never completes stalls its bin, since
AXI4 gives the slice no way to abandon a burst.

Run 32: the timing models and the input driver, on run 31's database
=====================================================================

The func constraints put a BUFx4_ASAP7_75t_L driving cell on every input,
``core_clk`` and ``axi_clk`` included, and release 1.1 wrote its Liberty
models (``write_timing_model``, one session a corner) from those
constraints. Run 32 compares the models' arcs with the block's own timing
from its pins, finds the driver and the output load counted in them, and
checks the models written after the fix. It builds nothing: every session
reads a copy of run 31's ``6_final.odb`` and ``6_final.spef`` (release 1.1,
a944503), with OpenROAD 26Q2.

What was compared
-----------------

``make views-model-check`` compares 30 ports, at least two of each interface
where it has them, and the insertion arcs of both clocks:

.. list-table::
   :header-rows: 1

   * - Interface
     - Inputs
     - Outputs
   * - ``cmd_``
     - ``cmd_valid``, ``cmd_data[0]``, ``cmd_data[63]``
     - ``cmd_ready``
   * - ``stamp_``
     - ``stamp_valid``, ``stamp_data[0]``, ``stamp_data[47]``
     - ``stamp_ready``
   * - ``quad_``
     - ``quad_credit``
     - ``quad_valid``, ``quad_data[0]``, ``quad_data[63]``
   * - ``ret_``
     - ``ret_valid``, ``ret_tag[5]``, ``ret_data[0]``, ``ret_data[255]``
     - ``ret_credit``
   * - ``store_``
     - ``store_ready``
     - ``store_valid``, ``store_data[0]``, ``store_data[255]``, ``store_last``
   * - ``axi_``
     - ``axi_arready``, ``axi_rvalid``, ``axi_rdata[0]``, ``axi_rdata[127]``
     - ``axi_arvalid``, ``axi_araddr[16]``, ``axi_araddr[31]``, ``axi_rready``

The model side is read from the Liberty file: the setup and hold
constraints of each input to its clock (scalar, input rising and falling),
each output's clock-to-out table, and the minimum and maximum clock tree
path of each clock. An output's table is read at 5 fF plus the model pin's
own capacitance, because OpenSTA adds that capacitance to the net when it
times the model (a top-level session with the model read 5.06 fF at
``quad_valid``, whose pin has 0.06 fF). ``axi_arlen[7]`` was in the first
list, but it is a constant and the model has no arc for it, which the check
reported.

The block side is OpenSTA on the database and its SPEF at the same corner,
with the clocks, the case analysis and the 5 fF loads of the func
constraints, and none of their port delays, derates, uncertainty or
exceptions. Every input gets the transition that the BUFx4 gives it at that
corner (at SS 60.2 ps rising and 49.9 ps falling at ``core_clk``, 11.1 to
29.5 ps at the data inputs above) but no driving cell, and each compared
input or output is timed from or to its clock edge at the port with a delay
of 0. A setup figure is the period less the worst setup slack from the
input, a hold figure the negated worst hold slack, a clock-to-out figure the
latest arrival at the output, and the insertion figures are
``report_clock_latency``. The session then sets the BUFx4 on every input and
takes the same figures again. Their difference is the driver's share of each
arc (the ``driver`` column of the check's output).

SS is the corner compared here, since it is the setup corner of the
hand-off. The same target was run at FF and TT (``VIEWS_CHECK_CORNER``).

Release 1.1's models
--------------------

All 100 SS arcs differ from the block's own timing, by 6.7 to 32.3 ps. The
table gives the rising input or output of each port and every insertion
arc:

.. code-block:: none

   arc (SS, ps)                         block  run 31    diff   fixed    diff
   cmd_valid setup rise                -188.6  -203.6   -15.0  -188.6    -0.0
   cmd_valid hold rise                  286.3   301.8   +15.5   286.3    +0.0
   cmd_data[0] setup rise              -233.6  -247.8   -14.1  -233.6    -0.0
   cmd_data[0] hold rise                276.2   290.8   +14.7   276.2    +0.0
   cmd_data[63] setup rise             -229.5  -245.2   -15.7  -229.5    +0.0
   cmd_data[63] hold rise               271.5   287.7   +16.2   271.5    -0.0
   cmd_ready clock_to_out rise          638.7   669.7   +31.0   638.0    -0.7
   stamp_valid setup rise              -172.5  -188.4   -15.8  -172.5    +0.0
   stamp_valid hold rise                261.5   277.8   +16.4   261.5    +0.0
   stamp_data[0] setup rise            -218.0  -233.5   -15.5  -218.0    -0.0
   stamp_data[0] hold rise              260.1   276.2   +16.1   260.1    -0.0
   stamp_data[47] setup rise           -216.4  -232.1   -15.8  -216.4    -0.0
   stamp_data[47] hold rise             258.8   275.0   +16.3   258.8    +0.0
   stamp_ready clock_to_out rise        746.8   779.1   +32.3   746.4    -0.4
   quad_valid clock_to_out rise         574.4   605.6   +31.2   574.2    -0.2
   quad_data[0] clock_to_out rise       549.1   579.2   +30.1   547.1    -2.0
   quad_data[63] clock_to_out rise      569.6   600.4   +30.7   568.8    -0.8
   quad_credit setup rise              -241.4  -253.9   -12.6  -241.4    +0.0
   quad_credit hold rise                279.9   292.9   +13.1   279.9    +0.0
   ret_valid setup rise                -188.2  -203.0   -14.8  -188.2    -0.0
   ret_valid hold rise                  251.9   267.3   +15.3   251.9    +0.0
   ret_tag[5] setup rise               -240.4  -252.2   -11.8  -240.4    +0.0
   ret_tag[5] hold rise                 282.3   294.5   +12.3   282.3    -0.0
   ret_data[0] setup rise              -238.7  -254.6   -15.9  -238.7    +0.0
   ret_data[0] hold rise                281.3   297.7   +16.4   281.3    +0.0
   ret_data[255] setup rise            -245.3  -260.4   -15.1  -245.3    +0.0
   ret_data[255] hold rise              286.8   302.4   +15.6   286.8    -0.0
   ret_credit clock_to_out rise         582.9   613.3   +30.4   581.9    -1.0
   store_valid clock_to_out rise        622.8   654.9   +32.1   622.6    -0.2
   store_data[0] clock_to_out rise      608.5   640.5   +32.1   608.3    -0.2
   store_data[255] clock_to_out rise    535.4   566.5   +31.0   535.2    -0.2
   store_last clock_to_out rise         610.7   642.5   +31.8   610.5    -0.2
   store_ready setup rise              -138.9  -145.6    -6.7  -138.9    +0.0
   store_ready hold rise                286.5   293.6    +7.2   286.5    +0.0
   axi_arvalid clock_to_out rise        400.2   426.1   +25.9   400.0    -0.2
   axi_araddr[16] clock_to_out rise     389.5   413.7   +24.2   388.3    -1.2
   axi_araddr[31] clock_to_out rise     373.6   398.1   +24.4   372.1    -1.5
   axi_rready clock_to_out rise         505.3   531.6   +26.3   505.1    -0.2
   axi_arready setup rise               -73.8   -83.9   -10.1   -73.8    -0.0
   axi_arready hold rise                117.2   127.5   +10.3   117.2    +0.0
   axi_rvalid setup rise                -81.1   -88.9    -7.8   -81.1    +0.0
   axi_rvalid hold rise                 112.8   120.8    +8.0   112.8    -0.0
   axi_rdata[0] setup rise              -88.6   -98.8   -10.1   -88.6    -0.0
   axi_rdata[0] hold rise               120.9   131.2   +10.4   120.9    +0.0
   axi_rdata[127] setup rise            -82.0   -90.2    -8.2   -82.0    -0.0
   axi_rdata[127] hold rise             114.8   123.2    +8.4   114.8    -0.0
   core_clk min insertion rise          365.1   381.9   +16.8   365.1    -0.0
   core_clk min insertion fall          391.6   404.1   +12.6   391.6    -0.0
   core_clk max insertion rise          473.2   490.4   +17.1   473.3    +0.0
   core_clk max insertion fall          507.1   519.9   +12.9   507.1    -0.0
   axi_clk min insertion rise           209.1   220.4   +11.3   209.1    -0.0
   axi_clk min insertion fall           228.5   238.2    +9.7   228.5    -0.0
   axi_clk max insertion rise           238.1   249.5   +11.3   238.1    +0.0
   axi_clk max insertion fall           257.4   267.4   +10.0   257.4    -0.0

At FF the release 1.1 model was off on 96 of the 100 arcs (largest +13.9 ps,
``stamp_ready``; ``quad_valid`` read 13.6 ps late and the ``core_clk``
insertion 7.0 ps long), and at TT on 99 (largest +19.8 ps).

Cause
-----

Two faults add up in the release 1.1 models.

The driver. Every setup and hold difference equals the BUFx4's share of
that arc exactly, the driver at the data input less the driver at the clock
port, and every insertion difference is the clock port's share. At SS the
BUFx4 adds 33.0 to 33.7 ps at ``core_clk`` (16 fF of port net) and 1.0 to
12.8 ps at the data inputs, but only 17.1 ps of the ``core_clk`` share
reaches the registers (11.3 ps at ``axi_clk``). Without a driving cell the
port's own wire shows 13.0 ps of delay and a 101 ps transition at the root
buffer, where the driven port had none and 77 ps:

.. code-block:: none

   quad_valid, SS, clock path        no driving cell        BUFx4 on core_clk
   core_clk (in)                      0.00    60.25 slew    33.69    60.25 slew
   clkbuf_0_core_clk/A               12.96   101.34 slew     0.00    77.24 slew
   clkbuf_0_core_clk/Y               56.14                  73.65

The output load. The clock-to-out arcs carry 11 to 16 ps more than the
driver's share. ``write_timing_model`` sets the port loads aside while it
builds the model, but the func constraints ask for clock arrivals as they
are read (each budget counts from the mean arrival), so the design had
already been timed with the 5 fF loads, and the output nets kept those
delays. The table adds the load again on top. Two models of the same SS
session separate the two faults: from the sign-off constraints written out
flat (no arrivals asked for, driver kept), the outputs differ by the
driver's share alone (+9.8 to +17.0 ps, within 2.0 ps of it); from the fixed
constraints with one ``report_checks`` before the model, the inputs and
insertions agree and the outputs are +10.1 to +15.2 ps late.

At a top level the release 1.1 models read every block output late by the
sum (21 to 32 ps at SS, up to 14 ps at FF), so hold at a top register fed by
the block reads that much better than flat timing. The inputs read setup
better and hold worse by 7 to 17 ps, and the clock insertion is 10 to 17 ps
long.

Fix
---

``flow/views_model_sdc.tcl`` reads the func constraints as sign-off does,
writes them out flat, drops the 538 ``set_driving_cell`` lines and gives
each input the transitions (rising and falling, early and late) that the
BUFx4 gives it at that corner. ``flow/views_timing.tcl`` reads that file,
one corner a session as before, and writes the model before anything is
timed. The TT and FF offsets of the budget references are now measured
after the model, and they are the same as run 31's (axi_clk -1.0 and -1.6 ps,
core_clk +0.7 and +1.2 ps). ``constraints/func.sdc`` is unchanged and stays
the sign-off and hand-off SDC. ``make views`` on the copy of run 31's
database wrote and read back every view.

After the fix every input and insertion arc agrees with the block within
0.05 ps at all three corners. The outputs are 0.2 to 2.0 ps early at SS (2.1
at FF, 1.8 at TT), largest at ``quad_data[0]``, whose pin has 4.9 fF of the
block's wire behind it: the model moves the arc to another load along its
driver's table and cannot show the wire's own delay growing with the load at
its end.

Check
-----

``make views-model-check`` fails when an arc differs by more than 3 ps, a
port or arc is missing from the model, a block figure is missing, or a line
of either file cannot be read. 3 ps is above the 2.1 ps that the model's
load handling leaves and below the smallest driver share among the compared
arcs (6.7 ps, ``store_ready`` setup). On the release 1.1 model it fails on
all 100 arcs, on the fixed one it passes::

   views: 100 arcs compared, largest difference -2.0 ps (quad_data[0] clock_to_out rise), tolerance 3.0 ps
   views: model check: every arc within the tolerance

``make views-model-check-test`` plants four faults in the fixed model and
the block figures, and the check reports each::

   views: FAIL model check: ret_valid hold rise: model 276.9 ps, block 251.9 ps, difference +25.0 ps
   views: FAIL model check: store_ready: no setup_rising arc from core_clk in the model
   views: FAIL model check: group timing is not closed
   views: FAIL model check: .../faults/block.txt:47: block setup cmd_valid core_clk rise 12.3.4

Not checked
-----------

- 30 of the 929 port bits, the rising-edge checks and clock-to-out arcs
  that the model holds (it has no input-to-output arcs), in func only. The
  shift and capture modes have no timing models.
- Flat timing at a top level. Both sides of the comparison drive the ports
  with an ideal ramp at the BUFx4's transition. A top-level driver sees the
  port wire's resistance as the block does not, so the flat figure can sit a
  few picoseconds from both.
- Derates. The model is written without them, as ``write_timing_model``
  sets them aside, and the top level applies its own. The SRAMs' extra 5% is
  therefore not in the model.

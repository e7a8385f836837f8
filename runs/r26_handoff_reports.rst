Run 26: hand-off views and reports
==================================

``make views``, ``make reports-hold``, ``make reports-ir`` and ``make
layout-picture`` ran on run 26's database (build of 0445818), which gave
SIGNOFF PASS, after ``make signoff``, on three cores beside the sign-off
command's release run. The block was not signed off, since the pick rate of
overlapping quads stayed on the pending list. Excerpts follow; the files
themselves stay in ``build/``.

Views
-----

Every view was written and read back in OpenROAD (``views: every view was
written and read back``). The GDS in the views is byte-identical to the one
that sign-off judged (``cmp``; SHA-256 d7fcdeeb679c7022...).

.. code-block:: none

   vrs_slice.gds            85,779,760 bytes     vrs_slice_func_ss.lib   705,073
   vrs_slice.lef               148,025           vrs_slice_func_tt.lib   703,784
   vrs_slice.spef           96,858,708           vrs_slice_func_ff.lib   703,147
   vrs_slice.v               8,893,271           vrs_slice_func.sdc      425,213
   vrs_slice_physical.v     16,407,801           vrs_slice_shift.sdc     429,136
                                                 vrs_slice_capture.sdc   428,390

Hold by mode and corner
-----------------------

On ``6_final.odb`` with ``6_final.spef``, each mode and corner in a session
of its own (``hold_report: 9 runs, 0 failing endpoints, 0 endpoints without a
hold check or a reason``):

.. code-block:: none

   mode     corner worst (ps)  failing   near   timed  untimed no reason
   func     SS           7.21        0      0   26718    12700         0
   func     TT           4.34        0      1   26718    12700         0
   func     FF           0.50        0     21   26718    12700         0
   shift    SS           7.21        0      0   26736    12682         0
   shift    TT           4.34        0      1   26736    12682         0
   shift    FF           0.93        0     15   26736    12682         0
   capture  SS           7.21        0      0   26736    12682         0
   capture  TT           4.34        0      1   26736    12682         0
   capture  FF           0.93        0     15   26736    12682         0

By class at FF, worst slack in ps (failing/near): SRAM inputs 3.4 (0/1),
scan inputs 0.9 (0/14), clock-gate enables 61.8 to 73.5 (0/0), other
register inputs 0.5 in func and 6.6 in shift and capture (0/6 in func),
ports 16.5 to 28.6 (0/0); adjacent scan groups +1,240.2 ps and groups two
apart +2,481.0 ps in shift and capture; no hold path between core_clk and
axi_clk in func (the constraints cut it). In shift the report moves the
``scan_en`` case value to the scan flops' SE pins, which times the 8,985
scan inputs and 526 SRAM inputs behind the clock gates that the shift SDC as
written leaves untimed. The SRAM figures are estimates.

Static IR drop per mode
-----------------------

At 1.25 times each mode's peak, limit 3% (21 mV), SRAM powers as stated
(estimates)::

   pass  func VDD: 48.40 mW, worst drop 7.73 mV (1.10%) at place7811 (154.1, 88.8)
   pass  func VSS: 48.40 mW, worst rise 8.34 mV (1.19%) at place7839 (159.8, 95.6)
   pass  shift VDD: 19.10 mW, worst drop 2.94 mV (0.42%)
   pass  shift VSS: 19.10 mW, worst rise 2.61 mV (0.37%)
   pass  capture VDD: 19.50 mW, worst drop 2.97 mV (0.42%)
   pass  capture VSS: 19.50 mW, worst rise 2.63 mV (0.38%)
   sign-off's func IR (run verdict PASS), limit 2.4% in the peak window:
     pass  drop/VDD: 1.1591 %, 8.11 mV at u_back.u_tile_memory.g_bank[1].u_sram.u_macro (169.22, 127.632)
     pass  drop/VSS: 1.2967 %, 9.08 mV at u_back.u_tile_memory.g_bank[7].u_sram.u_macro (214.66, 21.36)

The func VDD map (``r26_ir_func_vdd.png``) shows the drop highest in the
band between the result-store and tile-bank rows, where the window and the
upsampler meet; the bump pads are outlined.

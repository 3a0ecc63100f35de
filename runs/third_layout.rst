.. =============================================================================
.. third_layout.rst    Base rebuilt with stronger SRAM leaves, signed off
.. =============================================================================

Third Layout
============

1. Cause
--------

The full sign-off of the second layout failed the clock-pin slew limit at the
typical corner on two registers:

.. code-block:: text

   FAIL  clocks       21 of 24 items passed
         fail slew/func/typ_1p20V_25C: 155.55 ps (at most 150),
              u_blur_engine.tap_select[5]$_DFFE_PN0P_/CLK; 2 of 5004 pins over

Both registers hang on ``clknet_leaf_58_clk_pix``, which the tree builder made
for two registers and which the SRAM attachment then stretched to the clock pin
of ``u_blur_engine.u_coarse_line_0.u_macro``, 269 um from its ``sg13g2_buf_2``
driver. A timing run at the typical corner on the sign-off's parasitics listed
every clock pin over 120 ps, and all of them sat on the two leaves that reach
an SRAM over 200 um or more:

.. code-block:: text

   0.208  u_blur_engine.u_coarse_line_0.u_macro/A_CLK
   0.191  u_coarse_accum.u_accumulator.u_macro/A_CLK
   0.156  u_blur_engine.tap_select[5]$_DFFE_PN0P_/CLK
   0.156  u_blur_engine.tap_select[2]$_DFFE_PN0P_/CLK
   0.143  u_coarse_accum.memory_write$_DFFE_PN0P_/CLK      (and two more)
   0.119  u_coef_decoder.u_coef_bank_b_1.u_macro/A_CLK      (next below 120)

Every other register clock pin was below 90 ps, so the tree settings were not
the cause, and the first layout had passed only because its attachment
distances were shorter.

2. Fix
------

The SRAM attachment (flow/cts_sram_attach.tcl) now sizes the driver of each
leaf that it extends to ``sg13g2_buf_8``, before the repair that follows the
tree. The layout was rebuilt from the clock tree stage with unchanged inputs
otherwise. The tree, its repair, routing and the GDS took 5 minutes on eight
cores.

3. Result
---------

A recording run wrote runs/signoff.csv (SIGNOFF FAIL on the record check
only, whose pending row it made obsolete), and the full sign-off that followed
passed at commit cb5d4ab:

.. code-block:: text

   PASS  clocks       24 of 24 items passed
   PASS  slack        57 of 57 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD at the 180 points of
         power.sources; VSS at the 138 points of power.sources
   PASS  record       19 of 19 items passed
   SIGNOFF PASS duc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The worst clock pin is now ``rear_data_q[4]`` at 73.7 ps, and every SRAM clock
pin is below 70 ps. The own checks passed on this layout: floorplan and chains
on the final DEF, the clock tree report at both corners, the four-state reset
check on the RTL and on the routed netlist, the scan shift through all eight
chains, utilization, and the failing test of each.

The figures against the second layout are given below. Insertion delay and
skew are the project's clock tree report over every sink, SRAM clock pins
included, at the slow corner.

=============================  ===============  ===============
Figure                         Second layout    Third layout
=============================  ===============  ===============
Setup WNS, func slow (ns)      +0.698           +0.775
Hold WNS, func fast (ns)       +0.035           +0.041
Clock-pin slew, typical (ps)   155.55           73.7
clk_pix insertion, slow (ns)   2.289            2.266
clk_pix skew, slow (ns)        0.216            0.193
clk_pix insertion, fast (ns)   0.967            0.968
clk_pix skew, fast (ns)        0.091            0.092
ring_clk insertion, slow (ns)  1.278            1.278
ring_clk skew, slow (ns)       0.035            0.037
Cell area (um2)                653,385          649,474
Static drop, VDD               0.05% (1)        0.042% (2)
Power, workload (mW)           38.9             39.0
Sign-off verdict               FAIL (2 items)   PASS
=============================  ===============  ===============

(1) Every TopMetal1 strap fed along its whole length.

(2) Fed only at the crossings of the assumed chip TopMetal2 grid
(Litchfield-DUC Integration Notes, section 5).

4. Worst Paths
--------------

The five worst setup paths of func at the slow corner, from the sign-off's own
report, are all in the clk_pix group:

==========================================================  ==================================================  ========
Startpoint                                                  Endpoint                                            Slack ns
==========================================================  ==================================================  ========
u_residual_divider.lower_weight_3[1]                        u_residual_divider.left_requested_4[17]             +0.775
u_residual_divider.lower_weight_3[2]                        u_residual_divider.left_achieved_4[18]              +0.778
u_cfg_sync.working_config[43]                               u_blur_engine.g_pass[0].g_lane[0].centre_high[21]   +0.788
u_residual_divider.lower_weight_3[1]                        u_residual_divider.left_requested_4[18]             +0.793
u_cfg_sync.working_config[43]                               u_blur_engine.g_pass[1].g_lane[1].centre_high[21]   +0.807
==========================================================  ==================================================  ========

The worst path is the stage-4 weight multiply of the residual divider. It is
launched at 2.33 ns of clock latency, and after 0.43 ns clock to output it
spends 1.45 ns in operand inversion and partial-product selection, 3.4 ns in a
carry chain of 19 AND-OR-invert and XOR stages and 0.4 ns in the final sum,
arriving at 8.05 ns. The blur paths start at a configuration register (the kernel
weight) and pass through the centre-tap multiply. The five worst hold paths of
func at the fast corner are:

==========================================================  ==================================================  ========
Startpoint                                                  Endpoint                                            Slack ns
==========================================================  ==================================================  ========
front_in_data[32]                                           front_data_q[32]                                    +0.041
u_coef_decoder.sram_write_data_q[11]                        u_coef_decoder.u_coef_bank_b_0.u_macro A_DIN[11]    +0.061
u_coef_decoder.sram_write_data_q[25]                        u_coef_decoder.u_coef_bank_b_0.u_macro A_DIN[25]    +0.069
u_blur_engine.blur_data[23]                                 u_blur_engine.u_blurred_row_0.u_macro A_DIN[23]     +0.072
front_in_data[11]                                           front_data_q[11]                                    +0.073
==========================================================  ==================================================  ========

The worst hold path is a video input. Its input delay of 0 counts from the
mean clock arrival (0.864 ns), the port buffer takes 90 ps, and its register
hangs on a leaf 93 ps later than the mean, which leaves 41 ps. The SRAM data
inputs follow, with their hold time of the kit's fast view.

5. Hold Endpoints by Mode and Corner
------------------------------------

The ten worst hold endpoints of each mode, one path each, come from the
endpoint report (``make endpoint-report``) on the sign-off's extracted
parasitics of this run. Its hold figures equal the sign-off's. Its setup
figures come out up to 40 ps lower than the sign-off's on the same paths, so
the sign-off's reports are the ones quoted above.

Mode func, slow corner:

.. code-block:: text

    0.187  front_in_data[32] -> front_data_q[32]$_DFF_PN0_/D
    0.192  u_blur_engine.blur_data[14]$_DFF_PN0_/Q -> u_blur_engine.u_blurred_row_0.u_macro/A_DIN[14]
    0.207  u_blur_engine.blur_data[20]$_DFF_PN0_/Q -> u_blur_engine.u_blurred_row_0.u_macro/A_DIN[20]
    0.210  u_blur_engine.blur_data[15]$_DFF_PN0_/Q -> u_blur_engine.u_blurred_row_0.u_macro/A_DIN[15]
    0.232  u_coarse_accum.line_row[1]$_DFF_PN0_/Q -> u_coarse_accum.coarse_row[1]$_DFF_PN0_/D
    0.233  u_blur_engine.blur_data[3]$_DFF_PN0_/Q -> u_blur_engine.u_blurred_row_0.u_macro/A_DIN[3]
    0.239  u_blur_engine.blur_data[9]$_DFF_PN0_/Q -> u_blur_engine.u_blurred_row_0.u_macro/A_DIN[9]
    0.242  u_blur_engine.blur_data[26]$_DFF_PN0_/Q -> u_blur_engine.u_blurred_row_0.u_macro/A_DIN[26]
    0.244  u_coarse_accum.line_row[7]$_DFF_PN0_/Q -> u_coarse_accum.coarse_row[7]$_DFF_PN0_/D
    0.251  u_blur_engine.blur_data[13]$_DFF_PN0_/Q -> u_blur_engine.u_blurred_row_0.u_macro/A_DIN[13]

Mode func, fast corner:

.. code-block:: text

    0.041  front_in_data[32] -> front_data_q[32]$_DFF_PN0_/D
    0.061  u_coef_decoder.sram_write_data_q[11]$_DFF_PN0_/Q -> u_coef_decoder.u_coef_bank_b_0.u_macro/A_DIN[11]
    0.069  u_coef_decoder.sram_write_data_q[25]$_DFF_PN0_/Q -> u_coef_decoder.u_coef_bank_b_0.u_macro/A_DIN[25]
    0.072  u_blur_engine.blur_data[23]$_DFF_PN0_/Q -> u_blur_engine.u_blurred_row_0.u_macro/A_DIN[23]
    0.073  front_in_data[11] -> front_data_q[11]$_DFF_PN0_/D
    0.074  front_in_data[26] -> front_data_q[26]$_DFF_PN0_/D
    0.074  front_in_data[7] -> front_data_q[7]$_DFF_PN0_/D
    0.075  u_front_corrector.valid[13]$_DFF_PN0_/Q -> u_front_corrector.ratio_high_13[82]$_DFF_PN0_/SCD
    0.077  u_blur_engine.coarse_enable[1]$_DFF_PN0_/Q -> u_blur_engine.u_coarse_line_1.u_macro/A_MEN
    0.078  front_in_data[5] -> front_data_q[5]$_DFF_PN0_/D

Mode shift, slow corner:

.. code-block:: text

    0.187  front_in_data[32] -> front_data_q[32]$_DFF_PN0_/D
    0.232  u_coarse_accum.line_row[1]$_DFF_PN0_/Q -> u_coarse_accum.coarse_row[1]$_DFF_PN0_/D
    0.244  u_coarse_accum.line_row[7]$_DFF_PN0_/Q -> u_coarse_accum.coarse_row[7]$_DFF_PN0_/D
    0.253  u_coarse_accum.line_row[0]$_DFF_PN0_/Q -> u_coarse_accum.coarse_row[2]$_DFF_PN0_/SCD
    0.253  front_in_data[11] -> front_data_q[11]$_DFF_PN0_/D
    0.255  u_coarse_accum.line_row[0]$_DFF_PN0_/Q -> u_coarse_accum.coarse_row[0]$_DFF_PN0_/D
    0.256  u_coarse_accum.line_row[8]$_DFF_PN0_/Q -> u_coarse_accum.coarse_row[3]$_DFF_PN0_/SCD
    0.258  front_in_data[7] -> front_data_q[7]$_DFF_PN0_/D
    0.259  u_coarse_accum.line_row[4]$_DFF_PN0_/Q -> u_coarse_accum.coarse_row[4]$_DFF_PN0_/D
    0.262  u_coarse_accum.line_row[8]$_DFF_PN0_/Q -> u_coarse_accum.coarse_row[8]$_DFF_PN0_/D

Mode shift, fast corner:

.. code-block:: text

    0.041  front_in_data[32] -> front_data_q[32]$_DFF_PN0_/D
    0.073  front_in_data[11] -> front_data_q[11]$_DFF_PN0_/D
    0.074  front_in_data[26] -> front_data_q[26]$_DFF_PN0_/D
    0.074  front_in_data[7] -> front_data_q[7]$_DFF_PN0_/D
    0.075  u_front_corrector.valid[13]$_DFF_PN0_/Q -> u_front_corrector.ratio_high_13[82]$_DFF_PN0_/SCD
    0.078  front_in_data[5] -> front_data_q[5]$_DFF_PN0_/D
    0.079  front_in_data[6] -> front_data_q[6]$_DFF_PN0_/D
    0.081  u_coef_decoder.sram_enable_q[0][2]$_DFF_PN0_/Q -> u_rear_corrector.product_offset[7]$_DFF_PN0_/SCD
    0.082  u_coef_decoder.sram_write_q[0][2]$_DFF_PN0_/Q -> u_coef_decoder.rear_start_offset_q[7]$_DFF_PN0_/SCD
    0.082  u_rear_corrector.rear_out_sol$_DFFE_PN0P_/Q -> rear_out_sol

Mode capture, slow corner:

.. code-block:: text

    0.187  front_in_data[32] -> front_data_q[32]$_DFF_PN0_/D
    0.192  u_blur_engine.blur_data[14]$_DFF_PN0_/Q -> u_blur_engine.u_blurred_row_0.u_macro/A_DIN[14]
    0.207  u_blur_engine.blur_data[20]$_DFF_PN0_/Q -> u_blur_engine.u_blurred_row_0.u_macro/A_DIN[20]
    0.210  u_blur_engine.blur_data[15]$_DFF_PN0_/Q -> u_blur_engine.u_blurred_row_0.u_macro/A_DIN[15]
    0.232  u_coarse_accum.line_row[1]$_DFF_PN0_/Q -> u_coarse_accum.coarse_row[1]$_DFF_PN0_/D
    0.233  u_blur_engine.blur_data[3]$_DFF_PN0_/Q -> u_blur_engine.u_blurred_row_0.u_macro/A_DIN[3]
    0.239  u_blur_engine.blur_data[9]$_DFF_PN0_/Q -> u_blur_engine.u_blurred_row_0.u_macro/A_DIN[9]
    0.242  u_blur_engine.blur_data[26]$_DFF_PN0_/Q -> u_blur_engine.u_blurred_row_0.u_macro/A_DIN[26]
    0.244  u_coarse_accum.line_row[7]$_DFF_PN0_/Q -> u_coarse_accum.coarse_row[7]$_DFF_PN0_/D
    0.251  u_blur_engine.blur_data[13]$_DFF_PN0_/Q -> u_blur_engine.u_blurred_row_0.u_macro/A_DIN[13]

Mode capture, fast corner:

.. code-block:: text

    0.041  front_in_data[32] -> front_data_q[32]$_DFF_PN0_/D
    0.061  u_coef_decoder.sram_write_data_q[11]$_DFF_PN0_/Q -> u_coef_decoder.u_coef_bank_b_0.u_macro/A_DIN[11]
    0.069  u_coef_decoder.sram_write_data_q[25]$_DFF_PN0_/Q -> u_coef_decoder.u_coef_bank_b_0.u_macro/A_DIN[25]
    0.072  u_blur_engine.blur_data[23]$_DFF_PN0_/Q -> u_blur_engine.u_blurred_row_0.u_macro/A_DIN[23]
    0.073  front_in_data[11] -> front_data_q[11]$_DFF_PN0_/D
    0.074  front_in_data[26] -> front_data_q[26]$_DFF_PN0_/D
    0.074  front_in_data[7] -> front_data_q[7]$_DFF_PN0_/D
    0.075  u_front_corrector.valid[13]$_DFF_PN0_/Q -> u_front_corrector.ratio_high_13[82]$_DFF_PN0_/SCD
    0.077  u_blur_engine.coarse_enable[1]$_DFF_PN0_/Q -> u_blur_engine.u_coarse_line_1.u_macro/A_MEN
    0.078  front_in_data[5] -> front_data_q[5]$_DFF_PN0_/D

6. Open
-------

* The KLayout extra DRC rules were started on this GDS in a run of their own
  (signoff/duc_drc.toml) and are recorded in runs/extra_drc.rst.
* The static drop depends on the assumed chip grid. A sparser grid must be
  checked again.

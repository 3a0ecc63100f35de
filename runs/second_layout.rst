.. =============================================================================
.. second_layout.rst    Layout with chains ending on reset flops, full sign-off
.. =============================================================================

Second Layout
=============

1. Cause
--------

The four-state reset check of the routed netlist failed on the first layout:

.. code-block:: text

   FAIL scan_out[7]: unknown for 76 ring_clk cycles after the release

Chain 7 ended on ``u_cfg_sync.holding_config[50]``, a holding register that
the ring reset does not clear by design (specification section 8.3), so
``scan_out[7]`` stayed unknown in functional mode until the first CONTROL
write. The stitching script now moves the last flop with a reset to the end of
each chain, keeping synchronizer stages together. The bench had meanwhile been
completed, so the bench, coverage, mutant and gate-simulation checks were run
against the committed bench for the first time in a full run.

2. Result
---------

The layout was rebuilt from synthesis with the RTL of commit bbd61a2 and the
full sign-off run with the KLayout extra rules left out. The run gave SIGNOFF
FAIL with 28 checks passed and two failed:

.. code-block:: text

   FAIL  clocks       21 of 24 items passed
         fail slew/func/typ_1p20V_25C: 155.55 ps (at most 150),
              u_blur_engine.tap_select[5]$_DFFE_PN0P_/CLK; 2 of 5004 pins over
   ERROR record       runs/signoff.csv has no row for duc

The figures against the first layout are given below.

=============================  ===============  ===============
Figure                         First layout     Second layout
=============================  ===============  ===============
Setup WNS, func slow (ns)      +0.783           +0.698
Hold WNS, func fast (ns)       +0.025           +0.035
Clock insertion, slow (ns)     2.140            2.289
Clock skew, slow (ns)          0.167            0.216
Clock-pin slew, typical (ps)   within 150       155.55
Cell area (um2)                648,518          653,385
Utilization                    55.2%            55.4%
Static drop                    0.03%            0.05%
Power, workload (mW)           not recorded     38.9
Router violations, DRC         0, 0             0, 0
=============================  ===============  ===============

The insertion and skew are the project's clock tree report over every sink,
SRAM clock pins included. The own checks (floorplan and chains, clock tree,
reset X on RTL and on the routed netlist, scan shift through all eight chains,
utilization, and each one's failing test) all passed on this layout.

3. Open
-------

* The two clock pins over the typical-corner slew limit hang on one leaf that
  the rebuilt tree loaded more heavily. They are listed in signoff/pending;
  the fix is an upsized leaf driver in a scripted repair stage on the routed
  database.
* The record check needs runs/signoff.csv from a run with ``--record``.
* The static drop is computed with every TopMetal1 strap fed along its length,
  since the chip's TopMetal2 grid is not known yet. It is far too optimistic as
  a figure for the block inside the chip.
* The KLayout extra rules were not run on this layout.

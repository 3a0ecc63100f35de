# Litchfield-DUC

Litchfield-DUC is the dual-layer uniformity corrector of a mastering-monitor
timing controller. One instance corrects one 960-column quarter of a
3840x2160, 60 Hz dual-layer panel at one rear and one front pixel per clock:
it scales the rear (backlight) stream, models the diffuser with a blurred
coarse image of what the rear layer asked for and what it could deliver, and
scales the front RGB stream by the ratio of the two. It is one flat block,
`duc`, in IHP SG13G2 at 137.5 MHz, with 13 single-port 256x32 SRAMs in a 5:1
strip. A second grade of the same RTL, `duc_148`, runs at 148.5 MHz (a
quarter of the 594 MHz pixel clock of the standard 3840x2160 60 Hz timing) in
the same die slot, with the revised chip floorplan's pins. A five-tap
derivative, `duc_5tap`, models the diffuser with a 5x5 kernel at 137.5 MHz in
an outline of its own, with 14 SRAMs.

![Routed layout of the base](runs/duc_routed.png)

![Routed layout of the 148.5 MHz grade](runs/duc_148_routed.png)

![Routed layout of the five-tap derivative](runs/duc_5tap_routed.png)

## Status

**Release 1.6**, in progress, repairs the bank release rules of the
coefficient path and lays out all five designs again from the repaired RTL
(build commit 3273ac0, record `runs/bank_release.rst`). The rules of release
1.5 failed on four inputs: a packet whose last word came at the first pixel of
the line before its own was released at once, late packets for a frame's last
lines held both banks into the next frame so that the source never caught up,
a rear frame that stopped early left its next line's packet in a bank for the
next frame, and after two streams that both stopped early line 0 of the next
frame was not read ahead. At commit a side is now released if its line has
started or passed, held for the present frame if its line comes later in a
running frame, or held for the next frame if it names line 0 or 1, and a
packet held for one frame releases the other bank's side of the same stream
held for the other frame (specification sections 7.3 and 7.4). Three bench
parts (edge_packets and early_ends in `coef_packets`, late_sources in
`late_packets`) fail on the RTL before the repair and pass after it, and the
reference model follows the new rules. The layouts of release 1.5 (build
commit 7d84b0e) are superseded.

| Design | Configuration | Layout of 3273ac0 (DEF MD5) | Own checks | Recording run (`--record`) | Release run (`--release`) |
|---|---|---|---|---|---|
| base, 137.5 MHz (pins as first planned, 2.9 ns port budgets) | `signoff/duc.toml` | 2b03bc72f6c87461662b5b08d0cd398f | pass | SIGNOFF PASS, 29 passed: setup +0.638 ns, hold +0.053 ns, 38.50 mW | not run |
| late change, 137.5 MHz (coefficient pins on the north edge, raised budgets) | `signoff/duc_eco.toml` | 6255e73fb5bd8d42c3a5729bf253665c | pass: tree identical, 152 of 40,528 disturbed (0.375%) | started, not ended | not run |
| calibration revision, 137.5 MHz (late change's pins and budgets) | `signoff/duc_eco2.toml` | 8ee5f3552ced82550830d4871fbef7c8 | pass: 4 named new sinks, 43 of 40,446 disturbed (0.11%) | started, not ended | not run |
| grade, 148.5 MHz, power recovered (late change's pin plan, budgets as shares of 6.734 ns) | `signoff/duc_148.toml` | 0e8306b3131a5b821c052509da52d15f | pass | started, not ended | not run |
| five-tap derivative, 137.5 MHz (own outline, late change's pins and budgets) | `signoff/duc_5tap.toml` | fa0b6582eff9c5e22c9554e948daccea | pass, equivalence and seam included | started, not ended | not run |

Release 1.6 is not signed off. The layouts above were built from commit
3273ac0 by `make final eco eco2`, `make GRADE=148 final` and `make GRADE=5tap
final`, with the two ECO scripts unchanged on the new databases, and all 43
own checks of the five designs passed on them (`runs/bank_release.rst`,
section 4). Their recording runs were started side by side. The base's passed
and wrote its rows of `runs/signoff.csv` (setup +0.638 ns against release
1.5's +0.872 ns, 38.50 mW against 37.98 mW); the other four had failed no
check when this was written, but had not ended, so their rows are still
release 1.5's. No release run or clean `make signoff` has run on release
1.6. Release 1.4 (below) is the last release signed off in
full. Continuous integration (`make ci`, through `.ci/run`) was run from a clean
clone of 5e5577b with an empty home folder beside the recording runs; later
commits change documents only. It passed there (exit 0), in about 100
minutes beside the recording runs.

**Release 1.5** (build commit 7d84b0e, record `runs/frame_boundaries.rst`)
repaired seven faults of the coefficient path at frame boundaries. Its five
layouts passed their recording runs, and the release runs of all but the
derivative passed, but the layouts were superseded by release 1.6 before a
clean `make signoff` had run on them.

**Release 1.4** (build commit 059d4c6) added the five-tap derivative
`duc_5tap`: the calibration revision's RTL built with `BLUR_TAPS` = 5 and ID
0xDC03 through patches in `five_tap/` applied to a copy, 14 SRAMs, in its own
outline of 3619.20 x 744.66 um at 137.5 MHz with the late change's pins and
port budgets (specification section 19, record `runs/five_tap.rst`). Its
`make signoff` of 059d4c6 gave SIGNOFF PASS for all five designs (DEF MD5
base 47e317dec0013640a9dfb9c4d2e6f631, late change
babe2aaa2dcab4b719b609a1568fbdaf, calibration revision
0416c1af33043fb80bb2af0ce74e37de, grade 1d91abadde425d99edf1680982dca426,
derivative 6f96aca9564951b7fa25a461e6ca5777; `runs/release.rst`, sections 14
to 16).

**Release 1.3** (build commit 87d8606) recovered the power of the 148.5 MHz
grade `duc_148`: on the locked bench's workload it draws 38.94 mW against
41.32 mW in release 1.1 and 1.2, under its goal of 39.25 mW, with every other
limit of the grade kept. The savings come from synthesis and layout alone:
clock gating of load-enable registers by synthesis, clock gates cloned by
region, a slower leaf aim of the clock tree and a repair after the tree kept
to failing paths, all switched by one variable that only the grade's build
sets (specification section 18, record `runs/power_recovery.rst`). Its
recording run at commit 7f801c6 gave SIGNOFF PASS (29 passed): power
38.94 mW, setup +0.547 ns, hold +0.061 ns, clock-pin slew 108 ps at the
typical corner.

The pass counts include the lock check only where the lock folder of the
specification's limits lies beside the checkout. A clean `make signoff` runs
without it, as continuous integration does, so its lock check is not
applicable; a release run has it and counts one more check.

The records are `runs/third_layout.rst` (base), `runs/late_change.rst` (late
change), `runs/grade_148.rst` (grade, release 1.1), `runs/power_recovery.rst`
(grade, release 1.3), `runs/calibration_revision.rst` (calibration revision),
`runs/five_tap.rst` (five-tap derivative), `runs/frame_boundaries.rst` and
`runs/bank_release.rst` (the repairs of the coefficient path) and
`runs/release.rst` (the releases); `tb/pending` is empty and there is no `signoff/pending`. Release
1.3 was built from commit 87d8606, release 1.2 from commit 2c48204, release 1.1
from commit c3ec18e and release 1.0 from commit 8bab51f.

The RTL was frozen at commit bbd61a2 and changed since only by the
frame-boundary repair of release 1.5 (commits fcbca60, e3a8a2c and 7d84b0e)
and the bank release repair of release 1.6 (commit 3273ac0);
the late change leaves it as it is. The figures of this paragraph and the
next are release 1.4's. Frozen size: 31,360 logic cells (32,222 synthesized)
and 13 SRAMs, 40,263
placed standard cells in the base with tree, repair buffers and antenna
diodes. The die is 3443.52 x 706.86 um (2,434,087 um2) and the core
3423.36 x 684.18 um (aspect 5.004). The late change adds 36 cells and removes
94, 130 of 40,263 (0.32%, 0.26% by sign-off's count, which leaves diodes out),
and keeps every clock-tree cell, sink and clock wire of the base. The grade
is synthesized anew at 6.734 ns with clock gating (31,770 cells by sign-off's
count) and placed and routed anew in the same die, core, rows, SRAM slots and
power grid: 40,126 placed standard cells, and 71,953 decap cells placed ahead
of detailed routing, with DRC and LVS clean. A trial fill of the routed base with decap
cells after detailed routing also passed the sign-off's DRC, rule M1.b
included (`runs/grade_148.rst`, section 5); the released fill is unchanged.

The calibration revision changes the RTL and the bench only through patches
in `eco/eco2/` that the build applies to a copy. Its script adds 43 cells to
the late change's 40,205 (0.107%; 173 of the base's 40,263, 0.430%, counting
the late change's), of which 4 are new scan registers on existing clock
leaves and 4 are fanout buffers, and moves, resizes or removes none. Every
clock-tree cell is unchanged, and the only new sinks are the four registers
(`make compare-clock-tree-eco2`).

Open:

* Release 1.6 is not signed off: the recording runs of four of its five
  layouts had not ended, and its release runs and a clean `make signoff` have not been
  run (`runs/bank_release.rst`, sections 5 and 6).
* Control mutant 95 of the repaired RTL survives: it lets a packet for a
  later line release the packet for line 1 in the two cycles after a frame
  start, which shows only when the packet for line 0 is missing, and no bench
  part sends that input yet. Mutants 17, 30 and 93 survive as before, 17 and
  30 equivalent by reasoning only. The mutant bars are met
  (`doc/mutants.rst`, sections 9 and 10).
* A frame whose front stream stops early while the source has sent packets
  for front lines that the front never reaches keeps those packets until the
  rear frame start. If two do, the next frame's line 0 runs at unity
  (specification section 9). No bench part runs this input.
* The extra DRC rules have not run on the release 1.5 or 1.6 layouts.
* The KLayout extra DRC rules are left out of every full run, as a release
  leaves them out above 10,000 cells. Run on their own
  (`signoff/duc_drc.toml`, record `runs/extra_drc.rst`), the full deck passed
  with no marker on the release 1.3 grade (6,419 s on one core) and on the
  release 1.1 grade, and on the five-tap derivative's layout with no marker in
  6,876 s, the latch-up group included. On the base its extra part has never
  ended: split by rule group, 15 of 16 groups ended with no marker, and the
  latch-up group did not end in 3 hours, so rule LU.c1 has never run on the
  base (section 5 of that record; the base's many narrow fill cells are the
  likely cause). The derivative therefore takes the grade's decap fill.
* The grade's hold margin of the repair stays 0.15 ns: the repair's hold did
  not agree with sign-off's within the 5 ps that a lower margin needs
  (`runs/power_recovery.rst`, section 8). The setup repair buffers were not
  reduced (section 7), and the grade's tree-stage estimate of insertion reads
  3.05 ns against 2.765 ns extracted after routing.
* The static drop is signed off with an assumed chip TopMetal2 grid (10 um
  straps, one each for VDD and VSS every 200 um, east to west; integration
  notes, section 5), for all five designs, laid over the derivative's whole
  width for it. With one strap of each net over the block (800 um pitch) the
  sign-off's drop check still gives at most 0.202% on the base and the grade
  (`make ir-sensitivity`, `runs/ir_sensitivity.rst`); a chip grid that feeds
  the block only from its edges was not run.
* Mutant 93 (an accumulator read in the first line of each coarse row)
  survives: it changes only SRAM pins, not ports, and no proof of port
  equivalence was reached. Mutants 0 and 16 are proved equivalent by the
  project's own proofs, though sign-off's proof decides them in some runs only
  (`doc/mutants.rst`). In the derivative, control mutant 105 is equivalent
  at five taps by reasoning and a planted run, not by a proof (section 8 of
  that file). The mutant bars are met.
* In the calibration revision and the derivative, a working UNITY_RATIO bit
  that resets to 1 passes the bench, because the working copy reloads from
  staging at the rear frame start before any front pixel is corrected
  (`doc/mutants.rst`, section 7). The commit run's case of a commit in the
  rear frame start's cycle is timed to this RTL's crossing latency (17 and 18
  cycles ahead).
* The locked bench and the calibration revision's patched bench draw their
  random kernels in an order that differs between the two simulators, so
  sign-off's random runs and the project simulator's are different cases.
  The derivative's bench patch takes one draw a statement; the locked bench
  stays as it is.
* At the five-tap seam, the front levels of panel columns 959 and 960 differ
  by up to 20,468 at k2 = 2047; the seam check bounds the blurred values only
  (`runs/five_tap.rst`, section 7).
* The derivative's hold at the fast corner is +0.020 ns, on the coefficient
  SRAMs' write data, against the base's +0.041 ns; it meets the limit of 0.
* The locked limits were not found to misstate the requirements.

The grade's clk_pix tree inserts 0.50 ns later than the base's (2.765
against 2.266 ns at the slow corner, within 3.0 ns), 0.29 ns of it from the
slower leaf aim that saves 0.67 mW in the tree; clock gates whose registers
spanned the strip, the cause in release 1.1 (`runs/grade_148.rst`,
section 8), are now cloned by region (`runs/power_recovery.rst`, section 6).
The derivative's inserts 0.43 ns later than the base's (2.695 ns), because
its tree is balanced to the blur engine's wider clock gates
(`runs/five_tap.rst`, section 6).

## Targets and results

The recording runs of release 1.6 had not ended when this was written, so the
table gives release 1.5's figures, of the layouts of commit 7d84b0e that
release 1.6 supersedes, from the recording runs of that commit
(`runs/frame_boundaries.rst`, section 6) unless a row names another source.
The own checks of release 1.6's layouts are in `runs/bank_release.rst`,
section 4. The own checks named in the table ran
in a fresh clone of commit d1b8d6e whose five layouts came out equal to
those of the recording runs (`runs/release.rst`, section 17); clock insertion
and skew are the project's clock tree report, extracted at the slow corner,
with sign-off's own figure beside it. Timing is extracted, with 5% derates and the
specification's uncertainties. Release 1.4's figures, of the RTL before the
repair, are in `runs/release.rst` and the records named there.

| Target | Specification | Base | Late change | 148.5 MHz grade | Calibration revision | Five-tap derivative |
|---|---|---|---|---|---|---|
| clk_pix setup, slow 1.08 V 125 C, func | base 7.27 ns, grade 6.734 ns, WNS >= 0 | +0.872 ns, TNS 0 | +0.899 ns, TNS 0 | +0.433 ns, TNS 0 (>= +0.10 kept) | +0.898 ns, TNS 0 | +0.582 ns, TNS 0 |
| Placed setup, slow, ideal clocks | grade within about 5% of the period | n/a | n/a | not run on release 1.5 (release 1.1: +0.451 ns) | not run on release 1.5 | not run on release 1.5 (release 1.4: +0.708 ns) |
| Hold, slow and fast, every mode | >= 0; grade >= +0.041 ns | +0.050 ns (func and capture, fast) | +0.047 ns (same) | +0.081 ns (same) | +0.047 ns (same) | +0.045 ns (same) |
| ring_clk, shift and capture | 40 ns, 50 ns | met (setup +26.96 ns and more) | met (+28.12 ns and more) | met (+28.24 ns and more) | met (+28.12 ns and more) | met (+27.92 ns and more) |
| Port budgets, func | base 2.9 ns; late change video 3.6, coefficients 4.0 ns; grade coefficients 55%, video 50%, other ports 40% of their clock; ring 16 ns | sdc and slack checks pass | sdc and slack checks pass | sdc and slack checks pass (3.704, 3.367, 2.694 ns) | sdc and slack checks pass (late change's budgets) | sdc and slack checks pass (late change's budgets) |
| Clock insertion delay, clk_pix (slow) | <= 3.0 ns | 2.366 ns (`make clock-tree-report`; sign-off 2.270 ns) | 2.352 ns (`make clock-tree-compare`; 2.240 ns) | 2.684 ns (`make GRADE=148 clock-tree-report`; 2.535 ns) | 2.353 ns (`make clock-tree-compare-eco2`; 2.240 ns) | 2.371 ns (`make GRADE=5tap clock-tree-report`; 2.168 ns) |
| Clock skew, clk_pix (slow) | <= 0.6 ns | 0.186 ns (same; sign-off 0.216 ns) | 0.217 ns (0.233 ns) | 0.246 ns (0.254 ns) | 0.212 ns (0.225 ns) | 0.314 ns (0.347 ns) |
| Clock-pin slew, typical | <= 150 ps | 71.4 ps | 71.2 ps | 104.8 ps | 72.8 ps | 73.0 ps |
| Clock tree | frozen in the late change and the revision | n/a | 2,310 tree cells and 4,966 sinks identical, 2,312 clock nets wired identically (`make compare-clock-tree`); sign-off's frozen check passes | built anew | 2,310 tree cells and 4,966 sinks identical to the late change, 4 named new sinks (`make compare-clock-tree-eco2`); frozen check passes | built anew |
| Disturbed standard cells | <= 3% in the late change; revision <= 1% of the late change, <= 3% of the base | n/a | 138 of 40,119, 0.344% (`make count-disturbed`), 0.262% (sign-off) | n/a | 42 of 40,051, 0.105% of the late change (`make count-disturbed-eco2` and sign-off), 180 of the base's 40,119, 0.449% | n/a |
| Equivalence to the RTL | proved | sign-off equiv and rtl pass | sign-off equiv and rtl pass; `make equivalence-eco` exit 0 | sign-off equiv and rtl pass | sign-off equiv and rtl pass against the patched RTL; `make equivalence-eco2` exit 0 | sign-off equiv and rtl pass against the patched RTL; `make GRADE=5tap equivalence-final` exit 0 |
| Front latency | <= 18 cycles | 16 (bench workload) | 16 | 16 | 16 | 16 |
| Rear latency | <= 6 cycles | 5 (bench workload) | 5 | 5 | 5 | 5 |
| Throughput | 1 pixel per clock | 1.000 (bench workload) | 1.000 | 1.000 | 1.000 | 1.000 |
| Outline | die <= 2,434,100 um2, core 4.9 to 5.1:1 | 2,434,087 um2, 5.004:1 | unchanged | unchanged | unchanged | die <= 2,695,100 um2: 2,695,073 um2, 4.985:1 |
| Starting utilization | 52% | 52.44% of the floorplan (check-utilization); 55.0% final | 54.9% final | 52.35%; 55.3% final | 55.0% final | 52.09% of the floorplan; 54.6% final |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | routing check passes | routing check passes | routing check passes | routing check passes | routing check passes |
| Static IR drop | <= 3% per rail | 0.044% VDD, 0.038% VSS (assumed TopMetal2 feed) | 0.040% VDD, 0.038% VSS | 0.046% VDD, 0.040% VSS | 0.040% VDD, 0.038% VSS | 0.071% VDD, 0.040% VSS (feed over its width) |
| DRC, LVS | clean | 0 markers (main and well rules), LVS clean | 0 markers, LVS clean | 0 markers, LVS clean, with decap cells | 0 markers, LVS clean | 0 markers (main and well rules), LVS clean, with decap cells |
| Power on the workload | grade <= 39.25 mW | 37.98 mW | 37.66 mW | 38.27 mW (38.94 mW in release 1.3) | 37.67 mW | 38.46 mW (no goal) |

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design and bench checks, the grade's
lock and design checks, the calibration revision's patches (applied to a copy
in `build/eco2/src`) and the derivative's (in `build/five_tap/src`) with their
lock and design checks, synthesis and the layout flow of the base through
detailed placement with its gates (unconstrained endpoints, constraints that
match nothing, illegal macros, unconnected supplies), the floorplan and scan
check and its failure test, the equivalence proof of the placed netlist
against the RTL, the early sign-off on the placed design, and the bench's
coverage and mutant bars. The grade and the derivative are then built through
placement with their floorplan checks and equivalence proofs, and the
derivative's seam check and its failure test run on its model. Results go to `build/`, which may be a link to a
cache folder.

`make signoff` rebuilds every result from the committed files: the base
through routing and GDS, the late change on it (`make eco`), the calibration
revision on the late change (`make eco2`, after `make eco2-synth` synthesizes
the patched copy), the grade from synthesis to GDS in `build/g148/` and the
derivative in `build/five_tap/`. It runs the full sign-off of each
(`signoff/duc.toml`, `signoff/duc_eco.toml`, `signoff/duc_eco2.toml`,
`signoff/duc_148.toml`, `signoff/duc_5tap.toml`) and the project's own checks
of each, and runs outside continuous integration. `make signoff-eco2-full`
builds and signs off the calibration revision alone with its own checks,
`make signoff-148` the grade and `make signoff-5tap` the derivative. Any flow
or check target takes `GRADE=148` or `GRADE=5tap` to work on the grade or the
derivative (for example `make GRADE=5tap placed-timing`). `make handoff`
writes the hand-off views of the five designs into `build/handoff/base/`,
`build/handoff/eco/`, `build/handoff/eco2/`, `build/handoff/g148/` and
`build/handoff/5tap/`. `make endpoint-report` lists the worst hold endpoints
of every mode and corner from the last sign-off's parasitics, and
`make clock-path-trace` the clk_pix tree's cells, levels, clock gates and
latest branches. `make ir-sensitivity` runs the sign-off's drop check with
sparser chip TopMetal2 grids (`IR_PITCHES`, default 400 and 800 um).

The project needs the installed `signoff` command (the project's sign-off;
only its SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`,
the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Yosys, OpenROAD and KLayout. The
synthesis, layout, simulation and equivalence tools, their versions and the
step each runs are listed in [tools/README.rst](tools/README.rst).

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model, self-checking testbench and the list of open items |
| `constraints/` | timing constraints of the func, shift and capture modes, for each clock grade |
| `flow/` | floorplan, pin, power-grid, scan, clock-tree, routing and repair hooks, flow settings and hand-off views |
| `eco/` | the late change: its script on the signed-off base, constraints and make include; in `eco/eco2/` the calibration revision: RTL and bench patches, its design description, its script on the late change and its checks |
| `scripts/` | the project's own checks (floorplan and scan, clock tree, reset X, scan shift, utilization, clock tree comparison, disturbed-cell count), the placed-timing and endpoint reports, the clock path trace, the feed points (any strap pitch) and the layout picture |
| `five_tap/` | the five-tap derivative: RTL and bench patches, its design description, make include and seam check |
| `tests/` | harnesses of the own checks (reset, scan shift, seam) |
| `signoff/` | sign-off configurations of the three revisions, the grade, the derivative and the extra DRC run, the chip feeds, and the locked limits |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and records of the runs that decided something |
| `tools/` | tool layer: make include, synthesis script, versions |

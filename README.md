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

**Release 1.6** repairs the bank release rules of the coefficient path and
lays out all five designs again from the repaired RTL (build commit 3273ac0,
record `runs/bank_release.rst`). Every design passed its recording and
release runs, the grade with a second layout, and one clean `make signoff
CPU_SET=0-14 SIGNOFF_FLAGS=--release` of all five in a fresh clone of c06a040
with an empty build folder rebuilt every layout with the DEF MD5 below and
ended `signoff: failed: none` in 3,886 s, every design SIGNOFF PASS and every
own check passed, in the table's layouts. The grade's first layout of 3273ac0
(DEF MD5 0e8306b3131a5b821c052509da52d15f) missed the grade's power goal,
39.42 mW against 39.25 mW, because the tree builder made its clk_pix trunk of
larger buffers and the tree drew 1.21 mW more than release 1.5's. The grade
now builds its tree without sg13g2_buf_16 (commit 5004a20) and was laid out
again from the same RTL; it draws 38.68 mW.

The rules of release 1.5 failed on four inputs: a packet whose last word came
at the first pixel of the line before its own was released at once, late
packets for a frame's last lines held both banks into the next frame so that
the source never caught up, a rear frame that stopped early left its next
line's packet in a bank for the next frame, and after two streams that both
stopped early line 0 of the next frame was not read ahead. At commit a side is
now released if its line has started or passed, held for the present frame if
its line comes later in a running frame, or held for the next frame if it
names line 0 or 1, and a packet held for one frame releases the other bank's
side of the same stream held for the other frame (specification sections 7.3
and 7.4). Four bench parts (edge_packets, early_ends and join_window in
`coef_packets`, late_sources in `late_packets`) check the new rules; the first
three failed on the RTL before the repair, and join_window fails on a copy
whose join ignores the frame start. Each test now runs in a process of its
own, which cut the bench's compile from over two hours in a loaded sign-off
run to minutes. The layouts of release 1.5 (build commit 7d84b0e) are
superseded.

| Design | Configuration | Layout of 3273ac0 (DEF MD5) | Own checks | Recording run (`--record`) | Release run (`--release`, `make signoff` of c06a040) |
|---|---|---|---|---|---|
| base, 137.5 MHz (pins as first planned, 2.9 ns port budgets) | `signoff/duc.toml` | 2b03bc72f6c87461662b5b08d0cd398f | pass | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |
| late change, 137.5 MHz (coefficient pins on the north edge, raised budgets) | `signoff/duc_eco.toml` | 6255e73fb5bd8d42c3a5729bf253665c | pass: tree identical, 152 of 40,528 disturbed (0.375%) | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed |
| calibration revision, 137.5 MHz (late change's pins and budgets) | `signoff/duc_eco2.toml` | 8ee5f3552ced82550830d4871fbef7c8 | pass: 4 named new sinks, 43 of 40,446 disturbed (0.106%) | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed |
| grade, 148.5 MHz, power recovered (late change's pin plan, budgets as shares of 6.734 ns) | `signoff/duc_148.toml` | d350be34d2906635f4dc375a3a4b5c41 (tree without buf_16, built at 5004a20) | pass | SIGNOFF PASS, 29 passed: 38.68 mW (first layout 0e8306b3131a5b821c052509da52d15f: SIGNOFF FAIL, 39.42 mW) | SIGNOFF PASS, 30 passed |
| five-tap derivative, 137.5 MHz (own outline, late change's pins and budgets) | `signoff/duc_5tap.toml` | fa0b6582eff9c5e22c9554e948daccea | pass, equivalence and seam included | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |

The layouts were built from commit 3273ac0 by `make final eco eco2`, `make
GRADE=148 final` and `make GRADE=5tap final`, with the two ECO scripts
unchanged on the new databases; the grade's second layout was built from the
same RTL at 5004a20. The base's recording run
ran in a clone of b06b2a4, the other four in clones of 09e643b; their rows of
`runs/signoff.csv` are committed (`runs/bank_release.rst`, section 5), and
the grade's second layout passed its recording run in a clone of 5004a20.
The release runs in the table are those of the clean `make signoff` of
c06a040, with the lock folder beside the clone. The five runs went side by
side, three checks each, and each design's own checks ran after its run
(clock-tree reports and comparisons, disturbed counts, equivalence of both
ECOs and of the derivative, scan shift, four-state reset, floorplan,
utilization, power split, hold comparison and seam checks, each with its
failure test). Their figures
equal those of the recording runs. Earlier release runs of the same layouts
(the four others at cd270a4, the grade's second layout by `make signoff-148`
at ec94f78) had passed as well (`runs/bank_release.rst`, section 5).
Continuous integration (`make ci`, through `.ci/run`) passed (exit 0) from a
clean clone of f48790e with an empty home folder, in 781 s, and of c06a040,
the clean `make signoff`'s commit, in 758 s; later commits change this
README only.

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
specification's limits lies beside the checkout. A `make signoff` without
that folder and without `SIGNOFF_FLAGS=--release`, as continuous integration
would run it, has its lock check not applicable; a release run has it and
counts one more check.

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

* The grade's power margin is 0.57 mW, and its tree's power moved by 1.2 mW
  between the layouts of 7d84b0e and 3273ac0 with no change of settings
  (`runs/bank_release.rst`, section 5).
* Control mutant 95 is caught by the bench part join_window only where the
  packet for line 2 ends in the cycle before the frame start or in its cycle.
  Mutants 30 and 93 survive as before, 30 equivalent by reasoning only.
  Mutant 17, equivalent by reasoning, was decided equivalent by sign-off's
  proof in the release runs of c06a040 and may survive in other runs. With
  join_window the bars are met at 90 to 93% of all and 90 to 95% of control
  mutants (`doc/mutants.rst`, sections 9 and 10).
* A source that leaves out the packet for line 0 and ends the packet for
  line 2 two or more cycles before the frame start loses line 2 (COEF_STALE,
  unity gains), because specification section 7.3 holds only lines 0 and 1
  for the next frame.
* A frame whose front stream stops early while the source has sent packets
  for front lines that the front never reaches keeps those packets until the
  rear frame start. If two do, the next frame's first lines run at unity
  until the source is in time again: lines 0 to 2 at line periods of 992 to
  1031 cycles (specification section 9). No bench part runs this input.
* The KLayout extra DRC rules are left out of every full run, as a release
  leaves them out above 10,000 cells. Run on their own
  (`signoff/duc_drc.toml --only drc` on a copy of the layout, one core,
  record `runs/extra_drc.rst`), the full deck passed with no marker, the
  latch-up group included, on release 1.6's grade (second layout, 4,414 s)
  and derivative (4,714 s), both from the clean `make signoff` of c06a040
  (section 8 of that record), as on the release 1.3 and 1.1 grades and the
  release 1.4 derivative. They were not run on release 1.6's base, late
  change and revision. On the base its extra part has never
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
* The locked limits were not found to misstate the requirements.

In release 1.6 the grade's clk_pix tree inserts 0.41 ns later than the
base's (2.715 against 2.305 ns at the slow corner), against 0.50 ns in
release 1.3 (`runs/power_recovery.rst`, section 6): without sg13g2_buf_16 its
trunk is built of inverters, which saves the power that the first layout's
larger trunk had cost. Its clock gates that span the strip are still cloned
by region. The derivative's tree inserts 0.12 ns later than the base's
(2.426 ns), balanced to the blur engine's wider clock gates
(`runs/five_tap.rst`, section 6).

## Targets and results

The table gives release 1.6's figures, of the layouts of commit 3273ac0 and,
for the grade, of its second layout (tree without sg13g2_buf_16, commit
5004a20), from the recording runs of section 5 of `runs/bank_release.rst`
unless a row names another source; the release runs of the clean `make
signoff` of c06a040 gave the same figures. The own checks named in the table ran on the same layouts
(`runs/bank_release.rst`, section 4); clock insertion and skew are the
project's clock tree report, extracted at the slow corner, with sign-off's
mean clock arrival at the port registers beside it. Timing is extracted, with
5% derates and the specification's uncertainties. Release 1.5's figures are in
`runs/frame_boundaries.rst` and release 1.4's in `runs/release.rst`.

| Target | Specification | Base | Late change | 148.5 MHz grade | Calibration revision | Five-tap derivative |
|---|---|---|---|---|---|---|
| clk_pix setup, slow 1.08 V 125 C, func | base 7.27 ns, grade 6.734 ns, WNS >= 0 | +0.638 ns, TNS 0 | +0.651 ns, TNS 0 | +0.420 ns, TNS 0 (>= +0.10 kept) | +0.651 ns, TNS 0 | +0.762 ns, TNS 0 |
| Placed setup, slow, ideal clocks | grade within about 5% of the period | n/a | n/a | not run on release 1.6 (release 1.1: +0.451 ns) | not run on release 1.6 | not run on release 1.6 (release 1.4: +0.708 ns) |
| Hold, slow and fast, every mode | >= 0; grade >= +0.041 ns | +0.053 ns (func and capture, fast) | +0.036 ns (every mode, fast) | +0.070 ns (func and capture, fast) | +0.036 ns (every mode, fast) | +0.080 ns (func and capture, fast) |
| ring_clk, shift and capture | 40 ns, 50 ns | met (setup +27.26 ns and more) | met (+27.89 ns and more) | met (+28.19 ns and more) | met (+27.89 ns and more) | met (+28.23 ns and more) |
| Port budgets, func | base 2.9 ns; late change video 3.6, coefficients 4.0 ns; grade coefficients 55%, video 50%, other ports 40% of their clock; ring 16 ns | sdc and slack checks pass | sdc and slack checks pass | sdc and slack checks pass (3.704, 3.367, 2.694 ns) | sdc and slack checks pass (late change's budgets) | sdc and slack checks pass (late change's budgets) |
| Clock insertion delay, clk_pix (slow) | <= 3.0 ns | 2.305 ns (`make clock-tree-report`; sign-off 2.175 ns) | 2.285 ns (`make clock-tree-report-eco`; 2.156 ns) | 2.715 ns (`make GRADE=148 clock-tree-report`; 2.555 ns) | 2.285 ns (`make clock-tree-report-eco2`; 2.156 ns) | 2.426 ns (`make GRADE=5tap clock-tree-report`; 2.319 ns) |
| Clock skew, clk_pix (slow) | <= 0.6 ns | 0.207 ns (same) | 0.196 ns | 0.279 ns | 0.195 ns | 0.207 ns |
| Clock-pin slew, typical | <= 150 ps | 70.7 ps | 70.5 ps | 101.9 ps | 70.5 ps | 70.8 ps |
| Clock tree | frozen in the late change and the revision | n/a | 2,195 tree cells and 4,964 sinks identical, 2,197 clock nets wired identically (`make compare-clock-tree`); sign-off's frozen check passes | built anew | identical to the late change but for 4 named new sinks (`make compare-clock-tree-eco2`); frozen check passes | built anew |
| Disturbed standard cells | <= 3% in the late change; revision <= 1% of the late change, <= 3% of the base | n/a | 152 of 40,528, 0.375% (`make count-disturbed`), 0.291% (sign-off) | n/a | 43 of 40,446, 0.106% of the late change (`make count-disturbed-eco2` and sign-off), 195 of the base's 40,528, 0.481% | n/a |
| Equivalence to the RTL | proved | sign-off equiv and rtl pass | sign-off equiv and rtl pass; `make equivalence-eco` exit 0 | sign-off equiv and rtl pass | sign-off equiv and rtl pass against the patched RTL; `make equivalence-eco2` exit 0 | sign-off equiv and rtl pass against the patched RTL; `make GRADE=5tap equivalence-final` exit 0 |
| Front latency | <= 18 cycles | 16 (bench workload) | 16 | 16 | 16 | 16 |
| Rear latency | <= 6 cycles | 5 (bench workload) | 5 | 5 | 5 | 5 |
| Throughput | 1 pixel per clock | 1.000 (bench workload) | 1.000 | 1.000 | 1.000 | 1.000 |
| Outline | die <= 2,434,100 um2, core 4.9 to 5.1:1 | 2,434,087 um2, 5.004:1 | unchanged | unchanged | unchanged | die <= 2,695,100 um2: 2,695,073 um2, 4.985:1 |
| Starting utilization | 52% | 52.30% of the floorplan (`make check-utilization`); 55.09% final | the base's floorplan | 52.21%; 55.09% final | 52.30%; 55.10% final | 51.98% of the floorplan; 54.50% final |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | routing check passes | routing check passes | routing check passes | routing check passes | routing check passes |
| Static IR drop | <= 3% per rail | 0.041% VDD, 0.038% VSS (assumed TopMetal2 feed) | 0.041% VDD, 0.038% VSS | 0.055% VDD, 0.041% VSS | 0.041% VDD, 0.038% VSS | 0.086% VDD, 0.051% VSS (feed over its width) |
| DRC, LVS | clean | 0 markers (main and well rules), LVS clean | 0 markers, LVS clean | 0 markers, extra rules included (`runs/extra_drc.rst`, section 8), LVS clean, with decap cells | 0 markers, LVS clean | 0 markers, extra rules included (same), LVS clean, with decap cells |
| Power on the workload | grade <= 39.25 mW | 38.50 mW | 38.18 mW | 38.68 mW (first layout of 3273ac0 39.42 mW, over the goal) | 38.19 mW | 38.52 mW (no goal) |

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
of each, and runs outside continuous integration. The five runs go side by
side with three checks each, so give it the cores (`make signoff
CPU_SET=0-14`); `SIGNOFF_FLAGS=--release` makes them release runs, which need
the lock folder of the specification's limits beside the checkout. From an
empty build folder, with `CPU_SET=0-14` and `SIGNOFF_FLAGS=--release`, it took
3,886 s at c06a040 on a 15-core machine with 47 GB. `make signoff-eco2-full`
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

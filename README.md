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
the same die slot, with the revised chip floorplan's pins.

![Routed layout of the base](runs/duc_routed.png)

![Routed layout of the 148.5 MHz grade](runs/duc_148_routed.png)

## Status

**Release 1.2** is built from commit 2c48204. It adds the calibration revision
`duc_eco2` to the three designs of release 1.1, which are rebuilt unchanged.
The revision is a functional change on the late change's routed database:
register CALIBRATION (0x09), whose bit UNITY_RATIO holds the front path's
ratio at 1.0 for panel calibration, and ID 0xDC02 (specification, sections 8.2
and 17).

| Design | Configuration | `make signoff` from a clean checkout | `signoff run --release` |
|---|---|---|---|
| base, 137.5 MHz (pins as first planned, 2.9 ns port budgets) | `signoff/duc.toml` | SIGNOFF PASS, 29 passed | SIGNOFF PASS (release), 30 passed |
| late change, 137.5 MHz (coefficient pins on the north edge, raised budgets) | `signoff/duc_eco.toml` | SIGNOFF PASS, 30 passed | SIGNOFF PASS (release), 31 passed |
| calibration revision, 137.5 MHz (late change's pins and budgets) | `signoff/duc_eco2.toml` | SIGNOFF PASS, 30 passed | SIGNOFF PASS (release), 31 passed |
| grade, 148.5 MHz (late change's pin plan, budgets as shares of 6.734 ns) | `signoff/duc_148.toml` | SIGNOFF PASS, 29 passed | SIGNOFF PASS (release), 30 passed |

`make signoff` ran from a clean clone of commit 2c48204, with an empty build
folder and no lock folder beside it, in 120 minutes. It rebuilt the base, the
late change and the grade with DEF files byte for byte equal to release 1.1's
(MD5 47e317dec0013640a9dfb9c4d2e6f631, babe2aaa2dcab4b719b609a1568fbdaf and
5249a69a4a216d745221aa04fbeab81c), built the calibration revision with the DEF
of its recording run (0416c1af33043fb80bb2af0ce74e37de), gave SIGNOFF PASS for
all four, passed every own check of each and exited 0 (`signoff: failed:
none`). The release runs were made in the project's checkout with the lock
folder beside it, at commit 2c48204 (calibration revision) and 07de6f5 (the
other three); later commits change documents only (`runs/release.rst`,
sections 8 and 9). A clean `make signoff` of commit e064f80, before the
revision, had exited 0 in 69 minutes with the same three released sums.

The pass counts include the lock check only where the lock folder of the
specification's limits lies beside the checkout. A clean `make signoff` runs
without it, as continuous integration does, so its lock check is not
applicable; a release run has it and counts one more check.

The records are `runs/third_layout.rst` (base), `runs/late_change.rst` (late
change), `runs/grade_148.rst` (grade), `runs/calibration_revision.rst`
(calibration revision) and `runs/release.rst` (the releases), and
`tb/pending` is empty. Release 1.1 was built from commit c3ec18e and release
1.0 from commit 8bab51f.

The RTL is frozen at commit bbd61a2, and the late change leaves it as it is.
Frozen size: 31,360 logic cells (32,222 synthesized) and 13 SRAMs, 40,263
placed standard cells in the base with tree, repair buffers and antenna
diodes. The die is 3443.52 x 706.86 um (2,434,087 um2) and the core
3423.36 x 684.18 um (aspect 5.004). The late change adds 36 cells and removes
94, 130 of 40,263 (0.32%, 0.26% by sign-off's count, which leaves diodes out),
and keeps every clock-tree cell, sink and clock wire of the base. The grade
is synthesized anew at 6.734 ns (32,280 cells by sign-off's count) and placed
and routed anew in the same die, core, rows, SRAM slots and power grid: 41,186
placed standard cells, and 71,520 decap cells placed ahead of detailed
routing, with DRC and LVS clean. A trial fill of the routed base with decap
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

* The KLayout extra DRC rules are left out of every full run, as a release
  leaves them out above 10,000 cells. They were run on their own on the
  signed-off base GDS (`signoff/duc_drc.toml`, record `runs/extra_drc.rst`),
  where their own part has not ended in the time that a session allows.
  A second run on the release 1.0 base GDS, started at the beginning of the
  release 1.1 work, had not ended its extra part after 5.7 hours. On the
  grade's GDS the same run ended in 95 minutes with no marker in any of the
  292 rules of the kit's full deck, extra rules included (section 4 of that
  record).
* The static drop is signed off with an assumed chip TopMetal2 grid (10 um
  straps, one each for VDD and VSS every 200 um, east to west; integration
  notes, section 5), for all four designs. With one strap of each net over
  the block (800 um pitch) the sign-off's drop check still gives at most
  0.202% (`make ir-sensitivity`, `runs/ir_sensitivity.rst`); a chip grid that
  feeds the block only from its edges was not run.
* Mutant 93 (an accumulator read in the first line of each coarse row)
  survives: it changes only SRAM pins, not ports, and no proof of port
  equivalence was reached. Mutants 0 and 16 are proved equivalent by the
  project's own proofs, though sign-off's proof decides them in some runs only
  (`doc/mutants.rst`). The mutant bars are met.
* In the calibration revision, a working UNITY_RATIO bit that resets to 1
  passes the bench, because the working copy reloads from staging at the rear
  frame start before any front pixel is corrected (`doc/mutants.rst`,
  section 7). The commit run's case of a commit in the rear frame start's
  cycle is timed to this RTL's crossing latency (17 and 18 cycles ahead).

The grade's clk_pix tree inserts 0.21 ns later than the base's (2.479
against 2.266 ns at the slow corner, within 3.0 ns). The cause was traced
(`runs/grade_148.rst`, section 8): the tree is balanced to a clock gate of the
rear corrector whose registers span 1.6 mm of the strip, reached later in the
grade through a weaker trunk. It was left as it is, since a fix changes the
signed-off layout.

## Targets and results

Timing is extracted, with 5% derates and the specification's uncertainties.
Base figures come from the full sign-off at commit cb5d4ab
(`runs/third_layout.rst`), late-change figures from its recording run at commit
3edeb29 (`runs/late_change.rst`) and grade figures from its recording run at
commit 8ee6783 (`runs/grade_148.rst`, run 2) and calibration-revision
figures from its recording run at commit bad8f92
(`runs/calibration_revision.rst`), unless a row names another source. The sign-offs of `make signoff` and the release runs at commit 8bab51f
(base, late change) and c3ec18e (base and late change, release runs; all
three, `make signoff`) gave the same figures on the same layouts.

| Target | Specification | Base | Late change | 148.5 MHz grade | Calibration revision |
|---|---|---|---|---|---|
| clk_pix setup, slow 1.08 V 125 C, func | base 7.27 ns, grade 6.734 ns, WNS >= 0 | +0.775 ns, TNS 0 | +0.799 ns, TNS 0 | +0.419 ns, TNS 0 | +0.799 ns, TNS 0 |
| Placed setup, slow, ideal clocks | grade within about 5% of the period | n/a | n/a | +0.451 ns (`make GRADE=148 placed-timing`) | +0.655 ns, patch placed, propagated clocks (script) |
| Hold, slow and fast, every mode | >= 0; grade >= +0.041 ns | +0.041 ns (func, fast) | +0.045 ns (func, fast) | +0.065 ns (func and capture, fast) | +0.045 ns (every mode, fast) |
| ring_clk, shift and capture | 40 ns, 50 ns | met (WNS above +22 ns) | met (WNS above +22 ns) | met (shift and capture setup +28.2 ns and more) | met (shift and capture setup +28.3 ns and more) |
| Port budgets, func | base 2.9 ns; late change video 3.6, coefficients 4.0 ns; grade coefficients 55%, video 50%, other ports 40% of their clock; ring 16 ns | sdc and slack checks pass | sdc and slack checks pass | sdc and slack checks pass (3.704, 3.367, 2.694 ns) | sdc and slack checks pass (late change's budgets) |
| Clock insertion delay, clk_pix (slow) | <= 3.0 ns | 2.266 ns | 2.244 ns (clock tree report, `make clock-tree-compare`) | 2.479 ns (`make GRADE=148 clock-tree-report`) | 2.250 ns (`make clock-tree-compare-eco2`) |
| Clock skew, clk_pix (slow) | <= 0.6 ns | 0.193 ns | 0.182 ns (same) | 0.243 ns (same) | 0.188 ns (same) |
| Clock-pin slew, typical | <= 150 ps | 73.7 ps | 73.7 ps | 72.3 ps | 73.7 ps |
| Clock tree | frozen in the late change and the revision | n/a | 2,344 tree cells and 5,017 sinks identical (`make compare-clock-tree`) | built anew | 2,344 tree cells and 5,017 sinks identical to the late change, 4 named new sinks (`make compare-clock-tree-eco2`) |
| Disturbed standard cells | <= 3% in the late change; revision <= 1% of the late change, <= 3% of the base | n/a | 0.32% (`make count-disturbed`), 0.258% (sign-off) | n/a | 0.107% of the late change (`make count-disturbed-eco2` and sign-off), 0.430% of the base |
| Equivalence to the RTL | proved | sign-off equiv and rtl pass | sign-off equiv and rtl pass; `make equivalence-eco` exit 0 | sign-off equiv and rtl pass | sign-off equiv and rtl pass against the patched RTL; `make equivalence-eco2` exit 0 |
| Front latency | <= 18 cycles | 16 (bench workload) | 16 | 16 | 16 |
| Rear latency | <= 6 cycles | 5 (bench workload) | 5 | 5 | 5 |
| Throughput | 1 pixel per clock | 1.000 (bench workload) | 1.000 | 1.000 | 1.000 |
| Outline | die <= 2,434,100 um2, core 4.9 to 5.1:1 | 2,434,087 um2, 5.004:1 | unchanged | unchanged | unchanged |
| Starting utilization | 52% | 52.5% of the floorplan (check-utilization); 55.2% final | 55.2% final | 52.5%; 55.4% final | 55.2% final |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | routing check passes | routing check passes | routing check passes | routing check passes |
| Static IR drop | <= 3% per rail | 0.042% VDD, 0.041% VSS (assumed TopMetal2 feed) | 0.042% VDD, 0.041% VSS | 0.047% VDD, 0.041% VSS | 0.042% VDD, 0.041% VSS |
| DRC, LVS | clean | 0 markers (main and well rules), LVS clean | 0 markers, LVS clean | 0 markers, LVS clean, with decap cells | 0 markers, LVS clean |
| Power on the workload | none | 39.0 mW | 38.6 mW | 41.3 mW | 38.6 mW |

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design and bench checks, the grade's
lock and design checks, the calibration revision's patches (applied to a copy
in `build/eco2/src`) with its lock and design checks, synthesis and the layout flow of the base through
detailed placement with its gates (unconstrained endpoints, constraints that
match nothing, illegal macros, unconnected supplies), the floorplan and scan
check and its failure test, the equivalence proof of the placed netlist
against the RTL, the early sign-off on the placed design, and the bench's
coverage and mutant bars. Results go to `build/`, which may be a link to a
cache folder.

`make signoff` rebuilds every result from the committed files: the base
through routing and GDS, the late change on it (`make eco`), the calibration
revision on the late change (`make eco2`, after `make eco2-synth` synthesizes
the patched copy), and the grade from synthesis to GDS in `build/g148/`. It
runs the full sign-off of each (`signoff/duc.toml`, `signoff/duc_eco.toml`,
`signoff/duc_eco2.toml`, `signoff/duc_148.toml`) and the project's own checks
of each, and runs outside continuous integration. `make signoff-eco2-full`
builds and signs off the calibration revision alone with its own checks, and
`make signoff-148` the grade. Any flow or check target takes `GRADE=148` to
work on the grade (for example `make GRADE=148 placed-timing`). `make handoff`
writes the hand-off views of the four designs into `build/handoff/base/`,
`build/handoff/eco/`, `build/handoff/eco2/` and `build/handoff/g148/`. `make endpoint-report` lists the worst hold endpoints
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
| `signoff/` | sign-off configurations of the three revisions, the grade and the extra DRC run, and the locked limits |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and records of the runs that decided something |
| `tools/` | tool layer: make include, synthesis script, versions |

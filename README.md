# Litchfield-DUC

Litchfield-DUC is the dual-layer uniformity corrector of a mastering-monitor
timing controller. One instance corrects one 960-column quarter of a
3840x2160, 60 Hz dual-layer panel at one rear and one front pixel per clock:
it scales the rear (backlight) stream, models the diffuser with a blurred
coarse image of what the rear layer asked for and what it could deliver, and
scales the front RGB stream by the ratio of the two. It is one flat block,
`duc`, in IHP SG13G2 at 137.5 MHz, with 13 single-port 256x32 SRAMs in a 5:1
strip.

![Routed layout](runs/duc_routed.png)

## Status

**Release 1.0** is built from commit 8bab51f. Both revisions are signed off:

| Revision | Configuration | `make signoff` from a clean checkout | `signoff run --release` |
|---|---|---|---|
| base (pins as first planned, 2.9 ns port budgets) | `signoff/duc.toml` | SIGNOFF PASS, 30 passed | SIGNOFF PASS (release) |
| late change (coefficient pins on the north edge, raised budgets) | `signoff/duc_eco.toml` | SIGNOFF PASS, 31 passed | SIGNOFF PASS (release) |

`make signoff` ran from a clean clone at commit 8bab51f into an empty build
folder: it rebuilt the base from synthesis to GDS, applied the late change,
gave SIGNOFF PASS for both configurations, and every own check of both passed.
The target itself then exited with an error from its last summary line (a
`tail -1` on two files), which commit 9975f9f mends. Rerun at 9975f9f on the
same build (68 minutes), `make signoff` passed both sign-offs and every own
check again and exited 0 (`signoff: failed: none`). The release runs were made
at that commit on layouts byte for byte equal to the clean rebuild's
(`runs/release.rst`). The records are
`runs/third_layout.rst` (base) and `runs/late_change.rst` (late change), and
`tb/pending` is empty.

The RTL is frozen at commit bbd61a2, and the late change leaves it as it is.
Frozen size: 31,360 logic cells (32,222 synthesized) and 13 SRAMs, 40,263
placed standard cells in the base with tree, repair buffers and antenna
diodes. The die is 3443.52 x 706.86 um (2,434,087 um2) and the core
3423.36 x 684.18 um (aspect 5.004). The late change adds 36 cells and removes
94, 130 of 40,263 (0.32%, 0.26% by sign-off's count, which leaves diodes out),
and keeps every clock-tree cell, sink and clock wire of the base.

Open:

* The KLayout extra DRC rules are left out of every full run, as a release
  leaves them out above 10,000 cells. They were run once on their own on the
  signed-off base GDS (`signoff/duc_drc.toml`, record `runs/extra_drc.rst`).
* The static drop is signed off with an assumed chip TopMetal2 grid (10 um
  straps, one each for VDD and VSS every 200 um, east to west; integration
  notes, section 5). A sparser chip grid must be checked again.
* Mutant 93 (an accumulator read in the first line of each coarse row)
  survives: it changes only SRAM pins, not ports, and no proof of port
  equivalence was reached. Mutants 0 and 16 are proved equivalent by the
  project's own proofs, though sign-off's proof decides them in some runs only
  (`doc/mutants.rst`). The mutant bars are met.

## Targets and results

Timing is extracted, with 5% derates and the specification's uncertainties.
Base figures come from the full sign-off at commit cb5d4ab
(`runs/third_layout.rst`), late-change figures from its recording run at commit
3edeb29 (`runs/late_change.rst`), unless a row names another source. The
sign-offs of `make signoff` and the release runs at commit 8bab51f gave the
same figures on the same layouts.

| Target | Specification | Base | Late change |
|---|---|---|---|
| clk_pix setup, slow 1.08 V 125 C, func | 7.27 ns, WNS >= 0 | +0.775 ns, TNS 0 | +0.799 ns, TNS 0 |
| Hold, slow and fast, every mode | >= 0 | +0.041 ns (func, fast) | +0.045 ns (func, fast) |
| ring_clk, shift and capture | 40 ns, 50 ns | met (WNS above +22 ns) | met (WNS above +22 ns) |
| Port budgets, func | base 2.9 ns; late change video 3.6 ns, coefficients 4.0 ns; ring 16 ns | sdc and slack checks pass | sdc and slack checks pass |
| Clock insertion delay, clk_pix (slow) | <= 3.0 ns | 2.266 ns | 2.244 ns (clock tree report, `make clock-tree-compare`) |
| Clock skew, clk_pix (slow) | <= 0.6 ns | 0.193 ns | 0.182 ns (same) |
| Clock-pin slew, typical | <= 150 ps | 73.7 ps | 73.7 ps |
| Clock tree | frozen in the late change | n/a | 2,344 tree cells and 5,017 sinks identical (`make compare-clock-tree`) |
| Disturbed standard cells | <= 3% in the late change | n/a | 0.32% (`make count-disturbed`), 0.258% (sign-off) |
| Equivalence to the RTL | proved | sign-off equiv and rtl pass | sign-off equiv and rtl pass; `make equivalence-eco` exit 0 |
| Front latency | <= 18 cycles | 16 (bench workload) | 16 |
| Rear latency | <= 6 cycles | 5 (bench workload) | 5 |
| Throughput | 1 pixel per clock | 1.000 (bench workload) | 1.000 |
| Outline | die <= 2,434,100 um2, core 4.9 to 5.1:1 | 2,434,087 um2, 5.004:1 | unchanged |
| Starting utilization | 52% | 52.5% of the floorplan (check-utilization); 55.2% final | 55.2% final |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | routing check passes | routing check passes |
| Static IR drop | <= 3% per rail | 0.042% VDD, 0.041% VSS (assumed TopMetal2 feed) | 0.042% VDD, 0.041% VSS |
| DRC, LVS | clean | 0 markers (main and well rules), LVS clean | 0 markers, LVS clean |
| Power on the workload | none | 39.0 mW | 38.6 mW |

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design and bench checks, synthesis and
the layout flow through detailed placement with its gates (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected
supplies), the floorplan and scan check and its failure test, the equivalence
proof of the placed netlist against the RTL, and the early sign-off on the
placed design, and the bench's coverage and mutant bars. Results go to `build/`, which may be a link to a cache folder.

`make signoff` rebuilds every result from the committed files: the base
through routing and GDS, then the late change on it (`make eco`). It runs the
full sign-off of each (`signoff/duc.toml`, `signoff/duc_eco.toml`) and the
project's own checks of each, and runs outside continuous integration.
`make handoff` writes the hand-off views of both revisions into
`build/handoff/base/` and `build/handoff/eco/`. `make endpoint-report` lists
the worst hold endpoints of every mode and corner from the last sign-off's
parasitics.

The project needs the installed `signoff` command (the project's sign-off;
only its SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`,
the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Yosys, OpenROAD and KLayout. The
synthesis, layout, simulation and equivalence tools, their versions and the
step each runs are listed in [tools/README.rst](tools/README.rst).

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | timing constraints of the func, shift and capture modes |
| `flow/` | floorplan, pin, power-grid, scan, clock-tree, routing and repair hooks, flow settings and hand-off views |
| `eco/` | the late change: its script on the signed-off base, constraints and make include |
| `scripts/` | the project's own checks (floorplan and scan, clock tree, reset X, scan shift, utilization, clock tree comparison, disturbed-cell count), the endpoint report, the feed points and the layout picture |
| `signoff/` | sign-off configurations of both revisions and of the extra DRC run, locked limits and the list of open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and records of the runs that decided something |
| `tools/` | tool layer: make include, synthesis script, versions |

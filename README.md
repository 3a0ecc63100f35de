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

The base revision is **signed off**: the full sign-off of the third layout
gave SIGNOFF PASS at commit cb5d4ab (record `runs/third_layout.rst`), and every
own check passed on that layout. `signoff/pending` is empty. The figures below
come from that run unless a row names another.

The RTL is frozen at commit bbd61a2. Frozen size: 31,360 logic cells (32,222
synthesized) and 13 SRAMs, 40,263 placed standard cells with tree, repair
buffers and antenna diodes. The die is 3443.52 x 706.86 um (2,434,087 um2) and
the core 3423.36 x 684.18 um (aspect 5.004).

Closed:

* specification, interface, integration notes and design review (`doc/`);
* reference model and a testbench of eleven runs, passing on the RTL and on
  both netlists, with coverage and mutant bars met;
* constraints for the func, shift and capture modes;
* floorplan, pins, power grid, scan chains, clock trees, routing, GDS and
  hand-off views (`make handoff`);
* the project's own checks: floorplan and chains, clock insertion and skew over
  every sink, four-state reset check on RTL and routed netlist, scan shift
  simulation through every chain, utilization.

Open:

* the KLayout extra DRC rules, which a release leaves out above 10,000 cells,
  are left out of the full run and run once on their own on the signed-off
  GDS (`signoff/duc_drc.toml`); their result is not recorded yet;
* the late change (second floorplan revision) is being built as a scripted
  change on the signed-off base and is not signed off;
* three mutants of the sign-off's draw survive in some runs (the bar is met):
  `rear_line_next` bit 9, which needs a frame of more than 512 lines, and two
  that change bits the design may not use.

## Targets and results

Figures come from the full sign-off of `runs/third_layout.rst` (commit
cb5d4ab) unless a row names another run. Timing is extracted, with 5% derates
and the specification's uncertainties.

| Target | Specification | Measured |
|---|---|---|
| clk_pix setup, slow 1.08 V 125 C, func | 7.27 ns, WNS >= 0 | WNS +0.775 ns, TNS 0 |
| Hold, slow and fast, every mode | >= 0 | +0.041 ns (func, fast) |
| ring_clk, shift and capture | 40 ns, 50 ns | met (shift and capture WNS above +27 ns) |
| Port budgets | 2.9 ns clk_pix, 16 ns ring, 20 ns test | sdc and slack checks pass |
| Clock insertion delay | <= 3.0 ns | 2.266 ns clk_pix, 1.278 ns ring_clk (slow, clock tree report) |
| Clock skew | <= 0.6 ns | 0.193 ns clk_pix, 0.037 ns ring_clk (slow, clock tree report) |
| Clock-pin slew, typical | <= 150 ps | 73.7 ps |
| Front latency | <= 18 cycles | 16 (bench workload) |
| Rear latency | <= 6 cycles | 5 (bench workload) |
| Throughput | 1 pixel per clock | 1.000 (bench workload) |
| Outline | die <= 2,434,100 um2, core 4.9 to 5.1:1 | 2,434,087 um2, 5.004:1 |
| Starting utilization | 52% | 52.5% of the floorplan (check-utilization); 55.2% final |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | routing check passes |
| Static IR drop | <= 3% per rail | 0.042% VDD, 0.041% VSS, fed at the crossings of an assumed TopMetal2 grid (10 um straps, 200 um pitch a net, east to west; integration notes, section 5) |
| DRC, LVS | clean | 0 markers (main and well rules), LVS clean |
| Power on the workload | none | 39.0 mW |

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design and bench checks, synthesis and
the layout flow through detailed placement with its gates (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected
supplies), the floorplan and scan check and its failure test, the equivalence
proof of the placed netlist against the RTL, and the early sign-off on the
placed design, and the bench's coverage and mutant bars. Results go to `build/`, which may be a link to a cache folder.

`make signoff` rebuilds every result from the committed files through routing
and GDS, runs the full sign-off and the project's own checks. It runs outside
continuous integration. `make endpoint-report` lists the worst hold endpoints
of every mode and corner from the last sign-off's parasitics.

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
| `flow/` | floorplan, pin, power-grid, scan, clock-tree, routing and repair hooks and flow settings |
| `scripts/` | the project's own checks (floorplan and scan, clock tree, reset X, scan shift, utilization) and the layout picture |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and records of the runs that decided something |
| `tools/` | tool layer: make include, synthesis script, versions |

# vdcm_edec

vdcm_edec is the substream demultiplexer and entropy decoder of a VESA VDC-M
display stream decoder in a panel timing controller. It takes the compressed
stream from the eDP receiver as 64-bit mux words on the link clock, hands each
word to one of four substreams by a model of the encoder's balance FIFOs, keeps
each substream in two 512x32 two-port SRAMs, and decodes one block header lane
and three component lanes into 160-bit words for the reconstruction block, one
group of four samples per component per core cycle. It is one flat block on
IHP SG13G2 with eight RM_IHPSG13_2P_512x32_c2_bm_bist macros, at 115 MHz on the
core clock.

![placed layout](doc/layout_placed.png)

**Status: signed off.** The sign-off command gives SIGNOFF PASS, in the func
and shift modes at the slow, typical and fast corners, on the routed layout
that the flow at commit c2c6cfa builds from the RTL of f790620 (the run at
437b297, recorded in runs/signoff.csv), and the three manufacturability checks
read 0 on it. Nothing is pending.

The RTL changed after its freeze to fix cases that a second review of the plan
found (the design review document, rows DR-13 to DR-18): link_ready now stays
low after a reset until the core has taken START, START and COMMIT writes are
acknowledged only once they have taken effect, and the fill target is clamped
to 12 to 64 so that a slice start never waits for the link. The outline stayed
as fixed at the freeze. The earlier signed-off layout (8860cb9, run
signoff-2026-12-20c) and its clean-clone rebuild (a0a4882) are kept in runs/
but no longer describe the design. `make signoff` from a fresh clone at 4e77656
rebuilt the same layout, gave SIGNOFF PASS with the record check passing
against runs/signoff.csv (every figure equal), and passed the project's own
scripts ([record](runs/clean-checkout-2026-12-20b/record.rst)); the lock check
was not applicable in that clone and passes in the project's own tree.

The picture shows the placed design: the eight SRAM strips in four rows with
channels A and B, the east region with the lanes and output stage, the south
band, and the northeast keep-out. Routed pictures are in runs/.

## Targets and results

Figures are from the [signed-off run](runs/signoff-2026-12-20e/record.rst) on
the layout of c2c6cfa, and the project's own checks on that layout, unless
the From column says otherwise.

| Target | Limit | Measured | From |
|---|---|---|---|
| sign-off at both corners, both modes | SIGNOFF PASS | SIGNOFF PASS, 29 checks | signed-off run |
| setup, every mode and corner | 0 ns or better | +1.258 ns (func, slow) | signed-off run |
| hold, every mode and corner | 0 ns or better | +0.063 ns (fast) | signed-off run |
| clock skew per domain | at most 0.6 ns | 0.274 / 0.090 / 0.022 ns (core, link, config) | checks/clock_skew.tcl |
| insertion delay | at most 2.7 ns | 1.420 ns (core) | checks/clock_skew.tcl |
| static IR drop per rail | at most 3% | 0.35% VDD, 0.43% VSS | signed-off run |
| clock trunk wires below Metal4 | 0 | 0 | checks/clock_trunks.py, [layout record](runs/trunks-2026-12-20b.rst) |
| padding violations | 0 | 0 | checks/padding.py |
| block shapes on reserved Metal5 tracks | 0 | 0 | checks/reserved_tracks.py |
| DRC and LVS | no marker, every pin on its net | 0 markers, LVS pass | signed-off run |
| throughput, sustained workload at fill target 12 | at most 4.0 cycles per block | 4.000 | signed-off run, bench run workload |
| throughput, dense run inside a sparse slice | at most 4.0 cycles per block | 4.000 | signed-off run, bench run dense |
| whole-picture rate, 320-block slices at fill target 64 | at most 4.4 cycles per block | 4.234 (at 9.76 bits per pixel) | signed-off run, bench run picture_rate |
| size | about 31,000 cells | 31,524 after synthesis (29,645 without buffers and ties) | signed-off run |
| starting utilization | 52%, padding excluded | 52.06% in the outline fixed at RTL freeze (52.01% at the freeze) | checks/floorplan.py |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | signed-off run |
| coverage | 90% of lines and branches | 99.3% of lines, 98.1% of branches | signed-off run |
| scan shift through every chain | pass | pass, 8 chains | make scan-shift on the final netlist |
| no unknown control output after reset | pass | pass | make xcheck |

The block is one level, so the sign-off run's timing is its flat timing. The
IR-drop figure rests on feed points where an assumed chip TopMetal2 grid of
100 um pitch crosses the block's TopMetal1 pins (flow/power_sources.py). The
Liberty and SPEF views are extracted with the kit's nominal rules at every
corner (doc/integration.rst).

## Closed and open

Closed: the specification and interface, the balance model check (two Murphi
models, `make model`), the reference model and stream generator, the RTL at
full size (frozen at 41ae962, changed after the freeze at 12a8f60 and
f790620), the self-checking testbench with twelve runs, the lane unit test at
96, 128 and 160 bits, the four-state check, the scan shift simulation through
all eight chains, constraints for the func and shift modes, synthesis,
floorplan, power grid with the reserved Metal5 tracks, scan insertion,
placement, clock trees, routing, GDS, the ECO stage (run on the routed design
with nothing to fix), the hand-off views, and the whole sign-off run with the
three manufacturability checks at zero.

Open: nothing in signoff/pending. The size check's bar in the limits is twice
the requirements' estimate of about 31,000 cells, so the size target is judged
by the figure in the table above.

Known weaknesses: two mutants survive that no Verilator bench can see (an
index that Verilator wraps to the same bits, and a register read only with a
reset valid bit); the picture-request mutant is caught only with the register
clock slower than a picture; the fast-corner hold margin is 63 ps; the
queue-room test stops the lanes only two group times before they would run
dry, so a small change of the stream could make it test lane starvation
instead; the check that a START acknowledge follows the end of a reset by two
clk_cfg edges rests on the synchronizer's depth, which the interface does not
state as a minimum; the routing stage draws the route of a two-pin clock trunk
net that the router keeps taking below Metal4, which has been needed for one
net (a link FIFO clock gate and its abutting root buffer).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | block testbench, four-state testbench, lane unit test |
| model/ | reference model and stream generator (Python) |
| tests/cases/ | generated test cases, made by model/streamgen.py |
| proto/ | Murphi models of the balance model |
| constraints/ | SDC for the func and shift modes |
| flow/ | floorplan, grid, scan, placement, clock tree, routing, GDS and ECO stages (OpenROAD Tcl, KLayout Python), make rules |
| checks/ | manufacturability, floorplan, scan and skew checks |
| signoff/ | sign-off configuration and the specification's limits |
| tools/ | tool-specific scripts, make include, versions: see tools/README.rst |
| doc/ | specification, interface, integration notes, design review, balance model check |
| runs/ | table of runs and a record of each run that decided something |

## Building and testing

The project needs the sign-off command `signoff`, the synthesis, place-and-route,
simulation and equivalence tools named in tools/README.rst, OpenROAD, KLayout,
Verilator, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. The balance model
check needs the Debian package rumur.

The test command, which CI runs through .ci/run:

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage checks, the flow
through placement with its checks (unconstrained endpoints, SDC names that match
nothing, illegal macros, unconnected supplies, padding, reserved tracks,
floorplan and scan targets), the equivalence of the placed netlist with the RTL,
the early sign-off run on the placed DEF, the four-state check and the lane unit
test. Other targets: `make synth`, `make place`, `make final` (GDS), `make eco`,
`make views` (the hand-off views), `make signoff` (the layout rebuilt to GDS,
the hand-off views, the routed layout's checks, the whole sign-off run and the
scan shift, four-state and lane checks on the final netlist), `make model`,
`make cases`.
`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.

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
that the flow at commit 8860cb9 builds (the run recorded in runs/signoff.csv),
and the three manufacturability checks read 0 on it. `make signoff` from a
fresh clone at a0a4882 rebuilt the same layout, gave SIGNOFF PASS with the
record check passing against runs/signoff.csv, and passed the project's own
scripts (routed-layout checks, scan shift, four-state and lane checks); the
lock check was not applicable in that clone, which had no locked limits beside
it, and passes in the project's own tree. One item stays in signoff/pending:
the locked size limit misstates the requirements' figure.

The picture shows the placed design: the eight SRAM strips in four rows with
channels A and B, the east region with the lanes and output stage, the south
band, and the northeast keep-out. Routed pictures are in runs/.

## Targets and results

Figures are from the [signed-off run](runs/signoff-2026-12-20c/record.rst) on
the layout of 8860cb9, and the project's own checks on that layout, unless
the From column says otherwise.

| Target | Limit | Measured | From |
|---|---|---|---|
| sign-off at both corners, both modes | SIGNOFF PASS | SIGNOFF PASS, 29 checks | signed-off run |
| setup, every mode and corner | 0 ns or better | +1.130 ns (func, slow) | signed-off run |
| hold, every mode and corner | 0 ns or better | +0.054 ns (fast) | signed-off run |
| clock skew per domain | at most 0.6 ns | 0.394 / 0.060 / 0.011 ns (core, link, config) | checks/clock_skew.tcl |
| insertion delay | at most 2.7 ns | 1.656 ns (core) | checks/clock_skew.tcl |
| static IR drop per rail | at most 3% | 0.35% | signed-off run |
| clock trunk wires below Metal4 | 0 | 0 | checks/clock_trunks.py, [clock trunk record](runs/trunks-2026-12-20/record.rst) |
| padding violations | 0 | 0 | checks/padding.py |
| block shapes on reserved Metal5 tracks | 0 | 0 | checks/reserved_tracks.py |
| DRC and LVS | no marker, every pin on its net | 0 markers, LVS pass | signed-off run |
| throughput, sustained workload at fill target 12 | at most 4.0 cycles per block | 4.000 | signed-off run, bench run workload |
| throughput, dense run inside a sparse slice | at most 4.0 cycles per block | 4.000 | signed-off run, bench run dense |
| size | about 31,000 cells | 31,358 after synthesis (29,713 without buffers and ties); 38,995 placed | signed-off run; [synthesis record](runs/synth-window-2026-12-19.rst) |
| starting utilization | 52%, padding excluded | 52.01% (53.05% with padding) | [placement record](runs/place-2026-12-19/record.rst), 50d21ab |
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
full size (frozen at 41ae962), the self-checking testbench with nine runs, the
lane unit test at 96, 128 and 160 bits, the four-state check, the scan shift
simulation through all eight chains, constraints for the func and shift modes,
synthesis, floorplan, power grid with the reserved Metal5 tracks, scan
insertion, placement, clock trees, routing, GDS, the ECO stage (run on the
routed design with nothing to fix), the hand-off views, and the whole sign-off
run with the three manufacturability checks at zero.

Open (signoff/pending): the locked planned size of 62,000 cells misstates the
requirements' 31,000; the design is sized to the requirements.

Known weaknesses: two mutants survive that no Verilator bench can see (an
index that Verilator wraps to the same bits, and a register read only with a
reset valid bit); the picture-request mutant is caught only with the register
clock slower than a picture; the fast-corner hold margin is 54 ps; the SRAM
clock pins arrive 0.13 to 0.28 ns ahead of the channel registers rather than
balanced with them, which eases hold and leaves 1.1 ns of setup on the read.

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

It runs the sign-off command's lock, design, bench and mutants checks, the flow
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

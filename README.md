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

![layout by unit](doc/layout_units.png)

**Status: release 1.0, signed off.** Release 1.0 is commit cd8709a. `make
signoff` in a fresh clone of it rebuilt the routed layout that the flow at
84be285 builds from the RTL of e7e45bf, and the sign-off command's release run
gave SIGNOFF PASS in the func and shift modes at the slow, typical and fast
corners, with nothing pending, the record check passing and the eight planted
faults of the project's own checks caught. The three manufacturability checks
read 0, and the project's own scripts passed
([release run](runs/release-1.0/record.rst),
[release notes](doc/release_notes.rst)).

The RTL changed after its freeze to fix cases found by a second review of the
plan and before release 1.0 (the design review document, rows DR-13 to DR-19):
link_ready stays low after a reset until the core has taken START, START and
COMMIT writes are acknowledged only once they have taken effect, the fill
target is clamped to 12 to 64 so that a slice start never waits for the link,
and a config reset no longer clears the BUSY synchronizer, so that a START
write held over it while the core decodes is acknowledged. The outline stayed
as fixed at the freeze. Earlier layouts and their runs are kept in runs/ but
no longer describe the design.

The picture shows the final layout with each unit in its own colour
(`make layout-picture`, from `make unit-picture`): the eight SRAM strips in
four rows with channels A and B, the link FIFO in the west column, the lanes
and output stage in the east region, the south band with the register file,
the balance queue and the substream 3 lane, and the northeast keep-out.

## Targets and results

Figures are from the [release run](runs/release-1.0/record.rst), `make
signoff` in a fresh clone of cd8709a, and the project's own checks in that
run, unless the From column says otherwise.

| Target | Limit | Measured | From |
|---|---|---|---|
| sign-off at both corners, both modes | SIGNOFF PASS | SIGNOFF PASS with the release bars, 31 checks | release run |
| setup, every mode and corner | 0 ns or better | +1.192 ns (func, slow) | release run |
| hold, every mode and corner | 0 ns or better | +0.120 ns (fast) | release run |
| clock skew per domain | at most 0.6 ns | 0.286 / 0.060 / 0.023 ns (core, link, config) | checks/clock_skew.tcl |
| insertion delay | at most 2.7 ns | 1.578 ns (core) | checks/clock_skew.tcl |
| static IR drop per rail | at most 3% | 0.31% VDD, 0.33% VSS | release run |
| clock trunk wires below Metal4 | 0 | 0 | checks/clock_trunks.py |
| padding violations | 0 | 0 | checks/padding.py |
| block shapes on reserved Metal5 tracks | 0 | 0 | checks/reserved_tracks.py |
| DRC and LVS | no marker, every pin on its net | 0 markers, LVS pass | release run |
| throughput, sustained workload at fill target 12 | at most 4.0 cycles per block | 4.000 | release run, bench run workload |
| throughput, dense run inside a sparse slice | at most 4.0 cycles per block | 4.000 | release run, bench run dense |
| whole-picture rate, 320-block slices at fill target 64 | at most 4.4 cycles per block | 4.234 (at 9.76 bits per pixel) | release run, bench run picture_rate |
| size | about 31,000 cells | 31,414 after synthesis (29,584 without buffers and ties) | release run |
| die area | at most 3,445,793 um2, the outline fixed at RTL freeze | 3,445,792 um2 (2,273.28 x 1,515.78 um) | release run, goal |
| starting utilization | 52%, padding excluded | 52.05% in the outline fixed at RTL freeze (52.01% at the freeze) | checks/floorplan.py |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | release run |
| coverage | 90% of lines and branches | 99.3% of lines, 98.1% of branches | release run |
| scan shift through every chain | pass | pass, 8 chains | make scan-shift on the final netlist |
| no unknown control output after reset | pass | pass | make xcheck |
| LEF abstract true of the layout | pass | pass, 0 faults | checks/abstract.py in make views |
| planted faults of the project's own checks | each caught | 8 of 8 | release run |

The size check's bar in the limits is twice the requirements' estimate of
about 31,000 cells, so the size target is judged by the figure in the table.
The block is one level, so the release run's timing is its flat timing. The
IR-drop figure rests on feed points where an assumed chip TopMetal2 grid of
100 um pitch crosses the block's TopMetal1 pins (flow/power_sources.py). The
hand-off SPEF and Liberty views carry the parasitics that the sign-off command
times at each corner, and a read-back of the views alone gives slack within
0.064 ns of the release run in every mode and corner (doc/integration.rst).

## Closed and open

Closed: the specification and interface, the balance model check (two Murphi
models, `make model`), the reference model and stream generator, the RTL at
full size (frozen at 41ae962, changed after the freeze at 12a8f60, f790620 and
e7e45bf), the self-checking testbench with twelve runs, the lane unit test at
96, 128 and 160 bits, the four-state check, the scan shift simulation through
all eight chains, constraints for the func and shift modes, synthesis,
floorplan, power grid with the reserved Metal5 tracks, scan insertion,
placement, clock trees, routing, GDS, the ECO stage (run on the routed design
with nothing to fix), the hand-off views with the abstract check and the
read-back, planted faults for each of the project's own checks, and the
release run with the three manufacturability checks at zero.

Open: nothing in signoff/pending.

Known weaknesses: two mutants survive that no Verilator bench can see (an
index that Verilator wraps to the same bits, and a register read only with a
reset valid bit); the picture-request mutant is caught only with the register
clock slower than a picture; the queue-room test stops the lanes only two
group times before they would run dry, so a small change of the stream could
make it test lane starvation instead; the START acknowledge bounds of the
interface hold while clk_core runs at least about three times as fast as
clk_cfg, and the testbench checks them only at the rated clocks and the one
slow clk_cfg case; the sign-off command times cells with the flow platform's copy
of the kit's Liberty, an older revision than the kit's own, which gives 0.018
ns less hold slack at the fast corner (0.102 ns) in the read-back; the routing
stage draws the route of a two-pin clock trunk net that the router keeps
taking below Metal4 where the re-stacking rounds fail, which the release
layout did not need; a legalizer that ignores the abstract's OVERLAP shapes
moves cells out of the keep-out (doc/integration.rst).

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
simulation and equivalence tools named in tools/README.rst, OpenROAD, OpenSTA,
KLayout, Verilator, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. The balance model
check needs the Debian package rumur.

The test command, which CI runs through .ci/run:

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage checks, the flow
through placement with its checks (unconstrained endpoints, SDC names that match
nothing, illegal macros, unconnected supplies, padding, reserved tracks,
floorplan and scan targets), the equivalence of the placed netlist with the RTL,
the early sign-off run on the placed DEF, the four-state check and the lane unit
test. Other targets: `make synth`, `make place`, `make final` (GDS), `make eco`,
`make views` (the hand-off views, the abstract check and the read-back),
`make signoff` (the layout rebuilt to GDS, the hand-off views, the routed
layout's checks, the whole sign-off run with the release bars and planted
faults, and the scan shift, four-state and lane checks on the final netlist;
the release run compares its figures with runs/signoff.csv, which
`SIGNOFF_OPTIONS=--record` renews in a run of its own),
`make unit-picture`, `make path-excerpt`, `make model`, `make cases`.
`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.

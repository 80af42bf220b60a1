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

**Status: not signed off.** The whole sign-off run passes every check on the
routed layout (run record *first whole sign-off run*; the recorded run follows
below), but two of the three manufacturability checks that the project makes
itself are not yet all at zero: two clock trunk wires remain below Metal4.
They stand in signoff/pending with the locked size limit, which is twice the
requirements' figure.

The picture shows the placed design: the eight SRAM strips in four rows with
channels A and B, the east region with the lanes and output stage, the south
band, and the northeast keep-out. Routed pictures are in runs/.

## Targets and results

Figures from the whole sign-off run unless the From column says otherwise.
The sign-off run is the one recorded in runs/signoff.csv.

| Target | Limit | Measured | From |
|---|---|---|---|
| sign-off at both corners | SIGNOFF PASS | FAIL on record only, 29 checks pass | [first whole sign-off run](runs/signoff-2026-12-20a/record.rst), layout of 45c87fe |
| setup, every mode and corner | 0 ns or better | +1.236 ns (func, slow) | first whole sign-off run |
| hold, every mode and corner | 0 ns or better | +0.046 ns (fast) | first whole sign-off run |
| clock skew per domain | at most 0.6 ns | 0.394 / 0.056 / 0.012 ns (core, link, config) | checks/clock_skew.tcl on the layout of 62c8de6 |
| insertion delay | at most 2.7 ns | 1.655 ns (core) | checks/clock_skew.tcl on the layout of 62c8de6 |
| static IR drop per rail | at most 3% | 0.33% | first whole sign-off run |
| clock trunk wires below Metal4 | 0 | 2 (open) | [clock trunk record](runs/trunks-2026-12-20/record.rst), 62c8de6 |
| padding violations | 0 | 0 | checks/padding.py, routed layout of 62c8de6 |
| block shapes on reserved Metal5 tracks | 0 | 0 | checks/reserved_tracks.py, routed layout of 62c8de6 |
| DRC and LVS | 0 | 0 markers, LVS pass | first whole sign-off run |
| throughput, sustained workload at fill target 12 | at most 4.0 cycles per block | 4.000 | bench run workload |
| throughput, dense run inside a sparse slice | at most 4.0 cycles per block | 4.000 | bench run dense |
| size | about 31,000 cells | 31,366 after synthesis (29,713 without buffers and ties); 38,727 placed | [synthesis record](runs/synth-window-2026-12-19.rst), 527b3d6 |
| starting utilization | 52%, padding excluded | 52.01% (53.05% with padding) | [placement record](runs/place-2026-12-19/record.rst), 50d21ab |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | first whole sign-off run |
| coverage | 90% of lines and branches | 99.3% of lines, 98.1% of branches | first whole sign-off run |

The block is one level, so the sign-off run's timing is its flat timing. The
IR-drop figure rests on feed points where an assumed chip TopMetal2 grid of
100 um pitch crosses the block's TopMetal1 pins (flow/power_sources.py).

## Closed and open

Closed: the specification and interface, the balance model check (two Murphi
models, `make model`), the reference model and stream generator, the RTL at
full size (frozen at 41ae962), the self-checking testbench with nine runs, the
lane unit test at 96, 128 and 160 bits, the four-state check, the scan shift
simulation through all eight chains, constraints for the func and shift modes,
synthesis, floorplan, power grid with the reserved Metal5 tracks, scan
insertion, placement, clock trees, routing, GDS, the ECO stage, and every
check of the whole sign-off run.

Open (signoff/pending): two clock trunk wires below Metal4 (pin access at two
core tree pins), and the locked planned size of 62,000 cells, which misstates
the requirements' 31,000.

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
`make signoff` (the layout rebuilt to GDS, the routed layout's checks, the
whole sign-off run and the scan shift, four-state and lane checks on the final
netlist), `make model`, `make cases`.
`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.

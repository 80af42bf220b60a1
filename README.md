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

**Status: not signed off.** The RTL, testbench, constraints and the flow through
placement are in place and checked in CI. Clock trees, routing, the GDS and the
whole sign-off run are the open work.

## Targets and results

| Target | Limit | Measured | From |
|---|---|---|---|
| throughput, sustained workload at fill target 12 | at most 4.0 cycles per block | 4.000 | bench run workload, commit 41ae962 |
| throughput, dense run inside a sparse slice | at most 4.0 cycles per block | 4.000 | bench run dense, commit 41ae962 |
| size | about 31,000 cells | 31,366 after synthesis (29,713 without buffers and ties) | [synthesis record](runs/synth-window-2026-12-19.rst), commit 527b3d6 at 160 bits |
| starting utilization | 52%, padding excluded | 52.01% (53.05% with padding) | [placement record](runs/place-2026-12-19/record.rst), commit 50d21ab |
| setup, slow corner, clk_core | 0 ns or better | +0.93 ns placed, ideal clocks | placement record |
| setup, slow corner, clk_link / clk_cfg | 0 ns or better | +3.87 / +18.65 ns placed, ideal clocks | placement record |
| hold, slow and fast corners | 0 ns or better | open: -0.50 ns on SRAM inputs before the tree | placement record |
| clock skew per domain | at most 0.6 ns | open | |
| insertion delay | at most 2.7 ns | open | |
| static IR drop per rail | at most 3% | open | |
| clock trunk wires below Metal4 | 0 | open (no tree yet) | |
| padding violations | 0 | 0 on the placed layout | placement record |
| block shapes on reserved Metal5 tracks | 0 | 0 on the placed layout | placement record |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | sign-off mutants, commit c937baa |
| coverage | 90% lines and branches | 99.3% lines, 98.1% branches | sign-off coverage, commit c937baa |
| sign-off | SIGNOFF PASS at both corners | not run yet | |

## Closed and open

Closed: the specification and interface, the balance model check (two Murphi
models), the reference model and stream generator, the RTL at full size, the
self-checking testbench with nine runs, the lane unit test at 96, 128 and 160
bits, the four-state check, constraints for the func and shift modes,
synthesis, floorplan, power grid with the reserved Metal5 tracks, scan
insertion with eight chains, placement, and the equivalence of the placed
netlist with the RTL.

Open: the clock trees, routing, GDS, the manufacturability checks on the
routed layout, and the whole sign-off run at every corner.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | block testbench, four-state testbench, lane unit test |
| model/ | reference model and stream generator (Python) |
| tests/cases/ | generated test cases, made by model/streamgen.py |
| proto/ | Murphi models of the balance model |
| constraints/ | SDC for the func and shift modes |
| flow/ | floorplan, grid, scan, placement and report scripts (OpenROAD Tcl), make rules |
| checks/ | manufacturability, floorplan and scan checks (Python) |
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
test. Other targets: `make synth`, `make place`, `make model`, `make cases`.
`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.

# vdcm_edec

vdcm_edec is the substream demultiplexer and entropy decoder of a VESA VDC-M
display stream decoder in a panel timing controller. It takes the compressed
stream from the eDP receiver as 64-bit mux words on the link clock, hands each
word to one of four substreams by a model of the encoder's balance FIFOs, keeps
each substream in two two-port SRAMs, and decodes one block header lane and
three component lanes into 160-bit words for the reconstruction block, one
group of four samples per component per core cycle. It is one flat block on
IHP SG13G2 with eight SRAM macros. Releases 1.0 and 1.1 run the core clock at
115 MHz with RM_IHPSG13_2P_512x32_c2_bm_bist macros; release 1.2, the 150 MHz
grade, runs it at 150 MHz with RM_IHPSG13_2P_256x32_c2_bm_bist macros in the
same outline and pins; release 1.3 is a power ECO on the routed grade that
reads each waiting SRAM word once; release 1.4 is an ECO on release 1.3 that
keeps the config reset from changing levels and data under the running
core, a fault of every earlier release; release 1.5 is an ECO on release 1.4
that mends two faults at resets: a START write held over a short config
reset that could wait for ever with a slow clk_core, and a core or link reset
that could set STREAM_ERROR again after software had cleared it.

![layout by unit](doc/layout_units.png)

**Status: release 1.5, reset crossings of the register file mended: SIGNOFF
PASS in the sign-off command's whole run with the record (30 checks) at the
slow, typical and fast corners in the func and shift modes, and the three
manufacturability checks (the project's own) at 0.** Release 1.5's layout is
an ECO on the routed release 1.4 database: one tie cell added, two gates
removed, none moved ([sign-off run](runs/signoff-150-eco3-2026-12-22/record.rst),
[ECO run](runs/rcx-eco-2026-12-22/record.rst)), and SIGNOFF PASS with the
release bars (32 checks: the record check 19 of 19 and all eleven planted
faults caught) in the project tree at commit db20350, its build rebuilt from
empty ([release-bar run](runs/signoff-150-eco3-release-2026-12-22/record.rst)).
`make signoff` of all six configurations from a fresh clone was not run for
release 1.5. CI (.ci/run with an empty HOME) passed on a clean clone of
commit 0885adc in 14.2 min.

Release 1.4 takes a START whose request has passed the first stage of the
core's synchronizer when a config reset begins, and its sequencer answered a
start request only in IDLE. With clk_core below about 75 MHz, or stopped, the
register file could raise that request again after the reset to a core that
was already decoding, and the write then waited until a core or link reset.
In release 1.5 the start acknowledge follows the request in every state, so
such a request is answered and has no effect. In releases 1.1 to 1.4 a core
or link reset cleared the register file's stream error request synchronizer
and err_ack by paths that nothing orders, and a flag that software had
cleared during a handshake could be set again. In release 1.5 err_ack takes
the config reset alone and falls one clk_cfg edge after the synchronized
request, and the BUSY synchronizer's first stage alone takes those resets.
Two new tests fail on release 1.4 and pass on release 1.5: a START write to
an idle core at clk_core 25.760 ns with a 3.8 ns config reset placed between
the core's second synchronizer stage and its take (`make rcx-start-test`, 10
points), and a copy of the top level whose request synchronizer clear comes
3 ns late, with a core reset 1 ns before the clk_cfg edge after a clear of
the flag (`make rcx-error-test`). The port traces of the twelve locked
testbench runs equal release 1.4's at every clock edge, and REVISION stays
0x00000101 (specification and interface, Release 1.5;
[release notes](doc/release_notes.rst)).

**Status of release 1.4, config reset kept from running core logic: SIGNOFF
PASS in the sign-off command's whole run with the record (30 checks) at the
slow, typical and fast corners in the func and shift modes, and the three
manufacturability checks (the project's own) at 0, and SIGNOFF PASS with
the release bars (32 checks: the record check and all nine planted faults
caught).** Release 1.4's layout is
an ECO on the routed release 1.3 database: 13 cells added, 3 removed, none
moved ([sign-off run](runs/signoff-150-eco2-2026-12-21/record.rst),
[release-bar run](runs/signoff-150-eco2-release-2026-12-22/record.rst),
[ECO run](runs/cfr-eco-2026-12-21/record.rst)). `make signoff` in a fresh
clone of commit 21ee7f7 with an empty build folder rebuilt all five releases
and gave SIGNOFF PASS with the release bars on each configuration (release
1.4: 32 checks, record 19 of 19, 9 of 9 planted faults), and make exited 0
after the scan shift, four-state, lane, occupancy, port trace and config
reset checks ([release 1.4 run](runs/release-1.4/record.rst)).

In releases 1.0 to 1.3 the synchronized config reset clears both stages of
the core's start, picture and stream error synchronizers and, by another
path, the committed parameter set, and nothing orders the two. In a
simulation of release 1.3 with the first clear 3 ns behind the second, a
config reset up to 3 ns before the sequencer's copy edge made the core
decode with the register reset values (16 / 1 / 16) until a core reset;
other orders can hang it with BUSY at 1 or lose a stream error event. In
release 1.4 the config reset empties only the first stage of those
synchronizers, whose second stages take the core reset alone, and the
committed set has no reset, so the core sees the reset only at a clk_core
edge and never copies a cleared set. The config reset sweep
(`make cfr-reset-test`) runs the block with that 3 ns skew and the reset
swept over the last 4 ns before the copy edge and the START take: release
1.4 passes all 80 points, release 1.3 fails 30. The port traces of the
twelve locked testbench runs equal release 1.3's at every clock edge, and
REVISION stays 0x00000101 (specification and interface, Release 1.4;
[release notes](doc/release_notes.rst)).

**Status of release 1.3, port B reads on demand: SIGNOFF PASS with the
release bars, from a fresh clone, on all four releases.** `make signoff` in a
fresh clone of commit 4414322 with an empty build folder rebuilt releases
1.0 and 1.2 from their sources, made the release 1.1 and release 1.3 ECOs on
those routed databases, and ran the sign-off command with the release bars
on all four configurations: each gave SIGNOFF PASS in the func and shift
modes at the slow, typical and fast corners, with the record check and every
planted fault caught (release 1.3: 32 checks, 12 of 12 faults), and make
exited 0 after the scan shift, four-state, lane, occupancy and port trace
checks ([release 1.3 run](runs/release-1.3/record.rst)). Release 1.3 meets
every goal of its configuration: 45.65 mW at the grade's clocks against
release 1.2's 63.99 mW, the SRAMs 2.22 mW against 20.65 mW, 32 cells added,
none moved or removed
([sign-off run with the record](runs/signoff-150-eco1-2026-12-21/record.rst),
[ECO run](runs/rod-eco-2026-12-21/record.rst)).

Release 1.3 is release 1.2 with a held register per SRAM FIFO that marks
the word on the macro's read port, so that port B reads a waiting word once
(1.006 reads per word taken in the workload run, against 6.239). In
functional mode every port sees release 1.2's values in every cycle: the
port traces of all twelve testbench runs are equal at every clock edge, and
REVISION stays 0x00000101; four scan chains are one flop longer. The RTL
change is a patch in eco/read_on_demand/ that make applies to a copy of the
grade's sources, and eco/read_on_demand/eco.tcl edits the routed release 1.2
database, which the grade's flow rebuilds from the committed files; grade150/
and signoff/vdcm_edec_150.toml are unchanged. The FIFO unit test, four-state
with the kit's SRAM model, checks every word and the read rule at the macro
pins and catches five planted RTL faults ([release notes](doc/release_notes.rst)).

Release 1.2, the 150 MHz grade, gave SIGNOFF PASS with the release bars on
signoff/vdcm_edec_150.toml: 31 checks with the record check and all ten
planted faults caught
([release-bar run](runs/signoff-150-release-2026-12-21/record.rst)).

Release 1.2 is a new implementation of release 1.1 from its RTL, signed off as
vdcm_edec_150 (signoff/vdcm_edec_150.toml with the locked limits of the
grade): clk_core at 6.666 ns and clk_link at 8.333 ns, and release 1.1's
function, register map, REVISION value, port budgets, manufacturability rules,
outline, keep-out, pins and pin order. Its sources stand beside the releases'
in grade150/: the grade's modules are laid over release 1.1's patched RTL by
make, with its own constraints, floorplan script, flow settings and checks.
The memories are the 256x32 macros, whose 5.25 ns clock to output fits the
period, and the SRAM read enable now comes from a register, so no decision
logic reaches the macro pins. The locked testbench passes all twelve runs at
the grade's clocks with 4.000 / 4.000 / 4.234 cycles per block, and a
simulation-only assertion holds each substream FIFO to the specification's
bound of T - 5 words, which the whole-picture and big-group runs reach
([layout run](runs/grade150-layout-2026-12-21/record.rst),
[sign-off run](runs/signoff-150-2026-12-21/record.rst),
[release notes](doc/release_notes.rst)). Releases 1.0 and 1.1 still rebuild
from the same committed files with unchanged layouts.

Release 1.1 is commit c42ff9d, release
1.0 with an ECO that adds STATUS.STREAM_ERROR and the REVISION register.
`make signoff` in a fresh clone of it rebuilt release 1.0 from its frozen
sources, made the ECO on that routed database, and ran the sign-off command's
release run on both configurations: each gave SIGNOFF PASS in the func and
shift modes at the slow, typical and fast corners, with nothing pending, the
record check passing and every planted fault caught. The three
manufacturability checks read 0 on both layouts, and the project's own
scripts passed ([release 1.1 run](runs/release-1.1/record.rst),
[ECO run](runs/eco-stream-error-2026-12-20/record.rst),
[release notes](doc/release_notes.rst)). Release 1.0 is commit cd8709a
([release 1.0 run](runs/release-1.0/record.rst)).

After the release run the testbench patch of release 1.1 was tidied (commit
194b3b7: debug prints removed and failure messages labelled), and later the
testbench was made ready for a 150 MHz grade (commits 47429e6, 55c5967 and
29d1dcb): both releases' testbench drives clk_link from `+link_period_ns`
(default 10.416 ns) and counts its link waits in link cycles, the registers
run's commit sweep steps by clk_cfg cycles, the release 1.1 headers run steps
clk_cfg's phase where the clocks are near a whole ratio, and its resets run
holds a config reset at a slow clk_core to the interface's 6 Tcfg bound. The
released layouts, netlists and sign-off figures are unchanged; the function
checks (lock, design, bench, gatesim, mutants, coverage) were run again on
both configurations with the testbench of 29d1dcb and passed, with the same
bench, mutant and coverage figures
([testbench run](runs/bench-grade-trial-2026-12-20/record.rst)).

Release 1.1 reports a block header with the reserved mode code 3, which only a
corrupted stream or a parameter set that does not match the stream gives, in
STATUS bit 5 (write 1 to clear), and reads 0x00000101 at 0x001C, so that
firmware can tell it from release 1.0. The output words are the same. The
change came after hand-off, so rtl/, tb/, constraints/, flow/ and
signoff/vdcm_edec.toml are still release 1.0's: the RTL, testbench,
generator and constraint changes are patches in eco/stream_error/ that make
applies to a copy, and eco/stream_error/eco.tcl edits the routed release 1.0
database. It added 60 cells (9 scan flops, 30 gates, a clock leaf buffer and
20 repair buffers), moved or removed none, and left the pins, outline and LEF
abstract unchanged. Release 1.1 has its own sign-off configuration,
signoff/vdcm_edec_eco1.toml, with the same locked limits, the release 1.0
layout as its frozen start, and its own goals.

The RTL of release 1.0 changed after its freeze to fix cases found by a second
review of the plan (the design review document, rows DR-13 to DR-19), in the
outline fixed at the freeze. Earlier layouts and their runs are kept in runs/
but no longer describe the design.

The picture shows the release 1.0 layout with each unit in its own colour
(`make layout-picture`, from `make unit-picture`): the eight SRAM strips in
four rows with channels A and B, the link FIFO in the west column, the lanes
and output stage in the east region, the south band with the register file,
the balance queue and the substream 3 lane, and the northeast keep-out. The
ECO's cells are shown in its run record.

## Targets and results

Release 1.5 figures are from its whole sign-off run with the record on the
ECO layout of commit 0f6824f
([record](runs/signoff-150-eco3-2026-12-22/record.rst)) and the project's
own checks and tests on that layout and its sources
([ECO run](runs/rcx-eco-2026-12-22/record.rst)), unless the From column says
otherwise. Release 1.4 figures are from its whole sign-off run with the record on the
ECO layout of commit 759e1bc
([record](runs/signoff-150-eco2-2026-12-21/record.rst)) and the project's
own checks on that layout ([ECO run](runs/cfr-eco-2026-12-21/record.rst)),
unless the From column says otherwise; its release-bar run
([record](runs/signoff-150-eco2-release-2026-12-22/record.rst)) and the
release run of all five releases from a fresh clone
([record](runs/release-1.4/record.rst)) gave the same figures and caught its
nine planted faults. The config reset sweep row is from the ECO run record
(sources of commit c148dfc, whose RTL release 1.4 keeps), and the row of the
whole picture with a stream held in one substream from the
[rate run](runs/picture-rate-heavy-2026-12-21/record.rst) at commit 1ef91a4
(release 1.0 and 1.1 RTL at 115 MHz, release 1.3 and 1.4 RTL at the grade's
clocks; release 1.2 was not measured). Release 1.3 figures are from its whole sign-off run with the record on the
ECO layout of commit 3a9a503
([record](runs/signoff-150-eco1-2026-12-21/record.rst)) and the project's own
checks on that layout ([ECO run](runs/rod-eco-2026-12-21/record.rst)), unless
the From column says otherwise; the release run from a fresh clone
([record](runs/release-1.3/record.rst)) gave the same figures with the
release bars and caught its twelve planted faults. Release 1.2 figures are from the grade's sign-off runs on the layout of commit
5087571, the whole run ([record](runs/signoff-150-2026-12-21/record.rst)) and
the release-bar run with the same figures
([record](runs/signoff-150-release-2026-12-21/record.rst)), with the project's
own checks on that layout, unless the From column says otherwise. Release 1.1 figures are from the
[release 1.1 run](runs/release-1.1/record.rst), `make signoff` in a fresh
clone of c42ff9d, and release 1.0 figures from the
[release 1.0 run](runs/release-1.0/record.rst) in a fresh clone of cd8709a.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 | Release 1.4 | Release 1.5 | From |
|---|---|---|---|---|---|---|---|---|
| sign-off at both corners, both modes | SIGNOFF PASS | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 30 checks (whole run); 32 with the release bars | SIGNOFF PASS, 30 checks (whole run); 32 with the release bars | release runs |
| setup, every mode and corner | 0 ns or better | +1.192 ns (func, slow) | +1.192 ns (func, slow) | +0.423 ns (func, slow) | +0.419 ns (func, slow) | +0.419 ns (func, slow) | +0.419 ns (func, slow) | release runs |
| hold, every mode and corner | 0 ns or better | +0.120 ns (fast) | +0.120 ns (fast) | +0.133 ns (fast) | +0.134 ns (fast) | +0.134 ns (fast) | +0.134 ns (fast) | release runs |
| setup in shift | 0 ns or better | +6.713 ns | +6.483 ns | +17.73 ns | +17.73 ns | +17.73 ns | +17.73 ns | release runs |
| clock skew per domain | at most 0.6 ns | 0.286 / 0.060 / 0.023 ns | 0.286 / 0.060 / 0.022 ns | 0.315 / 0.061 / 0.020 ns | 0.314 / 0.061 / 0.020 ns | 0.314 / 0.061 / 0.021 ns | 0.314 / 0.061 / 0.021 ns | checks/clock_skew.tcl |
| insertion delay | at most 2.7 ns | 1.578 ns (core) | 1.578 ns (core) | 1.276 ns (core) | 1.276 ns (core) | 1.276 ns (core) | 1.276 ns (core) | checks/clock_skew.tcl |
| static IR drop per rail | at most 3% | 0.31% VDD, 0.33% VSS | 0.31% VDD, 0.33% VSS | 0.45% VDD, 0.54% VSS | 0.45% VDD, 0.54% VSS | 0.45% VDD, 0.54% VSS | 0.45% VDD, 0.54% VSS | release runs |
| clock trunk wires below Metal4 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | checks/clock_trunks.py |
| padding violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 | checks/padding.py |
| block shapes on reserved Metal5 tracks | 0 | 0 | 0 | 0 | 0 | 0 | 0 | checks/reserved_tracks.py |
| DRC and LVS | no marker, every pin on its net | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | release runs |
| throughput, workload at fill target 12 / dense run / whole picture | 4.0 / 4.0 / 4.4 cycles per block | 4.000 / 4.000 / 4.234 | 4.000 / 4.000 / 4.234 | 4.000 / 4.000 / 4.234 | 4.000 / 4.000 / 4.234 | 4.000 / 4.000 / 4.234 | 4.000 / 4.000 / 4.234 | release runs, bench |
| whole picture, stream of one substream at k 6 or 7, fill target 64 | 4.4 cycles per block | 4.648 (open) | 4.648 (open) | not measured | 4.695 (open) | 4.695 (open) | not measured (decoding unchanged) | make picture-rate-heavy |
| size | about 31,000 cells | 31,414 after synthesis | 31,658 after the patched synthesis | 31,279 after synthesis (estimate 34,000) | 30,985 after the patched synthesis | 31,079 after the patched synthesis | 31,036 after the patched synthesis | release runs; the grade's synthesis |
| die area | at most 3,445,793 um2 | 3,445,792 um2 | 3,445,792 um2 | 3,445,792 um2 | 3,445,792 um2 | 3,445,792 um2 | 3,445,792 um2 | release runs, goal |
| ECO: start cells moved, removed | 0 (releases 1.4 and 1.5: moved 0, removed at most 3 and 2, their configurations' goals) |  | 0, 0 |  | 0, 0 | 0, 3 | 0, 2 | release 1.1 run, goals |
| ECO: cells added | the budget derived in each ECO's run record (release 1.1: at most 83) |  | 60 |  | 32 (budget 56) | 13 (budget 18) | 1 (budget 6) | release 1.1 run, goal |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | release runs |
| coverage | 90% of lines and branches | 99.3% / 98.1% | 99.3% / 98.2% | 99.3% / 98.2% | 99.3% / 98.2% | 99.3% / 98.3% | 99.3% / 98.2% | release runs |
| scan shift through every chain | pass | pass, 8 chains | pass, 8 chains (chain 3 632 flops, chain 7 135) | pass, 8 chains (six of 626 flops, 533, 135) | pass, 8 chains (four of 627 flops, two of 626, 533, 135) | pass, 8 chains (release 1.3's lengths) | pass, 8 chains (release 1.3's lengths) | make scan-shift, make eco-scan-shift, make grade-scan-shift |
| no unknown control output after reset | pass | pass | pass | pass | pass | pass | pass | make xcheck, make eco-xcheck, make grade-xcheck |
| ECO netlist equal to the patched RTL | proved |  | EQUIVALENT |  | EQUIVALENT | EQUIVALENT | EQUIVALENT | make eco-eqcheck |
| LEF abstract true of the layout | pass | pass | pass, equal to release 1.0's | pass; pins equal release 1.1's | pass; pins equal release 1.2's | pass; pins equal release 1.3's | pass; pins equal release 1.2's | checks/abstract.py in make views; checks/pins.py |
| planted faults of the project's own checks | each caught | 8 of 8 | 8 of 8, and 4 of 4 of its own | 10 of 10, 3 of them its own | 12 of 12, 2 of them its own | 9 of 9, 1 of them its own | 11 of 11, 2 of them its own | release runs; the release-bar runs of releases 1.2, 1.4 and 1.5 |
| 150 MHz grade: lane loop at placement, header / component | at least 15% under release 1.1's 6.455 / 6.602 ns |  |  | 5.430 / 5.256 ns (16% / 20% under) |  |  |  | flow/report_loops.tcl on the grade's placement |
| 150 MHz grade: SRAM read enable and address from registers, read data into registers | 0 faults |  |  | 0 faults (336 pins) | 0 faults (336 pins) | 0 faults (336 pins) | 0 faults (336 pins) | checks/sram_pins.py |
| 150 MHz grade: crossing bounds one period of the capturing clock | 0 faults |  |  | 0 faults (142 func, 121 shift) | 0 faults (142 func, 121 shift) | 0 faults (139 func, 121 shift) | 0 faults (137 func, 121 shift) | checks/crossing_bounds.tcl |
| 150 MHz grade: FIFO occupancy bound held and reached | pass |  |  | pass, 59 of T - 5 = 59 words at T = 64 |  |  |  | make grade-occupancy |
| 150 MHz grade: final netlist equal to its RTL | proved |  |  | EQUIVALENT |  |  |  | make grade-eqcheck |
| 150 MHz grade: pins and outline equal release 1.1's | 0 differences |  |  | 0 differences, 337 pins | 0 differences, 337 pins | 0 differences, 337 pins | 0 differences, 337 pins | checks/pins.py |
| release 1.3: power at the grade's clocks, workload run | power_mw at most 52, macro_power_mw at most 8 (the configuration's goals) |  |  | 64.0 mW, SRAMs 20.7 mW | 45.7 mW, SRAMs 2.2 mW | 45.7 mW, SRAMs 2.2 mW | 45.7 mW, SRAMs 2.2 mW | sign-off runs |
| release 1.3: port B reads per word taken, workload run | at most 1.1 |  |  | 6.239 | 1.006 | not measured (FIFO unchanged) | not measured (FIFO unchanged) | make rod-reads-per-take |
| release 1.3: port trace against release 1.2, twelve runs | equal at every clock edge |  |  |  | equal | equal to release 1.3's (make cfr-trace-compare) | equal to release 1.4's (make rcx-trace-compare) | make rod-trace-compare, make cfr-trace-compare, make rcx-trace-compare |
| release 1.3: FIFO unit test and its planted faults | pass, each fault caught |  |  | fails (second reads) | pass, 5 of 5 caught | not run (FIFO unchanged) | not run (FIFO unchanged) | make rod-fifo-test, make rod-rtl-faults |
| hand-off views read back | within 0.065 ns of the release run | within 0.065 ns | within 0.065 ns | with the kit's Liberty 0.194 ns under at func slow setup (+0.229 against +0.423), open; with the sign-off's Liberty equal | with the kit's Liberty 0.194 ns under at func slow setup (+0.225 against +0.419), open; with the sign-off's Liberty equal | with the kit's Liberty +0.225 at func slow setup (0.194 under), open; with the sign-off's Liberty not run | with the kit's Liberty +0.225 at func slow setup (0.194 under), open; with the sign-off's Liberty not run | make views-readback, make grade-views |
| release 1.4: config reset sweep, 0.1 to 4.0 ns before the copy edge and the START take, clear delayed 3 ns | every point passes, release 1.3 fails |  |  |  | 30 of 40 copy-edge points fail | 80 of 80 pass | 80 of 80 pass | make cfr-reset-test, make cfr-reset-before, make rcx-config-reset-test |
| release 1.5: START write held over a 3.8 ns config reset at clk_core 25.760 ns, 10 points | acknowledged at every point, release 1.4 fails |  |  |  |  | no cfg_ack at any point | 10 of 10 pass | make rcx-start-test, make rcx-start-before |
| release 1.5: STREAM_ERROR cleared during a handshake, then a core reset whose request clear comes 3 ns late | reads 0 after the reset, release 1.4 fails |  |  |  |  | reads 1 | reads 0 | make rcx-error-test, make rcx-error-before |

The size check's bar in the limits is twice the requirements' estimate of
about 31,000 cells, so the size target is judged by the figure in the table;
for the grade the estimate was 34,000. The block is one level, so each run's
timing is its flat timing. The IR-drop figures rest on feed points where an
assumed chip TopMetal2 grid of 100 um pitch crosses the block's TopMetal1 pins
(flow/power_sources.py); the grade's supply pins, and so its feed points, are
release 1.1's. The hand-off SPEF and Liberty views carry the parasitics that
the sign-off command times at each corner. A read-back of each release's views
alone gives slack within 0.065 ns of its release run in every mode and corner
for releases 1.0 and 1.1; for the grade it is 0.194 ns under the sign-off
run at the func slow corner with the kit's own Liberty, and equal to it with
the Liberty that the sign-off command times with (doc/integration.rst). The grade's
power is 64.0 mW at its clocks against release 1.1's 35.3 mW at 115 MHz; its
SRAMs take 20.7 mW of it, most of it reads that the registered read enable
issues and the window does not take (runs/signoff-150-2026-12-21).

## Closed and open

Closed: the specification and interface, the balance model check (two Murphi
models, `make model`), the reference model and stream generator, the RTL at
full size (frozen at 41ae962, changed after the freeze at 12a8f60, f790620 and
e7e45bf), the self-checking testbench with twelve runs, the lane unit test at
96, 128 and 160 bits, the four-state check, the scan shift simulation through
all eight chains, constraints for the func and shift modes, synthesis,
floorplan, power grid with the reserved Metal5 tracks, scan insertion,
placement, clock trees, routing, GDS, the hand-off views with the abstract
check and the read-back, planted faults for each of the project's own checks,
release 1.0, and release 1.1: its interface and specification, the review
rows ECO-1 to ECO-5 with their covers, the RTL, testbench, generator and
constraint patches, the ECO stage with its clock and chain reports, its own
sign-off configuration with goals and planted faults, its checks and views,
and its release run; and, after it, the testbench's link period plusarg, its
trial at the 150 MHz grade's clocks (every release 1.1 run passes at 6.666 ns
clk_core with an 8.333 ns link, and all but the whole-picture rate with the
link at 10.416 ns), and the release 1.1 test gap. For release 1.2: the
grade's specification and interface sections, review rows G-1 to G-4 with
their covers, the 256x32 memories and their wrapper, the registered read
enable, the occupancy assertion with `make grade-occupancy`, constraints
whose bounds follow the periods, the floorplan with release 1.1's outline,
pins and supply pins, placement, clock trees, routing, GDS, views, the
grade's own checks (pins, SRAM read port, crossing bounds) each seen to fail
on a planted fault, its sign-off configuration with eleven planted faults, and
make ci and make signoff with the grade beside the releases. For release
1.3: the specification's and interface's release 1.3 sections, review rows
P-1 to P-3 with their covers, the RTL patch with its assertions, the locked
testbench's twelve runs at the grade's clocks with release 1.2's cycles per
block, the port trace compare, the FIFO unit test with five planted faults,
the reads per take script, the ECO stage with its driver check, clock and
chain reports, the ECO's checks (rules, floorplan, pins, SRAM pins, crossing
bounds, skew, scan shift, four-state, equivalence), views, the sign-off
configuration with its goals and twelve planted faults, the whole sign-off
run with the record, make ci and make signoff with release 1.3 beside
the others, and the release run of all four releases from a fresh clone,
which also stands for the fresh-clone run that release 1.2 lacked. For
release 1.4: the specification's and interface's release 1.4 sections and
the reset text, the RTL, design and constraint patches, the ECO stage with
its premise checks, the ECO's checks (rules, floorplan, pins, SRAM pins,
crossing bounds, skew, scan shift, four-state, equivalence), views, the
config reset sweep (seen to fail on release 1.3 and on a planted copy of
release 1.3's paths), the port trace compare against release 1.3, the
sign-off configuration with its goals and nine planted faults, the whole
sign-off run with the record and the release-bar run, make ci and make
signoff with release 1.4 beside the others. For release 1.5: the
specification's and interface's release 1.5 sections and the reset and
START text, the review rows RC-1 and RC-2, the RTL and design patches, the
ECO stage with its premise checks, the ECO's checks (rules, floorplan, pins,
SRAM pins, crossing bounds, skew, scan shift, four-state, equivalence),
views, the START and stream error reset tests (each seen to fail on release
1.4 and on a planted copy of release 1.4's RTL in the sign-off
configuration), release 1.4's config reset sweep, the port trace compare
against release 1.4, the sign-off configuration with its goals, reset
crossing reasons and eleven planted faults, the whole sign-off run with the
record and the release-bar run, make ci with release 1.5 beside the others,
and make signoff written to build and run release 1.5 beside the others (not
run in full from a fresh clone for release 1.5; see Open). The
interface's limit on clk_core around a config reset and the START row of
its requests that meet, and the fill targets 36 and 49 of the rate miss at
115 MHz, are settled in the documents. The interface's items on LINK_RESET at power-up, the
initial request rounds, unaligned addresses, a withdrawn link_valid, a COMMIT
while nothing is committed, a stopped clock and the LINK_RESET and BUSY edges
are settled in the documents.

Open, listed in signoff/pending:

- picture-rate-heavy: the whole-picture rate of at most 4.4 core cycles per
  block is missed at high fill targets by streams whose bits sit mostly in
  one substream. The testbench run picture_rate_heavy (component 1 at k 6 or
  7, the others skipped, 9.31 bits per pixel, fill target 64) measures 4.695
  on release 1.4's RTL at the grade's clocks and 4.648 on release 1.1's at
  115 MHz (`make picture-rate-heavy`, which fails; `make
  picture-rate-heavy-listed` in CI passes while the miss is listed). The
  measured streams meet 4.4 up to fill target 33 at the grade's clocks and 36
  at 115 MHz. The balance model's rounds of initial requests and the
  demultiplexer's one link word a core cycle give the heavy lane one word in
  four until a slice's 4 T initial words have passed, so the claim is
  stronger than the architecture meets; at 150 MHz the worst measured stream
  gives 511 Mpixel/s against the 536.7 of a 2560 x 1600 panel at 120 Hz
  (specification, Picture rate).
- readback-150: the hand-off views of releases 1.2 to 1.5 read back
  0.194 ns under their sign-off runs at the func slow corner with the kit's
  own Liberty (+0.229 ns against +0.423 ns for release 1.2, +0.225 against
  +0.419 ns for releases 1.3 to 1.5, on the same path, a lane group field
  register), against release 1.1's tolerance of 0.065 ns. The same read-back
  with the flow platform's Liberty, which the sign-off command times with,
  gave the sign-off figures exactly for release 1.2 (+0.423 / +0.407 ns slow,
  +1.662 / +0.133 ns fast; not run for releases 1.4 and 1.5), so the views and their
  parasitics are true and the difference is the Liberty revision; setup
  stays positive with either. It stands in signoff/pending under the
  project's own key readback-150, since the sign-off command does not judge
  the views.

Open, not a sign-off item: `make signoff` from a fresh clone with an empty
build folder, which rebuilds all six releases and runs their configurations
with the release bars, was last run for release 1.4 (commit 21ee7f7). For
release 1.5 a fresh clone rebuilt the release 1.5 layout byte-identical
(DEF md5 85b0b1e0), and the release-bar run of release 1.5's configuration
passed in a build rebuilt from empty; the other five configurations have not
been run again at release 1.5's commits, whose changes to them are the
Makefile's release 1.5 steps alone.

Known weaknesses of release 1.5: a core or link reset still clears three
register file levels at once, at an instant unrelated to clk_cfg (core-up,
which must fall at once so that no START is acknowledged after the reset has
begun, the synchronized stream error request and the LINK_RESET level); each
has at most two readers, and the specification (Release 1.5) shows for each
order of them that an outcome of the interface follows, which was judged by
reading the RTL, while the two new tests order only the stream error
clear; the START test runs at one clk_core period and the stream error test
at one fixed skew of 3 ns, standing in for the layout's delays; a config
reset needs clk_core running, and not slower than clk_cfg, from the
assertion of rst_cfg_n until the third clk_cfg edge after its release
(interface, Ports), as in release 1.4; REVISION stays 0x00000101, so firmware
cannot tell release 1.5 from releases 1.3 and 1.4.

Known weaknesses of release 1.4: a config reset still empties the first
stages asynchronously, so a second stage samples a first stage that changes
at that instant, once for each config reset; the config reset sweep
recommits the same parameters, so it tells the reset values from a committed
set but not one committed set from another, and covers the first copy and
the first START only; faults mended in release 1.5: a core or link reset can
set STREAM_ERROR again after software cleared it, and with clk_core below
about 75 MHz a START write held over a short config reset can wait until a
core or link reset.

Known weaknesses of release 1.3: the ECO stage's driver check stops on a
database where read_enable and rd_ready are one register, and the fallback
that the plan names for that case (a read_enable register of its own moved
onto the macro pins) is not written, since the rebuilt release 1.2 database
does not need it; held's clock comes from a leaf buffer of its own on
read_enable's branch net, not from read_enable's leaf, which already drives
the fanout limit of 8 flops; the take reaches the new gates as read_issued's
input (rd_req and not flush), which equals rd_req wherever the read enable
uses it; repair split a flush copy whose new buffer also drives a scan input
about 150 um away; the trace compare runs two-state, so it never sees an
unknown value, and the power-up case with an unknown B_DOUT is covered by
the four-state FIFO unit test alone.

Known weaknesses of release 1.2: the registered read enable reads the SRAM
in every cycle that the FIFO holds a word, so port B reads about six times as
often as the window takes words (6.239 reads per word taken in the workload
run), which release 1.3 removes.
The lane loop meets its 15% target by synthesis at the grade's clock alone;
a restructured window (decoded fill, pre-merged leading bits, registered
ready) shortened the component loops by a further 6% at placement for 20%
more cells and was not taken (runs/grade150-layout-2026-12-21). The read Gray
pointer of the link FIFO is bounded by the shorter core period, not by its
capturing link period, so that its bits' skew stays under one step.

Known weaknesses: two mutants survive that no Verilator bench can see (an
index that Verilator wraps to the same bits, and a register read only with a
reset valid bit), in both releases; the picture-request mutant is caught only
with the register clock slower than a picture; the queue-room test stops the
lanes only two group times before they would run dry; the START acknowledge
bounds of the interface hold while clk_core runs at least about three times as
fast as clk_cfg; the sign-off command times cells with the flow platform's
copy of the kit's Liberty, an older revision than the kit's own, which gives
0.018 ns less hold slack at the fast corner (0.102 ns) in the read-back; a
legalizer that ignores the abstract's OVERLAP shapes moves cells out of the
keep-out (doc/integration.rst). For release 1.1: the ECO rebuilds its own
address decode for 0x0018 and 0x001C instead of reaching the register file's,
which the layout does not name, so it has 30 gates where synthesis needs 13
of its own; the header step logic takes group_index from the sequencer and
the config reset's copy from the start handshake's synchronizer, 1.3 and
1.5 mm away, through repair buffers; the frozen check leaves filler cells
out of its counts, so the [frozen] table has no filler exception. Of eleven
deliberate RTL faults (`make eco-rtl-faults`) the release 1.1 testbench
caught ten, not a config reset that leaves the core's acknowledge
synchronizer running (runs/eco-stream-error-2026-12-20); the testbench after
release 1.1 catches all eleven (runs/bench-grade-trial-2026-12-20). Its new
case needs a clk_core of at least 241 ns and runs on one pair of headers, and
at 6.666 ns with the link at 10.416 ns the headers run needs three of its
four passes to meet every phase bin.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | block testbench, four-state testbench, lane unit test, the patch that adds the run picture_rate_heavy |
| model/ | reference model, stream generator and the whole-picture rate cases of streams held in one substream (Python) |
| tests/cases/ | generated test cases, made by model/streamgen.py |
| proto/ | Murphi models of the balance model |
| constraints/ | SDC for the func and shift modes |
| flow/ | floorplan, grid, scan, placement, clock tree, routing, GDS and ECO stages (OpenROAD Tcl, KLayout Python), make rules |
| checks/ | manufacturability, floorplan, scan and skew checks |
| signoff/ | sign-off configurations of releases 1.0 to 1.5, the specification's limits, and the pending list |
| eco/stream_error/ | release 1.1: patches to a copy of the sources, the ECO stage, its budget and pictures |
| grade150/ | release 1.2, the 150 MHz grade: its modules laid over release 1.1's RTL, constraints, floorplan and flow settings, design file, make rules and bench scripts |
| eco/read_on_demand/ | release 1.3: the RTL patch to a copy of the grade's sources, the ECO stage, FIFO unit test and planted faults, port trace compare, reads per take, budget and pictures |
| eco/config_reset/ | release 1.4: the RTL, design and constraint patches to a copy of release 1.3's sources, the ECO stage, the config reset sweep with its testbench and top level copy script, the port trace compare and pictures |
| eco/reset_crossing/ | release 1.5: the RTL and design patches to a copy of release 1.4's sources, the ECO stage, the START and stream error reset tests with their testbenches and RTL copy script, the port trace compare and pictures |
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

It runs, for release 1.0 and the patched sources of release 1.1 on one side,
for the 150 MHz grade on another, and for release 1.3's and release 1.4's
patched sources on a third and a fourth, and release 1.5's on a fifth, side by side, the sign-off command's
lock, design, bench, mutants and coverage checks, the flow
through placement with its checks (unconstrained endpoints, SDC names that match
nothing, illegal macros, unconnected supplies, padding, reserved tracks,
floorplan and scan targets), the equivalence of the placed netlist with the RTL,
the early sign-off run on the placed DEF, the four-state check and the lane unit
test, for the grade also the crossing bound, scan shift and occupancy
checks, for release 1.3 the FIFO unit test with its planted faults and
the port B reads per word taken, and for release 1.4 the config reset sweep
on release 1.4 and on release 1.3, which must fail, and the whole-picture
rate run picture_rate_heavy, which must miss as signoff/pending lists, and
for release 1.5 the START and stream error reset tests on release 1.5 and on
release 1.4, which must fail, and the config reset sweep. Other targets: `make synth`, `make place`, `make final` (GDS), `make eco`,
`make views` (the hand-off views, the abstract check and the read-back),
`make signoff` (the three layouts and the ECOs of releases 1.3, 1.4 and 1.5
rebuilt to GDS, every release's hand-off views, the routed layouts' checks,
the six sign-off configurations with the release bars and planted faults, and the
scan shift, four-state, lane, occupancy, port trace and config reset checks;
the release run compares its figures with runs/signoff.csv, which
`SIGNOFF_OPTIONS=--record` renews in a run of its own),
`make unit-picture`, `make path-excerpt`, `make model`, `make cases`.
Release 1.1: `make eco-sources` (the patched copy), `make eco-synth`,
`make eco-layout` (the ECO on the release 1.0 database), `make eco-netlist`,
`make eco-checks` (rules, floorplan, skew, scan shift, four-state check and
equivalence), `make eco-views`, `make eco-picture`, `make eco-budget`. After `make ci`, `make
eco-rtl-faults` runs the release 1.1 testbench on an RTL copy with no fault
and on eleven with one deliberate fault each, and `make eco-bench-trial` runs
all twelve runs at 6.666/8.333, 6.666/10.416 and 8.695/10.416 ns (clk_core
and clk_link periods), where a failing run is a result.
Release 1.2: `make grade-sources`, `make grade-synth`, `make grade-place`,
`make grade-final` (GDS), `make grade-netlist`, `make grade-checks` (rules,
floorplan, pins against release 1.1's abstract, SRAM read port, crossing
bounds, skew, scan shift, four-state, lane and equivalence checks), `make
grade-views`, `make grade-occupancy`, and `grade150/bench.sh` to run the
locked testbench at the grade's clocks on an RTL folder.
Release 1.3: `make rod-sources`, `make rod-synth`, `make rod-layout` (the ECO
on the release 1.2 database), `make rod-netlist`, `make rod-checks` (rules,
floorplan, pins, SRAM pins, crossing bounds, skew, scan shift, four-state,
FIFO unit test and equivalence), `make rod-views`, `make rod-fifo-test`,
`make rod-rtl-faults`, `make rod-reads-per-take` (`ROD_TRACE_RELEASE=1.2`
measures release 1.2, which fails the bar), `make rod-trace-compare`, `make
rod-picture`, `make rod-budget`.
Release 1.4: `make cfr-sources`, `make cfr-synth`, `make cfr-layout` (the ECO
on the release 1.3 database), `make cfr-netlist`, `make cfr-checks` (rules,
floorplan, pins, SRAM pins, crossing bounds, skew, scan shift, four-state and
equivalence), `make cfr-views`, `make cfr-reset-test`, `make
cfr-reset-before`, `make cfr-trace-compare`, `make cfr-picture`; `make
picture-rate-heavy` (`RATE_STREAM`, `RATE_FILL_TARGET` and the period
variables choose another stream or clock).
Release 1.5: `make rcx-sources`, `make rcx-synth`, `make rcx-layout` (the ECO
on the release 1.4 database), `make rcx-netlist`, `make rcx-checks` (rules,
floorplan, pins, SRAM pins, crossing bounds, skew, scan shift, four-state and
equivalence), `make rcx-views`, `make rcx-reset-tests` (`rcx-start-test`,
`rcx-error-test` and, on release 1.4, `rcx-start-before` and
`rcx-error-before`), `make rcx-config-reset-test`, `make rcx-trace-compare`,
`make rcx-picture`. `make signoff` builds and checks all six.
`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.

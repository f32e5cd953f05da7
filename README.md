# Wasp-SSE

Wasp-SSE is a dual-path LSTM speech separation engine for a cabin-audio SoC.
It separates the front talker from cabin noise on eight seat-zone streams at
48 kHz. Samples arrive on one 32-bit valid/ready stream tagged by stream
number, and the separated samples leave on an identical stream. Every matrix
product runs on one array of 24 INT8 multiply-accumulate lanes fed by six
ECC-protected weight banks, and four state banks hold each stream's chunk
buffer and inter-chunk state. The block is one flat ASAP7 hard macro,
`wasp_sse`, closed at 1.1 GHz at SS with a 4% aging derate and signed off
at 1.1 GHz and at 1.0 GHz, one layout for both speed grades. Its 16-lane
derivative Wasp-SSE 16, `wasp_sse16`, with four weight banks, is built from
the same sources as a hard macro of its own and signed off at 1.0 GHz.

![Routed layout of wasp_sse](doc/layout.png)

<img src="doc/layout16.png" alt="Routed layout of wasp_sse16" width="300">

The first picture is the routed layout of `wasp_sse` in release 1.5 and
1.6, from the recorded run 026, and the small one that of `wasp_sse16`
(242 x 171 um) from its recorded run 030.
[doc/placement.png](doc/placement.png) is its placement, and
[doc/status_clear.png](doc/status_clear.png) shows the wires that release 1.3
changed over release 1.2's register block (run 015).

## Releases

| Release | Commit | Change | Sign-off |
|---|---|---|---|
| 1.0 | 3dd1950 | First release | SIGNOFF PASS, 29 checks (run 010) |
| 1.1 | 512cf61 | `IRQ_ENABLE[1]` raises `irq` on corrected single errors, made as an ECO on the release 1.0 layout | SIGNOFF PASS for both configurations with the release bars (run 012) |
| 1.2 | 987708a | New base layout on release 1.1's footprint: the 1.1 change in the sources, 2,164 spare cells, a shorter clock tree | SIGNOFF PASS with the release bars (run 014) |
| 1.3 | af0e1ec | `STATUS` bits 2 and 3 write-1-to-clear, made in the metal layers alone on ten of release 1.2's spare cells | SIGNOFF PASS for releases 1.2 and 1.3 with the release bars (run 016) |
| 1.4 | 8c2c8bf | New base layout of release 1.3's function on release 1.1's footprint, with the area and power of repair taken back: 60,854 placed cells, 9,061.4 um2, 78.01 mW | SIGNOFF PASS with the release bars and every goal (run 023) |
| 1.6 | 1663f1c | Wasp-SSE 16, the 16-lane derivative `wasp_sse16`, laid out on its own outline from the same sources and scripts: 52,741 placed cells, 7,839.1 um2, 63.47 mW; `wasp_sse` unchanged, its final DEF byte for byte release 1.5's | SIGNOFF PASS for `wasp_sse` at both grades and `wasp_sse16` with the release bars and every goal (run 031) |
| 1.5 | b77a054 | A 1.1 GHz speed grade: new base layout of release 1.4's function on release 1.1's footprint, closed at 0.909 ns and signed off at 1.1 GHz and 1.0 GHz: 62,102 placed cells, 9,284.4 um2, 81.89 mW at 1.1 GHz and 78.21 mW at 1.0 GHz | SIGNOFF PASS for both grades with the release bars and every goal (run 027) |

### Release 1.6

Release 1.6 adds Wasp-SSE 16, the derivative for the SoC's entry variant
([doc/release_1_6.rst](doc/release_1_6.rst)): the same engine at
`LANES = 16`, with 16 lanes in four groups, four weight banks, the same four
state banks and a hidden size of 16, as the hard macro `wasp_sse16` with
every target of the specification at 1.0 GHz. One set of RTL builds both
products: the define `WASP_SSE16` sets the lane count and the top's name,
and every size follows from it. The bench, the model's cases
(`tests/cases/lanes16`) and the flow serve both; `make ... PRODUCT=wasp_sse16`
builds the derivative into `build/flow16` from the settings in
[flow/products](flow/products), and
[signoff/wasp_sse16.toml](signoff/wasp_sse16.toml) signs it off. The
24-lane block is rebuilt by the same scripts, with a final DEF byte for byte
release 1.5's (run 029), so release 1.5's two grades stand as they were.

The plan and its estimates came before any layout. The outline follows
from 52% of the first synthesis (run 028): with both state stacks of the
24-lane plan the die would be only 1.33 times as wide as high, so two state
banks stand alone at the north edge, which gives 242.352 x 171.180 um
(1.416). Four layout attempts (run 029) split the hub into three regions
and gave it one clock spine. The plan review's R6-1 to R6-7 found, among
others, four planted faults that the register block's change had broken
and a repair margin below the derivative's goal. The bench gained two
checks that also hold for the 24-lane block (each bank's decoder, the stop
behind a held output), and its hidden-loop assertion now counts from the
lanes' own accumulate (R5-9). `make adder-check` holds each product's
netlist to a kept lane adder (R5-1).

| Figure | `wasp_sse16` (goal) | Estimate before layout |
|---|---|---|
| Setup in func at SS, 1.0 GHz | +33.7 ps (at least +20) | |
| Hold at FF | +6.0 ps (at least +3) | |
| Register latency, skew at SS | 328.5 ps, 31.7 ps (at most 400, 45) | |
| Placed cells | 52,741 (at most 54,740) | 52,133 |
| Cell area | 7,839.1 um2 (at most 8,255) | 7,862.1 um2 |
| Power on the workload | 63.47 mW (at most 67.5) | 64.32 mW |
| Die | 242.352 x 171.180 um, 41,486 um2, 1.416 (within 1% of the outline at RTL freeze; 1.35 to 1.45) | |
| SLVT | 8.7% (at most 28%) | |
| Cycles a frame | 1,495 (at most 2,048) | 1,481 of passes |

All figures are sign-off's, from run 030.

Release 1.6 is commit 1663f1c. From a clean checkout of it, with `build/`
empty, `make signoff SIGNOFF_FLAGS=--release` rebuilt both products and gave
SIGNOFF PASS with the release bars for `wasp_sse_fast` (30 checks),
`wasp_sse` (31) and `wasp_sse16` (30), with the 12 goals and the record of
each and the nine planted faults of both products among them, and every
project check of both products passed (run 031, 105 minutes). The final
DEFs are byte for byte those of runs 026 and 030. Later commits change
documents and records only. Continuous integration (`.ci/run` on a clean
checkout with an empty `HOME`) passed on the release commit in 20 minutes,
beside the release run, and on the landing commit.

### Release 1.5

Release 1.5 adds a 1.1 GHz speed grade for the SoC's premium variant
([doc/release_1_5.rst](doc/release_1_5.rst)). It is a new base layout of
release 1.4's function on release 1.1's footprint, with the plan's 44 spare
clusters, closed with `clk` at 0.909 ns at SS and everything else of the
specification unchanged, and the same layout is signed off at 1.0 GHz.
`constraints/func.sdc` takes the period from `CORE_PERIOD_PS` (909 or 1000,
no default); [signoff/wasp_sse_fast.toml](signoff/wasp_sse_fast.toml)
(1.1 GHz) and [signoff/wasp_sse.toml](signoff/wasp_sse.toml) (1.0 GHz)
each include their locked limits and the shared
[signoff/wasp_sse_layout.toml](signoff/wasp_sse_layout.toml).

Release 1.4's layout at 909 ps missed setup by 65.6 ps on 493 endpoints
(run 024, `make period-analysis`); half of the failing paths ran from a
lane's start flag through a 32-bit ripple of full adders. The fixes: the
start flag selects after the lane adder, which is a kept module of its own
with a carry-selected high half (`rtl/mac_lane_adder.sv`, proved equal to
the plain sum by `make adder-proof`); synthesis aims at 94% of the period;
the routed repair rounds repair setup to 15 ps and hold to 5 ps; and the
tree stage splits a long net behind a clock gate. Run 025 gives every
attempt, the one not kept among them, and the design review's R5-1 to
R5-18 the plan review's findings.

| Figure | 1.1 GHz (goal) | 1.0 GHz (goal) | Release 1.4 at 1.0 GHz |
|---|---|---|---|
| Setup in func at SS | +18.1 ps (at least +10) | +109.1 ps (at least +20) | +25.4 ps |
| Hold at FF | +4.4 ps (at least +3) | +4.4 ps (at least +3) | +3.6 ps |
| Register latency, skew at SS | 360.6 ps, 41.3 ps (at most 400, 45) | the same | 368.8 ps, 40.1 ps |
| Power on the workload | 81.89 mW (at most 88.0) | 78.21 mW (at most 80.0) | 78.01 mW |
| Placed cells, cell area | 62,102, 9,284.4 um2 (at most 72,714, 9,878) | the same | 60,854, 9,061.4 um2 |
| SLVT | 10.3% (at most 28%) | the same | 8.9% |

All figures are sign-off's, from run 026. The grade costs 1,248 cells and
223 um2 over release 1.4 (449 from synthesis, 855 from slew repair at
placement, no register added), 0.20 mW at 1.0 GHz, and 3.68 mW more at
1.1 GHz, which the faster clock explains. The footprint is frozen against
release 1.1's; the views carry the functional constraints of each grade
(`wasp_sse_func.sdc`, `wasp_sse_func_fast.sdc`), and one timing model
serves both, as the integration notes give.

Release 1.5 is commit b77a054. From a clean checkout of it, with `build/`
empty, `make signoff SIGNOFF_FLAGS=--release` rebuilt every result and gave
SIGNOFF PASS with the release bars for both configurations (30 and 31
checks, the 12 goals of each, the nine planted faults, the frozen
footprint and the record among them), the figures equal to those of run
026, and every project check passed (run 027, 68 minutes); the final DEF
is byte for byte run 026's. Later commits change documents and records
only. Continuous integration (`.ci/run` on a clean checkout with an empty
`HOME`) passed on the release commit and on the landing commit.

### Release 1.4

Release 1.4 is a new base layout of release 1.3's function, with release
1.1's footprint and release 1.2's 44 spare clusters, that takes back the
area and power that release 1.2's layout spent on repair
([doc/release_1_4.rst](doc/release_1_4.rst)). A growth and power analysis
of release 1.2's layout came first (run 017, `make growth-analysis
power-analysis`): setup repair at placement had added 19,132 cells,
rebuilt 1,677 cones of logic and swapped 30,441 cells to another threshold
voltage, most on paths that met; the core reset's tree of synthesis served
registers of every column from each buffer; and the 1,938 registers on the
free clock took 2.34 mW, 801 of them the gate unit's data registers, whose
valid bits are set in 4.2% of the workload's cycles. The fixes answer those
rows: trees of synthesis rebuilt by location after the first placement,
synthesis run a second time on the first pass's floorplan, setup repair at
placement without cone rebuilding or threshold swaps, each lane's own
start-flag register and clock gates on the gate unit's stages (the two RTL
changes), an SLVT clock trunk, and the tap padding trimmed to the narrowest
band of register latency. Run 018 gives every attempt, those not kept
among them, and the design review's R4-1 to R4-18 the plan review's
findings.

Against release 1.2, release 1.4 has 60,854 placed cells instead of
72,714 (goal: at most 61,000), 9,061.4 um2 instead of 9,877.6 (at most
9,300), 78.01 mW instead of 80.0 (at most 79.0), 8.9% SLVT instead of
11.0%, setup +25.4 ps (at least +20), hold +6.4 ps at SS and +3.6
ps at FF (at least +3), a register latency of 368.8 ps (at most 400) and a
skew of 40.1 ps (at most 45), all in sign-off's figures of run 022. The
footprint is frozen against release 1.1's, so the SoC's floorplan, the
abstract and the pins do not change; the timing model's figures and the
power do, as the integration notes give. `STATUS` behaves as in release
1.3.

Release 1.4 is commit 8c2c8bf. From a clean checkout of it, with `build/`
empty, `make signoff SIGNOFF_FLAGS=--release` rebuilt every result and gave
SIGNOFF PASS with the release bars (31 checks, the 12 goals, the eight
planted faults of the `STATUS` clear, the frozen footprint and the record
among them), the figures equal to those of run 022, and every project
check passed (run 023, 40 minutes); the final DEF is byte for byte run
022's. Later commits change documents and records only. Continuous
integration (`.ci/run` on a clean checkout with an empty `HOME`) passed on
the landing commit.

### Release 1.3

Release 1.3 makes bits 2 (`DOUBLE`) and 3 (`SINGLE`) of `STATUS`
write-1-to-clear, so that a handler for one kind of error no longer clears
the other ([doc/interface.rst](doc/interface.rst), section Error
reporting). In releases 1.0 to 1.2 the only clear is a write of
`ECC_COUNT`, which clears both sticky bits and both counts, so a double
error that arrives while a single-error handler runs can be lost. The
change was made as [doc/release_1_3.rst](doc/release_1_3.rst) describes:
the RTL, model and testbench changes were patches applied to a copy of the
sources, and `rtl/`, `tb/` and `model/` stayed release 1.2's. The changed
logic was mapped onto ten spare cells of release 1.2, and only the 22 nets
that it touches were routed, on M2 to M4, with every other wire held as it
was. The release's own sign-off configuration froze the base layers, the
clock tree, the footprint and every layer from V4 up against release 1.2's
final DEF: 0 cells added, removed, moved or resized, and 32 nets differ,
the tie nets of the used spares among them. Eight planted faults, release
1.2's register block among them, each failed the bench.

Release 1.3 is commit af0e1ec. From a clean checkout of it, with `build/`
empty, `make signoff SIGNOFF_FLAGS=--release` rebuilt release 1.2, made the
change on it, and gave SIGNOFF PASS with the release bars for both
configurations (30 checks for release 1.2 and 31 for release 1.3, with
its frozen layers, goals, eight planted faults and record), and every
project check passed (run 016, 68 minutes). The final DEFs and figures
equal those of run 015.

`signoff` counts a cell none of whose pins is on a net as removed. The tie
cell of each used spare therefore keeps its output on its own net, with no
load and no wire, which is electrically the open output that the change
asks for.

### Release 1.2

Release 1.2 is a new base layout of the same block, as
[doc/release_1_2.rst](doc/release_1_2.rst) describes. The IRQ_ENABLE bit 1
change of release 1.1 stands in `rtl/`, `tb/` and `model/`, and the
testbench equals the locked copy. 44 clusters of spare cells (1.7% of the
cell area, [doc/physical.rst](doc/physical.rst), section Spare cells) let a
later change be made in the metal layers alone, and `make views` lists them
in `wasp_sse_spares.csv`. The clock tree is shorter: the register latency
at SS fell from 458 ps to 398.6 ps and the skew from 65.7 ps to 43.3 ps,
with no timing margin given away. Ports, pins, pin order and outline are
release 1.1's: the floorplan takes every signal pin from
[signoff/start/release_1_1_footprint.def](signoff/start/release_1_1_footprint.def),
which `scripts/footprint_start.py` cut from release 1.1's final DEF, and
sign-off's frozen check compares them with it. That file keeps the ten
SRAM macros as well as the die area, rows and pins, because sign-off stops
on a start that holds no cell ("start.v holds no cell"); the frozen check
does not compare them.

Release 1.2 is commit 987708a. From a clean checkout of it, with
`build/` empty, `make signoff SIGNOFF_FLAGS=--release` rebuilt every result
and gave SIGNOFF PASS with the release bars (30 checks, the frozen
footprint, the goals and the record among them), the figures and the final
DEF equal to those of run 013, and every project check passed (run 014, 31
minutes). Continuous integration passed on the commit.

### Release 1.0

Release 1.0 is commit 3dd1950. From a clean checkout of it, with `build/`
empty, `make signoff SIGNOFF_FLAGS=--release` rebuilt every result and ran
the whole sign-off with the release bars, which ended SIGNOFF PASS with 29
checks passed, the lock among them (run 010), and every project check after
it passed. Its figures equal those that the whole sign-off of run 008
recorded in [runs/signoff.csv](runs/signoff.csv) (which holds release
1.2's figures from run 013 on), and continuous
integration passed on the commit. The block is signed off, and
[signoff/pending](signoff/pending) is empty. An earlier release run on
commit 42f85d5 (run 009) passed too; the release commit adds the Vt mix
check to the project's own checks.

### Release 1.1

Release 1.1 adds bit 1 of `IRQ_ENABLE`, which raises `irq` on corrected
single errors in weight words ([doc/interface.rst](doc/interface.rst),
section Error reporting). It was made as an ECO on release 1.0's final
database, as [doc/release_1_1.rst](doc/release_1_1.rst) describes, with
its RTL, model and testbench changes as patches applied to a copy of the
sources and a sign-off configuration of its own with a `[frozen]` table
against release 1.0.

Release 1.1 is commit 512cf61. From a clean checkout of it, with `build/`
empty, `make signoff SIGNOFF_FLAGS=--release` rebuilt both releases and
gave SIGNOFF PASS for each configuration, 29 checks for release 1.0 and 31
for release 1.1 with its frozen checks, goals and planted fault, and every
project check passed on both layouts (run 012). The figures equal those that
run 011 recorded, and continuous integration passed on the commit.

### Building an earlier release

Every release is built from its own commit: `git checkout` 3dd1950 (1.0),
512cf61 (1.1), 987708a (1.2), af0e1ec (1.3), 8c2c8bf (1.4) or b77a054
(1.5), then
`make signoff` with `build/` empty. At 8c2c8bf this builds release 1.4's
layout at 1.0 GHz and signs off its one configuration. At af0e1ec this builds release 1.2, makes the change on it
and signs off both.

Since commit 55ac24b the main line holds release 1.3's function. The
changes of releases 1.1 and 1.3 are part of `rtl/`, `tb/` and `model/`, and
the testbench equals the locked copy. The patches, make fragments and
sign-off configurations of both changes are gone. The eight planted faults
of release 1.3 are faults of
[signoff/wasp_sse.toml](signoff/wasp_sse.toml), in
`tests/faults/status_*.patch`. The procedures of release 1.1's ECO stage
and of release 1.3's metal-only routing (`metal_route.tcl`,
`metal_final.tcl`) stay in [flow/eco](flow/eco), and the scripts of the
change in `scripts/`, for the next change. On the main line `make signoff`
builds both products of release 1.6 and signs off `wasp_sse` at both grades
and `wasp_sse16`. The 24-lane layout is release 1.5's, byte for byte.

## Targets and results

Release 1.0's figures come from run 010, release 1.1's from run 011 (which
run 012 repeated exactly), release 1.2's from run 013 (which run 014
repeated), release 1.3's from run 015 (which run 016 repeated), and release
1.4's from run 022 (which run 023 repeated), and release 1.5's from run 026
(which run 027 repeated), at 1.1 GHz and, where it differs, at 1.0 GHz.
Release 1.6 keeps release 1.5's 24-lane layout and adds `wasp_sse16`,
whose figures come from run 030 (which run 031 repeated).

| Target | Specification | Release 1.0 (run 010) | Release 1.1 (run 011) | Release 1.2 (run 013) | Release 1.3 (run 015) | Release 1.4 (run 022) | Release 1.5 (run 026) | Wasp-SSE 16, release 1.6 (run 030) |
|---|---|---|---|---|---|---|---|---|
| Core clock | 1.0 GHz, and 1.1 GHz from release 1.5, at SS (0.63 V, 100 C), 4% aging as a factor on 5% OCV, 30 ps setup uncertainty | setup slack +17.6 ps | +16.2 ps | +23.5 ps (goal: at least +16 ps) | +23.5 ps | +25.4 ps (goal: at least +20 ps) | +18.1 ps at 1.1 GHz (goal: at least +10 ps), +109.1 ps at 1.0 GHz (goal: at least +20 ps) | 1.0 GHz: +33.7 ps (goal: at least +20 ps) |
| Hold | met at SS and FF in every mode, 8 ps uncertainty | +3.4 ps at SS, +4.4 ps at FF | +3.4 ps at SS, +4.4 ps at FF | +13.5 ps at SS, +5.0 ps at FF (goal: at least +3 ps) | +13.5 ps at SS, +4.9 ps at FF | +6.4 ps at SS, +3.6 ps at FF (goal: at least +3 ps) | +14.4 ps at SS, +4.4 ps at FF (goal: at least +3 ps) | +16.7 ps at SS, +6.0 ps at FF (goal: at least +3 ps) |
| APB clock | 100 MHz, asynchronous | met, crossings bounded and listed | the same | the same | the same | the same | the same | the same |
| Scan shift | 100 MHz on 16 chains | setup slack +648 ps; 16 chains shift through in simulation | the same, chain 10 one flop longer | +652 ps; 16 chains shift through | +651 ps; 16 chains shift through the changed netlist | +618 ps; 16 chains shift through | +640 ps; 16 chains shift through | +655 ps; 16 chains shift through |
| Transition | 80 ps data, 50 ps clock at SS | no violation; clock slew 21.6 ps at TT | the same | no violation; 21.9 ps | no violation | no violation; 28.7 ps | no violation; 30.1 ps | no violation; 41.6 ps |
| Clock latency | register latency at SS at most 400 ps (release 1.2) | 458.0 ps | the same | 398.6 ps | 398.6 ps (clock tree frozen) | 368.8 ps | 360.6 ps | 328.5 ps (goal: at most 400 ps) |
| Clock skew | port registers within 50 ps of the mean; all registers at most 45 ps at SS (release 1.2) | 23 ps; 65.7 ps over all registers at SS | the same | 11.8 ps; 43.3 ps | 11.8 ps; 43.3 ps | 18.3 ps; 40.1 ps | 17.1 ps; 41.3 ps | 16.3 ps; 31.7 ps (goal: at most 45 ps) |
| Vt mix | SLVT at most 28% of cells | 9.8% of cells | 9.8% | 11.0% | 11.0% | 8.9% (goal: at most release 1.2's 11.0%) | 10.3% | 8.7% |
| Throughput | at most 2,048 cycles a frame | 1,784 | 1,784 | 1,784 | 1,784 | 1,784 | 1,784 | 1,495 |
| Cells | about 48,000 | 44,533 at synthesis, 64,281 placed and repaired | 64,291 placed | 44,612 at synthesis, 72,714 placed, 2,164 of them spares | the same cells (frozen), 10 spares in use | 45,297 at synthesis, 60,854 placed, 2,164 of them spares (goal: at most 61,000); 9,061.4 um2 (goal: at most 9,300) | 45,746 at synthesis, 62,102 placed, 2,164 of them spares (goal: at most 72,714); 9,284.4 um2 (goal: at most 9,878) | 38,694 at synthesis, 52,741 placed, 1,788 of them spares (goal: at most 54,740); 7,839.1 um2 (goal: at most 8,255) |
| Spare cells | 1% to 2% of the cell area, in clusters (release 1.2) | none | none | 44 clusters, 167.9 um2, 1.7% | 2,154 free, 10 used | the same 44 clusters and mix, all free | the same 44 clusters and mix, all free | 36 clusters, 140.5 um2, 1.8% |
| ECO | no start cell moved, at most 100 added and 20 removed (1.1); no cell added, removed, moved or resized, at most 50 nets (1.3) | | 0 moved, 12 added, 2 removed, 0 resized, 36 nets routed again | (new base layout) | 0 moved, 0 added, 0 removed, 0 resized, 32 nets changed (goal: at most 50) | (new base layout) | (new base layout) | (new product) |
| Outline | 49,300 to 50,300 um2, width 1.35 to 1.45 x height | 263.574 x 189.000 um, 49,815 um2, 1.395 | the same (frozen) | the same (frozen) | the same (frozen) | the same (frozen) | the same (frozen) | 242.352 x 171.180 um, 41,486 um2, 1.416 (52% of the first synthesis; goal: within 1%) |
| Pins | stream west, APB south, test north | as planned (floorplan and abstract checks) | the same (frozen) | release 1.1's (frozen) | the same (frozen) | release 1.1's (frozen) | release 1.1's (frozen) | stream west, APB south, test north (pins placed by side) |
| Layers | signals M1 to M7, a third of M7 reserved, power on M8 and M9 | no signal above M7, 33.5% of M7 tracks in bands | the same | the same | M1 to M4 and V1 to V3 changed, V4 to Pad frozen | no signal above M7, the M7 bands kept | no signal above M7, the M7 bands kept | no signal above M7, 33.4% of M7 tracks in bands |
| Clock trunk | M5 and M6 only | all trunk wire on M5 and M6 | the same | the same | the same | the same (SLVT cells) | the same | all trunk wire on M5 and M6 |
| Static IR drop | at most 3% per rail, fed at one point per M9 strap every 50 um | 1.28% on VDD, 1.26% on VSS | the same | the same | the same | 1.28% (9.0 mV) | 1.28% (9.0 mV) at 1.0 GHz, 1.33% (9.3 mV) at 1.1 GHz | 1.28% (9.0 mV) |
| Power | (workload) | 80.7 mW, 66.2 mW of it in the SRAM models | 80.7 mW | 80.0 mW | 80.0 mW | 78.01 mW (goal: at most 79.0 mW), 66.2 mW of it in the SRAM models | 78.21 mW at 1.0 GHz (goal: at most 80.0 mW), 81.89 mW at 1.1 GHz (goal: at most 88.0 mW) | 63.47 mW (goal: at most 67.5 mW), 54.59 mW of it in the SRAM models |
| DRC, LVS | clean (ASAP7: no class beyond a stock block's) | clean | clean | clean | clean; no new marker of a kept rule in the 11 windows of the change | clean | clean | clean |
| Coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100% and 99.4%; 30 of 30 and 19 of 20 | the same, with the new tests | the same | 100% and 99.4%; 30 of 30 and 19 of 20, with the new tests | 100% and 99.4%; 30 of 30 and 19 of 20 | 100% and 99.4%; 30 of 30 and 19 of 20 | 100% and 99.6%; 30 of 30 and 19 of 20 |

Timing and power figures rest on the SRAMs' typical-only views and are
estimates. The DRC deck ran on 103 of the die's 513 windows of 10 um, the
sample that sign-off draws for a block of this size.

Known weaknesses, none of which fails a check:

- One control mutant survives every testbench run: it inverts the enable of
  `mask_frame` alone in `rtl/mask_decode.sv` (line 127). The register is read
  only with the last result group of a mask step, when the mutant holds the
  same frame as the design, so no test at the ports can see it
  (see [tb/README.rst](tb/README.rst), section Mutants).
- The lane adder stays a carry-selected module only because synthesis
  honours its `keep_hierarchy` attribute. From release 1.6 `make
  adder-check` fails when a lane of either product's synthesized netlist
  has lost its adder module, but no check reads the depth of the path from
  `accumulate_start` itself (doc/design_review.rst, R5-1).
- Synthesis aims at 94% of the period over all cells, to leave room for
  the slew buffers that placement adds on the lane adders. Synthesis with
  the transition limit in its estimate, and the aim back at 1.0, was not
  tried (R5-4).
- The flow reads hold at FF up to 2.4 ps better than sign-off does
  (run 025), and the routed rounds repair hold to 5 ps against the goal of
  3 ps, so the margin is small.
- The hidden-loop assertion (R5-9) now counts from the lanes' own last
  accumulate, but it takes the drained shadow's time one cycle after the
  sequencer's drain control, as the operand buffer reads it today. A stage
  added there would need that offset moved. Its support registers stand in
  the top level, which otherwise holds only instances; synthesis drops
  them.
- The bench takes each product's sizes from the define `WASP_SSE16`, not
  from the RTL's package, because the gate-level runs have no package. A
  package that disagreed with the define would show as failing results,
  not as a size error.
- `RESIDUAL_COLUMN` of the sequencer is still a fixed number. It leaves 3
  cycles of margin at 16 lanes against 4 at 24 (R5-10).
- The engine reads never meet more than one error of each kind in a
  cycle in the bench, so the count of up to one error a bank in one cycle
  is untested in both products.
- Continuous integration runs the mutants of the 24-lane product only; the
  derivative's run in `make signoff` (30 of 30 and 19 of 20 in run 030).
- The derivative's record (run 030) was made in the working checkout at the
  release commit's content, not in a clean clone; the release run 031 from
  a clean checkout repeated its figures.
- The derivative has no 1.1 GHz grade, and its outline rule counts
  utilization over the rows after the macros, halos and M7 bands, as the
  24-lane block does. Over the core less macros and halos alone it would be
  43.2%, because the bands over the two single state banks remove rows.
- `constraints/func.sdc` stops without `CORE_PERIOD_PS`, but no make check
  shows that it does (R5-12).
- The period analysis reports one path for each endpoint, so a second
  class behind the worst path of an endpoint shows only once the first is
  mended (R5-18).
- The cluster count of the spare plan is held by the grid, and the control
  clusters still move with their units' cells from layout to layout, so a
  metal-only change made on release 1.2 does not carry over to release
  1.4, nor one made on release 1.4 to release 1.5: its spare assignment
  must be made again.
- Sign-off's equivalence of the RTL with the synthesized netlist proves all
  but 636 of its 29,157 compare points (the products of the lanes'
  multipliers), which rest on 20,000 random cycles (run 026).
- The growth analysis classes each cell by the root of the tree of the net
  that it serves, by the names and units of that net's driver and loads; a
  cell that serves a path through several classes counts in one.
- Release 1.3 used ten logic spares in four clusters near release 1.2's
  register block (csr0, csr1, bridge0, grid1), which proves the procedure
  of the physical plan (section Spare cells) for logic cells there. No spare flop
  or spare clock gate has been used, and the routing room at the other 40
  clusters is not shown (doc/design_review.rst, R2-2 to R2-7).
- Release 1.3's change adds six markers of M4.S.5 (parallel run length on
  adjacent tracks) in the windows that its wires cross, a rule that release
  1.2 breaks 304 times in the same windows and that sign-off does not judge
  (run 015). Sign-off's own DRC sample holds 109 of the 254 changed wire
  pieces.
- The patch description of release 1.3 names nets that synthesis made,
  such as `u_csr/_0018_`. It checks the cell that drives each and stops on
  a mismatch, so a change of release 1.2's sources or flow that renames
  them stops the change instead of misconnecting it.
- Setup slack at 1.1 GHz is +18.1 ps against a goal of +10 ps, since the
  routed repair rounds stop at 15 ps on the flow's extraction, and repair
  after the clock tree changes failing paths only and leaves its finishing
  step out. The flow's own timing read 9 ps less than sign-off's (run 026).
- The change of `scan_en` from shift to capture is timed in no mode, at the
  122 clock gates' scan enable pins or at the scan flops; the tester must
  hold it settled before capture (doc/design_review.rst, R4-17).
- There is no timing model at FF: the integration notes say how to time hold
  flat from the netlist and SPEF.
- The benches of releases 1.1 and 1.2 cannot see at which edge a write of
  `ECC_COUNT` lands when it meets an error, and do not cut writes of
  `IRQ_ENABLE` or `ECC_COUNT` with `presetn` (doc/design_review.rst, E-5
  and E-7). Release 1.3's bench does both. Its check of the landing edge
  sweeps a write across a planted error and rests on every register write
  landing the same number of cycles after its `pclk` edge, which the
  interface document does not state, and a design in which both the
  `STATUS` and the `ECC_COUNT` clear dropped the error of their own edge
  would still pass it.
- Release 1.1's setup slack in `func` at SS was 1.4 ps below release 1.0's
  on the same path, which does not pass through the new logic; the cause was
  not examined.
- A word with a stored single error sets `STATUS.SINGLE` again within a
  chunk of each clear, so the interrupt on single errors relies on the
  handler sequence that the interface document gives (E-6). Software of
  releases 1.0 to 1.2 must write `ECC_COUNT` only while the engine is
  stopped, or it can lose a double error; release 1.3 removes the need.
- The timing model's clock-to-output arcs are timed again with the derates
  after the model is written, because the writer leaves the derates off
  them. The model check compares those arcs with the same timer, so for the
  outputs it checks the tables and their interpolation, not an independent
  characterization.

The RTL is frozen (see the specification, section RTL freeze). The block is
flat, so no flat-timing script across levels is needed.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | The model, its arithmetic, schedule, memories, clocks and resets |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, resets, and the outcome where requests meet |
| [doc/physical.rst](doc/physical.rst) | Outline, columns, M7 bands, power grid, clock tree, derived |
| [doc/integration.rst](doc/integration.rst) | Integration notes: views, pins, supply and feed points, clocks, resets, scan |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, their fixes and the runs that cover them |
| [doc/release_1_1.rst](doc/release_1_1.rst) | The release 1.1 change and how the ECO is made and signed off |
| [doc/release_1_2.rst](doc/release_1_2.rst) | The release 1.2 revision: sources, spare cells, clock tree, footprint |
| [doc/release_1_3.rst](doc/release_1_3.rst) | The release 1.3 revision: the `STATUS` clear, its mapping onto spare cells, the routing and sign-off of the metal-only change |
| [doc/release_1_4.rst](doc/release_1_4.rst) | The release 1.4 revision: the growth and power analysis of release 1.2's layout, the fixes at their causes, those not kept, and the goals |
| [doc/release_1_6.rst](doc/release_1_6.rst) | The release 1.6 revision: the derivative's plan, estimates, per-unit changes, one source for both products, the bench changes and the results |
| [doc/physical16.rst](doc/physical16.rst) | The derivative's outline, columns, M7 bands and pins, which its abstract check reads |
| [doc/release_1_5.rst](doc/release_1_5.rst) | The release 1.5 revision: the 1.1 GHz grade, the analysis of release 1.4's layout at 909 ps, the fixes, the attempts and the results at both clocks |
| [tb/README.rst](tb/README.rst) | The testbench runs |
| [runs/](runs/README.rst) | The run table and the record of each run that decided something |
| [tools/README.rst](tools/README.rst) | The tools that run each step, with their versions |

## Building

You need the installed `signoff` command, which is the project's sign-off,
and the tools that [tools/README.rst](tools/README.rst) lists, with OpenROAD,
Verilator, Yosys, KLayout and Python 3 with pytest. The ASAP7 platform is
taken from `$FLOW_HOME/platforms/asap7`. Make `build/` a link to a folder
outside the checkout if you like, since every result goes there.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration checks: model tests, the lane adder proof and check, then for each product the testbench under sign-off (with mutants for `wasp_sse`), the flow through placement with its checks and equivalence, sign-off's early check, and the scan shift and four-state reset simulations |
| `PRODUCT=wasp_sse16` | Added to any flow or check target, builds or checks the derivative, in `build/flow16` |
| `make place` | Synthesis, floorplan and placement |
| `make flow-final` | The layout to GDS, with the hand-off views |
| `make signoff` | Every result of both products from a clean checkout, then the whole sign-off of `signoff/wasp_sse_fast.toml` (1.1 GHz), `signoff/wasp_sse.toml` (1.0 GHz) and `signoff/wasp_sse16.toml`, with `--record`, and the project's own checks of each product |
| `make signoff SIGNOFF_FLAGS=--release` | The same with the release bars, which compare the figures with `runs/signoff.csv` |
| `make views` | The hand-off views (abstract, timing model at SS for both grades, netlist, SPEF, an SDC for each mode and grade, the spare list) from the final database |
| `make spare-check spare-picture` | Holds the spare cells of the final layout to their rules (`spare-check-bad` shows it fails on `tests/cases/bad_spares`), and draws them over the placement into `doc/spares.png` |
| `make lef-check liberty-check` | Hold the abstract to the plan and the timing model to the netlist with its parasitics; each has a `-bad` target that shows it fails on a faulty copy |
| `make clock-skew mode-timing cell-growth` | Skew and insertion delay at SS and FF, setup and hold of each mode at each corner (func at both grades' periods), and the cells added by cause, on the final layout |
| `make period-analysis` | The worst paths of the final layout at a period (`ANALYSIS_PERIOD`, 909 by default), by unit, register pair and cause, with a slack histogram |
| `make adder-proof adder-proof-bad` | Proves the lane adder equal to the plain sum, and shows that the proof fails on a planted wrong neighbour |
| `make adder-check adder-check-bad` | Checks that every lane of the product's synthesized netlist keeps its adder module, and shows that the check fails on a flattened one |
| `make feed-check` | Holds the feed points of the sign-off configuration to the M9 straps of the final layout |
| `make vt-check` | Fails when SLVT cells pass 28% of the standard cells of the final netlist; `make vt-check-bad` shows it fails on `tests/cases/bad_vt` |
| `make growth-analysis power-analysis` | The cells that each repair step added, by cause and by the class of the net that they serve, and sign-off's power by kind of cell and by unit, with each clock gate's enable activity on the workload (after `make signoff`) |
| `make cases` | Regenerates `tests/cases` (24 lanes) and `tests/cases/lanes16` from the reference model |
| `python3 scripts/check_clock_layers.py DEF` | Checks that all clock trunk wire of a delivered layout, vias aside, lies on M5 and M6, and exits 1 on any other piece; `make clock-check` runs it on the final DEF |

`.ci/run` runs `make test` on a clean checkout. The commands of synthesis,
the router, the simulator and the equivalence checker stand in
[tools/](tools/README.rst), which says which tool runs each step.

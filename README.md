# Wasp-SSE

Wasp-SSE is a dual-path LSTM speech separation engine for a cabin-audio SoC.
It separates the front talker from cabin noise on eight seat-zone streams at
48 kHz. Samples arrive on one 32-bit valid/ready stream tagged by stream
number, and the separated samples leave on an identical stream. Every matrix
product runs on one array of INT8 multiply-accumulate lanes fed by
ECC-protected weight banks, and four state banks hold each stream's chunk
buffer and inter-chunk state.

Two products are built from the same sources and scripts, each a flat ASAP7
hard macro. `wasp_sse` has 24 lanes and six weight banks. It is closed at
1.1 GHz at SS with a 4% aging derate and signed off at 1.1 GHz and at
1.0 GHz, one layout for both speed grades. Its 16-lane derivative
Wasp-SSE 16, `wasp_sse16`, has four weight banks and is signed off at
1.0 GHz. The define `WASP_SSE16` selects the derivative.

<img src="doc/layout.png" alt="Routed layout of wasp_sse" width="360">

The picture is the routed layout of `wasp_sse` in release 1.9, from the
recorded run 040. [doc/layout16.png](doc/layout16.png) is that of
`wasp_sse16` (242 x 171 um) from the same run, and
[doc/placement.png](doc/placement.png) and
[doc/placement16.png](doc/placement16.png) are their placements.

## Targets and results

The table gives release 1.9 against the specification, with the goal of the
sign-off configuration in parentheses where one is set. The figures are
sign-off's of the recorded run 040, the clock-path slew and scan enable
figures come from the project's own checks on the same layouts, and the IR
drop, DRC, LVS, coverage and equivalence figures from the release run 041,
which rebuilt both products from a clean checkout of the release commit
(its final DEFs are byte for byte run 040's).

| Target | Specification | `wasp_sse` at 1.1 GHz (run 040) | `wasp_sse` at 1.0 GHz (run 040) | `wasp_sse16` at 1.0 GHz (run 040) |
|---|---|---|---|---|
| Setup in `func` at SS | 0.63 V, 100 C, 4% aging as a factor on 5% OCV, 30 ps uncertainty | +18.0 ps (at least +10) | +109.0 ps (at least +20) | +31.3 ps (at least +20) |
| Hold | met at SS and FF in every mode, 8 ps uncertainty | +20.5 ps at SS, +5.5 ps at FF (at least +3) | the same | +18.1 ps at SS, +5.8 ps at FF (at least +3) |
| APB clock | 100 MHz, asynchronous | met, crossings bounded and listed | the same | the same |
| Scan shift and capture | 100 MHz on 16 chains | +386 ps setup, 16 chains shift through; `scan_en` timed at all 9,350 scan enable pins, +22.6 ps hold at FF | the same | +298 ps setup, 16 chains shift through; `scan_en` at all 7,999 pins, +40.3 ps hold at FF |
| Transition | 80 ps data, 50 ps clock at SS | no data violation; clock paths at most 43.10 ps (SS), none over 50 ps at SS, TT or FF in `func` or `shift` | the same | no data violation; clock paths at most 39.12 ps (SS), none over 50 ps |
| Clock latency | register latency at SS | 382.1 ps (at most 400) | the same | 342.7 ps (at most 400) |
| Clock skew | port registers within 50 ps of the mean | 24.8 ps; 44.5 ps over all registers (at most 45) | the same | 23.5 ps; 36.8 ps over all registers (at most 45) |
| Vt mix | SLVT at most 28% of cells | 9.7% | the same | 8.5% |
| Throughput | at most 2,048 cycles a frame | 1,783 | the same | 1,495 |
| Cells | about 48,000 | 45,545 at synthesis, 62,005 placed with 2,164 spares (at most 72,714) | the same | 38,664 at synthesis, 53,154 placed with 1,788 spares (at most 54,740) |
| Cell area | | 9,312.2 um2 (at most 9,878) | the same | 7,904.3 um2 (at most 8,255) |
| Spare cells | 1% to 2% of the cell area, in clusters | 44 clusters, 167.9 um2, 1.8%, all free | the same | 36 clusters, 140.5 um2, 1.8% |
| Outline | width 1.35 to 1.45 x height | 263.574 x 189.000 um, 49,815 um2, 1.395, frozen at release 1.1's footprint (49,300 to 50,300 um2) | the same | 242.352 x 171.180 um, 41,486 um2, 1.416 (52% of the first synthesis; goal: within 1%) |
| Pins | stream west, APB south, test north | release 1.1's (frozen) | the same | placed by side as specified, release 1.8's |
| Layers | signals M1 to M7, a third of M7 reserved, power on M8 and M9 | no signal above M7, the M7 bands kept | the same | no signal above M7, 33.4% of M7 tracks in bands |
| Clock trunk | M5 and M6 only | all trunk wire on M5 and M6 | the same | the same |
| Static IR drop | at most 3% per rail | 1.33% (9.3 mV) | 1.28% (9.0 mV) | 1.28% (9.0 mV) |
| Power on the workload | | 82.28 mW (at most 88.0) | 78.57 mW (at most 80.0) | 63.77 mW (at most 67.5) |
| DRC, LVS | no class beyond a stock block's | clean | the same | clean |
| Coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100% and 99.6%, 30 of 30 and 19 of 20 | the same, 12 of 12 planted faults | 100% and 99.6%, 30 of 30 and 19 of 20, 12 of 12 planted faults |
| Equivalence | the netlist equal to the RTL | 636 compare points left to random cycles by sign-off; the project's proofs cover all but the gate unit's 76 | 636 left; all but 76 proved | 395 left; all but 76 proved |

Timing and power figures rest on the SRAMs' typical-only views and are
estimates. The DRC deck ran on 103 of the die's 513 windows of 10 um, the
sample that sign-off draws for a block of this size.
[doc/releases.rst](doc/releases.rst) gives the figures of every release.

## Releases

| Release | Commit | Change | Release run |
|---|---|---|---|
| 1.0 | 3dd1950 | First release | SIGNOFF PASS, 29 checks (run 010) |
| 1.1 | 512cf61 | `IRQ_ENABLE[1]` raises `irq` on corrected single errors, made as an ECO on the release 1.0 layout | SIGNOFF PASS for both configurations (run 012) |
| 1.2 | 987708a | New base layout on release 1.1's footprint with the 1.1 change in the sources, 2,164 spare cells and a shorter clock tree | SIGNOFF PASS (run 014) |
| 1.3 | af0e1ec | `STATUS` bits 2 and 3 write-1-to-clear, made in the metal layers alone on ten of release 1.2's spare cells | SIGNOFF PASS for releases 1.2 and 1.3 (run 016) |
| 1.4 | 8c2c8bf | New base layout of release 1.3's function that takes back the area and power of repair | SIGNOFF PASS with every goal (run 023) |
| 1.5 | b77a054 | The 1.1 GHz speed grade, a new base layout closed at 0.909 ns | SIGNOFF PASS for both grades with every goal (run 027) |
| 1.6 | 1663f1c | The derivative `wasp_sse16` on its own outline, with `wasp_sse` unchanged and its final DEF byte for byte release 1.5's | SIGNOFF PASS for `wasp_sse` at both grades and `wasp_sse16` with every goal (run 031) |
| 1.7 | 7aeff5d | The test and formal hand-off: `scan_en` and capture timed in the mode `shift`, the lane products and ECC registers proved on the synthesized netlists, the error counters tested across banks and in saturation, a hold timing model at FF, with both layouts unchanged | SIGNOFF PASS for `wasp_sse` at both grades and `wasp_sse16` with every goal (run 034) |
| 1.8 | 2bd17a7 | `in_ready` low in every cycle in which the core reset is asserted, so no sample is taken at the edge at which the reset acts, with new layouts of both products | SIGNOFF PASS for `wasp_sse` at both grades and `wasp_sse16` with every goal (run 038) |
| 1.9 | 253c401 | Every clock-path pin of both products within the constraints' 50 ps of slew, with new clock trees and routing of release 1.8's placements, and the project's own check of that limit | SIGNOFF PASS for `wasp_sse` at both grades and `wasp_sse16` with every goal (run 041) |

Each release run checked out the release commit clean, with `build/` empty,
and ran `make signoff SIGNOFF_FLAGS=--release`, which signs off with the
release bars. [doc/releases.rst](doc/releases.rst) describes each release
and its release run, and says how you build an earlier release from its
commit.

The scripts of the earlier changes made on a finished layout stay in the
tree, outside the build and continuous integration, and run at their
release commits: the ECO procedures of release 1.1 (`flow/eco/cone.tcl`,
`scripts/patched_design.py`) at 512cf61, and the metal-only change of
release 1.3 (`flow/eco/metal_route.tcl` and `flow/eco/metal_final.tcl`,
which stand as `flow/wasp_sse/status_clear.tcl` and
`status_clear_final.tcl` at that commit, with `flow/eco/paths.tcl`,
`scripts/assign_spares.py`, `scripts/splice_nets.py`,
`scripts/def_wires.py`, `scripts/drc_sample.py`, `scripts/change_drc.py`,
`scripts/change_picture.py` and `scripts/layout_delta.py`) at af0e1ec.
Releases 1.8 and 1.9 need none of them, because they lay both products
out again.

## Sign-off status

The design is signed off. Run 041 gave SIGNOFF PASS with the release bars
for `wasp_sse_fast` (1.1 GHz), `wasp_sse` (1.0 GHz) and `wasp_sse16`, every
project check of both products passed, and
[signoff/pending](signoff/pending) is empty. The RTL is frozen (see the
specification, section RTL freeze, which names the reason of each later
change); release 1.9 changes the layouts alone. The block is flat, so no
flat-timing script across levels is needed.

Release 1.9 holds every pin on a clock path within the constraints' limit
of 50 ps of slew (`set_max_transition -clock_path`), which sign-off's
electrical check does not apply: it passed 37 pins of release 1.8's
`wasp_sse` (on sign-off's extraction) and 37 of `wasp_sse16` (on the
flow's) over it at SS, up to 64.1 ps (run 039).
The project's own check stands in for that limit (`make clock-slew` and
`clock-slew-signoff`, among the project checks of `make signoff`). What
stays open fails no check: the skew of `wasp_sse` stands 0.5 ps under its
goal, the hold margin at FF is small, the `mask_frame` control mutant
survives, proved equivalent at the ports (run 035), the gate unit's 16-bit
products rest on random cycles, the timing models' input arcs are aligned
with the block's own timer, and the derivative has no 1.1 GHz grade.
[doc/open_items.rst](doc/open_items.rst) lists every open item with its
reason.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | The model, its arithmetic, schedule, memories, clocks and resets |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, resets, and the outcome where requests meet |
| [doc/physical.rst](doc/physical.rst) | Outline, columns, M7 bands, power grid, clock tree, derived |
| [doc/physical16.rst](doc/physical16.rst) | The derivative's outline, columns, M7 bands and pins, which its abstract check reads |
| [doc/integration.rst](doc/integration.rst) | Integration notes: views, pins, supply and feed points, clocks, resets, scan |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, their fixes and the runs that cover them |
| [doc/releases.rst](doc/releases.rst) | Each release, its results and release run, with links to the release documents |
| [doc/open_items.rst](doc/open_items.rst) | What stays open, with the reason for each item |
| [tb/README.rst](tb/README.rst) | The testbench runs |
| [runs/README.rst](runs/README.rst) | The run table and the record of each run that decided something |
| [tools/README.rst](tools/README.rst) | The tools that run each step, with their versions |

## Building

You need the installed `signoff` command, which is the project's sign-off,
and the tools that [tools/README.rst](tools/README.rst) lists, with OpenROAD,
Verilator, Yosys, KLayout and Python 3 with pytest. The ASAP7 platform is
taken from `$FLOW_HOME/platforms/asap7`. Make `build/` a link to a folder
outside the checkout if you like, since every result goes there.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration checks: model tests, the period check of the functional constraints, the lane adder proof and check, then for each product the testbench under sign-off (with mutants for `wasp_sse`), the flow through placement with its checks and equivalence, sign-off's early check, the product and ECC proofs, the error counter faults, and the scan shift and four-state reset simulations |
| `PRODUCT=wasp_sse16` | Added to any flow or check target, builds or checks the derivative, in `build/flow16` |
| `make place` | Synthesis, floorplan and placement |
| `make flow-final` | The layout to GDS, with the hand-off views |
| `make signoff` | Every result of both products from a clean checkout, the two products side by side, then the whole sign-off of `signoff/wasp_sse_fast.toml` (1.1 GHz), `signoff/wasp_sse.toml` (1.0 GHz) and `signoff/wasp_sse16.toml`, with `--record`, and the project's own checks of each product |
| `make signoff SIGNOFF_FLAGS=--release` | The same with the release bars, which compare the figures with `runs/signoff.csv` |
| `make views` | The hand-off views (abstract, timing models at SS and FF for both grades, netlist, SPEF, an SDC for each mode and grade, the spare list) from the final database |
| `make spare-check spare-picture` | Holds the spare cells of the final layout to their rules (`spare-check-bad` shows it fails on `tests/cases/bad_spares`), and draws them over the placement into `doc/spares.png` |
| `make lef-check liberty-check liberty-check-ff` | Hold the abstract to the plan and each timing model to the netlist with its parasitics at the model's corner; each has a `-bad` target that shows it fails on a faulty copy |
| `make clock-slew clock-slew-signoff clock-slew-bad` | Holds every pin on a clock path of the final layout to the constraints' clock-path slew limit, in `func` and `shift` at SS, TT and FF, on the flow's extraction and on sign-off's (after `make signoff`), and shows that the check fails on a leaf clock buffer swapped for BUFx2 |
| `make clock-skew mode-timing cell-growth` | Skew and insertion delay at SS and FF, setup and hold of each mode at each corner (func at both grades' periods) with the scan enable and capture paths of the mode `shift`, and the cells added by cause, on the final layout |
| `make scan-timing-bad` | Shows that the scan enable check fails on faults planted in the final layout (an inverter in the `scan_en` tree, `scan_en` on a spare, an untied spare, an enable off `scan_en`, a flop without scan) and on constraints that hold `scan_en` |
| `make period-analysis` | The worst paths of the final layout at a period (`ANALYSIS_PERIOD`, 909 by default), by unit, register pair and cause, with a slack histogram |
| `make adder-proof adder-proof-bad` | Proves the lane adder equal to the plain sum, and shows that the proof fails on a planted wrong neighbour |
| `make product-proof product-proof-bad` | Proves that every lane's product register and every mask byte register of the product's synthesized netlist take the signed product of their operands for every operand value, and shows that the proof fails on exactly the two bits inverted in a copy of the netlist |
| `make ecc-proof ecc-proof-bad` | The same for the SEC-DED decoder registers of every bank and the register block's encoded weight word |
| `make ecc-count-bad` | Shows that the weights run fails on three planted faults of the error counters |
| `make mask-frame-proof mask-frame-proof-bad` | Proves the surviving `mask_frame` mutant equivalent at the ports, and finds a counterexample for a stuck mask frame (up to 90 minutes a product) |
| `make sdc-period-check sdc-period-check-bad` | Checks that the functional constraints stop without `CORE_PERIOD_PS`, and that the check fails on a copy with a default period |
| `make adder-check adder-check-bad` | Checks that every lane of the product's synthesized netlist keeps its adder module, and shows that the check fails on a flattened one |
| `make feed-check` | Holds the feed points of the sign-off configuration to the M9 straps of the final layout |
| `make vt-check` | Fails when SLVT cells pass 28% of the standard cells of the final netlist; `make vt-check-bad` shows it fails on `tests/cases/bad_vt` |
| `make growth-analysis power-analysis` | The cells that each repair step added, by cause and by the class of the net that they serve, and sign-off's power by kind of cell and by unit, with each clock gate's enable activity on the workload (after `make signoff`) |
| `make cases` | Regenerates `tests/cases` (24 lanes) and `tests/cases/lanes16` from the reference model |

`.ci/run` runs `make test` on a clean checkout. The commands of synthesis,
the router, the simulator and the equivalence checker stand in
[tools/](tools/README.rst), which says which tool runs each step.

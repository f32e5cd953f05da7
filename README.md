# Wasp-SSE

Wasp-SSE is a dual-path LSTM speech separation engine for a cabin-audio SoC.
It separates the front talker from cabin noise on eight seat-zone streams at
48 kHz. Samples arrive on one 32-bit valid/ready stream tagged by stream
number, and the separated samples leave on an identical stream. Every matrix
product runs on one array of 24 INT8 multiply-accumulate lanes fed by six
ECC-protected weight banks, and four state banks hold each stream's chunk
buffer and inter-chunk state. The block is one flat ASAP7 hard macro,
`wasp_sse`, closed at 1.0 GHz at SS with a 4% aging derate.

![Routed layout of wasp_sse](doc/layout.png)

The picture is the routed layout of run 005, which differs from run 004 in its strap width alone.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS (0.63 V, 100 C), 4% aging derate, 5% OCV, 30 ps setup uncertainty | setup slack +40.7 ps | 004 |
| Hold | met at SS and FF, 8 ps uncertainty | +9.0 ps at SS, +4.7 ps at FF | 004 |
| APB clock | 100 MHz, asynchronous | met, crossings bounded and listed | 004 |
| Scan shift | 100 MHz on 16 chains | setup slack +649 ps; 16 chains shift through in simulation | 004 |
| Transition | 80 ps data, 50 ps clock at SS | no violation; clock slew 28 ps | 004 |
| Vt mix | SLVT at most 28% of cells | 5.9% of cells | 004 |
| Throughput | at most 2,048 cycles a frame | 1,784 | bench workload |
| Cells | about 48,000 | 44,570 at synthesis | 004 |
| Outline | width about 1.4 x height, 52% starting utilization | 263.6 x 189.0 um (1.395), 51.7% | 002 |
| Pins | stream west, APB south, test north | as planned (floorplan check) | 002 |
| Layers | signals M1 to M7, a third of M7 reserved, power on M8 and M9 | no signal above M7, 33.5% of M7 tracks in bands | 004 |
| Clock trunk | M5 and M6 only | 0.5 um of 13,602 um off M5 and M6 (open) | 004 |
| Static IR drop | at most 3% per rail | 1.97% | 004 |
| Power | (workload) | 80.1 mW, 66.2 mW of it in the SRAM models | 004 |
| DRC, LVS | clean | LVS clean; 9,681 markers of rule M7.W.3 (open) | 004, 005 |
| Coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100% and 99.4%; 30 of 30 and 19 of 20 | 004 |

Timing and power figures rest on the SRAMs' typical-only views and are
estimates.

The figures come from the whole sign-off of run 004, on the layout built at
commit b304510. That run ended SIGNOFF FAIL with two checks failed, drc and
record, so the design is not signed off. [signoff/pending](signoff/pending)
lists every open item with its figure. Narrower straps did not clear the one
broken deck rule (run 005, see [runs/](runs/README.rst)), so the flow keeps
the straps of run 004.

The RTL is frozen (see the specification, section RTL freeze). The block is
flat, so no flat-timing script across levels is needed.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | The model, its arithmetic, schedule, memories, clocks and resets |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, resets, and the outcome where requests meet |
| [doc/physical.rst](doc/physical.rst) | Outline, columns, M7 bands, power grid, clock tree, derived |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, their fixes and the runs that cover them |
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
| `make test` | The continuous-integration checks: model tests, the testbench with mutants under sign-off, the flow through placement with its checks and equivalence, sign-off's early check, the scan shift and four-state reset simulations |
| `make place` | Synthesis, floorplan and placement |
| `make flow-final` | The layout to GDS, with the hand-off views |
| `make signoff` | Every result from a clean checkout, then the whole sign-off and the project's own checks |
| `make cases` | Regenerates `tests/cases` from the reference model |

`.ci/run` runs `make test` on a clean checkout.

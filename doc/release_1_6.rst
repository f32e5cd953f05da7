Release 1.6 revision
====================

Release 1.6 adds Wasp-SSE 16, the derivative for the SoC's entry variant,
as a second hard macro named ``wasp_sse16``. It is the same engine at
``LANES = 16``: 16 lanes in four groups, four 2048x39 weight banks, the
same four 256x256 state banks and a hidden size of 16. Every other target
of the specification holds for it unchanged, at 1.0 GHz. The 24-lane block
``wasp_sse`` stays the main design, and release 1.5's two speed grades of
it stay as they are.

One set of RTL builds both products. The define ``WASP_SSE16`` sets
``LANES = 16`` in ``rtl/wasp_sse_pkg.sv`` and names the top module
``wasp_sse16`` in ``rtl/wasp_sse.sv``, and every size of the units follows
from ``LANES`` through the package. ``design16.json`` describes the
derivative to sign-off, and ``signoff/wasp_sse16.toml`` includes its locked
limits.

The derivative's plan
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wasp_sse``
     - ``wasp_sse16``
   * - Lanes, weight banks, hidden size
     - 24, 6, 24
     - 16, 4, 16
   * - Lane channels of eight on the result bus
     - 3
     - 2
   * - Columns of an LSTM step (features, hidden, bias)
     - 57
     - 49
   * - Columns of the intra and inter projections
     - 49, 25
     - 33, 17
   * - Passes of a linear layer (32 rows)
     - 2
     - 2
   * - Weight words a bank reads each frame
     - 1,769
     - 1,481
   * - Weight map bases: encoder, block 0, block 1, mask, decoder
     - 0, 6, 838, 1670, 1736
     - 0, 6, 694, 1382, 1448
   * - Drain cycles of a full pass
     - 3
     - 2

Each weight word is still read once a frame, so a frame needs 1,481 cycles
of passes at 16 lanes. The sequencer's layer drains and list waits add the
same kinds of bubbles as at 24 lanes. The workload measures about 1,495
cycles a frame, within the 2,048 cycles of the specification.

What changes in each unit
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Change at 16 lanes
   * - Package
     - The weight map, layer bases, pass counts and drain counts follow
       from ``LANES``. ``layer_length`` still fits 8 bits (196 words an LSTM
       step at 16 lanes, 228 at 24).
   * - Top level
     - Four weight banks with their decoders and 16 lanes come from the
       existing generate loops. The maintenance requests of the memory
       initializer are ``BANKS`` wide. The hidden-state loop assertion moves
       here, where the lanes' inputs and the hidden write-back are both
       visible (R5-9).
   * - Register block (``csr``)
     - The ECC flags, corrected words and check bits of the banks are
       ``BANKS`` wide, and the error counters add up to four flags a
       cycle. A ``WDATA`` access to a bank beyond the last (4 to 7 at
       16 lanes, 6 and 7 at 24) completes with ``pslverr``.
   * - Memory initializer
     - Sweeps four banks in the same 2,048 cycles.
   * - Weight banks, ECC decoders, lanes and lane adders
     - No change. Each is per bank or per lane.
   * - Operand buffer
     - Hidden registers are 16 bytes and cell registers 16 values of 16
       bits. All 16 cell values fit the low cell word, so the high cell
       word is stored as zero and loads no unit.
   * - Sequencer
     - Two drains a full pass, and two for the last linear pass (rows 16
       to 31) instead of one. ``PREFETCH_LEAD`` becomes ``HIDDEN - 4``
       (20 at 24 lanes, 12 at 16), which keeps the margin of 8 cycles
       between the prefetch of the next input word and the step's last read
       of the current one. ``RESIDUAL_COLUMN``, ``VECTOR_PREFETCH_LEAD``
       and ``ENCODER_VECTOR_COLUMN`` keep their values, with margins of 3,
       11 and more cycles at 16 lanes (R5-10).
   * - Gate unit, state port, mask and decode, framer, stream input, APB
     - No lane count inside. Two hidden units or eight results a cycle, as
       at 24 lanes.

The hidden-state loop is counted from the lanes' own last accumulate of
each channel to the write-back of the new hidden value. The write-back
comes 7 to 9 cycles after it at 24 lanes and 7 to 8 at 16, against the
specification's 16 cycles.

Estimates before layout
~~~~~~~~~~~~~~~~~~~~~~~

The estimates scale release 1.5's layout (run 026, at 1.0 GHz) unit by
unit. A unit's cells and area are multiplied by the ratio of its
synthesized cells and area at 16 and at 24 lanes, both synthesized at
1,000 ps without a floorplan. The repair cells of the top level scale with
the whole synthesized area, the clock tree with the register count
(7,901 against 9,222), and the spare cells with the cluster count (39
clusters against 44). The goals of ``signoff/wasp_sse16.toml`` are these
estimates plus 5%.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.5 cells
     - Area (um2)
     - Ratio (cells, area)
     - Estimate cells
     - Area (um2)
   * - MAC lanes and adders
     - 11,682
     - 1,675.7
     - 0.663, 0.666
     - 7,748
     - 1,115.7
   * - Operand buffer
     - 9,872
     - 1,678.1
     - 0.732, 0.750
     - 7,228
     - 1,259.4
   * - Gate unit
     - 7,042
     - 1,011.8
     - 1.007, 1.002
     - 7,089
     - 1,014.0
   * - State banks
     - 5,703
     - 1,085.4
     - 0.994, 0.998
     - 5,671
     - 1,083.3
   * - Mask and decode
     - 3,978
     - 566.7
     - 0.980, 0.998
     - 3,898
     - 565.3
   * - Weight banks and decoders
     - 2,985
     - 527.5
     - 0.665, 0.671
     - 1,985
     - 353.8
   * - Framer
     - 2,167
     - 323.2
     - 0.974, 0.988
     - 2,111
     - 319.2
   * - State port
     - 1,063
     - 195.9
     - 1.064, 1.011
     - 1,131
     - 198.0
   * - Sequencer
     - 1,166
     - 179.8
     - 0.982, 0.992
     - 1,145
     - 178.3
   * - Register block and APB
     - 1,648
     - 276.4
     - 0.945, 0.961
     - 1,557
     - 265.8
   * - Stream input, initializer, reset
     - 198
     - 38.1
     - 1, 1
     - 198
     - 38.1
   * - Top level: repair, ports, scan enable
     - 10,859
     - 1,234.0
     - 0.839, 0.847
     - 9,105
     - 1,044.8
   * - Clock tree
     - 1,575
     - 324.0
     - 0.857
     - 1,349
     - 277.6
   * - Spare cells
     - 2,164
     - 167.9
     - 0.886
     - 1,918
     - 148.8
   * - All
     - 62,102
     - 9,284.4
     -
     - 52,133
     - 7,862.1

Power on the workload at 1.0 GHz is 78.21 mW for release 1.5. Of it,
66.20 mW are the ten SRAMs (2.82 mW each from their Liberty view, plus the
3 mW of a weight bank and 5 mW of a state bank that the specification
gives) and 12.00 mW the cells. The derivative keeps the four state banks
and drops two weight banks.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.5 (mW)
     - Scale
     - Estimate (mW)
   * - Weight banks (SRAMs)
     - 34.92
     - 4 / 6
     - 23.28
   * - State banks (SRAMs)
     - 31.28
     - 1
     - 31.28
   * - Top level: clock tree and repair
     - 6.71
     - 0.857 (registers)
     - 5.75
   * - MAC lanes
     - 2.60
     - 16 / 24
     - 1.73
   * - Weight bank logic and decoders
     - 0.89
     - 4 / 6
     - 0.59
   * - Operand buffer
     - 0.47
     - 0.75 (area)
     - 0.35
   * - Other units
     - 1.33
     - 1
     - 1.33
   * - All
     - 78.21
     -
     - 64.32

The lanes are not credited with their shorter frame (1,481 accumulates
against 1,769), so the lane figure is an upper estimate. The SRAM figures
rest on typical-only views and are estimates in both products.

Goals of the derivative:

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal (estimate plus 5%)
   * - Placed cells
     - 52,133
     - at most 54,740
   * - Cell area
     - 7,862.1 um2
     - at most 8,255
   * - Power on the workload
     - 64.32 mW
     - at most 67.5

Building both products from one source
--------------------------------------

The RTL, the bench, the model's cases and the flow serve both products.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - How the product is chosen
   * - RTL
     - ``WASP_SSE16`` in ``design16.json`` and in synthesis
       (``SYNTH_DEFINES``); every size follows from ``LANES``.
   * - Bench
     - The same define chooses the top, ``LANES``, the words a frame and
       the case folder (``tests/cases`` or ``tests/cases/lanes16``).
   * - Cases
     - ``make cases`` writes both products' cases from the model.
   * - Flow
     - ``PRODUCT=wasp_sse16`` reads ``flow/products/wasp_sse16.mk`` and
       ``.tcl``, which hold every number of the derivative's layout with its
       reason, and builds into ``build/flow16``. The stage scripts in
       ``flow/stages`` find macros, lanes and banks by query.
   * - Sign-off
     - ``signoff/wasp_sse16.toml`` includes the locked limits,
       ``signoff/wasp_sse_common.toml`` (macros, scan insertion, crossings,
       scan port budgets), ``signoff/wasp_sse_faults.toml`` (the nine
       planted faults) and ``signoff/wasp_sse16_layout.toml`` (files and
       feed points).

The 24-lane product is rebuilt by the same scripts, and its final DEF
equals release 1.5's (run 026) byte for byte (run 029). Its synthesized
netlist is unchanged, because every RTL change elaborates at 24 lanes as
before.

``make adder-check`` reads the synthesized netlist of the product and fails
unless each of its lanes keeps ``mac_lane_adder`` as a module of its own
(R5-1). ``make adder-check-bad`` shows it failing on a netlist in which one
lane's adder is flattened (``tests/cases/bad_adder_netlist``).

Bench changes against release 1.5
---------------------------------

Every run and every check of release 1.5's bench stays, with the same
plusargs, in both products. At 24 lanes the bench drives the same banks,
words and figures as release 1.5, and adds the reads of changes 4, 9 and
10.

.. list-table::
   :header-rows: 1
   :widths: 5 50 45

   * - No.
     - Change
     - Reason
   * - 1
     - The top is ``wasp_sse16`` under ``WASP_SSE16``, else ``wasp_sse``.
     - The derivative's top has its own name.
   * - 2
     - ``LANES``, the words a frame (1,769 or 1,481) and the case folder
       come from the define. ``BANKS`` and the last bank are derived.
     - The bench must take its sizes from the design. Sign-off's
       gate-level runs build the bench with a netlist, which holds no
       package, so the define is used.
   * - 3
     - Cases are read from the product's folder.
     - Each product has its own model cases.
   * - 4
     - The address wrap is checked in bank ``BANKS - 2``, with word 0 of
       the banks below and above read back.
     - Bank 4 does not exist at 16 lanes. The read of the bank above also
       catches a wrap that carries into ``BANK``.
   * - 5
     - ``WDATA`` is refused for every ``BANK`` from ``BANKS`` to 7.
     - Banks 4 to 7 at 16 lanes, 6 and 7 at 24.
   * - 6
     - The reset-in-transfer sweep uses banks ``BANKS - 4`` to
       ``BANKS - 2``.
     - The same banks 2 to 4 at 24 lanes.
   * - 7
     - Errors planted in words the engine never reads go to banks
       ``BANKS - 2`` and the last bank.
     - Banks 4 and 5 as before at 24 lanes.
   * - 8
     - A single and a double error are written and read back through every
       bank's own decoder, with ``WCHECK``, ``ECC_COUNT`` and ``STATUS``
       checked.
     - A mutant in bank 2's decoder survived in the derivative. Release
       1.5's bench never took an error in banks 2 and 3, at either size.
   * - 9
     - In the stop run, ``STATUS.STOPPED`` must read 0 while the chunk's
       last sample waits behind a held output.
     - A mutant that ends the decoder layer without waiting for the
       chunk's outputs survived in the derivative, and the release 1.5
       bench passed it at 24 lanes too.
   * - 10
     - The workload prints the cycles a frame rounded once.
     - It printed one cycle high (R6-4).
   * - 11
     - The reset check and scan shift benches choose their top by the
       define.
     - Both must run on ``wasp_sse16``.

The hidden-state loop assertion (R5-9) stands in the RTL's top level, since
the bench may not reach inside the design. It counts from each lane
channel's last accumulate, as the lanes' inputs show it, and fails a
write-back 16 or more cycles later. Both products meet it with 7 to 9
cycles, and it fired on a gate unit padded to 11 stages at 24 lanes and 12
at 16, in runs outside the repository.

.. list-table::
   :header-rows: 1

   * - Check
     - ``wasp_sse``
     - ``wasp_sse16``
   * - Lines, branches
     - 100%, 99.6%
     - 100%, 99.6%
   * - Mutants, of them in control logic
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Planted faults found
     - 9 of 9
     - 9 of 9
   * - Cycles a frame
     - 1,783
     - 1,495

The one survivor in both products is the ``mask_frame`` mutant of release
1.0, which no port shows (see the bench's README).

Review
------

One plan review before the first full layout of the derivative found
R6-1 to R6-7 (Wasp-SSE design review), each fixed and covered. The worst
were four planted faults that no longer applied after the register block
change (R6-1) and a repair margin below the derivative's setup goal (R6-5).

Layout
------

The derivative's outline, columns, bands and pins are given in the
Wasp-SSE 16 physical plan, and the reasons for each choice in the Wasp-SSE
physical plan, section Wasp-SSE 16. Run 028 gives the first synthesis and
the outline, and run 029 the four attempts: the core grew by three rows so
that a state bank's halo keeps clear of the supply ties, and the hub was
split into three regions with one clock spine, which took setup at
placement from -19.8 ps to +15.2 ps. The routed repair rounds of the
derivative aim at 25 ps, its goal of 20 ps plus 5 ps (R6-5).

Results
-------

Sign-off of the recorded run 030 (``signoff/wasp_sse16.toml``, SIGNOFF PASS,
29 checks, the 12 goals and nine planted faults among them):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wasp_sse16``
     - Goal
   * - Setup in func at SS, 1.0 GHz
     - +33.7 ps
     - at least +20 ps
   * - Hold at FF
     - +6.0 ps
     - at least +3 ps
   * - Register latency, skew at SS
     - 328.5 ps, 31.7 ps
     - at most 400 ps, 45 ps
   * - Die, aspect
     - 41,485.8 um2, 1.416
     - 41,071 to 41,900 um2, 1.35 to 1.45
   * - Placed cells
     - 52,741
     - at most 54,740
   * - Cell area
     - 7,839.1 um2
     - at most 8,255 um2
   * - Power on the workload
     - 63.47 mW
     - at most 67.5 mW
   * - SLVT
     - 8.7%
     - at most 28%
   * - Static IR drop
     - 1.28%
     - at most 3%
   * - Cycles a frame
     - 1,495
     - at most 2,048

Run 030 gives the cells, area and power against the 24-lane block by unit
and against the estimates. The cells came out 1.2% over the estimate and
the area and power under it. The project's own checks (floorplan, clock
layer, feed points, Vt mix, abstract, timing model, netlist, spare cells,
lane adder, four-state reset and scan shift through the 16 chains) pass
for the derivative, each with its failing case.

``make views PRODUCT=wasp_sse16`` writes the derivative's hand-off views,
and the integration notes give its pins, outline, power, clock insertion,
timing model and constraints beside the 24-lane block's.

Release run
-----------

Release 1.6 is commit 1663f1c. From a clean checkout of it, with ``build/``
empty, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt both products and
gave SIGNOFF PASS with the release bars for ``wasp_sse_fast`` (30 checks),
``wasp_sse`` (31) and ``wasp_sse16`` (30), and every project check of both
products passed (run 031, 105 minutes). The final DEF of ``wasp_sse`` is
byte for byte release 1.5's and that of ``wasp_sse16`` run 030's.

What stays open
---------------

- The hidden-loop assertion takes the drained shadow's time one cycle after
  the sequencer's drain control, as the operand buffer reads it. A stage
  added there would need that offset moved.
- ``RESIDUAL_COLUMN`` stays a fixed number, with 3 cycles of margin at 16
  lanes.
- The bench takes each product's sizes from the define, not the package.
- Several errors in one cycle are not counted by any bench run.
- Continuous integration runs the derivative's bench and coverage but not
  its mutants, which run in ``make signoff``.
- Each of the derivative's lanes draws about 10% more power than a
  24-lane lane on the workload. The cause was not examined.

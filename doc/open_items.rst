Wasp-SSE open items
===================

Wasp-SSE is signed off as ``wasp_sse`` at 1.1 GHz and 1.0 GHz and as
``wasp_sse16`` at 1.0 GHz, and ``signoff/pending`` is empty. The items
below fail no check. Each stays open for the reason given with it, and
the design review (`design_review.rst <design_review.rst>`__) holds the
findings that the references in parentheses name.

Timing and power figures rest on the SRAMs' typical-only views and are
estimates. The DRC deck ran on 103 of the die's 513 windows of 10 um, the
sample that sign-off draws for a block of this size.

Testbench and checks
--------------------

- One control mutant survives every testbench run: it inverts the enable of
  ``mask_frame`` alone in ``rtl/mask_decode.sv`` (line 127). The register is
  read only with the last result group of a mask step, when the mutant holds
  the same frame as the design, so no test at the ports can see it (see
  `tb/README.rst <../tb/README.rst>`__, section Mutants). Sign-off's bench
  may not read the register inside the design, the mutants are drawn on
  the RTL without its assertions, and the RTL has no scan, so neither a
  bench assertion on the register nor a scan capture of it can catch the
  mutant under sign-off. ``make mask-frame-proof`` proves it equivalent at
  the ports of the sequencer, operand buffer, gate unit and mask unit for
  each product (run 035), but it takes up to 90 minutes a product and runs
  outside the project checks.
- The hidden-loop assertion (R5-9) now counts from the lanes' own last
  accumulate, but it takes the drained shadow's time one cycle after the
  sequencer's drain control, as the operand buffer reads it today. A stage
  added there would need that offset moved. Its support registers stand in
  the top level, which otherwise holds only instances; synthesis drops them.
- The bench takes each product's sizes from the define ``WASP_SSE16``, not
  from the RTL's package, because the gate-level runs have no package. A
  package that disagreed with the define would show as failing results, not
  as a size error.
- Continuous integration runs the mutants of the 24-lane product only; the
  derivative's run in ``make signoff`` (30 of 30 and 19 of 20 in run 030).
- The benches of releases 1.1 and 1.2 cannot see at which edge a write of
  ``ECC_COUNT`` lands when it meets an error, and do not cut writes of
  ``IRQ_ENABLE`` or ``ECC_COUNT`` with ``presetn`` (design review, E-5 and
  E-7). Release 1.3's bench does both. Its check of the landing edge sweeps
  a write across a planted error and rests on every register write landing
  the same number of cycles after its ``pclk`` edge, which the interface
  document does not state, and a design in which both the ``STATUS`` and
  the ``ECC_COUNT`` clear dropped the error of their own edge would still
  pass it.
- Sign-off's equivalence of the RTL with the synthesized netlist leaves 636
  of 9,233 register points in ``wasp_sse`` and 395 of 7,912 in
  ``wasp_sse16`` to 20,000 random cycles (run 041; the set varies from run
  to run). ``make product-proof`` and ``make ecc-proof`` prove 560 and 319
  of them register by register on the synthesized netlists: the lane
  products, the mask bytes, the SEC-DED decoders' data and flags and the
  encoded weight word. The 76 points of the gate unit's 16-bit products
  (``forget_term2``, ``input_term2``, ``result4``) stay on random cycles,
  because a BDD of one of their bits did not finish in 120 s. The flow's
  equivalence of the placed netlist with the RTL covers them only as
  behaviour at the outputs and memory pins, with ``scan_en`` at 0.
- The product and ECC proofs take a register's next value from its data
  pin and rely on synthesis keeping the RTL's register names; the load of
  a clock-gated register is left to sign-off's equivalence.
- The timing model's clock-to-output arcs are timed again with the derates
  after the model is written, because the writer leaves the derates off
  them. The model check compares those arcs with the same timer, so for the
  outputs it checks the tables and their interpolation, not an independent
  characterization.
- From release 1.8 each setup and hold table of an input is moved so that
  its point at zero transitions equals the block's worst path from that
  input, because the writer merges both senses of a reconvergent path
  (``in_valid``'s hold came out 5 ps pessimistic, run 036). The rest of
  each table keeps the writer's shape, and the model check reads the same
  timer at that point, so for the inputs too it checks the shape and the
  interpolation rather than an independent characterization.
- The interface document bounds the time that a sample waits for its state
  bank (7 cycles behind the engine, 120 behind a clear of the other stream
  on the bank) from the design's access pattern. No testbench run makes a
  sample wait behind a clear's writes, and the longest wait behind the
  engine seen in the bench's runs was 1 cycle.
- The reset-edge trials of ``reset_core`` drop ``rst_n`` a quarter period
  after a ``clk`` edge. A fall close to an edge, where the synchronizer's
  first flop may take either value, is left to the rule that the reset
  acts two or three cycles after the pin falls, which the trials accept.
- The period analysis reports one path for each endpoint, so a second class
  behind the worst path of an endpoint shows only once the first is mended
  (R5-18).
- The growth analysis classes each cell by the root of the tree of the net
  that it serves, by the names and units of that net's driver and loads; a
  cell that serves a path through several classes counts in one.

Timing and synthesis
--------------------

- The lane adder stays a carry-selected module only because synthesis
  honours its ``keep_hierarchy`` attribute. From release 1.6 ``make
  adder-check`` fails when a lane of either product's synthesized netlist
  has lost its adder module, but no check reads the depth of the path from
  ``accumulate_start`` itself (design review, R5-1).
- Synthesis aims at 94% of the period over all cells, to leave room for the
  slew buffers that placement adds on the lane adders. Synthesis with the
  transition limit in its estimate, and the aim back at 1.0, was not tried
  (R5-4).
- The flow reads hold at FF up to 2.4 ps better than sign-off does (run
  025), and the routed rounds repair hold to 5 ps against the goal of 3 ps,
  so the margin is small.
- Setup slack at 1.1 GHz is +18.0 ps against a goal of +10 ps (run 040),
  since the routed repair rounds stop at 15 ps on the flow's extraction,
  and repair after the clock tree changes failing paths only and leaves its
  finishing step out. The flow's final timing read +18.5 ps. Until release
  1.7 the routed rounds read the constraints before the parasitics, which
  made the port budgets up to 9.6 ps easier than sign-off's (run 036).
- Sign-off's electrical check holds the data pins to the constraints'
  80 ps, but it passed pins on clock paths over the constraints' own limit
  of 50 ps on clock paths (``set_max_transition -clock_path``): 37 pins of
  release 1.8's ``wasp_sse`` (sign-off's extraction) and 37 of
  ``wasp_sse16`` (the flow's) at SS, up to
  64.1 ps (run 039). The project's check stands in for that limit: ``make
  clock-slew`` and ``clock-slew-signoff`` walk the clock network from each
  clock's source and hold every pin on it, in ``func`` and ``shift`` at SS,
  TT and FF, on the flow's and on sign-off's extraction, and ``make
  clock-slew-bad`` shows that it fails on a weak leaf buffer. Its walk
  passes the clock through buffers, inverters and clock gates only, which
  are all that the clock network holds; a clock through any other cell
  would end the walk there. On sign-off's parasitics of release 1.8 it
  found the pins and counts at SS and FF of an independent slew check of
  those layouts (items such as ``wasp_sse:electrical:slew/func/SS``), its
  worst pin at SS 0.08 ps higher, and 7 pins over at TT where that check
  counted 8, so its figures and that check's need not agree to the last
  pin. Release 1.9's worst pins are 43.10 ps (``wasp_sse``) and 39.12 ps
  (``wasp_sse16``) at SS on sign-off's extraction (run 039).
- Skew over all registers is 44.5 ps in ``wasp_sse`` (run 040) against
  the goal of 45 ps (39.7 ps in release 1.8), from
  ``u_operand_buffer/broadcast[3]`` at 362.4 ps to the framer's
  ``word_register`` at 406.9 ps at SS.
  In ``wasp_sse`` the 15 split levels come after the taps' trees were
  built, so a split gate's registers stand a level later than the rest of
  their tap; building the taps' trees again over them gave 47.4 ps there
  (run 039, attempt 039-4), though it serves ``wasp_sse16`` (36.8 ps). The
  layout is repeatable, so the margin of 0.5 ps holds for this layout, but
  any change to it can cross the goal. Keeping the tree builder's root
  buffer behind each clock gate raised ``wasp_sse``'s mean register
  latency by 15 ps at SS (378.0 ps).
- The routed repair rounds now time ``scan_en`` into the scan enable pins
  for hold as the mode ``shift`` does (from the mean clock arrival, no
  minimum delay), but not the rest of the mode ``shift``: its capture and
  reset bypass paths are timed by sign-off and ``make mode-timing`` alone.
- ``scan_en`` is timed in the mode ``shift`` from release 1.7, but no
  timing model carries it: both models are written from the functional
  constraints, where it is held at 0, so the SoC takes its window from the
  integration notes, section Scan (R7-9).
- The resets' crossings in the mode ``shift`` are listed with scheme
  ``other``, which sign-off takes on its reason alone: the tester must hold
  both resets high through shift and capture (R7-1).
- The capture procedure, one clock a capture, rests on the timing of run
  032. No pattern generator ran on the block.
- The timing model checks leave out the resets, whose bound of one period
  is an exception the model does not carry, and the ports ``scan_en``,
  ``test_mode`` and ``paddr[1:0]``, which have no functional path.
- Release 1.1's setup slack in ``func`` at SS was 1.4 ps below release 1.0's
  on the same path, which does not pass through the new logic; the cause
  was not examined.
- ``RESIDUAL_COLUMN`` of the sequencer is still a fixed number. It leaves 3
  cycles of margin at 16 lanes against 4 at 24 (R5-10).

Products and records
--------------------

- The derivative has no 1.1 GHz grade, and its outline rule counts
  utilization over the rows after the macros, halos and M7 bands, as the
  24-lane block does. Over the core less macros and halos alone it would be
  43.2%, because the bands over the two single state banks remove rows.
- The derivative's record (run 030) and release 1.8's record of all three
  configurations (run 037) were made in the working checkout, not in a
  clean clone. The release runs 031 and 038 from a clean checkout repeated
  their figures. Release 1.9's record (run 040) signed off only the checks
  whose figures move with the layout (timing, size, placement, routing and
  power) in the working checkout; the release run 041 signed off the whole
  from a clean checkout.
- Each of the derivative's lanes draws 0.119 mW on the workload against
  0.108 mW for a lane of the 24-lane block, which the estimate did not
  foresee; the cause was not examined (run 030).

Spare cells and metal-only changes
----------------------------------

- The cluster count of the spare plan is held by the grid, and the control
  clusters still move with their units' cells from layout to layout, so a
  metal-only change made on release 1.2 does not carry over to release 1.4,
  nor one made on release 1.4 to release 1.5: its spare assignment must be
  made again.
- Release 1.3 used ten logic spares in four clusters near release 1.2's
  register block (csr0, csr1, bridge0, grid1), which proves the procedure of
  the physical plan (section Spare cells) for logic cells there. No spare
  flop or spare clock gate has been used, and the routing room at the other
  40 clusters is not shown (design review, R2-2 to R2-7).
- Release 1.3's change adds six markers of M4.S.5 (parallel run length on
  adjacent tracks) in the windows that its wires cross, a rule that release
  1.2 breaks 304 times in the same windows and that sign-off does not judge
  (run 015). Sign-off's own DRC sample holds 109 of the 254 changed wire
  pieces.
- The patch description of release 1.3 names nets that synthesis made, such
  as ``u_csr/_0018_``. It checks the cell that drives each and stops on a
  mismatch, so a change of release 1.2's sources or flow that renames them
  stops the change instead of misconnecting it.

Software
--------

- A word with a stored single error sets ``STATUS.SINGLE`` again within a
  chunk of each clear, so the interrupt on single errors relies on the
  handler sequence that the interface document gives (E-6). Software of
  releases 1.0 to 1.2 must write ``ECC_COUNT`` only while the engine is
  stopped, or it can lose a double error; release 1.3 removes the need.

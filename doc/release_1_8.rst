Release 1.8 revision
====================

Release 1.8 closes ``in_ready`` in every cycle in which the core reset is
asserted, in both products, so that the input port takes no sample at the
edge at which the reset acts (interface document, section Resets). The
change is one term in the RTL, and both products are laid out again from
synthesis with it. The function, ports, registers, footprint of
``wasp_sse``, outline of ``wasp_sse16``, every target and every goal stay
those of release 1.7.

The change
----------

``in_ready`` is ``ready_register && core_ready && !reset``, where ``reset``
is the core reset in the ``clk`` domain. The two registers are cleared by
the synchronous reset only at the edge at which it acts, so without the
third term ``in_ready`` still showed their old values in the cycle before
that edge, and a sample offered for it was taken and then cleared with the
port register. ``pready`` already carried the same term for ``presetn``,
and no other port output lets a transfer be accepted. In test mode the
synchronizer passes ``rst_n`` straight through, so the port closes as soon
as the pin falls.

Verification
------------

The ``reset_core`` run starts with five core resets, each with the first
output of a chunk held by ``out_ready`` low, ``in_ready`` high and one
sample offered across one of the first five ``clk`` edges after ``rst_n``
falls alone. ``out_valid`` must fall at the second or third edge, and the
sample must not be taken at that edge or later. Every run also fails an
input transfer at an edge at which a core reset withdraws an offered
output. Before the change both seeds of ``reset_core`` failed in both
products, with the sample taken at the third edge, where ``out_valid``
falls. With it the sample is taken at the first and second edges, before
the reset acts, and not at the third to fifth, and all twelve runs pass in
both products. Design review DR-6 names the new coverage.

Layouts
-------

Both products are laid out again by the flow of release 1.7, from
synthesis, on ``wasp_sse``'s frozen footprint and ``wasp_sse16``'s outline,
with the spare clusters of the plan. The first layouts (run 036) decided
two changes of the flow:

- The routed repair rounds and the extraction sessions read the
  constraints after the extracted parasitics. The port budgets count from
  the register nearest the mean clock arrival, which the constraints pick
  when they are read. Read before the parasitics, they picked a register
  that the extracted clock reaches 9.6 ps earlier, so the flow read
  +16.3 ps at 1.1 GHz where sign-off read +7.1 ps, on ``in_valid``
  through the transfer enable and five hold buffers into the port
  register, under the goal of +10 ps. With the change the first routed
  round repairs that path (+20.1 ps on the flow's final timing).
- The timing models' setup and hold tables of the inputs are moved so
  that their point at zero transitions equals the block's own worst path
  from the input. The model writer merges both senses of a reconvergent
  input path into one arc, and wrote ``in_valid``'s hold 4.97 ps above the
  block's at SS and 2.46 ps at FF, which failed the model checks' limit
  of 1% or 2 ps. The tables of the resets, whose worst paths end under a
  path delay, stay as written.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, run 037)
     - ``wasp_sse`` at 1.1 GHz
     - ``wasp_sse`` at 1.0 GHz
     - ``wasp_sse16``
     - Release 1.7 (run 033)
   * - Setup slack in ``func`` at SS
     - +17.9 ps (goal +10)
     - +108.9 ps (goal +20)
     - +27.3 ps (goal +20)
     - +18.1, +109.1, +33.7 ps
   * - Hold slack at FF
     - +5.8 ps (goal +3)
     - +5.8 ps
     - +6.2 ps (goal +3)
     - +4.4, +4.4, +6.0 ps
   * - Cells at synthesis, placed
     - 45,545, 61,444
     - the same
     - 38,664, 53,097
     - 45,746, 62,102; 38,694, 52,741
   * - Cell area
     - 9,236.0 um2
     - the same
     - 7,883.3 um2
     - 9,284.4, 7,839.1 um2
   * - Power on the workload
     - 81.83 mW
     - 78.15 mW
     - 63.43 mW
     - 81.89, 78.21, 63.47 mW
   * - Clock latency, skew at SS
     - 366.4 ps, 39.7 ps
     - the same
     - 327.1 ps, 32.8 ps
     - 360.6, 41.3; 328.5, 31.7 ps

Every goal of the three configurations is met. The new logic is one gate
on ``in_ready``'s path, and the differences in cells, area and power are
those of a new placement and repair from the same flow. The worst setup
path at 1.1 GHz is again a lane accumulator's. In the mode ``shift`` the
reset synchronizers pass ``rst_n`` straight to the core reset, which now
reaches ``in_ready``, so the path from ``rst_n`` to ``in_ready`` is timed
under the shift constraints' bound on the reset pins and is the worst
setup path of that mode (+406 ps and +307 ps).

For the SoC, every mask of both products changes. ``wasp_sse`` keeps
release 1.1's outline, pins, straps and bands, which sign-off's frozen
check holds. ``wasp_sse16`` keeps its outline, straps and bands, but its
pins are placed by side on each layout, and 171 of its 194 signal pins
moved along their edges (up to 21 um), so a floorplan made for release 1.6
or 1.7 needs release 1.8's abstract. The integration notes give the new
clock insertion delays, power and IR drop.

Records
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - 036
     - First layouts with the change, and the two flow changes that they
       decided
   * - 037
     - Recorded sign-off of the three configurations
   * - 038
     - The release run from a clean checkout

Release run
-----------

Run 038 checked out the release commit (2bd17a7) clean, with ``build/``
empty, and ran ``make signoff SIGNOFF_FLAGS=--release``. It gave SIGNOFF
PASS with the release bars for ``wasp_sse_fast`` (30 checks), ``wasp_sse``
(31) and ``wasp_sse16`` (30), with the 12 goals and 17 recorded figures of
each and the 12 planted faults of both products, every project check of
both products passed, and it ended with exit 0 after 135 minutes. The
final DEFs are byte for byte those of run 037. Continuous integration
passed on the release commit beside it.

What stays open
---------------

The open items of release 1.7 stand, with their figures taken again on the
new layouts, as ``doc/open_items.rst`` lists them. Release 1.8 adds three:
the timing models' input arcs are aligned with the block's own timer at
zero transitions, the bounds on a sample's wait for its state bank are
derived from the design and not covered by a test, and the reset-edge
trials drop ``rst_n`` at one phase of ``clk``.

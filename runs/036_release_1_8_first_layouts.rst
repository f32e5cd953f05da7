Run 036: release 1.8, first layouts with ``in_ready`` closed by the core reset
==============================================================================

``in_ready`` took a sample at the edge at which a core reset acts, because
it was the AND of two registers that the reset clears only at that edge
(commit b921f65 adds ``!reset``). Both products were laid out again from
synthesis with that change, in the main checkout with ``build/`` empty,
``make views final FLOW_THREADS=8`` for each product side by side (about
eight minutes each), then ``make signoff`` (record run). The testbench
change of commit 716cef2 landed while sign-off ran, after its coverage
check had read the older bench. The run decided two changes of the flow,
and its sign-off of ``wasp_sse`` at 1.0 GHz was stopped once the layout
had to change.

Results
-------

.. code-block:: text

   SIGNOFF PASS wasp_sse16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   goals 12 of 12, faults 12 of 12
   SIGNOFF FAIL wasp_sse_fast (not signed off): 28 passed; failed: goals
           fail setup_slack_func_SS_ns: 0.007075 (at least 0.01)
   make liberty-check PRODUCT=wasp_sse16
   FAIL: in_valid into its register  ideal  min  -230.89  -235.86  -4.97  2.00  u_stream_in/held_data[17]$_DFFE_PP_/D
   make liberty-check-ff PRODUCT=wasp_sse16
   FAIL: in_valid into its register  ideal  min  -162.16  -164.62  -2.46  2.00  u_stream_in/held_data[17]$_DFFE_PP_/D

Setup at 1.1 GHz
----------------

Sign-off's worst path ran from ``in_valid`` through the transfer enable's
fan-out (an inverter to 16 loads and a buffer to 20) into the port
register's AO32 and five hold buffers at its D pin, +7.1 ps. The flow's
final timing had read +16.3 ps. Timed again on the flow's final database
with the parasitics read before the constraints, the same path read
+6.7 ps: the routed repair rounds and the extraction sessions read the
constraints first, and the port budgets count from the register nearest
the mean clock arrival, which the constraints pick when they are read. On
unextracted wires they picked a register that the extracted clock reaches
9.6 ps earlier, so the repair rounds never saw the port path fail.
Commit ccc0ea8 reads the constraints after the parasitics in both stages.
The stages from the first routed round on ran again for both products
(synthesis, placement, the tree and the router's first pass are
unchanged):

.. list-table::
   :header-rows: 1

   * - Flow's final timing at SS
     - Before
     - After
   * - ``wasp_sse`` at 909 ps, worst path
     - +16.3 ps (sign-off +7.1 ps, ``in_valid``)
     - +16.7 ps (a lane accumulator)
   * - ``wasp_sse`` at 909 ps, ``in_valid`` to the port register
     - +6.7 ps, read on the extracted wires
     - +20.1 ps
   * - ``wasp_sse16`` at 1,000 ps
     - +25.5 ps
     - +25.5 ps
   * - Hold at FF, both products
     - +5.1 ps
     - +5.1 ps

Timing model of ``in_valid``
----------------------------

``in_valid`` reaches the port register's AO32 directly and through the
inverted transfer enable. The timing model writer merges both senses of
such a path into one arc, and wrote ``in_valid``'s hold 4.97 ps above the
block's worst path at SS and 2.46 ps at FF (limit 1% or 2 ps). Every other
port matched within 0.37 ps. Commit 9822490 moves each setup and hold
table of an input so that its point at zero transitions equals the
block's worst path from that input, timed in the views session. On
``wasp_sse16``: 392 tables aligned, largest shift -4.97 ps (``in_valid``
hold, falling), and the 8 tables of the resets, whose worst paths end
under the constraints' path delay, kept as written. Both model checks
then passed (744 port paths within 1% or 2 ps), and their four failing
cases still failed.

Not checked
-----------

The sign-off of ``wasp_sse`` at 1.0 GHz and the project checks of
``wasp_sse`` did not run on this layout.

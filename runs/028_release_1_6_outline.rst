Run 028: release 1.6, first synthesis and outline of Wasp-SSE 16
================================================================

The derivative's RTL (``WASP_SSE16``) was synthesized in the flow's plan
pass at 1,000 ps, before anything was placed, and the outline was computed
from it. The release 1.5 layout was rebuilt from its own commit (b77a054)
on the same machine to give the reference for the 24-lane product and the
per-unit figures of the estimates.

.. code-block:: text

   wasp_sse16 plan pass: 38,308 cells, 7,907 flops, 5,446.2 um2,
                         6,022.6 um2 after the scan swap
   rows for 52%:         6,022.6 / 0.52 = 11,582 um2
   stack of two state banks 168.17 um, weight bank 166.6 um: at least 623 rows

Per-unit synthesis at 1,000 ps without a floorplan, 24 and 16 lanes, gave
the ratios of the estimates in the Release 1.6 revision (all cells: 45,563
and 38,205; area 6,405.6 and 5,423.5 um2; registers 9,222 and 7,901). The
rebuilt release 1.5 layout has 62,102 cells and 9,284.4 um2 and 78.21 mW at
1.0 GHz on sign-off's power check (``scripts/unit_figures.py`` gives the
units), as run 026.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Die at 52%
     - Aspect
   * - Both state stacks beside the hub, as at 24 lanes
     - about 227 x 170.6 um
     - 1.33, below 1.35
   * - All four state banks alone at the north edge
     - about 253 x 169.8 um
     - 1.49, above 1.45
   * - S0 and S1 alone side by side, stack B kept (chosen)
     - 242.352 x 171.180 um
     - 1.416

The die is 41,485.8 um2. The goal ``die_area_um2`` of
``signoff/wasp_sse16.toml`` holds it within 1% (41,071 to 41,900 um2).
The starting utilization is 52.2% of the first synthesis and 52.5% of the
second pass's netlist, as the floorplan check counts rows.

Run 040: release 1.9, record of the three configurations
========================================================

In the main checkout at commit d1a6c26, on the layouts of run 039's attempt
039-6 (``make views final FLOW_THREADS=8`` for each product; the final DEF
of ``wasp_sse`` byte for byte attempt 039-5's), sign-off ran with
``--record`` and only the checks whose figures move with the layout:

.. code-block:: text

   signoff run signoff/wasp_sse_fast.toml --only timing,size,placement,routing,power --record
   signoff run signoff/wasp_sse.toml --only timing,size,placement,routing,power --record
   signoff run signoff/wasp_sse16.toml --only timing,size,placement,routing,power --record

   SIGNOFF PARTIAL wasp_sse_fast (not signed off): 12 passed; not applicable: record
   SIGNOFF PARTIAL wasp_sse (not signed off): 12 passed; not applicable: record
   SIGNOFF PARTIAL wasp_sse16 (not signed off): 12 passed; not applicable: record

Each wrote 13 figures into ``runs/signoff.csv`` (commit 253c401); the
synthesized cells and the bench's cycles a frame, which the layout does not
move, kept release 1.8's rows. The release run 041 signs off the whole of
each configuration from a clean checkout against these rows. Then ``make
project-checks`` ran for both products on these layouts, with the
sign-off folders of this run for the power analysis and the slew check on
sign-off's extraction: every project check passed in both products.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wasp_sse_fast``
     - ``wasp_sse``
     - ``wasp_sse16``
     - Release 1.8 (run 037)
   * - Setup slack in ``func`` at SS (ns)
     - 0.0180
     - 0.1090
     - 0.0313
     - 0.0179, 0.1089, 0.0273
   * - Hold slack at FF (ns)
     - 0.0055
     - 0.0055
     - 0.0058
     - 0.0058, 0.0058, 0.0062
   * - Setup slack in ``shift`` at SS (ns)
     - 0.3860
     - 0.3860
     - 0.2980
     - 0.4060, 0.4060, 0.3068
   * - Placed cells
     - 62,005
     - 62,005
     - 53,154
     - 61,444, 61,444, 53,097
   * - Cell area (um2)
     - 9,312.2
     - 9,312.2
     - 7,904.3
     - 9,236.0, 9,236.0, 7,883.3
   * - Power (mW)
     - 82.28
     - 78.57
     - 63.77
     - 81.83, 78.15, 63.43
   * - Clock latency, skew (ps)
     - 382.1, 44.5
     - 382.1, 44.5
     - 342.7, 36.8
     - 366.4, 39.7; 327.1, 32.8
   * - Port skew at SS (ps)
     - 24.8
     - 24.8
     - 23.5
     - 25.7, 19.9
   * - Clock pin slew at TT (sign-off's figure, ps)
     - 22.6
     - 22.6
     - 24.2
     - 35.6, 37.5
   * - Wire length (um)
     - 590,562
     - 590,562
     - 519,663
     - 589,039, 520,482

Project checks on these layouts (``make project-checks``):

.. code-block:: text

   wasp_sse, clock-slew (flow's extraction) / clock-slew-signoff
   clock slew func slow: 12408 pins on 1553 nets, worst 42.68 ps at clock_sram_stack_west/A, 0 over 50 ps
   clock slew func slow: 12408 pins on 1553 nets, worst 43.10 ps at clock_sram_stack_west/A, 0 over 50 ps
   wasp_sse16
   clock slew func slow: 10049 pins on 1039 nets, worst 38.81 ps at clkbuf_leaf_1_u_operand_buffer__00866_/A, 0 over 50 ps
   clock slew func slow: 10049 pins on 1039 nets, worst 39.12 ps at clock_sram_bank_1_u_weight_bank_u_ram/A, 0 over 50 ps
   (TT, FF and the mode shift lower, none over 50 ps; run 039 lists them)
   clock-slew-bad: fails as it should on the weak clock buffer (both products)
   scan fast: scan enable min slack 22.6 ps (wasp_sse), 40.3 ps (wasp_sse16)
   liberty check: pass, 744 paths within 1% or 2 ps (SS and FF models, both products)
   SLVT cells 9.7% (wasp_sse), 8.5% (wasp_sse16); spares 44 clusters, 167.90 um2; 36 clusters, 140.49 um2

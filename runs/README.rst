Runs
====

Each row is a run of the flow that decided something. WNS and TNS are setup
slack at SS with every derate, hold is the worst hold slack at FF, overflow is
the global-route overflow, and DRC counts the router's violations. Figures
that rest on the SRAMs' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 001
     - Synthesis
     - -129
     - -18,274
     -
     -
     -
     - 6,472
     - `001 <001_trial_synthesis.rst>`_
   * - 002
     - Detailed placement
     - +63.0
     - 0
     -
     -
     -
     - 9,066
     - `002 <002_first_placement.rst>`_
   * - 003
     - Whole sign-off
     - +26.8
     - 0
     - +3.5
     - 0
     - 0 (router), 54,831 (deck)
     - 9,788
     - `003 <003_first_signoff.rst>`_
   * - 004
     - Whole sign-off
     - +40.7
     - 0
     - +4.7
     - 0
     - 0 (router), 9,681 (deck)
     - 9,585
     - `004 <004_second_signoff.rst>`_
   * - 005
     - drc, slack, electrical
     - +20.0
     - 0
     - +5.2
     - 0
     - 9,592 (deck)
     -
     - `005 <005_strap_width.rst>`_
   * - 006
     - drc, routing, grid, ir, slack, electrical, clocks
     - +51.6
     - 0
     - +3.4
     - 0
     - 0 (router), 0 (deck)
     -
     - `006 <006_grid_vias_and_feed.rst>`_
   * - 007
     - slack, electrical, clocks, routing
     - +17.6
     - 0
     - +3.4
     - 0
     - 0 (router)
     - 9,574
     - `007 <007_clock_skew_and_growth.rst>`_
   * - 008
     - Whole sign-off, recorded
     - +17.6
     - 0
     - +3.4
     - 0
     - 0 (router), 0 (deck)
     - 9,574
     - `008 <008_recorded_signoff.rst>`_
   * - 009
     - Release, whole sign-off
     - +17.6
     - 0
     - +3.4
     - 0
     - 0 (router), 0 (deck)
     - 9,574
     - `009 <009_release.rst>`_
   * - 010
     - Release, whole sign-off
     - +17.6
     - 0
     - +3.4
     - 0
     - 0 (router), 0 (deck)
     - 9,574
     - `010 <010_release.rst>`_
   * - 011
     - Release 1.1 ECO and release 1.0, whole sign-off of both, recorded
     - +16.2 (1.1), +17.6 (1.0)
     - 0
     - +3.4
     - 0
     - 0 (router), 0 (deck)
     - 9,576 (1.1), 9,574 (1.0)
     - `011 <011_release_1_1_eco.rst>`_
   * - 012
     - Release 1.1 and release 1.0, whole sign-off of both
     - +16.2 (1.1), +17.6 (1.0)
     - 0
     - +3.4
     - 0
     - 0 (router), 0 (deck)
     - 9,576 (1.1), 9,574 (1.0)
     - `012 <012_release_1_1.rst>`_
   * - 013
     - Release 1.2, whole sign-off, recorded
     - +23.5
     - 0
     - +5.0
     - 0
     - 0 (router), 0 (deck)
     - 9,878
     - `013 <013_release_1_2_record.rst>`_
   * - 014
     - Release 1.2, whole sign-off with the release bars
     - +23.5
     - 0
     - +5.0
     - 0
     - 0 (router), 0 (deck)
     - 9,878
     - `014 <014_release_1_2.rst>`_
   * - 015
     - Release 1.3 by a metal-only change on release 1.2, whole sign-off of
       both, recorded
     - +23.5
     - 0
     - +4.9
     - 0
     - 0 (router), 0 (deck)
     - 9,878
     - `015 <015_release_1_3_record.rst>`_
   * - 016
     - Release 1.3 and release 1.2, whole sign-off with the release bars
     - +23.5
     - 0
     - +4.9
     - 0
     - 0 (router), 0 (deck)
     - 9,878
     - `016 <016_release_1_3.rst>`_
   * - 017
     - Release 1.2's layout rebuilt with the growth records; sign-off's
       power
     - +23.1 (flow)
     - 0
     - +3.3 (flow)
     - 0
     -
     - 9,878
     - `017 <017_release_1_2_analysis.rst>`_
   * - 018
     - Release 1.4 attempts A to K, to the final layout, at 7 threads
     - -79.5 to +28.4 (flow)
     -
     - +3.1 to +3.3 (flow)
     - 0
     -
     - 9,029 to 9,922
     - `018 <018_release_1_4_attempts.rst>`_
   * - 019
     - Release 1.4, whole sign-off, recorded; 43 spare clusters found
       afterwards
     - +24.8
     - 0
     - +4.1
     - 0
     - 0 (router), 0 (deck)
     - 9,072
     - `019 <019_release_1_4_record.rst>`_
   * - 020
     - Release 1.4 with 44 spare clusters, stopped after the flow: the tap
       trim padded every tap
     - +25.4, -25.2 (flow)
     - 0
     - +2.8, +3.2 (flow)
     - 0
     -
     - 9,123, 9,143
     - `020 <020_release_1_4_band.rst>`_
   * - 021
     - Release 1.4 with the band mended, whole sign-off stopped: SLVT at
       15.2% from the finishing step of the repair after the tree
     - +28.1, +29.5 (flow)
     - 0
     - +3.0, +3.1 (flow)
     - 0
     -
     - 9,056, 9,037
     - `021 <021_release_1_4_vt.rst>`_
   * - 022
     - Release 1.4, whole sign-off, recorded
     - +25.4
     - 0
     - +3.6
     - 0
     - 0 (router), 0 (deck)
     - 9,061
     - `022 <022_release_1_4_record.rst>`_
   * - 023
     - Release 1.4, whole sign-off with the release bars
     - +25.4
     - 0
     - +3.6
     - 0
     - 0 (router), 0 (deck)
     - 9,061
     - `023 <023_release_1_4.rst>`_
   * - 024
     - Release 1.4's layout timed at 909 ps (slack, clocks, sdc, power);
       WNS and TNS at 909 ps
     - -65.6
     - -13,150
     - +3.6
     - 0
     -
     - 9,061
     - `024 <024_release_1_5_analysis.rst>`_
   * - 025
     - Release 1.5 attempts A to F at 909 ps, to placement, the tree and
       sign-off's slack; WNS of A after the tree, and of F at sign-off
     - -113.1, +18.1
     -
     - +4.4 (F)
     - 0
     - 0 (router)
     - 9,017 (A, tree), 9,284 (F)
     - `025 <025_release_1_5_attempts.rst>`_
   * - 026
     - Release 1.5, whole sign-off of both grades, recorded; WNS at 909 ps
       and 1,000 ps
     - +18.1, +109.1
     - 0
     - +4.4
     - 0
     - 0 (router), 0 (deck)
     - 9,284
     - `026 <026_release_1_5_record.rst>`_
   * - 027
     - Release 1.5, whole sign-off of both grades with the release bars;
       WNS at 909 ps and 1,000 ps
     - +18.1, +109.1
     - 0
     - +4.4
     - 0
     - 0 (router), 0 (deck)
     - 9,284
     - `027 <027_release_1_5.rst>`_
   * - 028
     - Release 1.6, first synthesis of ``wasp_sse16`` and its outline
     -
     -
     -
     -
     -
     - 5,446 (6,023 after the scan swap)
     - `028 <028_release_1_6_outline.rst>`_
   * - 029
     - ``wasp_sse16`` attempts 16-01 to 16-04, to the floorplan, placement,
       the tree and the final layout, at 1,000 ps; WNS of 16-02 placed,
       16-03 after the tree, 16-04 final (flow's extraction); and the
       24-lane rebuild, byte-identical to run 026
     - -19.8, -28.4, +26.6
     - -90.2, -344.6, 0
     - +2.4 (16-03), +5.2 (16-04)
     - 0 (16-04)
     - 0 (router, 16-04)
     - 7,839 (16-04)
     - `029 <029_release_1_6_attempts.rst>`_
   * - 030
     - Release 1.6, whole sign-off of ``wasp_sse16``, recorded
     - +33.7
     - 0
     - +6.0
     - 0
     - 0 (router), 0 (deck)
     - 7,839
     - `030 <030_release_1_6_record.rst>`_
   * - 031
     - Release 1.6, whole sign-off of ``wasp_sse`` at both grades and of
       ``wasp_sse16`` with the release bars; WNS at 909 ps, 1,000 ps and of
       ``wasp_sse16``
     - +18.1, +109.1, +33.7
     - 0
     - +4.4, +6.0
     - 0
     - 0 (router), 0 (deck)
     - 9,284, 7,839
     - `031 <031_release_1_6.rst>`_
   * - 032
     - Release 1.7, the mode ``shift`` with ``scan_en`` free on release
       1.6's layouts; ``scan_en`` hold at FF of ``wasp_sse`` and
       ``wasp_sse16``
     -
     - 0
     - +30.6, +22.4
     -
     -
     - 9,284, 7,839
     - `032 <032_release_1_7_scan_timing.rst>`_
   * - 033
     - Release 1.7, whole sign-off of ``wasp_sse`` at both grades and of
       ``wasp_sse16`` with ``scan_en`` free in shift, recorded; WNS at
       909 ps, 1,000 ps and of ``wasp_sse16``
     - +18.1, +109.1, +33.7
     - 0
     - +4.4, +6.0
     -
     - 0 (router), 0 (deck)
     - 9,284, 7,839
     - `033 <033_release_1_7_record.rst>`_
   * - 034
     - Release 1.7, whole sign-off of ``wasp_sse`` at both grades and of
       ``wasp_sse16`` with the release bars, from a clean checkout; WNS at
       909 ps, 1,000 ps and of ``wasp_sse16``
     - +18.1, +109.1, +33.7
     - 0
     - +4.4, +6.0
     -
     - 0 (router), 0 (deck)
     - 9,284, 7,839
     - `034 <034_release_1_7.rst>`_
   * - 035
     - Release 1.7, proof that the ``mask_frame`` control mutant is
       equivalent at the ports, both products
     -
     -
     -
     -
     -
     -
     - `035 <035_release_1_7_mutant_proof.rst>`_
   * - 036
     - Release 1.8, first layouts of both products with ``in_ready`` closed
       by the core reset; ``wasp_sse`` missed the 1.1 GHz goal and the
       timing model checks failed on ``in_valid``; WNS at 909 ps and of
       ``wasp_sse16``
     - +7.1, +27.3
     - 0
     - +5.7, +6.2
     -
     - 0 (router)
     - 9,236, 7,883
     - `036 <036_release_1_8_first_layouts.rst>`_
   * - 037
     - Release 1.8, whole sign-off of ``wasp_sse`` at both grades and of
       ``wasp_sse16``, recorded; WNS at 909 ps, 1,000 ps and of
       ``wasp_sse16``
     - +17.9, +108.9, +27.3
     - 0
     - +5.8, +6.2
     -
     - 0 (router), 0 (deck)
     - 9,236, 7,883
     - `037 <037_release_1_8_record.rst>`_
   * - 038
     - Release 1.8, whole sign-off of ``wasp_sse`` at both grades and of
       ``wasp_sse16`` with the release bars, from a clean checkout; WNS at
       909 ps, 1,000 ps and of ``wasp_sse16``
     - +17.9, +108.9, +27.3
     - 0
     - +5.8, +6.2
     -
     - 0 (router), 0 (deck)
     - 9,236, 7,883
     - `038 <038_release_1_8.rst>`_
   * - 039
     - Release 1.9, the project's clock-path slew check: release 1.8's
       layouts fail it (37 pins over 50 ps at SS in ``wasp_sse``, 37 in
       ``wasp_sse16``); six attempts at the clock tree and repair, of
       which 039-6 is release 1.9's layout; WNS at 909 ps and of
       ``wasp_sse16`` on sign-off's timing of 039-6
     - +18.0, +31.3
     - 0
     - +5.5, +5.8
     -
     - 0 (router)
     - 9,312, 7,904
     - `039 <039_release_1_9_clock_slew.rst>`_
   * - 040
     - Release 1.9, record of the three configurations (timing, size,
       placement, routing and power) and the project checks; WNS at
       909 ps, 1,000 ps and of ``wasp_sse16``
     - +18.0, +109.0, +31.3
     - 0
     - +5.5, +5.8
     -
     - 0 (router)
     - 9,312, 7,904
     - `040 <040_release_1_9_record.rst>`_
   * - 041
     - Release 1.9, whole sign-off of ``wasp_sse`` at both grades and of
       ``wasp_sse16`` with the release bars, from a clean checkout; WNS at
       909 ps, 1,000 ps and of ``wasp_sse16``
     - +18.0, +109.0, +31.3
     - 0
     - +5.5, +5.8
     -
     - 0 (router), 0 (deck)
     - 9,312, 7,904
     - `041 <041_release_1_9.rst>`_

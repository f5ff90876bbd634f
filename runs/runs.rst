Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - r01
     - 41208e2
     - Synthesis
     - -1.94 (estimate)
     - -1,219.9 (estimate)
     - 
     - 
     - 
     - 1.62
     - ``r01_first_synthesis.rst``
   * - r02a
     - 41208e2
     - Detailed placement, no repair
     - -2.984
     - 
     - 
     - 
     - 
     - 
     - ``r02_first_placement.rst``
   * - r02b
     - 41208e2
     - Detailed placement
     - -1.156
     - -116.6
     - -0.546
     - 
     - 
     - 1.97
     - ``r02_first_placement.rst``
   * - r03
     - 7b8fac3
     - Detailed placement
     - 0.000
     - 0.000
     - -0.484
     - 
     - 
     - 1.95
     - ``r03_placed_timing_closed.rst``

   * - r04
     - 3da3ee2
     - Detailed route, GDS
     - +0.419
     - 0.000
     - +0.101 (fast)
     - 14,343 tracks on 5,656 edges
     - 0
     - 2.05
     - ``r04_first_route.rst``

   * - r05
     - 3da3ee2, 3a179a0
     - Whole sign-off, then a partial run
     - +0.453 (sign-off)
     - 0.000
     - -0.131 (shift mode)
     - 
     - 0 (router and deck)
     - 2.05
     - ``r05_whole_signoff.rst``

   * - r07
     - edd6d00 and tries on top of it
     - Global or detailed route, five layouts
     - +0.205 to +0.535 where routed
     - 0.000
     - +0.100 to +0.134 (fast)
     - 6,005 to 18,745 tracks
     - 0
     - 2.05 to 2.07
     - ``r07_channel_overflow.rst``
   * - r08
     - c8a0d84
     - Detailed route, GDS, whole sign-off
     - +0.333 (sign-off)
     - 0.000
     - +0.080 (sign-off)
     - 12,014 tracks on 4,671 edges
     - 0 (router); 1,490 well markers (deck)
     - 2.05
     - ``r08_frozen_outline.rst``
   * - r09
     - ef86488
     - Detailed route, ECO, GDS, whole sign-off
     - +0.240 (sign-off)
     - 0.000
     - +0.105 (sign-off)
     - 12,046 tracks on 4,638 edges
     - 0 (router and deck)
     - 2.11
     - ``r09_wells_and_signoff.rst``

   * - r10
     - f1e67ab
     - Bench and mutants, RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r10_mutants.rst``

   * - r11
     - 91ce02f (r09 layout), 81ae76c
     - Power by mode, current density; weighted placement to detailed route
     - +0.378 (trial, sign-off)
     - 0.000
     - -0.074 (trial, sign-off)
     - 
     - 0 (router)
     - 
     - ``r11_power.rst``

   * - r12
     - c107180, 0179018
     - Detailed route, ECO, GDS, whole sign-off, release run
     - +0.578 (sign-off)
     - 0.000
     - +0.020 (sign-off)
     - 336 tracks on 198 edges
     - 0 (router and deck)
     - 2.14
     - ``r12_channel_fences.rst``

   * - r13
     - 47f8381, 45ccb92
     - Clock gating for idle (unit gates, memory read registers, MBIST gate), fences open for the
       clock tree; detailed route, ECO, GDS, whole sign-off, release run
     - +0.576 (sign-off)
     - 0.000
     - +0.069 (sign-off)
     - 43 tracks on 36 edges (after repair)
     - 0 (router and deck)
     - 2.15
     - ``r13_clock_gating.rst``
   * - r14
     - 8ac9f52, df345ee
     - Release 1.2: ECO on the routed r13 layout (status-copy reset synchronizer, 122 spare
       clusters), incremental route, whole sign-off of the ECO's configuration
     - +0.576 (sign-off)
     - 0.000
     - +0.069 (sign-off)
     - none added (incremental route as on r13)
     - 0 (router and deck)
     - 2.17
     - ``r14_eco1.rst``
   * - r15
     - 663f62f
     - Release 1.3: metal-only change on the routed r14 layout (status reads after a reset, nine
       spares of cluster 48, Metal1 to Metal3), whole sign-off of the change's configuration
     - +0.576 (sign-off)
     - 0.000
     - +0.069 (sign-off)
     - none (no global route of the whole layout)
     - 0 (router and deck)
     - 2.17
     - ``r15_eco2.rst``
   * - r16
     - db8d7d4
     - Release 2.0 at 144 MHz: first placement, and five global routes (the last met setup and hold
       on the global routes)
     - +0.018 (global route, try 5)
     - 0.000
     - +0.100
     - 788 (try 5; 926, 85, 671 before)
     - 
     - 2.19
     - ``r16_first_placement_144.rst``
   * - r17
     - db8d7d4
     - Release 2.0: first detailed route and extraction
     - -0.018
     - -0.234
     - +0.068
     - 788
     - 0 (router)
     - 2.21
     - ``r17_first_route_144.rst``
   * - r18
     - cbc9334
     - Release 2.0: macro buffers sized toward 0.85 ns on the routed wires, views, whole sign-off
     - +0.095 (sign-off)
     - 0.000
     - +0.063 (sign-off)
     - 788
     - 0 (router and deck)
     - 2.21
     - ``r18_closed_144.rst``
   * - r19
     - c83630a
     - Release 2.0: spare flops behind a clock gate, tie cells beside the macro pins, whole sign-off
     - +0.132 (sign-off)
     - 0.000
     - +0.066 (sign-off)
     - 1,486
     - 0 (router and deck)
     - 2.22
     - ``r19_spare_gate_144.rst``
   * - r20
     - 1ddee55
     - Intake hand-over below 16 lanes; layout of r19 unchanged, proved equal to the RTL, whole
       sign-off
     - +0.132 (sign-off)
     - 0.000
     - +0.066 (sign-off)
     - 1,486 (r19)
     - 0 (router and deck)
     - 2.22
     - ``r20_lane_rates.rst``
   * - r21
     - 246548e
     - The sign-off's bench with a cut cube and the next cube behind it; layout of r19, whole
       sign-off, control mutants 20 of 20
     - +0.132 (sign-off)
     - 0.000
     - +0.066 (sign-off)
     - 1,486 (r19)
     - 0 (router and deck)
     - 2.22
     - ``r21_bench_mutants.rst``

WNS, TNS and hold are at the slow corner with ideal clocks before the clock tree, and hold is before
hold repair, up to r03; r04 gives extracted timing after routing, with hold at the fast corner. From r08
on the flow times the slow corner with 12% more wire capacitance and the fast one with 12% less, as
the sign-off does. Overflow is that of the first global route, against the adjusted capacity, except
for r14 and r15, ECOs without a first global route.
Cell area counts standard cells only; the macros add 1.80 mm2. DRC is the router's own count.

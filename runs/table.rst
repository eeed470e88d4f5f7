Run table
=========

Each row is one run that decided something. Slack is at the slow corner
(SS) with 5% on-chip variation and 30 ps setup uncertainty. Before the clock
tree the clock is ideal. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - r01
     - ebc_partition
     - 0a4310d
     - synthesis, LVT, RVT and SLVT offered
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 28,423
     - n/a
   * - r02
     - ebc_partition
     - 0a4310d
     - placement, RVT offered
     - -190 (about)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r03
     - ebc_partition
     - 1d4fedf
     - placement, LVT only
     - +6.9
     - 0
     - +8.8
     - n/a
     - n/a
     - 27,625
     - 5,900
   * - r04
     - tehachapi_ebc
     - eb38f77
     - placement, partition from r03
     - +2.4
     - 0
     - +11.7
     - n/a
     - n/a
     - 17,934 (spine)
     - n/a
   * - r05
     - ebc_partition
     - 04dc887
     - placement, one-hot walker
     - +85.7
     - 0
     - +8.7
     - n/a
     - n/a
     - 27,352
     - 5,912
   * - r06
     - tehachapi_ebc
     - f05d048
     - placement, reset copy at the result port
     - +2.0
     - 0
     - +11.8
     - n/a
     - n/a
     - 18,062 (spine)
     - n/a
   * - r07
     - ebc_partition
     - 2369d71
     - global route, repaired
     - +21.4
     - 0
     - +13.5 (SS), +4.5 (FF)
     - 0
     - n/a
     - 39,272
     - 6,850
   * - r08
     - tehachapi_ebc
     - f05d048
     - global route, hold repair stopped
     - -24.9
     - -52.1
     - -26.7 (SS), -80.4 (FF)
     - 0
     - n/a
     - n/a
     - n/a
   * - r09
     - ebc_partition
     - 45daa68
     - GDS, views, full sign-off (OPEN)
     - -4.7
     - -5.2
     - +9.9 (SS), -1.1 (FF)
     - 0
     - 10 markers
     - 39,272
     - 6,850
   * - r10
     - tehachapi_ebc
     - 966ffa5
     - GDS, full sign-off
     - -638.9
     - -3,224
     - -82.0 (SS), -96.7 (FF)
     - 0
     - 87 markers
     - 20,536 (spine)
     - 2,933
   * - r11
     - both, flat
     - 966ffa5
     - own checks on the final layouts, flat timing
     - -682.8
     - -16,238
     - -82.0 (SS), -96.7 (FF)
     - n/a
     - n/a
     - n/a
     - n/a
   * - r12
     - ebc_partition
     - deaa9af
     - empty build folder to GDS and views
     - +29.9
     - 0
     - +10.1 (SS), +3.9 (FF)
     - 0
     - 0 markers
     - 38,682
     - 6,805
   * - r13
     - tehachapi_ebc
     - 5b24d33
     - trial of the tree balanced at global route, on r10's placement
     - -161.5
     - -953.5
     - -12.0 (SS), -15.7 (FF)
     - 0
     - n/a
     - n/a
     - n/a
   * - r14
     - tehachapi_ebc
     - bebe1fc
     - empty build folder, on r12's views; global route
     - -439.6 (balanced, before repair)
     - -25,177
     - -17.8 (SS), -18.9 (FF)
     - 1 gcell
     - n/a
     - n/a
     - n/a
   * - r15
     - tehachapi_ebc
     - 2e9c240
     - global route in stages, full route, detailed route, repair, GDS and sign-off
     - -321.6 (sign-off)
     - -122,300
     - -61.3 (SS), -57.6 (FF)
     - 5 gcells (full route)
     - 350 markers, 29 DRC, 71 shorts
     - 22,727
     - 3,240
   * - r16
     - tehachapi_ebc
     - c1d0f80
     - r15 from detailed routing on, tree nets renamed; GDS and sign-off
     - -338.6 (sign-off)
     - -120,800
     - -0.5 (SS), -1.8 (FF)
     - 5 gcells (full route)
     - 271 markers, 28 DRC, 68 shorts
     - 22,802
     - 3,231
   * - r17
     - tehachapi_ebc
     - 4c93050
     - r15's repaired netlist routed again by resistance, repair on
       placement estimates; GDS and sign-off of both levels
     - -9.3 (sign-off)
     - -9.3
     - met (SS), -6.6 (FF)
     - 5 gcells (full route)
     - 583 markers, 61 DRC, 27 shorts
     - 22,663
     - 3,240
   * - r18
     - tehachapi_ebc
     - 2437261
     - from the floorplan on: write-data branches a side, driven partition
       inputs, wider repair margins; GDS and sign-off
     - met (sign-off)
     - 0.0
     - met (SS and FF)
     - none (full route)
     - 1,095 markers, 205 DRC, 27 shorts
     - 22,844
     - 3,355
   * - r19a
     - ebc_partition
     - 6403c9a
     - detailed route; inputs set to 0 to 250 ps of slew, stopped in the
       repair (sign-off's sdc check fails)
     - -25.5
     - -450.2
     - +9.3 (SS), +0.3 (FF)
     - 0
     - 8 markers
     - 39,083
     - 6,838
   * - r20a
     - tehachapi_ebc
     - 9e08e6c
     - trial: first global route with the spine at 10 units
     - -9.4
     - -22.5
     - +3.7 (SS), -29.3 (FF)
     - 0
     - n/a
     - n/a
     - n/a
   * - r20b
     - tehachapi_ebc
     - 9e08e6c
     - trial: the spine at 11 units, first global route to the repair's
       routing (stopped on an unrouted net)
     - +17.9 (detailed route)
     - 0.0
     - +6.6 (SS), -23.2 (FF)
     - 0
     - 4 markers
     - n/a
     - n/a
   * - r19
     - ebc_partition
     - ef55b3e
     - floorplan to GDS and views, clock-path limit and slew-indexed views
     - +31.0
     - 0.0
     - +12.5 (SS), +4.1 (FF)
     - 0
     - 0 markers
     - 38,695
     - 6,807
   * - r21
     - tehachapi_ebc
     - no single commit (flow of 9325571 to 763692a)
     - trial: 11 units, new parser, both repair passes, GDS, sign-off
       (passed every check but its pending rows and record)
     - -14.9 (flow), +16.2 (sign-off)
     - -19.5 (flow)
     - +24.2 (SS), +11.3 (FF)
     - 0
     - 0 markers
     - 25,269
     - 3,519
   * - r22
     - ebc_partition
     - d572f19 (clean checkout)
     - RTL to GDS and views, SIGNOFF PASS; the same DEF as run r19
     - +31.0
     - 0.0
     - +12.5 (SS), +4.1 (FF)
     - 0
     - 0 markers
     - 38,695
     - 6,807
   * - r22
     - tehachapi_ebc
     - 5fa7c24 by content (clean checkout, pulled forward)
     - RTL to GDS and views, SIGNOFF PASS, every own check passing
     - +26.5 (sign-off), +30.9 (flow)
     - 0.0
     - +20.2 (SS), +7.9 (FF, sign-off)
     - 0
     - 0 markers
     - 25,004
     - 3,497
   * - r23
     - ebc_partition
     - d02ab31 (clean checkout, one ``make signoff``)
     - RTL to GDS and views, SIGNOFF PASS, ``--release`` PASS; the same
       DEF as runs r19 and r22
     - +31.0
     - 0.0
     - +12.5 (SS), +4.1 (FF)
     - 0
     - 0 markers
     - 38,695
     - 6,807
   * - r23
     - tehachapi_ebc
     - d02ab31 (clean checkout, one ``make signoff``)
     - RTL to GDS and views, SIGNOFF PASS, ``--release`` PASS, every own
       check passing; the same DEF as run r22
     - +26.5 (sign-off), +30.9 (flow)
     - 0.0
     - +20.2 (SS), +7.9 (FF, sign-off)
     - 0
     - 0 markers
     - 25,004
     - 3,497
   * - r24
     - tehachapi_ebc
     - 18e86dc (trial from r23's clock-tree database)
     - trial: tree above its leaves on a rule with a free track each side,
       repair balanced to the registers, slew repaired on the full route;
       GDS, sign-off (27 passed; levels and record failed for the
       missing partition run, levels passed with it linked in)
     - +40.4 (flow), +42.5 (sign-off)
     - 0.0
     - +26.5 (SS), +6.2 (FF, flow)
     - 0
     - 0 markers
     - 25,164
     - 3,530
   * - r25
     - tehachapi_ebc
     - ca14355 (trial from r23's clock-tree database)
     - trial to the full route: the balances on the routes take the
       banks' leaves after the branches
     - +24.4 (full route)
     - 0.0
     - +14.2 (SS), +3.4 (FF)
     - 0
     - n/a
     - n/a
     - n/a
   * - r26
     - tehachapi_ebc
     - flow of this record's commit (trial from r23's placed database)
     - trial to the finish: the banks' leaves on the spread above the
       taps, incremental routes by resistance; routed repair 378 cells
       (343 hold), one endpoint missing hold before it; no GDS, no
       sign-off
     - +39.2 (flow)
     - 0.0
     - +27.8 (SS), +9.1 (FF, flow)
     - 0
     - 0 markers
     - 24,530
     - n/a
   * - r27
     - tehachapi_ebc
     - 3d0a891 (trial from trial r26's detailed route)
     - trial of the routed repair with an 8 ps hold margin: 73 cells
       added (38 hold), 163 nets rerouted in one router session, no
       second pass; no GDS, no sign-off
     - +39.0 (flow)
     - 0.0
     - +14.8 (SS), +4.1 (FF, flow)
     - 0
     - 0 markers
     - 24,225
     - n/a
   * - r28
     - ebc_partition
     - 3d0a891
     - one ``make signoff`` from a clean checkout: GDS, views and
       SIGNOFF PASS (27 checks; ``--release`` 28); the layout of r23
     - +31.0
     - 0.0
     - +12.5 (SS), +4.1 (FF)
     - 0
     - 0 markers
     - 38,695
     - 6,807
   * - r28
     - tehachapi_ebc
     - 3d0a891
     - the same ``make signoff``: GDS, views and SIGNOFF PASS (28
       checks; ``--release`` 29), every own check passing; routed repair 73 cells, one
       router session
     - +39.0
     - 0.0
     - +6.8 (FF)
     - 0
     - 0 markers
     - 24,217
     - 3,464
   * - r29
     - ebc_partition
     - 4c71cbe
     - ``make signoff`` on run r28's build folder: the partition's stages
       taken from r28, SIGNOFF PASS (27 checks); the layout of r23
     - +31.0
     - 0.0
     - +12.5 (SS), +4.1 (FF)
     - 0
     - 0 markers
     - 38,695
     - 6,807
   * - r29
     - tehachapi_ebc
     - 4c71cbe
     - the same ``make signoff``, the top rebuilt from its detailed route,
       which ended at no marker in 33 rounds: GDS, views and SIGNOFF PASS
       (28 checks), every own check passing; routed repair 72 cells, one
       router session
     - +38.8
     - 0.0
     - +6.0 (FF)
     - 0
     - 0 markers
     - 24,216
     - 3,464
   * - r30
     - ebc_partition
     - 1847c07 to 1986737 (built); 56c4807 (sign-off)
     - rebuilt from an empty build folder for the parser's reset-edge
       change (its own RTL unchanged): GDS, views and SIGNOFF PASS (27
       checks; ``--release`` 28); run r23's figures
     - +31.0
     - 0.0
     - +12.5 (SS), +4.1 (FF)
     - 0
     - 0 markers
     - 38,695
     - 6,807
   * - r30
     - tehachapi_ebc
     - 6bc0b6d (built); 56c4807 (sign-off)
     - the parser of commit 1986737 laid out from synthesis: detailed route
       to no marker in 13 rounds, routed repair 72 cells in one router
       session, GDS, views and SIGNOFF PASS (28 checks; ``--release``
       29), every own check passing
     - +25.1
     - 0.0
     - +7.7 (FF)
     - 0
     - 0 markers
     - 23,759
     - 3,411

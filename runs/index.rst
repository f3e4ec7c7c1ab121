Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Standard-cell area (um2)
     - Record
   * - r01
     - c965234
     - synthesis, NUM_STEPPERS 1 to 3
     -
     -
     -
     -
     -
     - 519,603 (1 stepper, ABC buffers included)
     - r01_steppers.rst
   * - r02
     - 536a3b8
     - placement (ideal clocks)
     - +0.304
     - 0.000
     -
     -
     -
     - 605,676 placed (53% with macros)
     - r02_place.rst
   * - r03
     - 536a3b8
     - clock tree (placement parasitics)
     - +0.197
     -
     - +0.050 (fast)
     -
     -
     - 184 hold buffers, 0.44% of cell area
     - r03_clock_tree.rst
   * - r04 route
     - 536a3b8
     - route and GDS (stock tree)
     - -1.251
     - -3.914
     - -0.021 (fast)
     - 0
     - 0
     - about 703,000
     - r04_route.rst, r05_signoff.rst
   * - r04 route2
     - 536a3b8 with the routing margins
     - route and GDS (stock tree)
     - -1.049
     - -1.480
     - -0.044 (slow)
     - 0
     - 0
     - about 705,000
     - r04_route.rst
   * - r06
     - 925a532
     - make signoff from a clean checkout: GDS and whole sign-off
     - +0.354
     - 0.000
     - -0.107 (slow, scan inputs)
     - 0
     - 0
     - 679,872
     - r06_signoff.rst
   * - r07
     - 7fda196
     - clock tree, route and final report from r06's placement; sign-off subset
     - +0.423
     - 0.000
     - -0.031 (fast, scan input)
     - 0
     - 0 (router)
     - not read
     - r07_names.rst
   * - r08
     - 61a167a
     - trials: grid, spine region, clock estimate, routed repair on r07
     -
     -
     - -0.028 (fast, before repair)
     -
     -
     -
     - r08_closure_trials.rst
   * - r09
     - 61a167a
     - make signoff from a clean checkout: GDS and whole sign-off
     - +0.355
     - 0.000
     - +0.041 (fast)
     - 0
     - 30,022 M2.d, 4,383 M3.d, 1,672 M4.d, 464 M5.b, 1 M2.b
     - 677,141
     - r09_signoff.rst
   * - r10
     - 2f6d7c7
     - detailed routing and routed repair on r09's global route
     - +0.474 (routed repair)
     - 0.000
     - +0.030 (fast)
     -
     - not run
     -
     - r10_route_repair.rst
   * - r11
     - 2f6d7c7
     - make signoff from a clean checkout: GDS and whole sign-off
     - -0.510
     - -6.644
     - +0.039 (fast)
     - 0
     - 0
     - 677,580
     - r11_signoff.rst
   * - r12
     - 944a4c3
     - make signoff from a clean checkout: SIGNOFF PASS
     - +0.185
     - 0.000
     - +0.039 (fast)
     - 0
     - 0
     - 677,936
     - r12_signoff.rst
   * - r13
     - 8b4e2dd (ECO), 3170809 (sign-off)
     - late-kit ECO on r12's database and its sign-off
     - +0.454
     - 0.000
     - +0.030 (fast)
     - 0
     - 0
     - not read
     - r13_eco.rst
   * - r14
     - 092bea5
     - late-kit ECO on r12's database (stopped before sign-off)
     - +0.130
     - 0.000
     - -0.425 (slow, clock tree broken)
     - 0
     - not run
     - not read
     - r14_eco.rst
   * - r15
     - 6ac7602
     - late-kit ECO on r12's database and its sign-off
     - +0.484
     - 0.000
     - +0.031 (fast)
     - 0
     - 0
     - not read
     - r15_eco.rst
   * - r16
     - bf4730c
     - make signoff (frozen PASS, port hold 7 ps short; ECO lead over)
     - +0.622
     - 0.000
     - +0.047 (fast)
     - 0
     - 0
     - 678,491
     - r16_signoff.rst
   * - r17
     - 4dbeccd (frozen), fe5fe47 (ECO)
     - make signoff, then make signoff-eco: SIGNOFF PASS rfe and rfe_eco, every own check passes
     - +0.568 (ECO +0.609)
     - 0.000
     - +0.043 (ECO +0.055, fast)
     - 0
     - 0
     - 678,531 (ECO 704,867)
     - r17_signoff.rst
   * - r18
     - e27f6f1
     - make signoff, frozen part (lead aim 1.19 ns; port register 2 ps early), stopped
     - +0.573
     - 0.000
     - +0.036 (fast)
     - 0
     - 0
     - not read
     - r18_signoff.rst
   * - r19
     - c3795dd (tree trials on r17's placement), 181dca9
     - clock tree step only: trials t1 to t5 on r17's placement, then the 1.1 netlist
     -
     -
     -
     -
     -
     - not read
     - r19_tree.rst
   * - r20
     - 0bfa879
     - make signoff, frozen part: root stage fanout 12, one branch's clock-pin slew 196 ps; 38.30 mW
     - slack check passes
     -
     -
     -
     -
     - not read
     - r20_signoff.rst
   * - r21
     - d576900
     - make signoff, stopped in routing
     -
     -
     -
     -
     -
     -
     - r23_signoff.rst
   * - r22
     - 9e170c7
     - make signoff, routed repair stopped (EST-0104)
     -
     -
     -
     -
     -
     -
     - r23_signoff.rst
   * - r23
     - 0ecf06f, routed repair of 7a077d1
     - make signoff, frozen part 27 checks pass, clocks open (one branch's slew), 38.53 mW; ECO by make signoff-eco in a second checkout, 28 pass, clocks open, 39.48 mW
     - +0.254 (ECO +0.483)
     - 0.000
     - +0.027 (ECO +0.029, fast)
     - 0
     - 0
     - 635,735 (ECO 661,877)
     - r23_signoff.rst
   * - t7, t8
     - e1d9aca, change uncommitted
     - tree step alone on r23's placement: pair 1's gate split by region
     -
     -
     -
     -
     -
     -
     - r24_signoff.rst
   * - r24
     - 0e9c149
     - make signoff, frozen part: 28 checks pass (clocks too), 38.51 mW; own clock figures miss (port register 2.625 ns, leads up to 1.311 ns); stopped in the ECO
     - +0.369
     - 0.000
     - +0.026 (fast)
     - 0
     - 0
     - not read
     - r24_signoff.rst
   * - r25, r26
     - e4e4c1f, 17f2f6e, b691709
     - make signoff, stopped in synthesis (r25) and after the tree step (r26, 0.629 ns of skew on the estimate)
     -
     -
     -
     -
     -
     -
     - r24_signoff.rst
   * - r27
     - 12b26f0
     - make signoff, frozen part: every own clock figure passes; slack fails on one input-port hold path at fast (-0.008 ns); stopped in the frozen DRC
     -
     -
     - -0.008 (fast)
     - 0
     - not run
     - not read
     - r24_signoff.rst
   * - r28
     - 2ec436f
     - make signoff, frozen part: 27 checks pass, electrical fails on one net at 300.3 fF (300 fF); every own check passes; 38.92 mW
     - +0.340
     - 0.000
     - +0.016 (fast)
     - 0
     - 0
     - 638,903
     - r24_signoff.rst
   * - r29
     - 17588d0
     - make signoff: SIGNOFF PASS rfe (28 checks) and rfe_eco (29 checks), every own check and every ECO check but eco-clock (typical clock-pin slew 136.3 ps on the ECO database) pass; 38.94 mW, ECO 39.87 mW; both release runs and the views pass
     - +0.378 (ECO +0.606)
     - 0.000
     - +0.014 (ECO +0.007, fast)
     - 0
     - 0
     - 638,926 (ECO 663,664)
     - r24_signoff.rst
   * - r30
     - ca216ad
     - make signoff: SIGNOFF PASS rfe (28 checks) and rfe_eco (29 checks); own clock figures miss the typical clock-pin slew on both databases (0.121 ns frozen at the SRAM hub, 0.140 ns ECO on channel 0's leaf); 38.95 mW, ECO 39.88 mW
     - +0.426 (ECO +0.536)
     - 0.000
     - +0.009 (ECO +0.010, fast)
     - 0
     - 0
     -
     - r30_signoff.rst
   * - r31
     - d3bf5b2
     - make signoff: SIGNOFF PASS rfe (28 checks), SIGNOFF FAIL rfe_eco (one hold path at -0.008 ns, fast); frozen own clock figures miss pair 0's lead margin (1.024 ns); ECO typical clock-pin slew 0.142 ns; 38.97 mW, ECO 39.89 mW
     - +0.371 (ECO +0.602)
     - 0.000
     - +0.020 (ECO -0.008, fast)
     - 0
     - 0
     -
     - r30_signoff.rst
   * - r32
     - 98dcf64
     - make signoff: SIGNOFF PASS rfe (28 checks) and rfe_eco (29 checks); frozen own clock figures miss pair 0's lead margin (1.025 ns); every ECO check passes, eco-clock among them (typical clock-pin slew 0.118 ns); 38.96 mW, ECO 39.87 mW
     - +0.390 (ECO +0.531)
     - 0.000
     - +0.014 (ECO +0.0004, fast)
     - 0
     - 0
     -
     - r30_signoff.rst
   * - r33
     - 4ebc230
     - make signoff: SIGNOFF PASS rfe (28 checks) with every own check passing (pair 0's lead 1.034 to 1.236 ns, typical clock-pin slew 0.118 ns); 38.96 mW; SIGNOFF PASS rfe_eco (29 checks), 39.92 mW, every ECO check but eco-clock passes, whose own clock figures miss pair 0's lead margin (1.024 ns) after the round resized channel 0's leaf
     - +0.401 (ECO +0.614)
     - 0.000
     - +0.018 (ECO +0.001, fast)
     - 0
     - 0
     -
     - r30_signoff.rst
   * - r34
     - 7b556a1
     - make signoff: SIGNOFF FAIL rfe on setup at slow (-0.104 ns, a routing-coupled net of u_pattern's write-word path); every other check and every own check passes; hold +0.043 ns at fast; 38.65 mW; stopped in the ECO's routing stage
     - -0.104
     - -0.327
     - +0.043 (fast)
     - 0
     - 0
     - 599,937
     - r34_signoff.rst
   * - r35
     - 7b556a1
     - routed repair, identical to r34 up to it; stopped
     - -0.104 (routed repair)
     -
     - -0.005 (routed repair, flow's output guard)
     - 0
     -
     -
     - r34_signoff.rst
   * - r36
     - 28d629e
     - make signoff: SIGNOFF PASS rfe (28 checks), every own check passes; ECO: SIGNOFF PASS rfe_eco (29 checks), ECO checks eco-banned (6 banned delay cells from the routing round's hold repair) and eco-clock (typical clock-pin slew 0.123 ns against the 0.120 ns aim) fail; 38.65 and 39.56 mW
     - +0.629 (ECO +0.547)
     - 0.000
     - +0.043 (ECO +0.051, fast)
     - 0
     - 0
     - 599,979 (ECO 624,360)
     - r34_signoff.rst
   * - r37
     - 28d629e
     - as r36, with byte-identical frozen databases and the same sign-off figures; ECO as r36
     - +0.629 (ECO +0.547)
     - 0.000
     - +0.043 (ECO +0.051, fast)
     - 0
     - 0
     - 599,979 (ECO 624,360)
     - r34_signoff.rst
   * - r38
     - d9ae200
     - placement check: one unconstrained endpoint (the new synchronizer's input)
     -
     -
     -
     -
     -
     -
     - r38_signoff.rst
   * - r39
     - d468f86 (ECO stages of 6db91a7)
     - frozen and ECO to sign-off; frozen fails the clocks check (0.173 ns typical clock slew on a leaf routed round bank 1); ECO sign-off stopped on a pending row, rerun: all but the record check pass
     - +0.366 (ECO +0.412)
     - 0.000
     - +0.049 (ECO +0.037, fast)
     - 0
     - 0
     - 598,462 (ECO 623,790)
     - r38_signoff.rst
   * - r40
     - f179028
     - frozen to sign-off: fails electrical (SRAM data input slew 0.623 ns on banks 6 and 7); ECO step stopped, run as r41
     - +0.324
     - 0.000
     - +0.046 (fast)
     - 0
     - 0
     - 598,355
     - r38_signoff.rst
   * - r41
     - 18fed1b (on r40's frozen database)
     - ECO to sign-off: SIGNOFF OPEN rfe_eco, eco-clock misses (pair 3 lead 1.015 ns, typical clock slew 0.126 ns)
     - +0.448
     - 0.000
     - +0.047 (fast)
     - 0
     - 0
     - 622,539
     - r38_signoff.rst
   * - r42
     - 6e32283 (r40's databases up to global routing)
     - frozen to sign-off: SIGNOFF OPEN rfe; clock-figures (0.139 ns) and port-timing (video setup -0.005 ns) miss
     - +0.324
     - 0.000
     - +0.046 (fast)
     - 0
     - 0
     - 598,356
     - r38_signoff.rst
   * - r43
     - 6e32283 (on r42's frozen database)
     - ECO to sign-off: SIGNOFF OPEN rfe_eco, no banned cell, eco-clock misses (pair 3 lead 1.015 ns, typical clock slew 0.126 ns); figures as r41
     - +0.448
     - 0.000
     - +0.047 (fast)
     - 0
     - 0
     - 622,539
     - r38_signoff.rst
   * - r44
     - fd68a9f
     - frozen to sign-off from an empty build: SIGNOFF PASS rfe, every own check passes
     - +0.174
     - 0.000
     - +0.007 (fast)
     - 0
     - 0
     - 599,775
     - r44_signoff.rst
   * - r45
     - fd68a9f (on r44's frozen database)
     - ECO to sign-off: SIGNOFF PASS rfe_eco, every ECO check passes, no banned cell
     - +0.619
     - 0.000
     - +0.042 (fast)
     - 0
     - 0
     - 624,437
     - r44_signoff.rst

Runs
====

Each row is a run that decided something. Setup and hold are worst slacks in
ns at the slow and fast corners in ``func``; "est." marks figures from
estimated wires. Area is the standard-cell area of the placed or routed
design. A record of each run stands beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - synthesis at 16 to 32 equalizer taps
     - 2d55560
     - synthesis
     - +0.15 est.
     - 0
     - 
     - 
     - 
     - 
     - ``ffe_taps.rst``
   * - placement, 24 taps, repair-chained resets
     - 2d55560
     - detailed placement
     - -3.5 (recovery) est.
     - 
     - 
     - 
     - 
     - 
     - ``place.rst``
   * - placement, 16 taps, reset trees
     - 0cf351e
     - detailed placement
     - +0.90 est.
     - 0
     - 
     - 
     - 
     - 756,109 (floorplan estimate)
     - ``place.rst``
   * - route with placement regions kept
     - 0cf351e
     - global route
     - -0.98 est.
     - 
     - 
     - 4,232
     - 
     - 
     - ``route.rst``
   * - route with regions dropped after placement
     - 4c7bebd
     - GDS
     - +1.10
     - 0
     - +0.10
     - 0
     - 0
     - 
     - ``route.rst``
   * - first whole sign-off run
     - 4c7bebd
     - sign-off, netlist checks stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - ``signoff.rst``
   * - second whole run, 2373 um die
     - e998959
     - sign-off, OPEN
     - +1.086
     - 0
     - +0.089
     - 0
     - 38
     - 
     - ``signoff.rst``
   * - third whole run, final outline
     - 9c08bba
     - sign-off, OPEN
     - +0.804
     - 0
     - +0.085
     - 0
     - 19,522
     - 
     - ``signoff.rst``
   * - fourth whole run, pin edge straps
     - e13c622
     - sign-off, OPEN
     - +0.896
     - 0
     - +0.102
     - 0
     - 11,341
     - 832,900
     - ``signoff.rst``
   * - fifth whole run, vias and fill spacing
     - f3b4757
     - sign-off, one open item
     - +0.896
     - 0
     - +0.102
     - 0
     - 0
     - 832,900
     - ``signoff.rst``
   * - sixth whole run, final commit
     - 43ece20
     - sign-off, one open item
     - +0.896
     - 0
     - +0.102
     - 0
     - 0
     - 832,900
     - ``signoff.rst``
   * - IR of the uniform grid and of the straps drawn on to the ring
     - 33a5dfa
     - power and IR only
     - 
     - 
     - 
     - 
     - 
     - 
     - ``power_grid.rst``
   * - seventh whole run, routed-database repair
     - a09a16d
     - sign-off, PASS; own utilization check 53.1%
     - +0.919
     - 0
     - +0.144
     - 0
     - 0
     - 838,520
     - ``signoff.rst``
   * - record run, one delay cell per hold endpoint
     - 6475531
     - sign-off without DRC and LVS, PASS
     - +0.926
     - 0
     - +0.120
     - 0
     - 
     - 833,100
     - ``signoff.rst``
   * - release run, clean clone, release bars
     - b01f418
     - sign-off, PASS; every own check passed
     - +0.926
     - 0
     - +0.120
     - 0
     - 0
     - 833,100
     - ``release.rst``
   * - eighth whole run, reset sweep, rebuilt layout
     - 493a943 layout, c2abef3 bench
     - sign-off, PASS; every own check passed
     - +0.926
     - 0
     - +0.120
     - 0
     - 0
     - 833,096
     - ``signoff.rst``
   * - release 1.1 run, clean clone, release bars
     - 3aeaa50
     - sign-off, PASS; every own check passed
     - +0.926
     - 0
     - +0.120
     - 0
     - 0
     - 833,096
     - ``release.rst``
   * - decap trial on the release 1.1 clock tree
     - ca8a020 (working tree)
     - finished layout, GDS, the kit's Metal1 rules
     - +0.917
     - 0
     - +0.120
     - 0
     - 0 (Metal1)
     - 832,795
     - ``decap.rst``
   * - ninth whole run, decap cells, record renewed
     - 149f615
     - sign-off, PASS; every own check passed
     - +0.917
     - 0
     - +0.120
     - 0
     - 0
     - 832,795
     - ``signoff.rst``, ``decap.rst``
   * - release 1.2 run, clean clone, release bars
     - 69cf599
     - sign-off, PASS; every own check passed
     - +0.917
     - 0
     - +0.120
     - 0
     - 0
     - 832,795
     - ``release.rst``
   * - tenth whole run, spare cells
     - 7a4aa14
     - sign-off
     - +1.004
     - 0
     - +0.120
     - 2
     - 0
     - 847,176
     - ``spare_droop.rst``
   * - release 1.3 attempt, clean clone
     - 400072b
     - sign-off, own checks to the clock skew check
     - +1.004
     - 0
     - +0.120
     - 2
     - 0
     - 847,176
     - ``spare_droop.rst``
   * - eleventh whole run, AFE subtrees balanced, record renewed
     - b042064
     - sign-off, PASS; every own check passed
     - +1.004
     - 0
     - +0.120
     - 2
     - 0
     - 847,154
     - ``spare_droop.rst``
   * - release 1.3 run, clean clone, release bars
     - 90725c5
     - sign-off, PASS; every own check passed
     - +1.004
     - 0
     - +0.120
     - 2
     - 0
     - 847,154
     - ``release.rst``
   * - power recovery attempt 1, a clock gate for every eight flops
     - 0000a4e
     - sign-off power, slack and clocks
     - +0.900
     - 0
     - +0.119
     - 2
     - 0
     -
     - ``power_recovery.rst``
   * - power recovery attempt 2, one clock gate for each enable
     - scratch copy of 0000a4e
     - sign-off power, slack and clocks; clock skew missed
     - +1.002
     - 0
     - +0.120
     - 0
     - 0
     -
     - ``power_recovery.rst``
   * - power recovery attempt 3, leaf buffers and cluster size for power
     - scratch copies
     - clock tree, stopped
     - +0.246 and +0.091 est.
     - 0
     -
     -
     -
     -
     - ``power_recovery.rst``
   * - power recovery attempt 4, tree to 0.10 ns, counters ungated, decap in the repair rooms
     - c14c9eb
     - sign-off power
     - +1.005
     - 0
     - +0.115
     - 0
     - 0
     -
     - ``power_recovery.rst``
   * - twelfth whole run, port B capture registers gated, record renewed
     - 30ad25a
     - sign-off, PASS; clock-skew, gate-bist and bist-faults missed
     - +0.961
     - 0
     - +0.119
     - 1
     - 0
     - 799,485
     - ``power_recovery.rst``
   * - thirteenth whole run, BIST done and failed bits held by multiplexers, record renewed
     - 9469f6a
     - sign-off, PASS; clock-skew missed
     - +0.962
     - 0
     - +0.120
     - 1
     - 0
     - 799,586
     - ``power_recovery.rst``
   * - clock balance trials in the routed-database repair, three rounds
     - 4c57065 and three earlier drafts
     - clock skew check and sign-off power
     - +0.999
     - 0
     - +0.117
     - 1
     - 0
     -
     - ``power_recovery.rst``
   * - fourteenth whole run, clk_core balanced on the routed database, record renewed
     - 4c57065
     - sign-off, PASS; every own check passes
     - +0.999
     - 0
     - +0.117
     - 1
     - 0
     - 799,550
     - ``power_recovery.rst``
   * - release 1.4 run, clean clone, release bars
     - 949c75b
     - sign-off, PASS; every own check passed
     - +0.999
     - 0
     - +0.117
     - 1
     - 0
     - 799,550
     - ``release.rst``
   * - capture mode read on the release 1.4 layout
     - 0e834de with the capture constraints
     - sign-off slack only
     - +0.999
     - 0
     - -0.800 (capture, slow corner)
     - 1
     - 0
     - 799,550
     - ``capture.rst``
   * - capture trials, thirteen layouts from the clock tree stage on
     - 6f9eae3 and its drafts
     - routed-database repair, clock skew check, sign-off power
     - +0.550 to +1.017
     - 0
     - +0.094 to +0.140
     - 1 to 4
     - 0
     -
     - ``capture.rst``
   * - fifteenth whole run, capture mode timed, record renewed
     - a88ae93 (layout of cd1a47c)
     - sign-off, PASS, with the kit's extra DRC rules
     - +0.958
     - 0
     - +0.115
     - 3
     - 0
     - 805,699
     - ``capture.rst``
   * - release 1.5 run, clean clone, release bars
     - 9ddfe4c
     - sign-off, PASS; every own check passed
     - +0.958
     - 0
     - +0.115
     - 3
     - 0
     - 805,699
     - ``release.rst``
   * - pad ring DRC, the kit's decks on the frame around the core, release
       1.5 layout
     - def66c8 (layout), e427d4c (check)
     - ``make pad-ring-drc``, FAIL: 1,820 TV2.a, 2,502 TV2.b, 2 TM2.bR
     -
     -
     -
     -
     - 4,324
     -
     - ``pad_ring_drc.rst``
   * - sixteenth whole run, grid TopVia2 off the supply pads' own pins,
       ring sides 5 um apart, record renewed
     - 8940e76
     - sign-off, PASS, with the kit's extra DRC rules; ``make
       pad-ring-drc`` PASS; ``make clock-skew`` FAIL (0.159 ns)
     - +1.010
     - 0
     - +0.114
     - 3
     - 0
     - 804,920
     - ``pad_ring_drc.rst``
   * - trial, core ring 5 um from the rows
     - e427d4c with ``ring_core_offset`` 5
     - clock skew check, FAIL (0.172 ns)
     -
     -
     -
     -
     -
     -
     - ``pad_ring_drc.rst``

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
     - sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - ``signoff.rst``

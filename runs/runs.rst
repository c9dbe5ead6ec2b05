Runs
====

Each row is one run of the flow on the full design. WNS and hold are the worst slack over the corners that the run's own timing reports (setup at SS, hold at FF, both modes), with 5% OCV and the propagated clock from the clock tree on. Area is the standard-cell area without fill, taps included, and utilization counts the macros too. Runs that decided something have a record beside this table. The testbench runs aimed at the mutant survivors are recorded in mutants.rst.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow (gcell edges)
     - router violations
     - cell area (um2), utilization
     - record
   * - synthesis at NUM_MAC 3 to 6
     - d94575f
     - synthesis
     - +1 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 6,953 (NUM_MAC 4)
     - synth-num-mac.rst
   * - place-1
     - ac84989
     - detailed placement
     - +5.5 (ideal clock)
     - 0
     - n/a
     - 0 after 6 extra iterations
     - n/a
     - 8,071, 52.0%
     - flow-first-pass.rst
   * - route-trial
     - ac84989 and the back-end scripts before a9114eb
     - detailed route
     - +29.7
     - 0
     - +6.8
     - 0
     - 34
     - 8,390, 53.1%
     - flow-first-pass.rst
   * - flow-1
     - a9114eb
     - global route (stopped)
     - n/a
     - n/a
     - n/a
     - 16 (M6)
     - n/a
     - n/a
     - flow-first-pass.rst
   * - flow-2
     - d344f6f
     - ECO and GDS
     - +20.5
     - 0
     - +6.4
     - 0
     - 2
     - 8,417, 54.2%
     - flow-first-pass.rst
   * - flow-3
     - abcb759
     - ECO and GDS
     - +17.0
     - 0
     - +7.9
     - 0
     - 0
     - 8,416, 54.2%
     - signoff-2.rst
   * - release (make signoff from empty)
     - 781c6b0
     - ECO, GDS, views, sign-off
     - +17.0
     - 0
     - +7.9
     - 0
     - 0
     - 8,416, 54.2%
     - signoff-3.rst
   * - sign-off 4 (make signoff from empty)
     - e695129
     - ECO, GDS, views, sign-off (rtl check failed)
     - +17.0
     - 0
     - +7.9
     - 0
     - 0
     - 8,416, 54.2%
     - signoff-4.rst
   * - sign-off 5 (make signoff from empty)
     - 173a2fe
     - ECO, GDS, views, sign-off
     - +17.0
     - 0
     - +7.9
     - 0
     - 0
     - 8,416, 54.2%
     - signoff-5.rst
   * - release-1.0 (make signoff from empty)
     - 22adb55
     - ECO, GDS, views, sign-off
     - +17.0
     - 0
     - +7.9
     - 0
     - 0
     - 8,416, 54.2%
     - release-1.0.rst, acc-loop.rst, handoff-views.rst

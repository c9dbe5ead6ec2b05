Runs
====

Each row is one run of the flow on the full design. WNS and hold are the worst slack over the corners that the run's own timing reports (setup at SS, hold at FF, both modes), with 5% OCV and the propagated clock from the clock tree on. Area is the standard-cell area without fill, taps included, and utilization counts the macros too. Runs that decided something have a record beside this table. For the release-1.1 development runs whose layouts were overwritten, the area is worked back from the utilization that the own check printed, so it may be off by a few um2. The testbench runs aimed at the mutant survivors are recorded in mutants.rst.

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
   * - flow-r11-grid (18 spare clusters on a 30 um grid)
     - 21fb6ce with the outline and spare scripts not yet committed
     - ECO, GDS
     - +28.2
     - 0
     - +5.6
     - 0
     - 0
     - 8,484, 54.42%
     - release-1.1.rst
   * - flow-r11-k20 (20 clusters at farthest-point centres)
     - 21fb6ce with the outline and spare scripts not yet committed
     - ECO, GDS
     - +14.0
     - 0
     - +6.2
     - 0
     - 0
     - 8,444, 54.28%
     - release-1.1.rst
   * - flow-r11-k24, sign-off probe of slack, clocks, power and drop
     - 866b31a
     - ECO, GDS, partial sign-off
     - +27.8
     - 0
     - +6.2
     - 0
     - 0
     - 8,456, 54.32%
     - release-1.1.rst
   * - flow-r11-hold8 (hold target 8 ps, scratch copy of the flow)
     - b204aea with hold_margin 8
     - ECO
     - +17.4
     - 0
     - +8.6
     - 0
     - 0
     - 8,449, 54.30%
     - release-1.1.rst
   * - release-1.1, first attempt (make signoff from empty)
     - fbbd9d0
     - ECO, GDS, views (view check failed, sign-off not reached)
     - +17.4
     - 0
     - +8.6
     - 0
     - 0
     - 8,449, 54.30%
     - release-1.1.rst
   * - release-1.1, second attempt (make signoff from empty)
     - 44b20b6
     - ECO, GDS, views (one miss), sign-off, own checks (clock check failed on the spare flops)
     - +17.4
     - 0
     - +8.6
     - 0
     - 0
     - 8,449, 54.30%
     - release-1.1.rst
   * - release-1.1 (make signoff from empty)
     - ce61fcd
     - ECO, GDS, views (one miss), sign-off, own checks
     - +17.4
     - 0
     - +8.6
     - 0
     - 0
     - 8,449, 54.30%
     - release-1.1.rst, mutants.rst
   * - fix-trial-m5 (fix stage, detailed router held to M2-M5)
     - uncommitted, before e98b177
     - fix stage, stopped at extraction
     - n/a
     - n/a
     - n/a
     - 0
     - 1,506, with 3,457 nets above M5 routed anew
     - 8,449, 54.30%
     - release-1.2.rst
   * - fix-trial-m7 (fix stage, router on M2-M7)
     - uncommitted, before e98b177
     - fix stage
     - +17.4
     - 0
     - +8.6
     - 0
     - 0, but changed nets on M1 to M7
     - 8,449, 54.30%
     - release-1.2.rst
   * - fix-trial-held (every other net dont_touch, router on M2-M4)
     - uncommitted, before e98b177
     - fix stage, stopped at extraction
     - n/a
     - n/a
     - n/a
     - 0
     - 30,208, with 6,899 nets routed anew
     - 8,449, 54.30%
     - release-1.2.rst
   * - fix (nets held to M2-M4 by the router's own command)
     - e98b177, 8617e8b
     - fix stage, GDS, partial sign-off (frozen, layout checks, bench, gatesim, rtl; equiv undecided at patience 1 and 4)
     - +17.4
     - 0
     - +8.6
     - 0
     - 0
     - 8,449, 54.30%
     - release-1.2.rst
   * - release-1.2, first attempt (make signoff from empty, clone outside the work folder)
     - 4646e32
     - stopped during sign-off: the lock check found no lock beside the clone
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 8,449, 54.30%
     - release-1.2.rst
   * - release-1.2, second attempt (make signoff from empty, patience 12)
     - 4646e32
     - fix, GDS, views (one miss), sign-off (FAIL: equiv undecided on 22 registers), own checks
     - +17.4
     - 0
     - +8.6
     - 0
     - 0
     - 8,449, 54.30%
     - release-1.2.rst
   * - release-1.2 (make signoff from empty)
     - 1466a59
     - fix, GDS, views (one miss), sign-off (OPEN: mutants, equiv), own checks
     - +17.4
     - 0
     - +8.6
     - 0
     - 0
     - 8,449, 54.30%
     - release-1.2.rst, mutants.rst
   * - r13-route-025 (units apart, clock gates, routing adjustment 0.25)
     - d0ca693, flow uncommitted
     - global route, stopped: 10 gcell edges one track over in the MAC array
     - +19.5 (after the tree)
     - 0
     - +8.1 (after the tree)
     - 10
     - n/a
     - n/a, 51.53% after the tree
     - release-1.3.rst
   * - r13-density-055 (place density 0.55 in place of 0.60)
     - d0ca693, flow uncommitted
     - global route, stopped
     - +25.3 (after the tree)
     - 0
     - +15.7 (after the tree, SS)
     - 1
     - n/a
     - n/a
     - release-1.3.rst
   * - r13-adjust-020 (routing adjustment 0.20)
     - d0ca693, flow uncommitted
     - detailed route
     - +24.8 (global route)
     - 0
     - +8.2 (global route)
     - 0
     - 0
     - n/a
     - release-1.3.rst
   * - r13-tree-bufx12 (adjustment 0.20, BUFx12 tree as before)
     - d0ca693, flow uncommitted
     - ECO, partial sign-off (power 26.453 mW, equiv and rtl PASS)
     - +29.2
     - 0
     - +6.0
     - 0
     - 0
     - n/a (overwritten)
     - release-1.3.rst
   * - r13-tree-mixed (BUFx4f to BUFx12 below the root)
     - d0ca693, flow uncommitted
     - ECO, partial sign-off (power 26.339 mW)
     - +31.2
     - 0
     - +7.0
     - 0
     - 0
     - 8,060, 52.9% (finishing stage)
     - release-1.3.rst
   * - r13-power-1 (power stage, end check against the 8 ps hold margin)
     - d0ca693, flow uncommitted
     - power stage, failed: hold 7.0 ps at FF, as at its start
     - +11.0
     - 0
     - +7.0
     - 0
     - 0
     - 8,018, n/a
     - release-1.3.rst
   * - r13-power-2 (end check against the start's hold)
     - d0ca693, flow uncommitted
     - power stage, failed: hold at FF 0.3 ps under its start after the new routes, every change taken back
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - release-1.3.rst
   * - r13-power-3 (hold limit 5 ps after the new routes)
     - 7db77ee
     - power stage, GDS, views, own checks, partial sign-off (21 checks PASS, power 26.221 mW)
     - +10.9 (sign-off +16.9)
     - 0
     - +6.7 (sign-off +4.7)
     - 0
     - 0
     - 8,019, 52.78%
     - release-1.3.rst
   * - r13-flat (synthesis flat with the clock gates, to price keeping units apart)
     - a741d5c with set_keep_hierarchy left out, uncommitted
     - ECO, partial sign-off (power 26.043 mW)
     - +28.7
     - 0
     - +6.3
     - 0
     - 0
     - n/a, 52.4% (finishing stage)
     - release-1.3.rst
   * - release-1.3, first run (make signoff from empty)
     - a741d5c
     - whole flow, start, views, sign-off (FAIL: record against release 1.0's figures; mutants open), own checks (utilization missed)
     - +16.9
     - 0
     - +4.7
     - 0
     - 0
     - 8,019, 52.78%
     - release-1.3.rst, mutants.rst
   * - release-1.3 record (signoff run --record on the first run's build)
     - a741d5c
     - sign-off (OPEN: mutants), runs/signoff.csv written
     - +16.9
     - 0
     - +4.7
     - 0
     - 0
     - 8,019, 52.78%
     - release-1.3.rst
   * - release-1.3 (make signoff from empty)
     - 9f01521
     - whole flow, start, views, sign-off (OPEN: mutants), own checks (utilization missed)
     - +16.9
     - 0
     - +4.7
     - 0
     - 0
     - 8,019, 52.78%
     - release-1.3.rst, mutants.rst
   * - r14-classes-1.3 (release 1.3's layout at 1,000 ps)
     - 3065a42
     - timing only, on release-1.3's layout and sign-off parasitics
     - -94.1
     - -109,315
     - n/a
     - n/a
     - n/a
     - 8,019, 52.78%
     - release-1.3-at-1ghz.rst
   * - r14-route-020 (synthesis at 1,000 ps)
     - 08bddae
     - global route failed
     - +20.1 (after the tree, estimate)
     - 0
     - +8.1
     - 3
     - not run
     - n/a
     - this table
   * - r14-route-015 (routing adjustment 0.15)
     - 08bddae
     - global route failed
     - +20.1 (after the tree, estimate)
     - 0
     - +8.1
     - 2
     - not run
     - n/a
     - this table
   * - r14-routability (routability-driven placement)
     - 08bddae
     - global route failed; placement unchanged
     - +5.4 (placement)
     - 0
     - n/a
     - 3
     - not run
     - n/a
     - this table
   * - r14-pad (two free sites beside each clock gate)
     - 77348fd
     - power recovery, GDS; sign-off slack, power, clocks (power failed: the scratch tree's design.json still gave the bench 1.111 ns)
     - +16.2 (sign-off), +10.5 (flow)
     - 0
     - +5.5 (sign-off), +7.5 (flow)
     - 0
     - 0
     - 8,051, 52.89%
     - release-1.4.rst (the flow's timer against sign-off)
   * - r14-dev2 (development build, signoff run --record)
     - 04208f4
     - whole flow, views, sign-off (OPEN: mutants), own checks (utilization missed)
     - +16.2
     - 0
     - +5.5
     - 0
     - 0
     - 8,051, 52.89%
     - release-1.4.rst
   * - release-1.4 (make signoff from empty)
     - 0d553d1
     - whole flow, start, views, sign-off (OPEN: mutants), own checks (utilization missed)
     - +16.2
     - 0
     - +5.5
     - 0
     - 0
     - 8,051, 52.89%
     - release-1.4.rst, power-release-1.4.rst
   * - r15-1, the flow's extraction by OpenROAD (release 1.0's outline, release 1.4's netlist)
     - working tree on 8ac3058
     - to the power stage
     - +11.6
     - 0
     - +6.8
     - 0
     - 0
     - 8,053.8, 52.91%
     - release-1.5.rst
   * - r15-2, scan chains stitched again after the tree
     - working tree on 8ac3058
     - to the power stage
     - +11.5
     - 0
     - +6.3
     - 0
     - 0
     - 7,979.1, 52.64%
     - release-1.5.rst
   * - r15-3, sizes before thresholds
     - working tree on 8ac3058
     - to the power stage
     - +10.4
     - 0
     - +6.6
     - 0
     - 0
     - 7,950.5, 52.54%
     - release-1.5.rst
   * - r15-4, hold buffers removed, no span guard
     - working tree on 8ac3058
     - power stage failed: 2 slew violations after routing (an SRAM address net merged across both state macros)
     -
     -
     -
     - 0
     - 0
     -
     - release-1.5.rst
   * - r15-5, hold buffers removed, nets within 20 um
     - working tree on 8ac3058
     - to the power stage
     - +10.1
     - 0
     - +5.5
     - 0
     - 0
     - 7,862.0, 52.23%
     - release-1.5.rst
   * - r15-6, repair buffers removed too, hold guard 10 ps
     - working tree on 8ac3058
     - to the power stage
     - +10.4
     - 0
     - +5.8
     - 0
     - 0
     - 7,834.5, 52.14%
     - release-1.5.rst
   * - r15-7, new outline, density 0.60
     - working tree on 8ac3058
     - global route
     -
     -
     -
     - 2
     -
     -
     - release-1.5.rst
   * - r15-7b, new outline, density 0.60, adjustment 0.15
     - working tree on 8ac3058
     - global route
     -
     -
     -
     - 1
     -
     -
     - release-1.5.rst
   * - r15-8, new outline, density 0.55, size guard 8 ps
     - working tree on 8ac3058
     - to the power stage
     - +10.0
     - 0
     - +7.2
     - 0
     - 0
     - 7,859.9, 54.13%
     - release-1.5.rst
   * - r15-8b, new outline, density 0.58
     - working tree on 8ac3058
     - global route
     -
     -
     -
     - 1
     -
     -
     - release-1.5.rst
   * - r15-9, buffers down to a hold floor of 6 ps, setup over 50 ps
     - working tree on 8ac3058
     - to the power stage
     - +10.2
     - 0
     - +5.3
     - 0
     - 0
     - 7,846.4, 54.08%
     - release-1.5.rst
   * - r15-10, placement keeps no repair of its own (densities 0.55 and 0.60)
     - working tree on 8ac3058
     - power stage failed: hold at FF under 5 ps after routing (and setup at 0.60)
     -
     -
     -
     - 0
     -
     -
     - release-1.5.rst
   * - r15-11, removed buffers put back after routing
     - working tree on 8ac3058
     - to the power stage, sign-off record (OPEN: mutants)
     - +10.0 (sign-off +10.3)
     - 0
     - +5.9
     - 0
     - 0
     - 7,787.4, 53.86%
     - release-1.5.rst
   * - r15-12, flip-flops sized in the recovery stage
     - working tree on a5a9803
     - to the power stage, sign-off power
     - +10.1
     - 0
     - +6.0
     - 0
     - 0
     - 7,779.1, 53.83%
     - release-1.5.rst
   * - r15-13, flip-flops on slower thresholds too (release 1.5's layout)
     - 1961bd0
     - whole flow, views, sign-off record (OPEN: mutants), own checks
     - +10.1 (sign-off +10.7)
     - 0
     - +6.1 (sign-off +6.0)
     - 0
     - 0
     - 7,778.3, 53.83%
     - release-1.5.rst
   * - release-1.5, make signoff from an empty build folder in a fresh clone
     - 5df49c6
     - whole flow, start, views, sign-off (OPEN: mutants), own checks
     - +10.7 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 0
     - 0
     - 7,778.3, 53.83%
     - release-1.5.rst, power-release-1.5.rst
   * - r16-1, derivative, block arrangement (two rows of four slice pairs right of the history banks, halo 5 um)
     - working tree on 59f0359
     - route stage stopped: global route left 1 gcell edge over capacity
     - -11.0 after the tree (estimate)
     - 
     - 
     - 1
     - 
     - placement least density 0.532
     - the specification's derivative section
   * - r16-2, derivative, split arrangement, halo 5 um, south row 6.48 um up
     - working tree on 59f0359
     - placement only
     - 
     - 
     - 
     - 
     - 
     - placement least density 0.569
     - the specification's derivative section
   * - r16-3, split, halo 3 um, flipped slices on the plain grid
     - working tree on 59f0359
     - detailed route stopped: no access point on 600 pins of the flipped slices
     - +20.5 after the tree (estimate)
     - 0
     - 
     - 0
     - 
     - 
     - the specification's derivative section
   * - r16-4, split, flipped slices 24 nm higher, pairs 0.064 um apart
     - working tree on 59f0359
     - to the finishing stage
     - +4.0 after the tree (estimate)
     - 0
     - 
     - 0
     - 6 (M4 spacing across the 0.064 um gaps)
     - 
     - the specification's derivative section
   * - r16-5, split, pairs 0.172 um apart (the chosen arrangement)
     - working tree on 59f0359
     - to the finishing stage
     - 
     - 0
     - 
     - 0
     - 0
     - 
     - the specification's derivative section
   * - r16-6, derivative, first whole flow and sign-off
     - b131b35
     - whole flow, views, sign-off (FAIL: rtl drops the unused slice, frozen start unread, power and ir stop, no record)
     - +10.1 (sign-off +10.4)
     - 0
     - +6.0 (sign-off +6.0)
     - 0
     - 0
     - 7,748.4
     - release-1.6.rst
   * - r16-7 to r16-9, recovery stage alone: slew buffers removable, transition limit, both
     - working tree on b131b35
     - power stage
     - +10.1, +10.3, +10.3
     - 0
     - +6.1, +5.9, +6.0
     - 0
     - 0
     - 7,745.7, 7,751.9, 7,751.4
     - the specification's derivative section
   * - r16-10, both recovery settings
     - 26da0f5 to 132c232
     - whole flow, views, sign-off record (OPEN: mutants, power, ir)
     - +10.3 (sign-off +9.2 at out_ready)
     - 0
     - +6.0 (sign-off +6.0)
     - 0
     - 0
     - 7,751.4, 53.51%
     - the specification's derivative section
   * - r16-11, ports timed 5 ps tighter in the flow (release 1.6's derivative)
     - 3b7445d
     - whole flow, views, sign-off record (OPEN: mutants, power, ir), own checks
     - +10.1 (sign-off +10.4)
     - 0
     - +5.8 (sign-off +5.7)
     - 0
     - 0
     - 7,751.4, 53.51%
     - release-1.6.rst
   * - release-1.6, product, make signoff from an empty build folder in a fresh clone
     - 2677858
     - whole flow, start (release 1.4), views, sign-off (OPEN: mutants), own checks
     - +10.7 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 0
     - 0
     - 7,778.3, 53.83% (release 1.5's DEF byte for byte)
     - release-1.6.rst
   * - release-1.6, derivative, make VARIANT=ram32 signoff after the product's
     - 2677858
     - whole flow, start (release 1.5), views, sign-off (OPEN: mutants, power, ir), own checks
     - +10.4 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 0
     - 0
     - 7,751.4, 53.51%
     - release-1.6.rst
   * - r17-1, release 1.6's derivative, sign-off's power and ir under the derivative's own limits
     - 4fee693
     - sign-off power and ir (PASS)
     - +10.4 (sign-off, release 1.6)
     - 0
     - +5.7 (sign-off, release 1.6)
     - 0
     - 0
     - 7,679.4 (sign-off), drop VDD 1.30% VSS 0.59%
     - derivative-power-ir.rst
   * - r17-2 (p1), product, first flow on the gated RTL
     - working tree on 4fee693 with 15ad6ee's RTL
     - power stage (FAIL: setup at SS 12.0 ps under its 12 ps floor before routing)
     - +19.6 after the ECO stage
     - 0
     - +8.8 after the ECO stage
     - 0
     - 0
     - 7,982.3 after the ECO stage
     - release-1.7.rst
   * - r17-3 (p2), product, parasitics read again once after the buffer rounds
     - working tree on 76cdffa
     - whole flow, sign-off size and power
     - +10.1
     - 0
     - +8.5
     - 0
     - 0
     - 7,845.5; 974 buffers removed; 10.172 mW
     - release-1.7.rst
   * - r17-4 (d1), derivative, first flow on the gated RTL with that read
     - working tree on 1ede286
     - power stage (FAIL: hold at FF 3.8 ps before routing)
     - +24.1 after the ECO stage
     - 0
     - n/a
     - 0
     - 0
     - 7,981.3 after the ECO stage
     - release-1.7.rst
   * - r17-5 (p3), product, parasitics read again after a put-back that misses, ports 5 ps tighter
     - working tree on 5549f10 (the changes of e7faec0 and 62c9166)
     - whole flow, sign-off placement and power
     - +10.1
     - 0
     - +6.0
     - 0
     - 0
     - 7,819.2 (sign-off 7,732.8, over 7,730); 10.164 mW
     - release-1.7.rst
   * - r17-6 (d2), derivative, the same read, ports 5 ps
     - working tree on 5549f10 (the changes of e7faec0 and 62c9166)
     - whole flow, sign-off placement and power
     - +10.1
     - 0
     - +6.0
     - 0
     - 0
     - 7,755.7 (sign-off 7,683.7); 10.259 mW
     - release-1.7.rst
   * - r17-7 (m0), product, ports at their budgets
     - working tree on 696f474
     - whole flow
     - +10.1
     - 0
     - +6.0
     - 0
     - 0
     - 7,798.6 (sign-off 7,712.2)
     - release-1.7.rst
   * - r17-8 (m3), product, ports 3 ps tighter
     - working tree on 696f474
     - whole flow, sign-off slack
     - +10.2 (sign-off +10.2)
     - 0
     - +6.0 (sign-off +5.3)
     - 0
     - 0
     - 7,800.3 (sign-off 7,713.9)
     - release-1.7.rst
   * - r17-9, release 1.6's derivative netlist with grid halos one row short of the rows
     - working tree on 4fee693
     - whole flow, sign-off grid, power, ir, drc, rebuilt, slack, clocks, electrical
     - +10.1 (sign-off +10.5)
     - 0
     - +6.0 (sign-off +6.0)
     - 0
     - 0
     - 7,750.3; drop VDD 0.65% VSS 0.59%
     - the specification's derivative section
   * - r17-10, product, development sign-off recorded (runs p4 and m3 give this DEF byte for byte)
     - ef08070
     - whole flow, views, sign-off record (OPEN: mutants), own checks
     - +10.2 (sign-off +10.2)
     - 0
     - +6.0 (sign-off +5.3)
     - 0
     - 0
     - 7,800.3 (sign-off 7,713.9), 53.91%; 10.190 mW
     - release-1.7.rst
   * - r17-11, derivative, development sign-off recorded (grid halos and ports 5 ps)
     - ef08070
     - whole flow, views, sign-off record (OPEN: mutants), own checks
     - +10.3 (sign-off +10.5)
     - 0
     - +6.1 (sign-off +6.1)
     - 0
     - 0
     - 7,773.5 (sign-off 7,701.5), 53.59%; 10.262 mW
     - release-1.7.rst
   * - release-1.7, first attempt at the product's make signoff
     - f9bb36a
     - lint and the project's tests (FAIL: the unit benches of the reciprocal and the renormalization lacked the clock gate; the mutant proofs' renormalization pair lacked scan_en)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release-1.7.rst
   * - release-1.7, product, make signoff from an empty build folder in a fresh clone
     - ebd5277
     - whole flow, start (release 1.5), views, sign-off (OPEN: mutants), own checks
     - +10.2 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0
     - 7,800.3 (sign-off 7,713.9), 53.91%; 10.190 mW
     - release-1.7.rst
   * - release-1.7, derivative, make VARIANT=ram32 signoff after the product's
     - ebd5277
     - whole flow, start (release 1.6's derivative), views, sign-off (OPEN: mutants), own checks
     - +10.5 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - 0
     - 7,773.5 (sign-off 7,701.5), 53.59%; 10.262 mW
     - release-1.7.rst
   * - r18-1, csi_predictor_tall, north row arrangement (state macros against the north edge facing each other, the east one flush with the east edge)
     - working tree on 212f93a
     - clock tree (estimate)
     - +18.6 after the tree (estimate; ports)
     - 0
     - +8.1 at FF (estimate)
     - 0 at the end of placement's global route (55 edges in its first routes)
     - 
     - placement 53.11%; state bus 20,530 um
     - the specification's section on csi_predictor_tall, floorplan_tall_north.png
   * - r18-2, csi_predictor_tall, east column arrangement (state macros stacked against the east edge, pins west; the chosen one)
     - working tree on 212f93a
     - clock tree (estimate)
     - +25.4 after the tree (estimate; multipliers)
     - 0
     - +8.0 at FF (estimate)
     - 0 at the end of placement's global route (188 edges in its first routes)
     - 
     - placement 53.12%; state bus 16,387 um
     - the specification's section on csi_predictor_tall, floorplan_tall_east.png
   * - r18-3, csi_predictor_tall, first whole flow in the east column with the two state macros abutting
     - 690de32
     - power recovery stopped: 3 router violations (2 shorts, 1 spacing on M4) at the low word's rd_out[0], 48 nm above the high word's obstruction
     - +10.8 (flow, after recovery)
     - 0
     - +5.9 at FF (flow)
     - 0
     - 3
     - 7,734.4 with taps (flow)
     - the specification's section on csi_predictor_tall
   * - r18-4, csi_predictor_tall, whole flow with the 0.192 um gap, views and development sign-off
     - 216ab91
     - whole flow, views (PASS), sign-off (FAIL: mutants, before tb/pending had its row, and record, before runs/signoff.csv had its row)
     - +10.2 (sign-off; flow +10.1)
     - 0
     - +3.5 at FF (sign-off, in_type[1]; flow +5.4, 1.9 ps optimistic)
     - 0
     - 0
     - 7,728.8 (sign-off 7,654.2), 53.65%; 10.109 mW
     - the specification's section on csi_predictor_tall
   * - r18-5, csi_predictor_tall, ports' hold timed 3 ps tighter in the flow; views, development sign-off, own checks
     - 421b70a
     - whole flow, views (PASS), sign-off (FAIL: record, before runs/signoff.csv had its row; open: mutants), own checks
     - +10.3 (sign-off; flow +10.1)
     - 0
     - +6.1 at FF (sign-off and flow)
     - 0
     - 0
     - 7,745.9 (sign-off 7,671.3), 53.72%; 10.229 mW
     - runs/release-1.8.rst
   * - r18-6, csi_predictor_tall, the development sign-off again with --record (the same layout as r18-5)
     - 421b70a with the records
     - sign-off (OPEN: mutants), 15 figures written to runs/signoff.csv
     - +10.3 (sign-off)
     - 0
     - +6.1 at FF (sign-off)
     - 0
     - 0
     - 7,745.9 (sign-off 7,671.3), 53.72%; 10.229 mW
     - runs/signoff.csv
   * - release-1.8, csi_predictor_tall, make VARIANT=tall signoff from an empty build folder in a fresh clone
     - a3b3ea4
     - tests, whole flow, start (release 1.7's product), views, sign-off (OPEN: mutants), own checks
     - +10.3 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - 0
     - 7,745.9 (sign-off 7,671.3), 53.72%; 10.229 mW
     - release-1.8.rst
   * - release-1.8, product, make signoff after the derivative's sign-off
     - a3b3ea4
     - tests, whole flow (final DEF byte for byte release 1.7's), start (release 1.5), views, sign-off (OPEN: mutants), own checks
     - +10.2 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0
     - 7,800.3 (sign-off 7,713.9), 53.91%; 10.190 mW
     - release-1.8.rst
   * - release-1.8, csi_predictor_ram32, make VARIANT=ram32 signoff after the product's
     - a3b3ea4
     - tests, whole flow (final DEF byte for byte release 1.7's), start (release 1.6's derivative), views, sign-off (OPEN: mutants), own checks
     - +10.5 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - 0
     - 7,773.5 (sign-off 7,701.5), 53.59%; 10.262 mW
     - release-1.8.rst
   * - r19-1, release 1.7's product layout timed at 909 ps (csi_predictor_fast's constraints, sign-off's SS parasitics of the development build)
     - working tree on 57683e5
     - timing only (``make timing-classes``)
     - -80.8 (state pipeline)
     - -78,191 (1,891 endpoints)
     - 
     - 
     - 
     - 7,800.3 (sign-off 7,713.9), 53.91%
     - the specification's section on the speed grade
   * - r19-2, csi_predictor_fast attempt 1: release 1.7's RTL synthesized at 909 ps with its own border times, the unchanged flow in release 1.0's outline as a trial, to the ECO stage (before power recovery)
     - working tree on 57683e5
     - routing, extraction and the repair after routing (8_eco)
     - +19.8 (flow; out_ready to the sequencer); classes +24.3 and up; placement -191.1, after the tree +7.8, global route +10.2
     - 0
     - +7.5 at FF (flow)
     - 0
     - 0
     - 8,090.5 with taps (flow), 53.0% of the trial core
     - the specification's section on the speed grade
   * - r19-3, csi_predictor_fast, first whole flow in release 1.5's outline with the product's macro places, pins and feed points; sign-off's timing group
     - b2a03c4
     - whole flow, sign-off --only timing (PARTIAL, 8 passed)
     - +10.6 (sign-off; flow +10.0)
     - 0
     - +6.0 at FF (sign-off and flow)
     - 0
     - 0
     - 7,987.0 (without taps 7,900.6), 54.59%: over the band
     - the specification's section on the speed grade
   * - r19-4, csi_predictor_fast, outline derived for 54% at 7,900 um2 with the product's macro places
     - df075b9
     - global route after the tree stopped: 3 M6 gcell edges one track over at the low word's state macro's west face (106%, 2.2% of the die over 100%)
     - +12.2 after the tree (estimate)
     - 0
     - +8.1 at FF (estimate)
     - 3
     - 
     - placement 53.0%
     - the specification's section on the speed grade
   * - r19-5, csi_predictor_fast, low word's state macro 1.922 um east (flow/macros_fast.tcl)
     - 2ad15d3
     - power recovery stopped: after routing its changes, setup at SS 8.6 ps (a multiplier, against the floor of 10 ps) and hold at FF 3.1 ps (a write data bit into the low word's state macro, against 5 ps); ECO stage +13.9 ps and +7.5 ps
     - +13.9 (flow, before recovery)
     - 0
     - +7.5 at FF (flow, before recovery)
     - 0 (global route after the tree: 93% at the tightest, none over 100%)
     - 0
     - 8,168.4 with taps before recovery (flow), 54.7%
     - the specification's section on the speed grade
   * - r19-6, csi_predictor_fast, power-recovery stage with 15 ps of setup margin and hold buffers kept under 8 ps over its floor; views, development sign-off with --record, own checks
     - af7e891 with the pending row (the feed points committed at 90005ab, after which the rebuilt check passed alone)
     - whole flow, views (PASS), sign-off (FAIL: rebuilt, the feed points of run r19-4 committed; open: mutants), own checks
     - +12.5 (sign-off; flow +12.0)
     - 0
     - +6.4 at FF (sign-off and flow)
     - 0
     - 0
     - 7,964.9 (sign-off 7,878.5), 53.92%; 11.439 mW
     - runs/release-1.9.rst
   * - r19-7, csi_predictor_fast, the flow's port pick without the unset that found nothing (same settings)
     - 6a485f6
     - whole flow; final DEF byte for byte run r19-6's (e14ba38e...)
     - +12.0 (flow)
     - 0
     - +6.4 at FF (flow)
     - 0
     - 0
     - 7,964.9 (sign-off 7,878.5), 53.92%
     - runs/release-1.9.rst
   * - release-1.9, csi_predictor_fast, make VARIANT=fast signoff from an empty build folder in a fresh clone
     - 7783195
     - tests, whole flow, start (release 1.7's product), views, sign-off (OPEN: mutants), own checks
     - +12.5 (sign-off)
     - 0
     - +6.4 (sign-off)
     - 0
     - 0
     - 7,964.9 (sign-off 7,878.5), 53.92%; 11.439 mW
     - release-1.9.rst
   * - release-1.9, product, make signoff after the grade's sign-off
     - 7783195
     - tests, whole flow (final DEF byte for byte release 1.7's), start (release 1.5), views, sign-off (OPEN: mutants), own checks
     - +10.2 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0
     - 7,800.3 (sign-off 7,713.9), 53.91%; 10.190 mW
     - release-1.9.rst
   * - release-1.9, csi_predictor_ram32, make VARIANT=ram32 signoff after the product's
     - 7783195
     - tests, whole flow (final DEF byte for byte release 1.7's), start (release 1.6's derivative), views, sign-off (OPEN: mutants), own checks
     - +10.5 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - 0
     - 7,773.5 (sign-off 7,701.5), 53.59%; 10.262 mW
     - release-1.9.rst
   * - r110-1, csi_predictor_fast in the product's slot (outline, pins, macro places, feed points) with release 1.9's settings
     - working tree on 67a2d5c
     - whole flow (grid stage: 1.94% at the floorplan at the product's 20 feed points a rail)
     - +10.0 (flow)
     - 0
     - +6.1 at FF (flow)
     - 0
     - 0
     - 7,990.3 with taps (without 7,903.9), 54.60%: over the band; hold buffers 102.2 um2
     - the specification's section on release 1.10
   * - r110-2, the state macros' clock gates one level up the tree
     - working tree on 67a2d5c
     - whole flow
     - +10.9 (flow)
     - 0
     - +6.0 at FF (flow)
     - 0
     - 0
     - 8,045.0 with taps (7,958.6), 54.80%; hold buffers 67.4 um2; skew at SS after the tree 39.8 ps; 186 um2 more logic in cones rebuilt by the repair after the tree
     - the specification's section on release 1.10
   * - r110-3, the state macros' clock gates two levels up
     - working tree on 67a2d5c
     - global route stopped: 2 M6 edges one track over at the low word's state macro's west and east faces; skew at SS after the tree 86.1 ps (over 80)
     - -6.0 after the tree (estimate)
     -
     - +8.2 at FF (estimate)
     - 2
     -
     -
     - the specification's section on release 1.10
   * - r110-4, setup repair with set_opt_config -spend_slack 1
     - working tree on 67a2d5c
     - global route after the repair on global routes stopped: 2 M6 edges over at the low word's state macro's faces
     - +2.1 after the tree (estimate)
     -
     - +8.0 at FF (estimate)
     - 2
     -
     -
     - the specification's section on release 1.10
   * - r110-5, hold repair at 6 ps, recovery's hold floor 3 ps and removal at 6 ps
     - working tree on 67a2d5c
     - global route stopped: 3 M6 edges over at the low word's state macro's east face
     - -7.5 after the tree (estimate)
     -
     - +6.4 at FF (estimate)
     - 3
     -
     -
     - the specification's section on release 1.10
   * - r110-6, runs r110-2 and r110-5 together, with M6 derated 0.15 in place of 0.20
     - working tree on 67a2d5c
     - global route after the repair stopped: 2 M6 edges over (capacity still 7 tracks)
     - +1.1 after the tree (estimate)
     -
     - +6.3 at FF (estimate)
     - 2
     -
     -
     - the specification's section on release 1.10
   * - r110-7, run r110-6 with set_opt_config -light_remap 1
     - working tree on 67a2d5c
     - global route after the repair stopped: 3 M6 edges over at the low word's state macro's west face
     - +3.0 after the tree (estimate)
     -
     - +6.0 at FF (estimate)
     - 3
     -
     -
     - the specification's section on release 1.10
   * - r110-8, runs r110-2 and r110-5 together, placement seed 2
     - working tree on 67a2d5c
     - whole flow; sign-off --only timing
     - +13.5 (sign-off; flow +12.1)
     - 0
     - +5.5 at FF (sign-off and flow)
     - 0
     - 0
     - 7,908.6 with taps (7,822.2), 54.30%; hold buffers 32.6 um2
     - the specification's section on release 1.10
   * - r110-9, as run r110-8, placement seed 3
     - working tree on 67a2d5c
     - global route stopped: 1 M6 edge over
     - +2.2 after the tree (estimate)
     -
     - +6.9 at FF (estimate)
     - 1
     -
     -
     - the specification's section on release 1.10
   * - r110-10, as run r110-8 at seed 1 with 200 rounds of the global router's congestion repair
     - working tree on 67a2d5c
     - global route after the repair stopped: 2 M6 edges over
     - +1.1 after the tree (estimate)
     -
     - +6.3 at FF (estimate)
     - 2
     -
     -
     - the specification's section on release 1.10
   * - r110-11, as run r110-10 with routability-driven placement
     - working tree on 67a2d5c
     - placement unchanged (the placer found no area over its target); global route after the repair stopped: 2 M6 edges over
     - +1.1 after the tree (estimate)
     -
     - +6.3 at FF (estimate)
     - 2
     -
     -
     - the specification's section on release 1.10
   * - r110-12, placement alone: density 0.60, 0.50 and 0.65, routability-driven at a route target of 0.9 and of 0.8
     - working tree on 67a2d5c
     - placement and its route estimate: tightest 107%, 121%, 104%, 120%, 119% (0.55: 120%); die above 100% 0.2%, 2.0%, 0.0%, 1.9%, 1.2% (1.9%); state pipeline cells east of the low word's state macro 4,807 at 0.60 (0.55: 7,956)
     - -83.6, -107.9, -218.2, -256.0, -221.2 before repair (0.55: -256.0)
     -
     -
     -
     -
     -
     - the specification's section on release 1.10
   * - r110-13, placement density 0.60 alone (release 1.9's other settings)
     - working tree on 67a2d5c
     - whole flow
     - +12.5 (flow)
     - 0
     - +6.5 at FF (flow)
     - 0
     - 0
     - 7,929.4 with taps (7,843.0), 54.38%
     - the specification's section on release 1.10
   * - r110-14, runs r110-2, r110-5 and r110-13 together
     - working tree on 67a2d5c
     - whole flow; sign-off --only timing, power, ir, goals
     - +12.2 (sign-off and flow)
     - 0
     - +4.1 at FF (sign-off; flow +4.0)
     - 0
     - 0
     - 7,909.5 with taps (7,823.1), 54.31%; hold buffers 31.5 um2; 11.423 mW (sign-off)
     - the specification's section on release 1.10
   * - r110-15, csi_predictor_fast development build at the settings' commit; views, development sign-off with --record, own checks
     - 11c827c (record at 989b34f)
     - whole flow (final DEF byte for byte run r110-14's, 7d3d0e9a...), views (PASS), sign-off (OPEN: mutants), own checks
     - +12.2 (sign-off and flow)
     - 0
     - +4.1 at FF (sign-off; flow +4.0)
     - 0
     - 0
     - 7,909.5 with taps (sign-off 7,823.1), 54.31%; 11.423 mW
     - runs/release-1.10.rst
   * - release-1.10, csi_predictor_fast, make VARIANT=fast signoff from an empty build folder in a fresh clone (own checks run again whole after the disk filled)
     - 4b5561c
     - tests, whole flow (final DEF byte for byte run r110-15's), start (release 1.7's product), views, sign-off (OPEN: mutants), own checks
     - +12.2 (sign-off)
     - 0
     - +4.1 (sign-off)
     - 0
     - 0
     - 7,909.5 with taps (sign-off 7,823.1), 54.31%; 11.423 mW
     - release-1.10.rst
   * - release-1.10, product, make signoff after the grade's, one sign-off at a time
     - 4b5561c
     - tests, whole flow (final DEF byte for byte release 1.7's), start (release 1.5), views, sign-off (OPEN: mutants), own checks
     - +10.2 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0
     - 7,800.3 (sign-off 7,713.9), 53.91%; 10.190 mW
     - release-1.10.rst
   * - release-1.10, csi_predictor_ram32, make VARIANT=ram32 signoff after the product's
     - 4b5561c
     - tests, whole flow (final DEF byte for byte release 1.7's), start (release 1.6's derivative), views, sign-off (OPEN: mutants), own checks
     - +10.5 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - 0
     - 7,773.5 (sign-off 7,701.5), 53.59%; 10.262 mW
     - release-1.10.rst
   * - release-1.10, csi_predictor_tall, make VARIANT=tall signoff after csi_predictor_ram32's
     - 4b5561c
     - tests, whole flow (final DEF byte for byte release 1.8's), start (release 1.7's product), views, sign-off (OPEN: mutants), own checks
     - +10.3 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - 0
     - 7,745.9 (sign-off 7,671.3), 53.72%; 10.229 mW
     - release-1.10.rst
   * - r110-16, synthesis for area (-goal area) of release 1.7's RTL at 909 ps, the flow of run r110-1; run beside runs r110-6 and r110-7
     - working tree on 67a2d5c
     - synthesis (45,696 cells, area 13,631.0 um2 with the macros against 13,642.9, 11.9 um2 less; the clock missed by 28 ps by its estimate against 25 ps); the layout was stopped in the power-recovery stage and not judged
     - 
     - 
     - 
     - 0
     - 
     - dropped: the saving lies within the spread of the repair between runs
     - the specification's section on release 1.10

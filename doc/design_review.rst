Design review
=============

The plan was reviewed against the requirements before design work, by reading alone, and later cases were added by a second reading. Each row gives the failing case, its severity, the fix taken into the specification or the reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With operand, product and combine registers ahead of the accumulator, a link's chain is about 70 cycles, so two alternating links in 16-cycle frames cannot hold it and a sweep would take 6,656 cycles.
     - high
     - Modulo schedule with D links in flight, each with its own context; the table generator refuses a table that uses an operand before it is ready; the reciprocal stays at 9 cycles.
     - The generator's readiness check, which refuses a table with an operand moved one frame early (tests/test_schedule.py); ``bench_sweep_cycles`` of 3,911 in signoff-2; the test of every ``NUM_MAC`` from 3 to 6 against the model (make num-mac), which passes at all four sizes.
   * - R2
     - Measured between back-to-back sweeps the figure is 256 F whatever the latency; from idle at F = 16 the last prediction leaves after 4,096 cycles.
     - medium
     - ``sweep_cycles`` is one sweep from idle, first pilot taken to last prediction taken, with F = 15 at ``NUM_MAC`` = 4.
     - The workload run and the sign-off goal on ``bench_sweep_cycles`` (3,911 cycles, signoff-2).
   * - R3
     - A configuration word written at once overtook queued pilots: links 98 to 101 issued later with H = 2.
     - high
     - Configuration words pass through the input queue and take effect at its head.
     - Bench runs ``config_queue`` (queue held full by back-pressure, filled four times) and ``config_interlock`` (held by the same-link interlock), both bit-exact to the model.
   * - R4
     - At m = 3 rounding leaves an imaginary part on P's diagonal that 1/lambda grows to full scale in about 65 updates.
     - high
     - The diagonal entries are real: their update forms only the real part and writes zero to the imaginary part.
     - Model check after every update over 10,000 updates per m (model/check_model.py), and the bench's bit-exact runs.
   * - R5
     - A constant channel excites one direction of P only; the others grow until u\ :sup:`H` P u is rounding noise and turns negative.
     - high
     - Renormalization with halving at the largest exponent, a diagonal load of 2\ :sup:`-8` of the largest entry at every update, and a reload of P when the update is invalid or a diagonal entry is not positive.
     - Model runs of 2,000 updates on constant, rotating and full-scale channels at m = 3 and 7 against a double-precision RLS, all within 3 dB or below -70 dB; bench case ``constant`` (2,602 pilots, 227 halvings at the largest exponent). The diagonal load was raised from 8 to 32 after the model check failed with 8.
   * - R6
     - A beat offered while ``core_rst_n`` falls was counted as taken by the estimator while the reset cleared the skid buffer.
     - medium
     - ``core_rst_n`` is registered once for the core, while ``in_ready`` and ``out_valid`` are reset straight from the port.
     - Bench runs ``reset`` (seeds 9 and 12) with the minimum reset in mid-transfer, once with ``in_ready`` high and once with a beat waiting, and an RTL assertion that no beat is taken while the core is in reset; ``first_beat`` for the first cycle after the init sweep.
   * - R7
     - The IR budget counted 14 mW of macro power where sign-off counts about 29 mW, Liberty power included.
     - high
     - The grid and the feed-point pitch are sized for Liberty power plus the stated macro power; analysis feeds only at the modem grid's landing points.
     - Grid analysis at the floorplan (1.66% at a 43.2 um feed pitch with 83 mW); sign-off's power and ir checks on flow-3 fed at those points only (29.8 mW, 0.67%).
   * - R8
     - A skew of 80 ps does not bound the port registers beside the clock root, which arrive 71 ps before the mean.
     - medium
     - The tree balances port-path registers to within 30 ps of the mean arrival at every corner.
     - The project's clock script (port registers within 7.9, 5.9 and 5.0 ps of the mean at SS, TT and FF) and sign-off's clocks check, both on flow-3.
   * - R9
     - The limits' comment called the cell setting a ceiling, while sign-off allows 1.5 times it.
     - low
     - The comment states that the setting is twice the planned 50,000 cells; the value is unchanged.
     - Sign-off's size check (47,898 cells of 100,000).
   * - R10
     - Release 1.5's outline keeps utilization in the band of 53.5 to 54.5% only for 7,602 to 7,876 um2 of standard cells and release 1.0's only for 8,136 to 8,419 um2, so a speed grade's outline chosen from the unchanged RTL's area lands outside the band once a MAC stage adds about 1,000 registers (about 375 um2), while the +8% area goal still reads as met.
     - high
     - The grade's outline is chosen at its RTL freeze from an expected area that counts every register the re-timing adds, and a released outline is taken only where that area puts utilization in the band (the specification's speed grade section, Outline).
     - The own utilization check on the grade's final layout, and the expected area against the measured one in the release record.
   * - R11
     - The schedule package, the synthesis border times and the flow's port-reference code are read by every configuration, so re-timing the grade through them changes the other configurations' netlists, their released layouts cannot be rebuilt, and the product's mutant draw, named by number in its pending row and proofs, is drawn again.
     - high
     - The grade's changed units, schedule package and border times are files of its own, named only by its design description and settings; a flow change for the grade sits behind a setting that is off for the others (``port_pick_after_parasitics``).
     - The product, ``csi_predictor_ram32`` and ``csi_predictor_tall`` rebuilt at release 1.9's commit, with their final DEFs compared byte for byte with their releases'.
   * - R12
     - In the runs with a mid-traffic reset the bench times the reset from the design's own ``in_ready``, and the reset drops the queue, the links in flight and the output buffer, so with a longer output latency fewer of the first segment's beats leave before the reset and the streams differ in length although both designs are right.
     - medium
     - The beat comparison demands every beat equal in the runs without a mid-traffic reset; in the reset runs the first segment's beats must be a prefix of release 1.7's and the later segments' equal in full, with both counts given.
     - ``make VARIANT=fast release-compare`` (the beat mode of the release comparison), seen failing on a changed beat (``--corrupt-beat``).
   * - R13
     - ``make ci`` ran its legs one after another and took 1,198 s with three configurations; the grade's own synthesis, equivalence, coverage and mutants would add about 300 to 470 s, about 25 to 28 minutes against the 20-minute aim.
     - medium
     - The configurations' legs run side by side at a pinned thread count, and a check of the RTL runs once for each RTL, so a configuration that reads the product's RTL runs no lint, bench or coverage of its own.
     - ``make ci`` in a fresh clone with an empty home folder, its time in the README.
   * - R14
     - Placement repairs no setup, and release 1.3's layout timed at 1,000 ps failed 12 classes by 26 to 94 ps that synthesis and the flow's repair then closed, so classes judged at placement or after the tree would be re-timed in the RTL where the flow alone closes them, at about 375 um2 a MAC stage.
     - high
     - A class is re-timed in the RTL only when it stays below +10 ps on the first attempt's routed layout before power recovery, with the flow's repair run; placement and post-tree figures are given for information.
     - The timing classes of attempt 1's routed layout in the specification (run r19-2: every class above +10 ps, the worst +24.3 ps, where placement read -191.1 ps), so no RTL commit was made.
   * - R15
     - Both drop checks would still measure the grade at its own feed points: the grade's sign-off included its own feed point file and the own drop check read the file named after the configuration, both with 30 points a rail at 32.4 um, which still land on the product's straps and read about 0.5%, for a landing the integrator no longer builds.
     - high
     - The grade's sign-off configuration includes signoff/feeds.toml in place of its own file, which is removed; the own drop check reads whichever feed point file the configuration's sign-off includes; each check's record gives the number of points it fed.
     - Sign-off's ir figures and the own drop check in the release run, each at 20 feed points a rail and at most 3% (runs/release-1.10.rst).
   * - R16
     - The grid stage's pitch rule cannot give the product's feed points at 909 ps (it took 32.4 um), and changing the rule or the aim that every configuration reads would move the released configurations' feed points and views while their final DEFs still compare byte for byte.
     - high
     - A setting of the grade alone (feed_points_file) gives the grid stage its landing points from signoff/feeds.toml; the stage then derives no pitch, checks every point on an M9 strap of its net, writes the file back unchanged and holds its floorplan drop there to 3%, with the reason for the 2% aim in its log. The other configurations derive their pitch as before.
     - The grade's grid stage log (1.94% at the floorplan at the product's 20 points a rail), and the rebuilt check of all four configurations in the release run, with every released configuration's feed points equal to its committed file.
   * - R17
     - The plan's example RTL change (a copy of the MAC array's frame select per MAC unit) adds 45 to 60 flip-flops, about 17 to 22 um2 and 0.05 mW, for a class that stood at +36.3 ps routed; and once the grade has RTL of its own, its CI leg would run no coverage or mutants and its pending row would be untrue.
     - medium
     - No example; an RTL change for area only with a net saving and no added power in the area and power reports, for timing only within R14; if the grade's RTL diverges, its CI leg adds coverage and mutants and its pending row is written from its own draw.
     - No RTL change was needed: the grade reads release 1.7's product RTL unchanged (designs/csi_predictor_fast.json), the area came from the flow (runs/release-1.10.rst), and make ci ran in a fresh clone with its time in the README.
   * - R18
     - Recovery floors set from the flow-to-sign-off difference leave no margin: the setup floor is already the 10 ps target, and at 909 ps recovery piles endpoints at its floor, so the worst endpoint follows any optimism of the flow.
     - high
     - The power-recovery stage's setup floor stays at 10 ps with 15 ps kept in its changes, raised by any optimism that the flow-against-sign-off table shows and never lowered; only the hold floor comes down, to 3 ps (no less than 2 ps), set from two named runs.
     - The flow-against-sign-off table for every whole attempt in runs/release-1.10.rst, and sign-off's setup at least +10 ps on the release run.
   * - S1
     - On a constant channel at m = 3 the diagonal entries are always P's largest, so a floor relative to the largest entry never acts, and stopping the 1/lambda scale at the largest exponent lets the good direction shrink while the others stay.
     - high
     - The guard is a diagonal load of the normalized largest entry times 2\ :sup:`-8` at every update, and at the largest exponent the whole matrix is halved instead of stopping 1/lambda.
     - Model check of the smallest eigenvalue over 2,000 constant-channel updates at m = 3 and 7; bench case ``constant``.
   * - S2
     - Predictions of successive links overlapped at F = 15, so the output order depended on input timing and the output write port was not among the table's resources.
     - medium
     - Predictions leave in issue order, each link's horizons ascending. A link's beats are written in H consecutive cycles at a fixed chain cycle, and the generator checks the write port.
     - Every bench run compares the exact output order with the model's; the generator checks the output write port among its resources.
   * - S3
     - With a negative Re(u\ :sup:`H` p) the clamp gave g = lambda and a large wrong gain, and w absorbed about ten times the error before P was reloaded.
     - high
     - An invalid update forces the gain to zero, so w keeps its value, and P is reloaded.
     - Model check on a constructed state with a negative sum: w unchanged and P reloaded. No stream at the ports was found to reach it (400 adversarial streams of 600 updates searched with the model), so the RTL's path is covered by the reload cases of the renormalization unit test and not by the top-level bench.
   * - T1
     - A link index that the modem gives to a new channel after a beam switch or a handover kept the old channel's model and history, and only ``core_rst_n``, which clears all 256 links and drops every beat in flight, could clear it.
     - medium
     - Configuration field 4 restarts one link in stream order (release 1.1).
     - Bench run ``config_interlock``, which reads the restart case and fails unless every restart row of the interface's table is reached at every m and H; the model's restart test.
   * - T2
     - A restart written while a pilot of the same link was in flight would be overwritten by that pilot's write-back, so the link would keep the old model.
     - high
     - A restart waits at the head of the queue behind the same-link interlock, as a second pilot does.
     - The restart case's in-flight rows, which fail on a sequencer whose restart does not wait; the sequencer's assertion that no restart's row is written within its link's flight.
   * - T3
     - A restart's row write could meet a write-back on the single port of a state or history macro.
     - medium
     - The restart takes the frame's issue slot and writes in the read slot, which the schedule keeps free of write-backs.
     - The state pipeline's and the history's assertions that no row write of the init sweep or a restart meets a write-back, in every run.
   * - T4
     - The old unknown-field case of config_queue held field code 4 with value 1, which is now a restart.
     - low
     - None needed: link 1 has no pilot in that case, so the expected output is unchanged; the case README says so.
     - ``make release-compare``: the two runs that read config_queue give the same 223 output beats on release 1.0's RTL and on release 1.1's.

   * - U1
     - The estimator derives m from its Doppler estimate, which can fall outside 3 to 7; a dropped m word left the link on its previous factor, where the nearest supported one tracks better.
     - medium
     - Field m is clamped: below 3 is taken as 3 and above 7 as 7, in stream order (release 1.2).
     - The config_queue case (m of 0, 1, 2, 8, large values and 0xFFFF at every H, and a clamped word behind queued pilots), read by the config_queue and config_interlock runs, which fail unless every clamp row of the interface's table is reached; the model's clamp test.
   * - U2
     - A fix after tape-out that places and routes the block again changes every mask and cannot be shown to be the change alone.
     - high
     - The clamp is made on release 1.1's routed layout with spare cells and the changed nets alone, on M1 to M4.
     - Sign-off's frozen check against release 1.1 keeping placement, base layers and clock tree, with changes confined to M1 to M4 and V1 to V3; ``equiv`` and ``rtl`` on the fixed netlist; ``make release-compare``, whose twelve runs of release 1.1 without m words out of range are equal at every port every cycle on both RTLs.
   * - U3
     - A decoder that keeps a queued restart across a reset passes every check at the ports, since the init sweep has already written the row that the restart writes.
     - low
     - The decoder asserts that the input queue is empty when a reset ends.
     - The assertion, in every run with a reset; it failed config_interlock on a copy of the decoder that keeps a restart waiting at its head across the reset.

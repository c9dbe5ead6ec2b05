Stimulus attempts at the mutant survivors
=========================================

Sign-off 3 caught 25 of the 30 drawn mutants, where 26 are needed. The survivors, from its mutants.csv::

    14,all,survived,,"rtl/mac_unit.sv:130: bit 32 of a constant inverted in 'if (!product_valid) begin', in the logic of u_mac_array.g_unit[1].u_mac.combine_re_next ..."
    17,all,survived,,"rtl/mac_unit.sv:213: 'k + 1 < 32'(amount)' stuck at 0, in the logic of u_mac_array.g_unit[2].u_mac.narrow_im"
    19,all,survived,,"rtl/mac_unit.sv:213: u_mac_array.g_unit[3].u_mac.sum_shift[4] inverted in 'k + 1 < 32'(amount)', in the logic of u_mac_array.g_unit[3].u_mac.narrow_im ..."
    22,all,survived,,"rtl/p_renorm.sv:56: bit 0 of '-parts_in[part]' stuck at 1, in the logic of u_state.u_renorm.magnitude_any ..."
    25,all,survived,,"rtl/mac_array.sv:367: u_mac_array.frame_hot[6] stuck at 1 in 'frame_hot[t] & valid[DEPTH_AT]', in the logic of u_mac_array.g_unit[0].select_valid"

Two new cases and a probe were aimed at them. The draw, the RTL and the sign-off configuration were left as they were. The new stimulus is read by existing runs, so the bench keeps its twelve plusargs entries. The rounding run now reads rounding and then shift, and the same_link run reads same_link and then occupancy twice, each case after a 4-cycle reset.

Attempt 1, largest narrowing shift
----------------------------------

Mutants 17 and 19 change the sticky mask of the narrowing only for shifts of 32 or more. The model now keeps the largest Sw, SP, sr - E, sr and q of every case without changing any result, and the case generator prints them. Sw can only grow through a low exponent E, because sr > E is out of reach (q is at most 2^33) and sr of 2 or more bounds Sw by 21. E in turn stays at or above 16 - m, since the regressor's energy bounds P from below. White full-scale corner pilots fill every direction of the regressor, so the shift case drives them on four links at each m from 3 to 7, at every H. The model's figures:

=====  ========  ==========  ==========  ======
m      lowest E  largest Sw  largest SP  sr - E
=====  ========  ==========  ==========  ======
3      13        19          14          -11
4      12        19          14          -11
5      11        20          15          -10
6      10        21          16          -9
7      9         22          17          -8
=====  ========  ==========  ==========  ======

Before this case the largest shift in any case was Sw = 20 (constant). No case reaches 32, nor any shift above 22, which is the bound at m = 7. The largest q in any case is 1,672,796,325 (shift), about 0.1 of 2^34, and the largest sr is 10. Unit 2, where mutant 17 sits, narrows only with SP and the fixed shifts, so its largest shift is 17.

Attempt 2, occupancy patterns
-----------------------------

Mutant 25 adds terms of depths 0 and 1 while depth 2 holds a link. The occupancy case steps the five depths of the MAC array through their patterns. With the input queue full, a pilot is issued at the first frame start at which its link is out of flight, so giving a pilot the link issued four frames before its wanted frame leaves one to three frames empty. The generator plans the links so that four rounds each reach the 26 patterns that the interlock can give with at most three empty depths in a row. The same_link run reads the case once with the input back to back and the output always ready, which keeps the queue full, and once with 5 to 44 cycles between input beats, which empties it and gives 00101, 01001 and 01101 (depth 4 first).

The probe (tests/mutants/run_probe.py) counts, in every cycle, the frame cycle against the occupied depths, and the idle terms that a unit adds inside an open sum. Depth 0 is loaded at the end of frame cycle 0, so 464 of the 480 pairs can occur. From its output::

    +test=same_link +seed=6                  BENCH PASS   pairs 464  patterns 32  idle terms 0
    +test=constant +seed=7                   BENCH PASS   pairs 464  patterns 32  idle terms 0
    pairs of frame cycle and occupied depths reached: 464 of 464 reachable (480 in all)
    frame cycles with depth 2 occupied and depths 0 and 1 empty: 15 of 15
    idle terms inside a sum, by unit: 0: 0, 1: 0, 2: 0, 3: 0
    PROBE PASS

========================================  ===============  ===============
pairs reached (of 464)                    before           after
========================================  ===============  ===============
same_link run                             235              464
rounding run                              393              407
all twelve runs together                  464              464
========================================  ===============  ===============

The "before" figures come from the same probe built on the bench of commit 9bd928a, before these cases. The constant run had already reached every pair, so mutant 25's condition was met in every frame cycle before this attempt and the mutant still survived. The attempt makes that coverage designed rather than incidental.

Attempt 3, gaps inside a sum
----------------------------

Mutant 14 can only show when unit 1 adds an idle combine value inside a sum. The probe counted no such term on any unit in any of the twelve runs. To see that it counts, the probe was built once on a scratch copy of the RTL with the second term of unit 1's HAT2 removed: it counted 26 idle terms on unit 1 in the links run (the bench failed on the predictions, as it should). No stimulus was found for 14 or for 22, whose change is also invisible at the outputs for every input (Testbench, Mutants).

Proofs of three arguments
-------------------------

Stimulus cannot show an unreachable change, so the arguments for 17, 19 and 22 were also proved with SymbiYosys and z3 (tests/mutants/prove_survivors.py, run by ``make mutant-proofs`` and in CI). The script reads the rounding function and the renormalization from the RTL, applies each mutant's change as the sign-off's mutants.csv describes it, and proves the pair equal. Each proof has a twin that must fail, which shows that the proof can fail::

    sticky mask, shifts up to 30 (17, 19)         pass   (must pass)
    sticky mask, every shift (17, 19)             fail   (must fail)
    magnitude OR, bit 0 of part 17 (22)           pass   (must pass)
    magnitude OR, bit 12 of part 17 (live)        fail   (must fail)
    MUTANT PROOFS PASS: mutants 17 and 19 change no narrowing with shifts up to 30, and mutant 22 no output of the renormalization

The first proof needs every shift to stay at or under 30. That rests on sr never exceeding E (q stays under 2^34) and is asserted in the MAC array in every run. The sign-off's own equivalence analysis works on the whole block, and it left these mutants undecided. Mutants 14 and 25 were not proved: each needs an invariant of the whole MAC array (unbroken sums, and fields read only for the link that loaded them), which the RTL asserts in every run instead. A proof of 14 on one MAC unit, with unbroken sums assumed at its inputs and the gated clock modelled, was tried once: k-induction failed at 12 steps (6 cycles) on accumulator states that no reset reaches, and the attempt was not carried further.

From release 1.7 the renormalization's first stage loads through a clock gate, so the pair of renormalizations runs with the gate's cell model and a free clock (two steps a cycle). The copies' held stages can then differ in the states that induction starts from: z3's k-induction at 8 steps passed the base case and failed the induction step after 15 minutes, leaving mutant 22 undecided. ABC's property-directed reachability, which finds its own invariant, proves the pair equal in about a minute and finds the live change's trace in half a minute, so the two renormalization proofs use it (the rounding proofs keep z3).

Reruns on the sign-off's mutant binary
--------------------------------------

Each survivor's command from mutants/runs/NUMBER.log.cmd was rerun from the project's root with every one of the twelve plusargs entries and ``+case=shift`` or ``+case=occupancy``, with ``+signoff_mutant`` set to the survivor and without it. That binary holds the previous bench, which reads one case per run, so the new bench's passes were approximated: config_interlock gives the back-to-back pass, and reset seed 9 gives slow input up to its reset at input beat 72 of 107. The probe on that bench reached 436 pairs in the same_link run with the occupancy case, 422 in config_interlock and 464 over the four reruns of both cases.

======  ================================  ================================  ========
mutant  shift, runs passed                occupancy, runs passed            verdict
======  ================================  ================================  ========
none    12 of 12                          11 of 11                          passes
14      12 of 12                          11 of 11                          survives
17      12 of 12                          11 of 11                          survives
19      12 of 12                          11 of 11                          survives
22      12 of 12                          11 of 11                          survives
25      12 of 12                          11 of 11                          survives
======  ================================  ================================  ========

The workload run with the occupancy case fails with and without a mutant (``BENCH FAIL at cycle 3587: workload: sweep not measured, 266 output beats``), because the workload run needs 1,024 output beats, so it is left out of the table. No survivor was caught, so the score from the reruns stays at 25 of 30 and the mutants row stays open. The sign-off figure comes from the next whole sign-off.

Bench time
----------

The twelve runs were built with the command of the testbench's Running section and timed at least eight times on this machine, each time from the project's root with ``+period_ns=1.111``.

===================  ==============  ==============
figure               before          after
===================  ==============  ==============
wall time, 12 runs   1.10 to 1.27 s  1.35 to 1.60 s
same_link cycles     7,258           14,550
rounding cycles      12,879          49,135
cycles, 12 runs      112,451         155,999
===================  ==============  ==============

The four-state simulator ran the changed same_link and rounding runs to ``BENCH PASS`` in the same 14,550 and 49,135 cycles. The gate-level simulations of sign-off repeat each run from four starts on two netlists. In sign-off 3 their runs took 93 s on the final netlist and 52 s on the synthesized one. Scaled by the cycles, they will take about 129 s and 72 s (estimate). The Running section's command stopped on Verilator 5.046's ZERODLY warning for the clock's variable half period, so it now carries ``-Wno-ZERODLY``.

What was not checked
--------------------

The lower bound on E holds for the exact recursion. The fixed-point model meets it exactly in the shift case but is not proved to keep it. The new bench's passes were not run with a mutant, since the only mutant binary holds the previous bench. The probe's pattern check was seen to fail on a run that misses pairs (the workload run alone: 316 reachable pairs missing).

Release 1.1: the restart's RTL and the equivalence screen
---------------------------------------------------------

The restart changed only the sequencer, and the draw depends on each expression's own text, so the same draw (no seed, no kept mutants) gave the same 30 mutants over all modules as release 1.0, with the same verdicts. Three of them sit in the sequencer's issue condition, whose text the restart left as it was, and the reset run catches them as before. The score on release 1.1's RTL is 25 of 30 with the same five survivors (14, 17, 19, 22 and 25). The control draw moved from its 95th mutant on: two new draws sit in the restart's own logic (the in-flight term of the restart condition and the restart decode) and are caught by config_queue and config_interlock, and the former control survivor at ``u_state.request_write`` is no longer drawn, so control rose from 17 to 18 of 20.

The sign-off's screen proves a mutant equivalent when it changes no output from a start of zeros, and replaces it by another draw. Its note on release 1.0 read "0 others proved equivalent", and its help says that the analysis may not finish on a large design and that ``patience`` multiplies every tool's time-out. The mutants check was therefore run alone with ``patience`` at the top of a scratch copy of the configuration, each run in its own output folder:

=================  ============  ========  ============================  =====================================
RTL                patience      run time  survivors proved equivalent   limit in each proof's command line
=================  ============  ========  ============================  =====================================
release 1.0        1 (default)   477 s     0 of 5                        ``--cpu=20`` and ``--cpu=17``
release 1.0        30            130 s     0 of 5                        ``--cpu=20`` and ``--cpu=17``
release 1.0        3             136 s     0 of 5                        ``--cpu=20`` and ``--cpu=17``
release 1.1        1 (default)   166 s     0 of 5                        ``--cpu=20`` and ``--cpu=17``
release 1.1        100           138 s     0 of 5                        ``--cpu=20`` and ``--cpu=17``
=================  ============  ========  ============================  =====================================

The first row is the mutants check inside release 1.0's whole sign-off, which shared the machine with the other checks. The screen runs two proofs on each survivor, ABC's ``dprove`` under ``prlimit --cpu=20`` and ``pdr`` under ``prlimit --cpu=17``, and these limits stayed the same at every patience tried. The ``dprove`` logs of the five survivors are empty, since the process was stopped at its limit, and each ``pdr`` log ends in its frame list after 12 to 15 s. No survivor was decided and none was replaced, so the replacements have no verdict to record. Patience 100 was the last value tried, since 30 times and 100 times the limit gave the same command lines as the default.

Because no value decided anything, the configuration carries no ``patience`` setting. The mutants row in tb/pending now starts with "tool:": the help says that patience raises every time-out, but the screen's limits stay fixed, so it cannot finish on this design. ``make mutant-proofs`` stands in for mutants 17, 19 and 22. Its proof for 22 is the screen's own rule (no output changes from a zero start, at the renormalization, which holds the whole change), so a screen that finished could replace 22 with a new draw. Mutants 14 and 25 need invariants of the whole MAC array and remain unproved.

Release 1.2: the clamp's RTL on sign-off 1.6d
---------------------------------------------

The mutants row was tried again with sign-off 1.6d on release 1.2's RTL, alone (133 s, patience 1) and inside release-1.2's whole sign-offs at patience 12 (4646e32) and 4 (1466a59). Each gave 25 of 30 and 18 of 20 in control, with the same five survivors as releases 1.0 and 1.1 and the same limits in each proof's command line (``prlimit --cpu=20`` on 52 proofs and ``--cpu=17`` on 11 in the lone run). The row keeps its "tool:" reason. Release 1.2's configuration carries ``patience = 4`` for the equivalence check (runs/release-1.2.rst), which changes nothing here.


Release 1.3: the same RTL
-------------------------

Release 1.3 changes no RTL, so the draw stays release 1.2's. Inside release-1.3's whole sign-offs (a741d5c and 9f01521, patience 1) the screen gave 25 of 30 and 18 of 20 in control, with the same survivors (14, 17, 19, 22 and 25; 93 and 98 in control) and the same limits in its command lines.


Sign-off 1.6d again, each configuration alone (fedd882)
-------------------------------------------------------

The mutants check was run by itself (``--only mutants``, its own output folder) on each configuration at fedd882, whose RTL is release 1.7's and release 1.6's derivative's with the gated banks, and once more on the product with ``patience = 10`` at the top of a scratch copy of its configuration:

===========================  ==========  ========  =============  ================  ====================================
configuration                patience    run time  all            control           proofs' limits in the command lines
===========================  ==========  ========  =============  ================  ====================================
csi_predictor                1           154 s     25 of 30       18 of 20          ``--cpu=20`` on 54, ``--cpu=17`` on 11
csi_predictor                10          159 s     25 of 30       18 of 20          ``--cpu=20`` on 54, ``--cpu=17`` on 11
csi_predictor_ram32          1           154 s     25 of 30       18 of 20          ``--cpu=20`` on 53, ``--cpu=17`` on 9
csi_predictor_tall           1           164 s     25 of 30       18 of 20          ``--cpu=20`` on 54, ``--cpu=17`` on 11
csi_predictor_fast           1           159 s     25 of 30       18 of 20          ``--cpu=20`` on 54, ``--cpu=17`` on 11
===========================  ==========  ========  =============  ================  ====================================

Every run left the same survivors (14, 17, 19, 22 and 25; 93 and 98 in control) and proved none of the five equivalent, so the tool rows in tb/pending stand.

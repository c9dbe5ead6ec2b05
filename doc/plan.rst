CSI channel predictor
=====================

The CSI channel predictor (``csi_predictor``) offsets the aging of channel state information in the handset modem. For each link, meaning one receive antenna, CSI-RS port and subband, it fits a fourth-order complex autoregressive model to the pilot channel history by exponentially weighted recursive least squares (RLS), and predicts the channel one to four CSI-RS instants ahead for the CSI report. The block serves up to 256 links. It is one flat hard macro on ASAP7 with one clock, ``core_clk``, at 900 MHz (1.111 ns), signed off at SS (0.63 V, 100 C) for setup and at FF for hold. It holds about 50,000 standard cells (estimate) and six SRAM macros.

The ports, handshakes and ordering rules are given in the interface specification (doc/interface.rst). This document gives the function, the number formats, the schedule, the clocking and the floorplan.

Function
--------

Every beat of the input stream is a pilot sample, a configuration word or a reserved beat. Beats act in stream order. A pilot h[n] for link L runs one RLS update on the state of link L and then produces the link's predictions for horizons 1 to H. With u = [h[n-1], h[n-2], h[n-3], h[n-4]] the regressor, w the four coefficients and P the inverse correlation matrix, the update is the textbook complex RLS step:

====================  ==========================================
step                  operation
====================  ==========================================
prior error           e = h[n] - w\ :sup:`H` u
filtered regressor    p = P u
denominator           g = lambda + max(0, Re(u\ :sup:`H` p))
reciprocal            r = 1/g
gain                  k = r p
coefficients          w' = w + k e*
inverse correlation   P' = (P - k p\ :sup:`H`) / lambda
====================  ==========================================

Here lambda = 1 - 2\ :sup:`-m` is the forgetting factor. The predictions run the model forward from the updated coefficients, each step feeding the next::

    x1 = [h[n],  h[n-1], h[n-2], h[n-3]]     hat1 = w'^H x1
    x2 = [hat1,  h[n],   h[n-1], h[n-2]]     hat2 = w'^H x2
    x3 = [hat2,  hat1,   h[n],   h[n-1]]     hat3 = w'^H x3
    x4 = [hat3,  hat2,   hat1,   h[n]]       hat4 = w'^H x4

All four are computed for every pilot. The first H of them leave the block, in ascending horizon.

The integer definitions in the next sections are normative. The reference model (model/) follows them exactly, and the RTL is bit-exact to the model.

Number formats
--------------

All values are two's complement integers. A complex word packs the real part in bits [31:16] and the imaginary part in [15:0].

===================  =========  =====================================  ==================
quantity             bits       real value                             notes
===================  =========  =====================================  ==================
h, u, e, hat         16 + 16    x / 2^15 (Q1.15)                       samples
w                    16 + 16    x / 2^12 (Q4.12)                       coefficients
P entry M_ij         16 + 16    M x 2^(E-30)                           upper triangle, i <= j
P exponent E         5          0 to 25                                shared by all ten entries
p_i (pm)             16 + 16    pm x 2^(E-28)
q                    40         Re(u^H p) = q x 2^(E-43)               not narrowed
r (rh, sr)           15, 5      rh x 2^(-14-sr)                        rh in [2^14, 2^15), sr in 0 to 16
k_i (km)             16 + 16    km x 2^(E-27-sr)
accumulator          40         product units                           two per MAC unit
===================  =========  =====================================  ==================

The four diagonal entries M_ii are real. Their imaginary parts are stored and used as zero. P_ji for j < i is conj(M_ij).

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

``rne(x, s)`` is x / 2\ :sup:`s` rounded to the nearest integer, ties to even, for s >= 0 (s = 0 gives x). It is symmetric: rne(-x, s) = -rne(x, s). ``sat_n(x)`` clamps x to [-2\ :sup:`n-1`, 2\ :sup:`n-1` - 1]. Every narrowing to 16 bits is ``sat_16`` of an ``rne``. Complex quantities are rounded and saturated part by part.

A complex product of two 16-bit complex words is exact (33 bits a part). A sum of products is formed in a 40-bit accumulator, which saturates with ``sat_40`` after every addition. With the operand ranges below no sum comes near 2^39, so sums are exact and their order is free.

Update in integers
~~~~~~~~~~~~~~~~~~

The steps below use the link's stored state (w, M, E, count), the pilot h and the regressor u read from the history ring. The sums run over i, j = 0 to 3.

1. Prior error: ``e = sat_16(h - rne(sum_i conj(w_i) u_i, 12))``.
2. Filtered regressor: ``pm_i = sat_16(rne(sum_j P_ij u_j, 17))``, where P_ij is M_ij for i <= j and conj(M_ji) otherwise.
3. Denominator sum: ``q = Re(sum_i conj(u_i) pm_i)``, kept at 40 bits. The update is *invalid* when q < 0.
4. Reciprocal, from q, E and m (unit ``u_reciprocal``):

   a. ``G = floor(max(q, 0) x 2^E / 2^23) + 2^20 - 2^(20-m)``, so g is about G / 2^20. Since q < 2^33, G lies in [2^20 - 2^17, 2^36).
   b. ``t = floor(log2 G)`` (19 to 35) and ``gn = floor(G / 2^(t-15))``, in [2^15, 2^16).
   c. Seed: ``x = SEED[floor(gn / 2^9) - 64]`` with ``SEED[i] = floor(2^23 / (129 + 2i))`` for i = 0 to 63.
   d. Two Newton-Raphson steps, each ``d = floor(gn x / 2^15)``, ``x = min(65535, floor(x (2^17 - d) / 2^16))``.
   e. ``rh = floor(x / 2)`` and ``sr = t - 19``.

5. Gain: ``km_i = sat_16(rne(rh pm_i, 15))``. An invalid update sets every km_i to zero, so the coefficients keep their values and the bad gain never reaches them.
6. Coefficients: ``w'_i = sat_16(w_i + rne(km_i conj(e), Sw))`` with ``Sw = 30 + sr - E`` (5 to 46).
7. Inverse correlation, for each of the ten entries i <= j: ``X_ij = sat_16(M_ij - rne(km_i conj(pm_j), SP))`` with ``SP = 25 + sr - E`` (0 to 41). On the diagonal only the real part is formed, from Re(km_i conj(pm_i)), and the imaginary part is zero.
8. Forgetting: each part of each entry becomes ``Y = sat_16(rne(sum_{j=0..J} X x 2^(18 - j m), 18))`` with J = floor(18/m). This is X / lambda by shift and add, with the series of 1/lambda cut after 2^-18.
9. Renormalization. A is the largest magnitude over all twenty parts of Y.

   - If A >= 2^14, every part becomes rne(Y, 1) and E becomes min(E + 1, 25). At E = 25 the matrix is therefore halved and the exponent stays, which bounds P at about twice its initial value.
   - If 0 < A < 2^13, every part is shifted left by n = min(13 - floor(log2 A), E) and E decreases by n.
   - Otherwise Y is kept.

10. Diagonal load: each diagonal entry's real part becomes ``sat_16(Y_ii + 32)``. This adds 2^-8 of the normalized largest entry to the diagonal at every update, which bounds the spread of P's eigenvalues on a channel that excites only some directions. A load of 8 (2^-10) was too small: at m = 3 and 20 to 30 dB SNR the model then lost positive definiteness about once in a thousand updates, because the rank-one subtraction of step 7 overshoots when P is only a few LSB along the signal direction.
11. Reload: P is reloaded with ``M = 8192 I`` and ``E = E0 = 25`` (P = 256 I) when the update is invalid, or when any diagonal entry is zero or negative after step 10.
12. The count becomes count + 1, wrapping at 2^16.

Prediction: ``hat_s = sat_16(rne(sum_i conj(w'_i) x_si, 12))`` with the vectors x_s given above.

The diagonal of P stays real because step 7 forms only the real part there. Rounding would otherwise leave an imaginary part of about one LSB that 1/lambda grows without bound. Steps 9 to 11 keep P positive definite in 16-bit mantissas: P is bounded above by the halving at E = 25, bounded below by the diagonal load, and a matrix that still loses definiteness is reloaded.

Link state
~~~~~~~~~~

After reset a link's state is w = 0, M = 8192 I, E = 25, count = 0 and zero history. A reload of P (step 11) sets only M and E; w, the count and the history are updated as in any other update. Each link's state row spans the two state macros at the link's address.

=========  =========  ==========================================
macro      bits       field
=========  =========  ==========================================
state_lo   [31:0]     w0
state_lo   [63:32]    w1
state_lo   [95:64]    w2
state_lo   [127:96]   w3
state_lo   [159:128]  M00
state_lo   [191:160]  M01
state_lo   [223:192]  M02
state_lo   [255:224]  M03
state_hi   [31:0]     M11
state_hi   [63:32]    M12
state_hi   [95:64]    M13
state_hi   [127:96]   M22
state_hi   [159:128]  M23
state_hi   [191:160]  M33
state_hi   [196:192]  E
state_hi   [212:197]  count
state_hi   [255:213]  zero
=========  =========  ==========================================

History ring
~~~~~~~~~~~~

History bank b (b = 0 to 3) holds at address L the sample h[n] of link L with n mod 4 = b, where n counts the link's pilots from zero. For a pilot with stored count c, u_i = bank[(c - 1 - i) mod 4] and h[n] is written into bank c mod 4, over h[n-4], which is no longer needed. The count wraps at 2^16, a multiple of 4, so the ring position never jumps.

Configuration
~~~~~~~~~~~~~

A configuration word (in_type 1) carries a field code in in_data[31:16] and a value in in_data[15:0], unsigned.

==========  ===========  ===========  ========  ===============================
field code  field        valid range  default   effect
==========  ===========  ===========  ========  ===============================
1           m            3 to 7 [#]_  4         lambda = 1 - 2^-m
2           H            1 to 4       4         predictions per pilot
3           N            1 to 256     256       pilots for links N and above are dropped
4           restart      0 to N - 1   none      link L = value returns to its state after reset
==========  ===========  ===========  ========  ===============================

.. [#] An m below 3 is taken as 3 and an m above 7 as 7 (release 1.2); every value of field code 1 is acted on.

A value of m below 3 is taken as 3 and a value above 7 as 7, in stream order like any other word, and the pilots behind the word take the clamped m. The estimator that sends m derives it from its Doppler estimate, which can fall outside 3 to 7; a dropped word would leave the link on its previous factor, where the nearest supported one tracks better. For H, N and restart, a value outside the range, and any other field code, is dropped and every field keeps its value. Configuration words travel through the input queue with the pilots and take effect when they reach its head, so they act in stream order. Each pilot takes m and H as they stand when it leaves the queue and carries them through its whole update.

Restart
~~~~~~~

A restart (field code 4) names a link L in its value. When it reaches the head of the input queue and L is below N as N stands then, link L returns to its state after reset: w = 0, M = 8192 I, E = 25, count 0 and zero history in all four banks, the row that the init sweep writes. A value of N or more is taken and dropped, like any value out of range. A restart gives no output beat and changes no configuration field; the other links keep their state.

A restart keeps stream order as the other words do. Pilots for L ahead of it use and update the old state and deliver their predictions; pilots behind it start from the reset state. A restart of a link whose pilot is still in flight waits at the head of the queue until that pilot's write-back has completed, as a second pilot for the same link does, and everything behind it waits too. A reset drops a queued restart with every other beat in the queue.

A restart of a link below N is acted on at the start of a frame and takes that frame's issue slot: no pilot issues in that frame, and the reset row of link L is written into all six macros in chain cycle 0, through the request that the init sweep uses and in the slot of the read that no pilot makes. The restart does not put L in flight, takes no output credit and returns none. Its cost is therefore one frame of issue (F = 15 cycles at ``NUM_MAC`` = 4), plus the wait for the next frame start (at most F - 1 cycles) and, if a pilot of L is in flight, the wait for its write-back (at most LINK_DONE cycles from that pilot's issue, rounded up to a frame start). A pilot of L directly behind the restart issues at the next frame start at the earliest and reads the new row.

Architecture
------------

==========  =================================================  ========================================================================================================
unit        instance                                           function
==========  =================================================  ========================================================================================================
decoder     ``u_decoder``                                      input skid buffer, input queue, type decode, configuration registers
sequencer   ``u_sequencer``                                    init sweep, restart, frame counter, operation table, link issue, same-link interlock, output credit
history     ``u_history``                                      four history banks, ring addressing, regressor assembly, sample write
state       ``u_state``                                        two state macros, read registers, unpack, forgetting, renormalization, diagonal load, reload, write-back
MAC array   ``u_mac_array``                                    ``NUM_MAC`` ``mac_unit`` instances with operand select
reciprocal  ``u_reciprocal``                                   steps 4a to 4e, 9 cycles from registered q to registered r
output      ``u_output``                                       output buffer, ``out_*`` stream
wrappers    ``sram_256x32``, ``sram_256x256``, ``clock_gate``  around ``fakeram7_256x32``, ``fakeram7_256x256`` and ``ICGx1_ASAP7_75t_L``
==========  =================================================  ========================================================================================================

MAC unit
~~~~~~~~

A ``mac_unit`` forms one complex product a x b (a optionally conjugated) per cycle and sums up to four of them in its two 40-bit accumulators ``acc_re`` and ``acc_im``. Each accumulator is a single-cycle loop: a 40-bit add with saturation that feeds itself, with a mux that loads the first product of a sum. The operands, the four real products and the complex combine are registered ahead of the loop, so the loop holds only the add, the saturation and the load mux. After the loop the narrowing stages form ``sat_16(addend ± rne(acc, S))`` with the shift S and the 16-bit addend given by the operation (S = 12, 17 or 15 fixed, Sw or SP from the link's E and sr). The 40-bit sum q is taken from the first narrowing register unnarrowed.

=========================  ======================================
pipeline point             cycle, for a term whose operands are selected in cycle c
=========================  ======================================
operand registers          end of c
product registers          end of c + 1
combine registers          end of c + 2
accumulators               end of c + 3
narrowing registers        end of c + 4 and c + 5
result usable as operand   from c_last + 6, c_last being the sum's last term
q at the reciprocal input  end of c_last + 5
r usable as operand        from c_last + 15
=========================  ======================================

Schedule
~~~~~~~~

A link's work is a chain of dependent steps of about 72 cycles, so the array runs a modulo schedule. The sequencer may issue one link at the start of every frame of F cycles, and keeps up to D = ceil(chain / F) links in flight, each with its own context registers. The operations of one link are placed in a fixed table, generated for each ``NUM_MAC`` by model/schedule.py into rtl/csi_schedule_pkg.sv. Each entry names the chain cycle, the MAC unit, the operation and the term. Chain cycle 0 is the issue cycle. The read requests sit in the macros' input registers in chain cycle 0, the macros read at the end of it and their data are registered at the end of cycle 1, so state and history are usable as operands from chain cycle 2 until chain cycle F + 1.

The operations of one link are:

==============  =====  =====  ==========================  ==================
operation       sums   terms  needs                       result
==============  =====  =====  ==========================  ==================
prior error     1      4      w, u, h                     e
filtered        4      4      M, u                        pm_i
denominator     1      4      u, all pm                   q
reciprocal      n/a    n/a    q                           rh, sr (own unit)
gain            4      1      rh, pm_i                    km_i
coefficients    4      1      km_i, e, w_i                w'_i
inverse corr.   10     1      km_i, pm_j, M_ij            X_ij
prediction 1    1      4      w', h, u                    hat1
prediction 2-4  3      4      w', earlier hats            hat2 to hat4
==============  =====  =====  ==========================  ==================

That is 58 products. The generator places every term on a unit and a cycle so that no unit, accumulator, narrowing stage, SRAM port, reciprocal input, state write-back or output write is used twice in the same cycle modulo F, and it refuses a table in which an operand is used before the cycle at which the pipeline above makes it usable. The terms of a prediction that do not need the previous prediction are placed first, so that only the last term waits for it. The array never stalls inside a frame.

===========  ====  =====  ==  ======  =========  ==========  ====================================
``NUM_MAC``  F     chain  D   WB_REQ  LINK_DONE  OUT_START   256-link sweep from idle (estimate)
===========  ====  =====  ==  ======  =========  ==========  ====================================
3            20    73     4   57      63         69          about 5,200 cycles, misses the target
4            15    72     5   48      54         68          about 3,920 cycles
5            12    71     6   52      58         67          about 3,150 cycles
6            10    70     7   46      52         66          about 2,630 cycles
===========  ====  =====  ==  ======  =========  ==========  ====================================

The generated package lists F, the chain length, D and the cycles of every event for each ``NUM_MAC``; the table above is taken from it. WB_REQ is the chain cycle in which the MAC array hands w' and X to the state pipeline, which writes the state macros 5 cycles later and the history bank 1 cycle later. LINK_DONE is the first chain cycle in which a new read of the same link may be issued. The chain ends with the last of the four output writes or with LINK_DONE, whichever is later. With 58 products, F = ceil(58 / NUM_MAC). ``NUM_MAC`` = 3 cannot meet the sweep target of 4,096 cycles.

Issue rules
~~~~~~~~~~~

At the start of every frame the sequencer looks at the head of the input queue:

- A configuration word other than a restart, a restart of a link at or above N, a reserved beat or a pilot for a link at or above N is removed from the queue in one cycle whenever it is at the head, frame or not. A configuration word updates its field there.
- A pilot for a valid link is issued only when its link is not in flight and the output credit covers H predictions. Otherwise it waits at the head, and everything behind it waits too.
- A restart of a link below N is acted on only when that link is not in flight, and takes the frame's issue slot (see Restart). Otherwise it waits at the head, and everything behind it waits too.

A link is in flight from its issue until its state and history write-back has completed. A pilot on a link that is in flight therefore sees the fully updated state, and a single active link runs at one update per chain. The output credit starts at the depth of the output buffer (32 beats), falls by H at each issue and rises by one at each beat taken at the output. So back-pressure on ``out_ready`` stops issue, never a frame.

Predictions leave in issue order, which is stream order, each link's horizons in ascending order. A link's H predictions are written into the output buffer in H consecutive cycles at a fixed chain cycle after its fourth prediction is ready, and one frame is longer than four cycles, so no two links' writes meet.

Reset and the init sweep
~~~~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` is active low and synchronous. The minimum reset is 4 cycles of ``core_clk`` with ``core_rst_n`` low. The port is registered once and the core is reset from that register, while the registers behind ``in_ready`` and ``out_valid`` are reset straight from the port, so both are low after the first edge at which the reset is sampled. A reset drops every beat in the input queue, every link in flight and every beat in the output buffer, and sets m, H and N to their defaults. After the reset ends the sequencer runs the init sweep, which writes address i of all six macros at edge i + 3, counting the first edge that samples the reset high as edge 1 (zero history, w = 0, M = 8192 I, E = 25, count 0), takes 256 cycles and holds ``in_ready`` low until it ends, so ``in_ready`` is high after edge 258. Registers behind clock gates hold only data and have no reset.

Verification
------------

The reference model (model/csi_model.py) implements this specification at the level of the integer steps above, with no notion of cycles. It is checked against a double-precision RLS, and its own checks hold after every update: P Hermitian with a real diagonal, and positive definite. The model writes the test cases into tests/cases/, each as a pair of files that its generator (model/make_cases.py) rewrites:

- ``NAME.in.hex``: the first line is the number of beats in hex, then one beat a line as 11 hex digits, ``{2'b0, type[1:0], link[7:0], data[31:0]}``.
- ``NAME.out.hex``: the first line is the number of output beats in hex, then one beat a line as 11 hex digits, ``{2'b0, link[7:0], horizon_minus_one[1:0], data[31:0]}``, in the order in which they must leave the block.

An input line with bit 42 set, ``{2'b01, 2'b0, beats[7:0], outputs[31:0]}``, is a reset mark and not a beat. The testbench waits until ``outputs`` beats of the expected stream have left, holds ``out_ready`` low, offers the next ``beats`` beats back to back and applies a minimum reset once the last of them is taken. The model starts again from reset after the marked beats, which give no output. Only the restart case holds marks.

Every case starts from reset. The expected output depends only on the input beats, never on their timing, because beats act in stream order and predictions leave in stream order.

Clocks, resets and test
-----------------------

``core_clk`` is the only clock. It runs at 1.0 GHz (1.000 ns) in the ``func`` mode from release 1.4 (900 MHz, 1.111 ns, up to release 1.3, which stays the 900 MHz grade; the specification's limit is the longest period, 1.111 ns, which both meet) and at 100 MHz in the ``shift`` mode, in which ``scan_en`` is free. There are no asynchronous domains and no crossings. Setup is timed with 33 ps of uncertainty at SS, hold with 8 ps at FF and at SS, both with 5% on-chip variation on cells and nets, and 10% on the SRAM macros, whose Liberty views are typical only.

The MAC array (one gate per ``mac_unit``) and the state pipeline's read and write registers are clock gated through ``clock_gate``, whose test enable is ``scan_en``. From release 1.3 synthesis also gates every register bank of 16 bits or more that loads through an enable, with the same ICG cell, and layout joins each such gate's test enable to ``scan_en`` (section Power). Every control register has a synchronous reset and runs on the free clock.

Full scan uses 8 chains whose lengths lie within 5% of each other. The flip-flops are swapped for scan flip-flops after the floorplan and stitched by location after the first global placement, so chains start and end at the south edge. ``scan_en`` gets a buffer tree. The SRAMs are not scanned. ASAP7's scan flip-flop has only an inverted output, so each chain's polarity alternates along it, and the scan shift test accounts for that.

The clock enters at the lower-left corner. The tree runs from a root buffer at that corner on M5 to M7 with double width and double spacing, reaches the centre of the register and macro loads, and then fans out. Insertion delay must stay at or under 350 ps and skew at or under 80 ps at every corner, measured at every clock sink including the SRAM clock pins. Registers on port paths are balanced to within 30 ps of the mean arrival at every corner. The SRAM clock pins hang on the register tree rather than on a separate macro tree.

Timing budgets
~~~~~~~~~~~~~~

==================================  ==========  ==============================================
path                                budget      derivation
==================================  ==========  ==============================================
register to register                0.967 ns    period less 33 ps of uncertainty, before derates
west input to register              0.523 ns    0.967 ns less 0.444 ns of input delay
register to west output             0.523 ns    ``in_ready``, straight from a register
east input to register              0.412 ns    0.967 ns less 0.555 ns of input delay
register to east output             0.412 ns    ``out_*``, straight from registers
accumulator loop                    0.967 ns    one 40-bit add, saturation and load mux
reciprocal                          9 cycles    registered q to registered r
==================================  ==========  ==============================================

The budgets are those of the 1.0 GHz grade; at 900 MHz each was 111 ps longer. The port delays are the neighbours' and did not move with the period. The functional constraints carry the period in one place (its ``create_clock``); setup at SS must keep at least 10 ps in both modes, since the SRAMs have typical views only, and hold must stay at or above zero at every corner.

Timing at 1.0 GHz
~~~~~~~~~~~~~~~~~

Release 1.3's layout, timed at 1,000 ps with everything else as it is (run r14-classes-1.3: the routed layout of the run release-1.3 at commit 9f01521 with that run's sign-off parasitics at SS, the functional constraints at the new period, ``make timing-classes``, scripts/timing_classes.tcl), misses by up to 94 ps. Its setup endpoints below the 10 ps target fall into these classes, each endpoint counted once by the start and end of its worst path (runs/release-1.3-at-1ghz.rst holds the worst path of each):

======================================================  ========  ========  =========  ==========
class                                                   failing   below     worst      TNS
                                                                  +10 ps    slack ps   ps
======================================================  ========  ========  =========  ==========
state pipeline (forget products, renormalization)       517       517       -94.1      -34,469
multipliers (operands to the four product registers)    192       203       -92.1      -11,119
reciprocal (Newton-Raphson step)                        59        59        -89.3      -3,529
accumulate loops (``acc_re``, ``acc_im``)               177       178       -89.3      -8,969
other MAC datapath (combine, sums, narrowing)           299       308       -85.4      -12,353
MAC results to the word registers                       628       678       -84.4      -24,743
decoder and sequencer                                   18        18        -82.7      -1,094
output buffer (``out_ready`` to the FIFO count)         37        41        -78.3      -1,411
clock-gate enables                                      3         3         -72.9      -152
decoder queue to the state pipeline's writes            279       308       -64.9      -11,214
state registers to the MAC operands (fan-out)           1         3         -37.6      -38
history (read address)                                  10        10        -25.8      -225
SRAM reads, SRAM writes, ports                          0         0         over +10   0
======================================================  ========  ========  =========  ==========

2,028 endpoints fail and 2,326 lie below +10 ps. Every class misses by nearly the same amount, because release 1.3 was built for 1,111 ps throughout: synthesis planned every path to its period, and the power-recovery stage then moved 9,629 cells to a slower threshold wherever setup had 12 ps to spare at 1,111 ps. The worst paths are 900 to 950 ps of logic: the accumulate loop runs through 12 full-adder cells (``FAx1``), nine of them in a row from one carry to the next, as in release 1.0, and the product and forget paths through a radix-4 digit row and a tree of full adders. The clock costs each of them little: launch at 303 to 311 ps, capture at 254 to 267 ps, of which 15 to 35 ps come back as common-path pessimism. Flip-flops stand at RVT after the layout's repair (``SDFHx1_ASAP7_75t_R``, 104 ps from clock to output on the worst accumulate path). No SRAM read or write and no port path is among them, and the state fan-out to the MAC operands fails at one endpoint.

What synthesis built, from its estimate (``report_estimate``) at each period: every form below is synthesis's own, picked by the clock; it takes no option for an adder or product form.

======================================  =====================================================  ==================  ==================
operator (module, count)                form                                                   output planned at   output planned at
                                                                                               1,111 ps            1,000 ps
======================================  =====================================================  ==================  ==================
products, 16 x 16 (mac_unit, 4)         radix-4 digits, a sum tree and one carry network       1,028 ps            897 ps
accumulate sums, 41 bits (mac_unit, 2)  two rows, carry network for speed                      830 to 832 ps       726 to 728 ps
combine, 66 bits (mac_unit, 2)          shared under a select, for speed                       922 ps              801 ps
narrowing sums, 18 bits (mac_unit, 2)   three rows, for speed                                  718 to 793 ps       606 to 681 ps
forget sums, 35 bits (state, 16)        six rows, for speed                                    824 ps              837 ps
forget adds, 17 bits (state, 8)         two rows, for speed                                    997 ps              995 ps
reciprocal product, 18 x 16 (1)         radix-4 digits, for speed                              871 ps              794 ps
reciprocal sums, 35 bits (1)            two rows, for speed                                    963 ps              875 ps
======================================  =====================================================  ==================  ==================

"For speed" is a wide carry network; "small" a ripple. In the layout the adder cells of a network that has time may still stand in a row, as the accumulate loop's ``FAx1`` cells show; synthesis at the shorter period leaves less time, so fewer of them.

Plan, written before the flow changed (for each class, the fix at its cause and the gain expected):

- Every class: synthesis at 1,000 ps, with the units' border times made again at that period. It builds the sums and products faster by itself (the table above: the products about 130 ps sooner, the accumulate sums about 100 ps), and its estimate of the layout missed 1,000 ps by 19 ps where release 1.3's met 1,111 ps by 2 ps. Expected: most of the 90 ps in every class.
- The power-recovery stage reads the period from the constraints, so its floors (setup 10 ps at SS, hold 5 ps) now hold at 1,000 ps; it should give back less power than at 900 MHz.
- Accumulate loops, multipliers and the other MAC datapath: no RTL change planned. A hand-built adder is the fallback only if the loop still misses after synthesis at the new period.
- State pipeline and MAC results: synthesis drives ``update_m``'s 155 loads on the forget path from one inverter, and layout's repair spreads them over a chain of six buffers on the worst path; ``narrow_negate`` reaches 179 word registers. Repair buffers them; duplicating the register in the RTL is the fallback if these paths stay worst.
- Decoder queue to the state writes, the clock-gate enable of the state write and the history address: the decoder's queue head fans out to 46 loads (133 ps in one buffer). Fallback as above.
- Threshold: SLVT stood at 5.0% of cells in release 1.3 against a limit of 28%; synthesis and repair may use it on failing paths. Flip-flops stay as the repair leaves them unless their clock-to-output shows on the worst paths after the new synthesis.
- Clock tree: insertion and skew as in release 1.3; no change planned, since the clock costs the worst paths at most 29 ps and usually under 10.
- Macros: no move, since no SRAM path is among the failing ones.

Release 1.4's layout came from the first attempt: synthesis at 1,000 ps with border times made again, and two free sites beside each clock gate in placement, which a congestion spot of the new netlist needed (five gates side by side in the MAC array). None of the fallbacks was needed: no RTL change, no duplicated register, no change to the clock tree, the thresholds allowed, the repair or the macros' places. Sign-off gives +16.2 ps of setup at SS (run release-1.4). The classes below +60 ps on the final layout, with sign-off's parasitics at SS (``make timing-classes CLASS_THRESHOLD=60``):

======================================================  ========  =========  ==============
class                                                   below     worst      worst slack in
                                                        +60 ps    slack ps   release 1.3 ps
======================================================  ========  =========  ==============
state pipeline (forget products, renormalization)       373       16.2       -94.1
MAC results to the word registers                       154       16.4       -84.4
other MAC datapath (combine, sums, narrowing)           168       18.0       -85.4
multipliers (operands to the four product registers)    186       18.2       -92.1
reciprocal (Newton-Raphson step)                        55        20.6       -89.3
decoder queue to the state pipeline's writes            111       22.3       -64.9
accumulate loops (``acc_re``, ``acc_im``)               85        22.5       -89.3
decoder and sequencer                                   15        26.6       -82.7
output buffer (``out_ready`` to the FIFO count)         2         32.1       -78.3
clock-gate enables                                      1         50.0       -72.9
history (read address)                                  9         53.1       -25.8
state registers to the MAC operands, SRAMs, ports       0         over 60    -37.6
======================================================  ========  =========  ==============

No endpoint lies below +10 ps. The layout would close at SS with the same uncertainty up to a period of 983.8 ps, 1.016 GHz, set by the state pipeline's forget path (``update_m`` to ``forget_result``).

Release 1.5's layout, in the smaller outline, gives +10.7 ps at SS (run release-1.5 at commit 5df49c6): its power-recovery stage reads sign-off's parasitics and takes every class down towards the stage's floor of 10 ps, so seven classes have their worst endpoint between +10.7 ps (the multipliers, which set the highest closing frequency at 1.011 GHz) and +16.2 ps (the accumulate loops), and no endpoint lies below +10 ps. runs/release-1.5.rst gives the class table and the worst paths.

Floorplan
---------

The layout follows the data flow from west to east. The two state macros stand against the north edge about the middle of the die, pins facing each other (the west one mirrored, MY). The state pipeline and the MAC array fill the column between them and the band below it, so the 512-bit state buses run only across that column. The four history banks stand in a 2 by 2 block at the north-west corner with their pins facing the history writer, and the decoder sits below them near the input pins. The reciprocal sits under the MAC array and the output buffer at the east edge by its pins. Macros sit flush with the core edge with a 5 um halo, on the placement grid, in R0 or MY. Channels between macros carry soft placement blockages.

Utilization is the area of the standard cells (taps included, fill and decap excluded) plus the macros, over the core area, on the final routed database, and must be 54%. The die is a rectangle about 1.2 times as wide as tall. The RTL was frozen at commit abcb759 for release 1.0, and the outline was fixed from its routed layout: die 187.164 by 159.840 um (29,916 um2, 1.171:1) and core 182.844 by 155.520 um (28,436 um2), which gave 54.18% with 8,416 um2 of standard cells and taps and 6,990 um2 of macros. The core height is a whole number of 8-row groups, so the macros sit on the pin grid flush with the core top. Signals are routed on M2 to M7; M8 and M9 carry power only.

From release 1.1 the outline is fixed as numbers rather than derived from the netlist. The die, the core, the six macros' places and orientations and every signal pin's layer, shape and place are taken from release 1.0's routed layout into flow/outline.tcl, which scripts/freeze_outline.py generates from that layout as ``make release-1.0`` rebuilds it from the release commit. The power grid and its feed points follow from the outline and stay as release 1.0 has them. Release 1.1's frozen check compared the ports, pin shapes, pin order and outline of its layout with release 1.0's.

Release 1.2 was a metal-only fix after tape-out: release 1.1's routed layout, rebuilt from its commit, had spare cells rewired and only the changed nets routed again (its fix stage stays at release 1.2's commit). Release 1.3 was placed and routed again from synthesis inside the same outline, pins and feed points, and so was release 1.4, the 1.0 GHz grade.

Release 1.5, the same grade with less area, has a smaller outline of the same shape. Release 1.0's outline stays committed as flow/outline_release_1_0.tcl, and ``make outline`` derives flow/outline.tcl from it (scripts/derive_outline.py) for 54% utilization at the cell area that the flow is expected to reach: the scan netlist's 7,374.3 um2 with the growth allowance of 5%, 7,740 um2, plus the taps at release 1.4's share of the core and the 6,990.5 um2 of macros. The core height moves in whole 8-row groups (2.16 um, also 45 M4 pitches), so the macros keep their places on the pin grid flush with the core top; the width then sets the utilization. The result is a core of 178.902 by 153.360 um (27,436 um2, one group lower and 3.942 um narrower) and a die of 183.222 by 157.680 um (28,890 um2, 1.162:1), 3.4% less than release 1.4's 29,916 um2. Every macro keeps its x, orientation and distance from the north edge, so each moves down by 2.16 um, the shrink itself. Every signal pin keeps its edge, layer, size and order: its place along the edge is scaled with the edge's length and put on the track grid, and core_clk and core_rst_n keep their places at the lower-left corner. The power grid's feed points follow from the new grid (signoff/feeds.toml, written by the grid stage). ``make start`` rebuilds release 1.4's routed layout from its commit, and sign-off's frozen check compares the final layout with it and keeps ports and pin order.

The derivative ``csi_predictor_ram32`` of release 1.6 has an outline and a macro arrangement of its own, given with the two arrangements judged in the section on the derivative, and so has the portrait derivative ``csi_predictor_tall`` of release 1.8, in its own section.

Spare cells
~~~~~~~~~~~

The layout holds 24 clusters of spare cells for metal-only changes. Each cluster has one scan flip-flop (SDFHx1), four NAND2x1, one NOR2x1, two INVx1, one AOI21x1, one OAI21x1, one XNOR2x1 and one BUFx2, from which a register with an enable, a 2:1 mux and a small compare can be built, and one TIELOx1 that ties every input of the cluster low. Outputs are left open. The cells are named ``spare_N_*`` by cluster, stay off the scan chains, and are added after the first global placement, so synthesis never sees them. The 24 clusters hold 312 cells, 0.12% of the core. Each cluster is placed at a point chosen over the registers' places (the register farthest from every earlier cluster, then each point moved to the middle of the registers nearest to it), and every register of the logic must lie within 30 um (Manhattan) of a cluster's centre. The gates carry dont_touch; the flip-flops do not, because the clock tree builder stops on a dont_touch flip-flop, and their clock pins are tied, so they are no clock sinks.

Release 1.2's clamp of m was made on release 1.1's routed layout with ten spare cells: nine of cluster 12, the cluster nearest the decoder (its three NAND2, NOR2, two INV, AOI21 wired as a NOR2, OAI21 wired as a NAND2, and XNOR2 with one input left tied, as an inverter), and one NAND2 of cluster 21, the next nearest, since the fix needs five NAND functions and cluster 12 holds four. Cluster 12 keeps its flip-flop and BUFx2; cluster 21 keeps all but one NAND2; the other 22 clusters are untouched: 254 spare cells are left (24 of them flip-flops), besides the 24 tie cells. A cluster with a fourth NAND2, or an AO22 for a mux, would have held the whole fix, so from release 1.3 each cluster has four. The fix changed wires and vias on M1 to M4 only.

The power grid has M1 and M2 rails, M5 and M6 straps, a sparse M7 strap and an M8 and M9 mesh. The macros' M4 supply pins are reached by M5 straps over them. Power enters on the M9 straps at landing points of the modem grid, whose pitch is derived from the 3% static drop limit on each of VDD and VSS and is stated in the integration notes. The drop is computed with Liberty power plus 4 mW for each ``fakeram7_256x256`` and 1.5 mW for each ``fakeram7_256x32``, about 45 to 55 mW in all (estimate, on typical-only SRAM views).

Vt: synthesis maps to LVT, and to SLVT only where timing needs it; its flip-flops, latches and clock gates are LVT. SLVT stays at or under 28% of cells. Layout's repair after the clock tree sizes all cells together for slack and area, and moves cells on paths with slack to RVT, flip-flops included (9,198 of the 9,984 flip-flops of release 1.4, the 24 spares counted, stand at RVT, and 332 at SLVT). From release 1.3 the power-recovery stage then moves cells with setup slack one threshold step slower (7,727 cells to RVT in release 1.3, with 1,902 more from SLVT to LVT), and from release 1.5 it sizes cells down first and takes the scan flip-flops too (9,457 of the 9,960 flip-flops stand at RVT in release 1.5).

Area
----

Cell area is sign-off's ``cell_area_um2``: every standard cell of the final layout but fill and taps. The own utilization check counts the taps as well. ``make area-report`` splits a layout's cells by kind, threshold and drive (scripts/area_report.py), follows each chain of hold buffers to its end pins, and times every cell at SS and FF with the given parasitics to find cells above the smallest drive that meets their load and buffers that hold could spare (scripts/area_slack.tcl).

Release 1.4
~~~~~~~~~~~

Release 1.4's final layout (``make signoff`` at 0d553d1, sign-off's parasitics) holds 7,962.9 um2 of standard cells, 8,050.7 um2 with taps:

===========================  ======  ==========
kind                         cells   area (um2)
===========================  ======  ==========
scan flip-flops SDFHx1       9,400   3,426.3
scan flip-flops SDFHx2       499     189.2
scan flip-flops SDFHx3, x4   61      26.4
clock gates                  358     126.9
clock tree buffers           316     51.9
hold buffers                 3,449   256.0
repair buffers (rebuffer)    2,963   207.3
port and slew buffers        120     8.9
spare cells                  312     33.9
logic, decoder               241     23.4
logic, sequencer             239     20.9
logic, history               381     44.1
logic, state pipeline        12,136  1,218.9
logic, MAC array and units   18,445  2,063.9
logic, reciprocal            1,469   162.1
logic, output buffer         794     102.8
standard cells               51,184  7,962.9
taps                         3,011   87.8
===========================  ======  ==========

By threshold, RVT holds 6,349.5 um2 (40,437 cells), LVT 1,114.8 um2 (7,256) and SLVT 498.7 um2 (3,491). By drive, x1 cells hold 6,340.4 um2 and x2 cells 1,286.1 um2, and every larger drive together 336.4 um2.

The flip-flops are 46% of the area and the logic another 45%. What the paths leave of the rest:

- Sizes. Of the 40,056 cells off the clock network that may change, 25,299 have more than 50 ps of setup slack at SS, and 1,207 of them stand above the smallest drive whose load limit covers their load (32.5 um2 in all, 19.2 of it in rebuffering buffers). The power-recovery stage took the slack first for slower thresholds and then downsized only where 27 ps were left.
- Hold buffers. 2,013 (148.3 um2) stand on scan links from one flip-flop's QN to the next one's SI. Of 3,199 links between flip-flops on one clock net only 8 needed a buffer, against 1,962 of 6,638 links between two nets, most of them with a clock gate at one end or both: the chains were stitched by place before the tree existed, and a link between two leaves carries their skew. Another 1,198 stand on short functional paths from a flip-flop's QN through one inverter to the next one's D (759 ahead of the inverter, 439 behind it), 119 on paths from repair buffers, and 91 before SRAM pins, which need 50 ps of hold. Every hold buffer was shortest in the shift mode, and the buffers have 22.3 ps of hold slack at FF on average against 14.2 ps of their own delay: repair on global routes added 1,238 of them, and the slower thresholds of the recovery stage gave many paths more delay afterwards.
- Repair buffers. Of the 2,963 rebuffering cells, 553 buffers have more than 50 ps of setup slack and more than 20 ps of hold slack at their loads.
- Synthesis. Its forms in the units with slack are already its smallest: logic with more than 50 ps of slack above its smallest adequate drive is 6.9 um2 in the MAC array and state pipeline together, and synthesis's area goal gains about 0.4% by its own estimate.
- The flow's extraction. The router's own gave the nets 10.8% more capacitance at the median than sign-off's, so every stage after routing saw setup 5.7 ps worse than sign-off, and the recovery stage left that slack unused.

Plan for release 1.5
~~~~~~~~~~~~~~~~~~~~

Release 1.5 must bring the cell area at least 3% below release 1.4's, to 7,724 um2 or less, with no function removed, and fill a smaller outline of the same shape to 54%. The measures, each with its saving expected from release 1.4's layout:

=========================================  ================  ====================================================
measure                                    expected saving   cost
=========================================  ================  ====================================================
scan chains stitched again after the       about 110 um2     a little scan wire; no mission path changes, and
clock tree, one clock net at a time                          each chain keeps its flip-flops, ends and length
extraction in the flow by OpenROAD with    about 20 um2      none; the flow's timer reads sign-off's figures, so
the kit's rules, as sign-off's                               the setup floors of the stages are met exactly
recovery stage: sizes first, then          about 50 um2      some of the leakage that slower thresholds saved
thresholds
recovery stage: hold buffers removed       about 75 um2      hold at FF down towards the 8 ps margin on those
where hold keeps the margin without them                     paths; setup gains their delay
=========================================  ================  ====================================================

Together about 255 um2, to about 7,710 um2 (3.2% less). Not taken: a lower hold margin (release 1.4's hold target stays), smaller flip-flops (560 above x1, about 8 um2, each a change of the clock tree's loads), area-oriented mapping (see above) and any RTL change. The outline follows from the expected area: the synthesized netlist after the scan swap (7,374.3 um2 in release 1.4) with the growth that the flow shows from there to the final layout, and the core at 54% of cells, taps and macros.

Release 1.5
~~~~~~~~~~~

Release 1.5's final layout (run release-1.5 at commit 5df49c6) holds 7,691.9 um2 of standard cells, 3.40% less than release 1.4's 7,962.9 um2, and 7,778.3 um2 with taps, which fill its core to 53.83%:

===========================  ==============  ==============  ==========
kind                         release 1.4     release 1.5     change
                             cells, um2      cells, um2      (um2)
===========================  ==============  ==============  ==========
scan flip-flops SDFHx1       9,400  3,426.3  9,514  3,467.9  +41.6
scan flip-flops SDFHx2       499    189.2    191    72.4     -116.8
scan flip-flops SDFHx3, x4   61     26.4     255    111.9    +85.5
clock gates                  358    126.9    358    120.2    -6.7
clock tree buffers           316    51.9     334    54.3     +2.4
hold buffers                 3,449  256.0    640    52.2     -203.8
repair buffers (rebuffer)    2,963  207.3    715    46.4     -160.9
slew buffers (load_slew)     15     1.2      740    70.3     +69.1
port buffers                 105    7.7      105    7.8      +0.1
spare cells                  312    33.9     312    33.9     0.0
logic, unit not named        1      0.0      553    56.5     +56.5
logic, decoder               241    23.4     256    24.1     +0.7
logic, sequencer             239    20.9     240    20.6     -0.3
logic, history               381    44.1     370    41.8     -2.3
logic, state pipeline        12,136 1,218.9  12,046 1,207.7  -11.2
logic, MAC array and units   18,445 2,063.9  18,283 2,041.6  -22.3
logic, reciprocal            1,469  162.1    1,455  159.4    -2.7
logic, output buffer         794    102.8    799    102.8    0.0
standard cells               51,184 7,962.9  47,166 7,691.9  -271.0
taps                         3,011  87.8     2,963  86.4     -1.4
===========================  ==============  ==============  ==========

The hold and repair buffers account for the saving. The timing repair now runs once, after the clock tree, so it sizes flip-flops on the critical paths up where the placement's own repair had buffered their loads (336 flip-flops at x3 and x4 against 61, before the recovery stage took 471 of them down again) and buffers slow nets with ``load_slew`` buffers; the cells whose names carry no unit are its buffers on nets between units. By threshold RVT holds 6,090.1 um2, LVT 1,117.9 um2 and SLVT 483.9 um2; x1 cells hold 6,366.4 um2 and x2 cells 946.1 um2.

Each measure was measured on development layouts of release 1.4's synthesized netlist, added one after the other in the order below; the first five steps use release 1.0's outline, the rest the new one. Figures are the flow's at the end of the recovery stage, whose parasitics are sign-off's from the first step on.

==================================================================  ==========  ==========  ==========  ==========
step                                                                cell area   change      setup SS    hold FF
                                                                    (um2)       (um2)       (ps)        (ps)
==================================================================  ==========  ==========  ==========  ==========
release 1.4 (release run, sign-off)                                 7,962.9                 +16.2       +5.5
extraction by OpenROAD in the flow                                  7,966.0     +3.1        +11.6       +6.8
scan chains stitched again after the tree                           7,891.3     -74.8       +11.5       +6.3
recovery stage: sizes before thresholds                             7,862.7     -28.6       +10.4       +6.6
recovery stage: hold buffers removed (floor 8 ps, setup over        7,774.2     -88.5       +10.1       +5.5
100 ps)
repair buffers removed as well, hold guard 10 ps                    7,746.7     -27.5       +10.4       +5.8
new outline, placement density 0.55, size guard 8 ps                7,773.5     +26.8       +10.0       +7.2
removal down to a hold floor of 6 ps, setup over 50 ps              7,760.0     -13.5       +10.2       +5.3
placement keeps no repair of its own; buffers put back after        7,701.0     -59.0       +10.0       +5.9
routing where hold fell within 1 ps of the limit
recovery stage: flip-flops sized and slowed too (release 1.5)       7,691.9     -9.1        +10.1       +6.1
==================================================================  ==========  ==========  ==========  ==========

Against the plan: the scan order gave about two thirds of what was expected, since the scan links lost about 1,650 hold buffers while repair on global routes put about 600 more on short functional paths (not traced further); the extraction gave no area by itself, because the recovery stage spent the slack it freed on slower thresholds first; sizes first gave about half; the buffer removal gave more than planned, because repair buffers could go as well. The new outline cost 26.8 um2: at the placement density of 0.60 global routing left two gcell edges one track over in the MAC array under the state macros (at 0.58 one, and at 0.60 with a routing adjustment of 0.15 one), so the density came down to 0.55, which spreads the cells and lengthens the wires. Keeping the placement's own repair out saved most of the rest: timing-driven placement had kept 235 um2 (3.2%) of buffers and sizes from its estimates, which the repair after the tree then sized again. That left the registers drawing 0.33 mW more on the workload than in release 1.4 and the standard cells 10.96 mW in all, over release 1.4's 10.93 mW, so the recovery stage now also sizes the flip-flops down and moves them to slower thresholds where the slack allows (10.90 mW).

What the paths still allow on release 1.5's layout (``make area-report`` with sign-off's parasitics): 592 cells with more than 50 ps of setup slack stand above their smallest adequate drive (14.1 um2, 4.3 of it in slew buffers), and 383 of the 740 slew buffers (``load_slew``, 32.1 um2) keep more than 50 ps of setup and 20 ps of hold at FF without their own delay; the recovery stage's removal takes hold and repair buffers only, so these are the next saving. Of the 640 hold buffers left, 24 keep 20 ps of hold without their own delay.

Power
-----

Power is judged on the sustained workload (the testbench's ``workload`` run, 13.5 us) at TT, with the activity of a simulation of the final netlist and the parasitics of the final layout, as sign-off measures it. Sign-off adds 4.0 mW to each ``fakeram7_256x256`` and 1.5 mW to each ``fakeram7_256x32`` on top of their Liberty power, 14.0 mW in all, so the SRAM macros' part is an estimate. Standard-cell power is sign-off's figure less the macros' part. Release 1.3 must bring it at least 10% below release 1.2's 13.22 mW, to 11.90 mW or less, so that ``power_mw`` is at most 28.38 mW, with setup, hold, the clock tree, the SLVT share, drop, routing and the function held as before. ``make power-report`` splits a sign-off run's power by group, by unit and by register bank (scripts/power_report.py), with each cell's leakage at SS 0.63 V 100 C for the same pin duties.

Release 1.2
~~~~~~~~~~~

Release 1.2's standard cells had no power plan. Its split, from the run release-1.2 (commit 1466a59), is below; runs/power-release-1.2.rst lists every register bank.

====================  =============  ==============  ===============  ==========  =====================
group                 internal (mW)  switching (mW)  leakage TT (mW)  total (mW)  leakage SS 100 C (mW)
====================  =============  ==============  ===============  ==========  =====================
clock network         0.866          2.033           0.002            2.902       0.021
registers             6.910          0.279           0.014            7.203       0.096
combinational logic   0.990          2.068           0.062            3.120       0.449
SRAM macros, Liberty  1.704          0.003           0.773            2.480       0.773
SRAM macros, stated                                                   14.000
total                 10.470         4.383           0.852            29.704      1.339
====================  =============  ==============  ===============  ==========  =====================

====================================  =============  ==============  ===============  ==========  =====================
unit                                  internal (mW)  switching (mW)  leakage TT (mW)  total (mW)  leakage SS 100 C (mW)
====================================  =============  ==============  ===============  ==========  =====================
decoder                               0.249          0.018           0.001            0.269       0.007
sequencer                             0.104          0.013           0.000            0.117       0.002
history                               0.199          0.038           0.000            0.237       0.004
state pipeline                        0.793          0.189           0.031            1.013       0.223
MAC units 0 to 3                      3.843          2.287           0.037            6.169       0.256
MAC array control                     1.354          0.755           0.004            2.113       0.038
reciprocal                            0.392          0.079           0.003            0.474       0.021
output buffer                         1.440          0.048           0.001            1.489       0.010
clock tree above the gates            0.391          0.950           0.000            1.341       0.003
SRAM macros                           1.704          0.003           0.773            16.480      0.773
ties, spares, port buffers            0.001          0.003           0.000            0.004       0.002
total                                 10.470         4.383           0.852            29.704      1.339
====================================  =============  ==============  ===============  ==========  =====================

Cells that carry a unit's name belong to it, and the rest join the unit of their neighbours in the netlist. Clock buffers below a clock gate count with the gate's unit.

The registers draw more than half of the standard-cell power, almost all of it internal power of clock pins that toggle every cycle. 6,767 of the 9,632 flip-flops sat behind the clock gates of the RTL (the MAC units, whose gates are open 95% of the cycles, the context words by depth, open 13 to 51% of the cycles, and the state pipeline's read and write registers). The rest ran on the free clock, and the largest of those banks load seldom through a hold multiplexer:

==============================  ====  ============================  ======================  ==========
register bank                   bits  clocking                      data changes per cycle  power (mW)
==============================  ====  ============================  ======================  ==========
``u_output.fifo_entry``         1344  free, hold mux                0.0024                  1.360
``u_mac_array`` context words   2592  RTL gate by depth, hold mux   0.0058 to 0.0160        0.948
``u_state.u_renorm.parts1``     256   free                          0.0022                  0.274
``u_state.u_renorm.parts_out``  256   free, hold mux                0.0022                  0.273
``u_decoder.queue_entry``       168   free, hold mux                0.0068                  0.170
``u_history.bank_sample``       128   free, hold mux                0.0080                  0.137
``u_reciprocal`` g1, g2, in_q   136   free                          0.0509 to 0.0753        0.160
==============================  ====  ============================  ======================  ==========

Data changes per cycle are the output's toggles per clock period. An idle flip-flop on the free clock draws about 1.0 uW here, and one behind a closed gate about 0.07 uW.

Plan
~~~~

The measures were weighed on these tables before the layout was made again. Their expected savings are estimates from the tables.

=====================================  ==================  ===============================================================
measure                                expected saving     reason
=====================================  ==================  ===============================================================
clock gates inferred in synthesis      about 2 mW          the free banks with an enable above hold 2.0 mW of clock power
                                                           and the context words another 0.9 mW; about 340 gates of
                                                           16 bits or more cost about 0.3 mW of their own
units mapped apart                     about -0.3 mW       equal registers of two units can no longer be merged (about
                                                           330 more flip-flops); the cost of fixes that stay in one unit
threshold swaps after routing          under 0.05 mW       standard-cell leakage is 0.08 mW at TT; it is 0.57 mW at SS
                                                           100 C, where swaps count most
downsizing after routing               0.1 to 0.2 mW       repair buffers and cells sized up for paths that end with
                                                           slack
smaller clock buffers at the leaves    0.1 to 0.3 mW       internal power of the tree, against insertion delay and skew
operand isolation in the MAC units     none taken          the units' gates are open 95% of the cycles
RTL gates on the free banks without    about 0.4 mW        ``parts1`` and the reciprocal's registers have no enable in
an enable                                                  the RTL; not taken while the other measures meet the target
=====================================  ==================  ===============================================================

The clock gates use the same ICG cell as the RTL's gates. Synthesis ties their scan enable low, and layout joins it to ``scan_en`` in the scan stage, so every register shifts in the ``shift`` mode. Only banks of 16 bits or more get a gate, so the control registers stay on the free clock.

Release 1.3
~~~~~~~~~~~

The run release-1.3 (commit 9f01521) draws 26.22 mW, 9.74 mW of it in standard cells: 26.3% under release 1.2's 13.22 mW, where the target asks for 10%. runs/release-1.3.rst holds the runs behind each figure below, and runs/power-release-1.3.rst lists every register bank.

====================  =============  ==============  ===============  ==========  =====================  =====================
group                 internal (mW)  switching (mW)  leakage TT (mW)  total (mW)  leakage SS 100 C (mW)  release 1.2 total (mW)
====================  =============  ==============  ===============  ==========  =====================  =====================
clock network         0.805          1.517           0.008            2.331       0.062                  2.902
registers             4.309          0.286           0.015            4.611       0.106                  7.203
combinational logic   0.952          1.814           0.033            2.800       0.247                  3.120
SRAM macros, Liberty  1.704          0.002           0.773            2.479       0.773                  2.480
SRAM macros, stated                                                   14.000                             14.000
total                 7.770          3.620           0.831            26.221      1.188                  29.704
====================  =============  ==============  ===============  ==========  =====================  =====================

====================================  =============  ==============  ===============  ==========  =====================  =====================
unit                                  internal (mW)  switching (mW)  leakage TT (mW)  total (mW)  leakage SS 100 C (mW)  release 1.2 total (mW)
====================================  =============  ==============  ===============  ==========  =====================  =====================
decoder                               0.092          0.011           0.000            0.103       0.003                  0.269
sequencer                             0.041          0.011           0.000            0.052       0.002                  0.117
history                               0.046          0.035           0.000            0.082       0.003                  0.237
state pipeline                        0.520          0.073           0.020            0.614       0.146                  1.013
MAC units 0 to 3                      4.031          2.244           0.025            6.299       0.167                  6.169
MAC array control                     0.599          0.553           0.005            1.157       0.048                  2.113
reciprocal                            0.330          0.079           0.002            0.411       0.016                  0.474
output buffer                         0.164          0.060           0.003            0.227       0.026                  1.489
clock tree above the gates            0.243          0.552           0.000            0.796       0.002                  1.341
SRAM macros                           1.704          0.002           0.773            16.479      0.773                  16.480
ties, spares, port buffers            0.000          0.000           0.000            0.000       0.002                  0.004
total                                 7.770          3.620           0.831            26.221      1.188                  29.704
====================================  =============  ==============  ===============  ==========  =====================  =====================

Each measure was measured with sign-off's power check on layouts that differ in that measure alone:

======================================  ======================  ===========  ========================================================
measure                                 power_mw before, after  saving (mW)  layouts compared
======================================  ======================  ===========  ========================================================
clock gates in synthesis, with the      29.704, 26.043          3.661        release-1.2 and r13-flat (synthesis flat, smaller
smaller clock buffers                                                        clock buffers, before power recovery)
units mapped apart                      26.043, 26.339          -0.296       r13-flat and r13-tree-mixed
smaller clock buffers below the root    26.453, 26.339          0.114        r13-tree-bufx12 and r13-tree-mixed
power-recovery stage                    26.339, 26.221          0.118        r13-tree-mixed (8_eco) and release-1.3 (9_power)
======================================  ======================  ===========  ========================================================

The clock gates give nearly the whole saving. 9,248 of the 9,960 flip-flops now sit behind a gate; synthesis added 339 gates, over 5,105 bits in banks of 16 bits or more. The output FIFO dropped from 1.360 to 0.053 mW, and the context words from 0.948 to 0.270 mW, since each field now clocks only at its own load (6.7% of the cycles) rather than at every load of its depth. The gates take the hold multiplexers with them, so the units' own logic also draws less. Keeping the units apart costs 0.30 mW, as planned: 328 registers that flat synthesis merges across units stay. The smaller clock buffers cut the clock network by 0.125 mW and put 19 ps on the insertion delay at SS. The power-recovery stage moved 7,058 cells from LVT to RVT, 1,902 from SLVT to LVT and 669 from SLVT to RVT, and made 2,061 cells smaller (157 of them with a threshold step as well). At TT that gives little, 0.118 mW, because standard-cell leakage there is only 0.06 mW; at SS 100 C the stage cut the standard cells' leakage from 0.636 to 0.415 mW (35%). It spends setup slack down to its 10 ps limit at SS.

The free banks without an enable (``parts1`` of the renormalization, 0.276 mW, and the reciprocal's ``g1``, ``g2`` and ``in_q``, 0.160 mW) still clock every cycle. Gating them would need an RTL change and was not needed for the target.

Release 1.4
~~~~~~~~~~~

At 1.0 GHz the standard cells may draw at most 11.90 mW on the workload at TT: release 1.3's 9.74 mW at 900 MHz is 10.82 mW at 1.0 GHz for the same energy per cycle, and the budget allows 10% more energy per cycle for faster cells. The run release-1.4 gives 27.60 mW in all, of which the SRAM macros take 16.67 mW (their Liberty power at 1.0 GHz and the stated 14.0 mW), so the standard cells draw 10.93 mW: 1.0% more energy per cycle than release 1.3's. The stated SRAM power is given at 900 MHz; scaled to 1.0 GHz (4.44 mW for each 256x256 and 1.67 mW for each 256x32, 15.56 mW in all) the total would be 29.16 mW, an estimate. ``make power-report`` split the run (runs/power-release-1.4.rst); release 1.3's column is its run at 900 MHz.

====================  ==========  ==============  ===============  ==========  =====================  ===================
group                 internal    switching (mW)  leakage TT (mW)  total (mW)  leakage SS 100 C (mW)  release 1.3 total
                      (mW)                                                                            (mW, 900 MHz)
====================  ==========  ==============  ===============  ==========  =====================  ===================
clock network         0.899       1.709           0.009            2.617       0.065                  2.331
registers             4.725       0.302           0.014            5.040       0.099                  4.611
combinational logic   1.105       2.127           0.042            3.274       0.309                  2.800
SRAM macros, Liberty  1.894       0.003           0.773            2.670       0.773                  2.479
SRAM macros, stated                                                14.000                             14.000
total                 8.623       4.140           0.839            27.602      1.246                  26.221
====================  ==========  ==============  ===============  ==========  =====================  ===================

====================================  ==========  ===================
unit                                  total (mW)  release 1.3 total
                                                  (mW, 900 MHz)
====================================  ==========  ===================
decoder                               0.113       0.103
sequencer                             0.057       0.052
history                               0.099       0.082
state pipeline                        0.676       0.614
MAC units 0 to 3                      7.067       6.299
MAC array control                     1.297       1.157
reciprocal                            0.462       0.411
output buffer                         0.253       0.227
clock tree above the gates            0.907       0.796
SRAM macros                           16.670      16.479
total                                 27.602      26.221
====================================  ==========  ===================

Every unit draws 9.6 to 13.9% more than at 900 MHz, about the 11.1% of the faster clock, but for the history (21% more of 0.08 mW); the MAC units draw 12.2% more. The standard cells' leakage at SS rose from 0.415 to 0.473 mW, with SLVT at 6.8% of cells against 5.0%.


Release 1.5
~~~~~~~~~~~

Release 1.5 must keep the standard cells at or under release 1.4's 10.93 mW on the workload at TT at 1.0 GHz. They draw 10.90 mW (27.565 mW in all with the SRAM macros' 16.670 mW, run release-1.5 at commit 5df49c6; runs/power-release-1.5.rst from ``make power-report``):

====================  ==========  ===================
group                 total (mW)  release 1.4 total
                                  (mW)
====================  ==========  ===================
clock network         2.551       2.617
registers             5.299       5.040
combinational logic   3.045       3.274
SRAM macros, Liberty  2.670       2.670
SRAM macros, stated   14.000      14.000
total                 27.565      27.602
====================  ==========  ===================

====================================  ==========  ===================
unit                                  total (mW)  release 1.4 total
                                                  (mW)
====================================  ==========  ===================
decoder                               0.114       0.113
sequencer                             0.057       0.057
history                               0.088       0.099
state pipeline                        0.691       0.676
MAC units 0 to 3                      7.133       7.067
MAC array control                     1.223       1.297
reciprocal                            0.462       0.462
output buffer                         0.224       0.253
clock tree above the gates            0.902       0.907
SRAM macros                           16.670      16.670
total                                 27.565      27.602
====================================  ==========  ===================

The combinational logic draws 0.23 mW less, since the hold and repair buffers are gone and more cells are small, and the registers 0.26 mW more. The repair after the clock tree sized flip-flops up where release 1.4's placement had buffered their loads, and the scan inputs, no longer behind hold buffers, load the flip-flops' outputs directly (not measured apart); the recovery stage took 471 flip-flops down again and moved about 400 to RVT, which brought the registers from 5.37 to 5.30 mW. The standard cells' leakage at SS is 0.474 mW (release 1.4 0.473 mW), with SLVT at 7.8% of cells against 6.8%.

Release 1.7
~~~~~~~~~~~

Four register banks had no enable in the RTL and clocked every cycle: the renormalization's first stage (``parts1``, 256 bits, with ``magnitude1``, ``exponent1`` and ``invalid1``) and the reciprocal's input register (``in_q`` with ``in_exponent`` and ``in_m``), ``g1`` and ``g2`` (with ``invalid1``, ``t2`` and ``invalid2``). In release 1.5 they drew 0.484 mW at 1.0 GHz (``parts1`` 0.307, ``g1`` and ``g2`` 0.062 each, ``in_q`` 0.053), nearly all of it clock power, while their data changed in under 8% of the cycles. Each stage is read only in the cycle after it loads from a start that travels down the stage's valid bits, so release 1.7 gives each one an instantiated ``clock_gate`` with that load cycle as its enable:

==========================  ===================  =================================  ================
bank                        enable               read in the cycle of               loads per cycle
==========================  ===================  =================================  ================
renormalization stage 1     ``start``            ``stage_valid[0]`` (result load)   0.063 (workload)
reciprocal input register   ``start``            ``stage_valid[0]`` (``g1`` load)   0.063 (workload)
reciprocal ``g1``           ``stage_valid[0]``   ``stage_valid[1]`` (``g2`` load)   0.063
reciprocal ``g2``           ``stage_valid[1]``   ``stage_valid[2]`` (``gn3`` load)  0.063
==========================  ===================  =================================  ================

The registers after each stage (``gn3``, ``t3`` to ``t8`` and the invalid bits) keep loading every cycle. They take a held value in the cycles between starts, but are read only in the cycles that the valid bits mark. Starts are at least four cycles apart (asserted), so no stage is asked to hold two values. The gates' scan enable is ``scan_en``, as for the RTL's other gates, so every register shifts in the ``shift`` mode. Each bank has an assertion that, in every cycle that reads it, the bank holds the value that a free-running register would hold, which is its inputs at the last edge (``$past``). ``make gated-banks`` shows each assertion firing on a copy of the RTL whose enable drops one load.

The expected saving is about 0.45 mW, from the banks' clock power at a load in 6.3% of the cycles (768 starts in the workload's 12,155 cycles) and four gates of about 5 uW each. That is an estimate from release 1.5's bank table. The target asks for 0.25 mW below each configuration's release, so the layout may give back about 0.2 mW to placement and repair noise. Both configurations are synthesized again with the committed border times, which leave every unit but the reciprocal and the state pipeline cell for cell as before, and placed and routed again in their released outlines, macro places, pins and feed points.

The run release-1.7 (commit ebd5277) met the target on both configurations. The product's standard cells draw 10.19 mW against release 1.5's 10.90 mW, and the derivative's 10.26 mW against release 1.6's 11.03 mW, each with sign-off's power check on its own workload activity:

====================  ===========  ===========  ===========  ===========
group                 release 1.5  product 1.7  release 1.6  derivative
                      (mW)         (mW)         derivative   1.7 (mW)
                                                (mW)
====================  ===========  ===========  ===========  ===========
clock network         2.551        2.431        2.666        2.445
registers             5.299        4.707        5.123        4.686
combinational logic   3.045        3.053        3.245        3.132
standard cells        10.895       10.190       11.034       10.262
====================  ===========  ===========  ===========  ===========

The four banks with their stages fell from 0.542 to 0.039 mW in the product (0.534 to 0.039 mW in the derivative), and their gates draw 5 to 9 uW. The clock tree above the gates draws 0.21 mW less in both, since the leaf buffers that reached the banks' 430 flip-flops now hang below the gates. The state pipeline and the reciprocal lose 0.31 and 0.22 mW, and the other units move by less than 0.1 mW. runs/release-1.7.rst gives the unit and bank tables. On the new netlists the power-recovery stage put back buffers whose estimated nets left setup a few hundredths of a ps under its floor, after which every batch failed; it now reads its start's parasitics again where a batch put back leaves a miss, and the standard cells grew by 0.29% (7,713.9 and 7,701.5 um2) where 0.5% was allowed.

Derivative csi_predictor_ram32
------------------------------

The derivative ``csi_predictor_ram32`` serves a top level that stocks one memory macro only. It builds each of the two state memories from eight ``fakeram7_256x32`` slices, so the block holds twenty 256x32 macros and no 256x256. Its function, cycle timing at every port, clock, modes, port names, budgets, pin edges and pin order are the product's. The product stays the default build and keeps its layout.

The derivative's RTL differs in one file. rtl/sram_256x256_ram32.sv defines the module ``sram_256x256`` with the product's ports: slice s holds bits 32s+31 to 32s of every word, and the eight slices share the address, enable, write strobe and one clock gate. Its design description is designs/csi_predictor_ram32.json, its sign-off configuration signoff/csi_predictor_ram32.toml (the same limits file), its flow settings flow/settings_ram32.tcl, read after the product's, and its build folder build/csi_predictor_ram32. ``make VARIANT=ram32 TARGET`` builds and checks it. ``make ram32-wrapper`` compares the two wrappers access by access, and ``make VARIANT=ram32 release-compare`` runs release 1.5's testbench runs on the derivative's RTL.

Targets
~~~~~~~

The derivative keeps release 1.5's timing targets: 1,000 ps in the functional mode with its uncertainty and derates, setup at SS at least +10 ps and hold at or above zero at every corner in both modes, scan shift at 100 MHz, the port budgets, one-cycle accumulate loops with positive slack at SS, at most 28% SLVT, signals on M2 to M7, clock insertion at most 350 ps and skew at most 80 ps at every corner with the port registers within 30 ps of the mean arrival, 24 spare clusters, coverage at least 90%, and the flow's timer within 3 ps of sign-off's. Its own targets are:

==========================================  ==============  ==========================================================
figure                                      target          derivation
==========================================  ==============  ==========================================================
standard-cell area (``cell_area_um2``)      at most 7,846   release 1.5's 7,691.9 um2 plus 2% for the address,
                                            um2             control and clock fan-out to sixteen more macros
standard-cell power, workload at TT,        at most         release 1.5's 10.895 mW plus 3%
1.0 GHz                                     11.22 mW
utilization (own check)                     53.5 to 54.5%   in the derivative's own outline
static drop per rail (sign-off)             at most 3%      with the twenty macros at the stated 1.5 mW each
die area (sign-off goal)                    at most         the product's limit
                                            29,917 um2
==========================================  ==============  ==========================================================

Release 1.7 holds these targets and adds its own against release 1.6's derivative: standard-cell area at most 7,717 um2 (0.5% above 7,679.4 um2) and standard-cell power on the workload at most 10.783 mW (0.25 mW below 11.034 mW). From release 1.7 the derivative reads limits of its own, the product's with the stated power of the 256x32 macro alone, so sign-off's power and ir checks judge it.

Floorplan
~~~~~~~~~

A 256x32 slice is 8.36 by 42 um with its 77 signal pins on one long edge (M4, 0.528 um apart: read data lowest, then write data, address, write strobe, enable and clock at the top) and its supplies as M4 bars across its width. The history banks keep the product's places at the north-west corner by the input pins. The sixteen state slices stand in mirrored pairs whose pin edges face one channel.

A channel carries the 154 pins of its two slices, and at most 77 nets leave it at each end. The vertical layers offer about 64 tracks per um (M3, M5 and M7), so at a third of them 4 um would carry those nets; the channel is 6.22 um, the halo of the derivative's macros 3.0 um (half the channel, against the product's 5 um), which leaves room for the pins' M4 stubs and their vias. Pairs stand back to back 0.172 um apart, the least gap on the 0.108 um placement grid at which the router found the two slices' M4 shapes apart (at 0.064 um it left six spacing violations along the gaps). Slices flipped about the x axis sit 24 nm higher than the others so that their pins stay on the M4 tracks (the router found no access point on 600 pins without it). scripts/derive_outline.py checks every arrangement for these rules.

Two arrangements were judged after placement and the clock tree, with the placement's parasitic estimate, on the derivative's synthesized netlist:

- Block: the sixteen slices in two rows of four pairs right of the history banks, in the product's state macro area (high word west, low word east), with the product's 5 um halo and 10 um channels. The state pipeline and the MAC array lie below and east of the block.
- Split: the low word's eight slices in one row of four pairs below the north edge, read pins low on the slices; the high word's eight in one row on the south edge, flipped so that their read pins face north. The state pipeline and the MAC array fill the band between the rows, where both rows' reads and writes meet them.

==========================================  ==============  ==============  ==============
figure                                      block           split           product,
                                                                            release 1.5
==========================================  ==============  ==============  ==============
state bus, half-perimeter at placement      65,726          28,144          18,122
(um, 1,056 to 1,076 nets)
read data (um)                              22,226          8,702           11,212
write data (um)                             38,445          16,682          5,771
placement's least feasible density          0.532           0.467           0.442
total wire at placement's global route      500,880         459,916         456,655
(um)
setup after the tree, worst (ps)            -11.0 (ports)   +4.0 (ports)    +8.4 (ports)
SRAM reads (ps)                             +608.6          +630.3          +610.8
SRAM writes and addresses (ps)              +223.0          +273.9          +429.8
MAC results to the word registers (ps)      +115.5          +74.2           +102.7
state to the MAC units (ps)                 +162.2          +170.8          +213.8
clock insertion at SS after the tree (ps)   345.5           317.8           314.7
global route, gcell edges over capacity     1 (stops the    0               0
                                            flow)
detailed route violations                   not reached     0               0
==========================================  ==============  ==============  ==============

The split arrangement is chosen. Its state bus is 57% shorter than the block's, since every slice faces the band that holds the state pipeline's read and write registers, where the block's north row reaches them only through its channels and across the south row. It needs less placement density, routes without overflow, and keeps clock insertion 28 ps further under the limit; the block's MAC-results class is 41 ps better after the tree, but the split's state and MAC-results classes keep more than 70 ps there. The setup figures after the tree rest on the placement's estimate; the split's were taken with the first, 0.064 um back-to-back gap, and its other figures with the final 0.172 um one. runs/floorplan_ram32_block.png and runs/floorplan_ram32_split.png show the two placements. The chosen places are fixed numbers in flow/macros_ram32.tcl, and ``make outline VARIANT=ram32`` derives flow/outline_ram32.tcl from release 1.0's outline for 54% utilization at 7,800 um2 of standard cells expected (release 1.5's 7,740 um2 with 60 um2 for the fan-out to sixteen more macros, an estimate) and 7,022.4 um2 of macros: core 180.036 by 153.360 um (27,610 um2, the product's height and 1.134 um wider) and die 184.356 by 157.680 um (29,069 um2, 1.169:1). The pins keep their edges, layers, sizes and order, scaled along the edges as for release 1.5, and core_clk and core_rst_n keep their places at the lower-left corner.

Power grid
~~~~~~~~~~

Each slice's supply bars lie 0.768 um apart across its full width. The macro grid puts six pairs of M5 straps (0.12 um wide, 1.44 um pitch) over each slice, as over the history banks, so every bar has a via to each pair; the core grid's M6 straps cross them every 5.4 um over the slice and take the current up to M7, M8 and M9. A slice at the stated 1.5 mW draws about 2.1 mA, so each of its six straps of a supply carries about 0.36 mA; no ring is needed, since the core grid reaches every slice from above. The twenty macros draw 30 mW at the stated power against the product's 14 mW, so the grid stage derives a finer pitch of feed points on M9 from the drop target at the floorplan (signoff/feeds_ram32.toml).

Release 1.6's worst VDD drop, 9.07 mV (1.30%) by sign-off, lay on the bottom rail of the first cell row above the south slices (y 47.25 um). The flipped slices' top edge is at 44.184 um, so their 3 um halo ended 66 nm below that row, and the core grid's M5 straps began inside the via stack that joins the rail to them. The grid stage then removed the 18 stacks between x 35.1 and 137.7 um, and the rail, which has no row below it there, was fed only from its two ends over 102.6 um. The row draws 33 uA on the workload in that stretch (clock leaf buffers mostly), and M1 and M2 in parallel are 27.9 ohm/um, which gives 9.7 mV at x 68 um, as sign-off found. From release 1.7 the grid halo of a derivative macro ends one row short of the first row above or below it (``macro_grid_row_clearance``), so the straps reach that rail at their 5.4 um pitch like every other rail, and the grid stage fails when any rail goes more than two strap pitches without a via up. On release 1.6's derivative layout with only this change the worst VDD drop by sign-off fell to 4.54 mV (0.65%) over a south slice, and the worst on that row to 2.58 mV. The product has no such gap: its outer rails beside the 5 um halos lie 100 nm (VSS) and 370 nm (VDD) past the halo's edge, every one of its 899 M2 rails has a via up at most 5.4 um away, and its grid stage gives the same layout as before with the check.

Recovery, repair and port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two findings of release 1.5's layout were weighed in the derivative's power-recovery stage, each on the derivative's layout after the ECO stage with the stage run alone (figures the flow's, cell area with taps):

==================================================  ==========  ===========  ===========  =============
recovery stage                                      cell area   setup SS     hold FF      leakage SS
                                                    (um2)       (ps)         (ps)         (uW)
==================================================  ==========  ===========  ===========  =============
as for the product (slack alone decides)            7,748.4     +10.1        +6.0         394.7
slew buffers (``load_slew``) in the removal list    7,745.7     +10.1        +6.1         394.6
threshold steps barred over a 100 ps transition     7,751.9     +10.3        +5.9         386.7
both (the derivative's setting)                     7,751.4     +10.3        +6.0         386.5
==================================================  ==========  ===========  ===========  =============

The removal list took only 10 more buffers with the slew buffers in it (2,111 against 2,101): most slew buffers would add slew violations on their merged nets, or miss the span, setup or hold guards, which the area report of release 1.5 did not judge. The transition limit keeps weak drivers of long nets at their threshold, such as the INVx1 with 16 loads at 135 ps on release 1.5's worst path, and gave 0.2 ps of setup and 2% less leakage at SS for 3.5 um2. Both are taken for the derivative (flow/settings_ram32.tcl), with the port budgets below; the product keeps release 1.5's stage.

Sign-off found the derivative's layout with these settings at +9.2 ps of setup at SS (+10.4 ps without them), where the flow read +12.0 ps, on the path from ``out_ready`` to the output buffer's read pointer. The data path was the same in both timers; the port's reference differed. The budgets count from the register clock pin nearest the mean clock arrival. Many pins lie at the mean midway between their early and late arrival, and their late arrivals spread by a few ps: sign-off's pin arrived 3.7 ps later than the flow's at SS. The derivative's flow therefore times its ports' setup 5 ps tighter than the budgets (``port_budget_margin``), so that the recovery stage leaves the port paths that much more; its layout then closes at +10.4 ps in sign-off, with the flow reading +10.1 ps.

Release 1.7 traced the difference on both released layouts. The flow's stages read the constraints before the parasitics, so the flow picks its pin on arrivals without wires (a mean of 180.5 ps at SS on release 1.5's layout, against 273.9 ps with them), while sign-off picks on the extracted arrivals. On release 1.5's layout sign-off's pin (``u_state.forget_valid``) arrives 1.4 ps later than the flow's (``u_state.state_row[256]``), and sign-off reads ``out_ready`` at +11.7 ps where the flow reads +13.2 ps. The worst input port, ``in_data[16]``, is +305.5 ps against +307.0 ps. Forcing each timer to the other's pin accounts for all but 0.1 ps of the difference. At SS, 189 pins lie within 0.1 ps of the mean, with late arrivals from 292.9 to 297.7 ps, and the flow's pin lies at 293.7 ps. From release 1.7 the product's flow also times its ports 5 ps tighter than the budgets, which covers the latest of those pins. On release 1.6's derivative sign-off's pin arrived 2.4 ps later than the flow's, and sign-off read ``out_ready`` at +16.9 ps against the flow's +14.4 ps with the margin.

The derivative has 2,469 taps and end caps against the product's 2,963 in a core 174 um2 larger. Its slices' 0.22 um channels (6.22 um less two 3 um halos) and the gaps beside the history banks are narrower than the 14 um that a row piece needs, so its 568 rows break into 735 pieces against the product's 898, where the product's two macros leave a 25.9 um channel that forms a second piece in 330 rows. That takes 326 end caps and about 80 taps of short pieces away, and rows 3,409 um shorter in all take about 88 taps more.

Derivative csi_predictor_tall
-----------------------------

The derivative ``csi_predictor_tall`` of release 1.8 serves a second modem whose floorplan gives the block a portrait slot, about 1.2 times as tall as it is wide: the product's aspect turned. Its RTL, synthesis, constraints, macros (four ``fakeram7_256x32`` and two ``fakeram7_256x256``), clock and modes are release 1.7's product unchanged; only the outline, the macro places and the pin places differ. It reads the product's design description (design.json), has its own sign-off configuration signoff/csi_predictor_tall.toml (the product's limits file with its own feed points and goals), its own flow settings flow/settings_tall.tcl, read after the product's, and its own build folder build/csi_predictor_tall. ``make VARIANT=tall TARGET`` builds and checks it. The product and ``csi_predictor_ram32`` keep their release 1.7 layouts.

Slot
~~~~

The channel estimator still abuts the west edge, which carries the ``in_*`` ports; the CSI report engine lies across a channel of about 50 um from the east edge, which carries the ``out_*`` ports; test reaches the south edge (``scan_*``); and the modem spine's clock enters at the lower-left corner, where ``core_clk`` and ``core_rst_n`` stand as in the product. West and east are the long edges.

Outline
~~~~~~~

The die is a rectangle whose height is 1.15 to 1.25 times its width, aimed at 1.2, with the product's core margin of 2.16 um. ``make outline VARIANT=tall`` derives flow/outline_tall.tcl (scripts/derive_outline.py with the aspect 1.2 and the derivative's macro arrangement) for 54% utilization at 7,740 um2 of standard cells expected, the figure from which the product's outline was derived and at which release 1.7's product filled its core to 53.91% with 7,713.9 um2, plus the taps at release 1.4's share of the core and the 6,990.5 um2 of macros. The core height is a whole number of 8-row groups (2.16 um, 45 M4 pitches), as in the product, so the macros sit on the pin grid below the north edge; the width then sets the utilization. The die area stays within the locked goal of 29,917 um2. The own utilization check judges the derivative against the band of 53.5 to 54.5% and its own aspect range, height over width 1.15 to 1.25. A miss of the band by the layout's own area is listed with its figure, never padded.

The derivation gives a core of 151.200 by 181.440 um (2,800 sites by 672 rows, 84 groups; 27,433.7 um2, 0.01% less than the product's) and a die of 155.520 by 185.760 um (28,889.4 um2), whose height is 1.194 times its width; with 84.7 um2 of taps at release 1.4's share and the 6,990.5 um2 of macros it expects 54.00%.

Pins
~~~~

Every port keeps the edge, layer, pin shape and order along its edge of release 1.7's product: ``in_*`` on the west edge (M4), ``out_*`` on the east edge (M4), ``scan_*`` on the south edge (M5), and ``core_clk`` and ``core_rst_n`` at the product's places at the lower-left corner. The places along the edges are the derivative's own, on the track grid:

- west and east: each edge's group keeps the product's spacing from pin to pin and is centred on the unit that takes it, the ``in_*`` ports on the decoder and the ``out_*`` ports on the output buffer, at the centre of that unit's cells in the chosen arrangement's placement;
- where the chosen arrangement leaves an edge too little room for that spacing, the group stands at the product's least gap between its pins, centred on the free stretch nearest the unit (decided with the arrangement below);
- south: one ``scan_in`` and ``scan_out`` pair under each eighth of the width, at the product's offsets within its eighth scaled to the new width, and ``scan_en`` in the middle.

Macro arrangements
~~~~~~~~~~~~~~~~~~

The data flow runs west to east as in the product: input ports, decoder and history at the west, the MAC array and the state pipeline in the middle, the output buffer at the east by its ports. Macros sit on the placement and pin grid in R0 or MY with the product's 5 um halo, and channels between macros keep soft placement blockages. Two arrangements are weighed:

- North row, the product's narrowed: the history banks in their 2 by 2 block at the north-west corner; the two state macros against the north edge with pins facing each other (the west one mirrored) across a channel that holds the state pipeline, the east one flush with the core's east edge. The MAC array, the reciprocal and the output buffer fill the taller band below.
- East column: the history banks as above; the two state macros stacked against the east edge from the north edge down, pins facing west, so that the state pipeline lies along their west face and the MAC array between them and the history banks; the output buffer and its ports south of the stack.

Each is judged at placement and after the clock tree, with the placement's parasitic estimate, on the state bus's wire (half-perimeter of the nets to the state macros' pins), the history banks' distance to the decoder, congestion at global route (gcell edges over capacity), clock insertion and skew, and setup by timing class after the tree, with a picture of each placement. The chosen places become fixed numbers in the derivative's arrangement file with the reason, and the runs that decided are added here.

Both were laid out to the clock tree on release 1.7's synthesized netlist in the outline below (runs r18-1 and r18-2 at commit 212f93a with the outline script of this release, runs/runs.rst), the west pins centred 15 um below the history banks as in the product, and the east pins at the product's spacing centred at the product's height scaled (north row) or at 0.192 um below the stack (east column). The product's column is release 1.7's development build at the same stages. scripts/floorplan_figures.py gives the distances, scripts/state_bus.tcl the bus and scripts/timing_classes.tcl the classes (endpoints at SS with the placement's estimate).

=================================================  ==============  ==============  ==============
figure                                             north row       east column     product,
                                                                                   release 1.7
=================================================  ==============  ==============  ==============
state bus, half-perimeter at placement (um)        20,530          16,387          17,844
read data (um)                                     14,848          10,208          11,565
write data (um)                                    4,726           4,883           5,184
history banks' pins to the decoder's centre,       67.2, 94.3      65.0, 91.5      65.9, 92.9
mean and farthest (um)
global route at placement, first routes            55 (59          188 (250        1,679 (2,256
over capacity (gcell edges)                        tracks)         tracks)         tracks)
global route at placement, at the end              0               0               0
total wire at placement's global route (um)        434,080         418,536         455,222
clock insertion at SS after the tree (ps)          298.8           279.9           325.0
clock skew at SS after the tree (ps)               42.5            26.0            31.5
farthest clock sink from core_clk (um, Manhattan)  301.2           301.2           312.3
setup after the tree, the flow's worst (ps)        +18.6 (ports)   +25.4           +17.7
                                                                   (multipliers)
setup by class, worst of each (ps): ports          +26.0           +43.5           +15.5
multipliers                                        +30.7           +24.0           +16.2
state pipeline                                     +31.7           +20.1           +5.4
reciprocal                                         +33.4           +36.2           +20.5
other MAC datapath                                 +41.7           +40.3           +24.3
accumulate loops                                   +60.9           +56.3           +70.7
MAC results to the word registers                  +105.2          +62.2           +80.0
state to the MAC units                             +185.0          +177.0          +204.1
SRAM writes and addresses                          +498.8          +545.2          +495.7
SRAM reads                                         +606.2          +612.3          +640.1
=================================================  ==============  ==============  ==============

The east column is chosen. Its state bus is 20% shorter than the north row's and 8% shorter than the product's, since each state macro's pins face the state pipeline along the stack's west face, where the north row's east macro reaches the pipeline in the channel only across its own width; the whole route is 3.6% shorter, which serves the power target, and the tree arrives 19 ps sooner with 16 ps less skew. The north row routes its first pass with fewer edges over capacity (55 against 188), but both end without overflow, far below the product's 1,679. The history banks lie alike in both. Setup after the tree is met by more than 20 ps in every class of both, and the recovery stage after routing takes every class down to its floor anyway. runs/floorplan_tall_north.png and runs/floorplan_tall_east.png show the two placements. The chosen places are fixed numbers in flow/macros_tall.tcl: the history banks at the product's places below the north edge, and the state macros in R0 against the east edge, the low word from the north edge down to 99.6 um and the high word below it, 0.192 um (four M4 tracks) lower, down to 15.408 um; the weighed north row stays in flow/macros_tall_north.tcl, read by no build. In the first whole flow the two macros abutted, and the router could not leave the low word's lowest pin (``rd_out[0]``, 48 nm above its lower edge) on M4 without two shorts and a spacing violation against the high word's obstruction (run r18-3); the gap gives that pin the room that the core's edge gives it elsewhere.

The stack leaves 13.248 um of the east edge free below it, too little for the ``out_*`` ports at the product's spacing (36 um from first to last). They stand at 0.192 um, the product's least gap between them, centred on that stretch (y 8.784 um), since the output buffer's cells centre at y 15.3 um, level with the stack's lower edge, and a pin behind the stack could be reached only around it. The ``in_*`` ports keep the product's spacing, centred on the decoder's cells at y 79.4 um in the east column's placement.

Power grid, clock, scan and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is the product's: M1 and M2 rails, M5 and M6 straps, M7 and the M8 and M9 mesh, with the feed pitch on M9 derived by the grid stage from the 3% static drop target as for the product, and the feed points written to the derivative's own file (signoff/feeds_tall.toml), which sign-off compares with the grid stage's output and the views carry. The grid stage's rail check stands: a rail with no via to the straps over more than two strap pitches stops the stage. The macros' grid halos end one row short of the first cell row beside them, as in ``csi_predictor_ram32``.

The clock enters at the lower-left corner and the tree settings are the product's. The Manhattan distance from the entry to the farthest clock sink is reported against the product's (the half-perimeters of the two dies differ by less than 1 um, so the far corner lies about as far), with insertion, skew and the port registers' arrival per corner.

The grid stage derives the product's feed pitch, 43.2 um, for this outline too (drop at the floorplan 1.76% on VDD and 1.62% on VSS with the cells spread evenly, against its aim of 2%), which gives 20 feed points a rail on M9 (signoff/feeds_tall.toml).

Scan is the product's: eight chains within 5% of each other, stitched by placement after global placement and reordered after the tree, ``scan_en`` free in the flow. The 24 spare clusters follow the registers' places, every register within 30 um of one, off the chains.

Targets
~~~~~~~

The derivative holds release 1.7's targets: core_clk at 1,000 ps in the functional mode with 33 ps setup and 8 ps hold uncertainty, 5% OCV on cells and wires and the SRAMs' 10%; setup at SS at least +10 ps in both modes; hold at or above zero at every corner in both modes; scan shift at 100 MHz with eight chains within 5%; port budgets of 444 ps (west) and 555 ps (east) with the same drivers and loads; each accumulate loop one cycle and one register deep with positive slack at SS (own check); reciprocal latency at most 9 cycles; SLVT at most 28% of cells; signals no higher than M7, M8 and M9 for power only; DRC and LVS clean; coverage at least 90% of lines and branches; 24 spare clusters within 30 um; insertion at most 350 ps and skew at most 80 ps at every corner, port registers within 30 ps of the mean arrival; static drop at most 3% per rail by sign-off's ir check; the flow's timer within 3 ps of sign-off's for setup at SS and hold at FF and never more than 1 ps optimistic. Its own:

==========================================  ==============  ==========================================================
figure                                      target          derivation
==========================================  ==============  ==========================================================
standard-cell area (``cell_area_um2``)      at most 7,791   1% above release 1.7's product (7,713.9 um2)
                                            um2
standard-cell power, workload at TT,        at most         2% above release 1.7's product (10.190 mW), measured
1.0 GHz                                     10.394 mW       as release 1.7 measured it
utilization (own check)                     53.5 to 54.5%   in the derivative's own outline
aspect, die height over width               1.15 to 1.25    the slot
die area (sign-off goal)                    at most         the product's limit
                                            29,917 um2
==========================================  ==============  ==========================================================

The area and power targets are goals of the derivative's sign-off configuration, and the power target is the own power check's limit. Should three different, well-founded attempts miss a target, the best figure, what limits it and each attempt are listed in the README's open items and in tb/pending.

Port timing
~~~~~~~~~~~

The flow times the ports' setup 3 ps tighter than the budgets, as for the product, since it picks the budgets' reference register before it reads the parasitics and sign-off after. On the first whole layout (run r18-4) the same pick moved the ports' hold: sign-off read hold at FF at +3.5 ps on ``in_type[1]`` to the decoder, where the flow read +5.4 ps, 1.9 ps optimistic where at most 1 ps is allowed. In a session at FF alone that reads the constraints before the parasitics, as the flow's stages do, the reference register arrives 3.5 ps earlier than sign-off's (156.3 against 159.7 ps late) and the path reads +1.8 ps; with sign-off's register the same session gives sign-off's +3.51 ps. The pick thus moves the ports' hold by a few ps either way, depending on the session's corners. The derivative's flow therefore also times the ports' hold 3 ps tighter (``port_hold_margin`` in flow/settings_tall.tcl), as if every input arrived and every output were taken 3 ps earlier; the product and ``csi_predictor_ram32`` keep none.

Results
~~~~~~~

The layout of run r18-5 (commit 421b70a), which the release run rebuilt byte for byte (runs/release-1.8.rst), holds 7,671.3 um2 of standard cells (0.55% below release 1.7's product) and 74.6 um2 of taps in 672 rows of one piece each, filling the core to 53.72%. Its standard cells draw 10.229 mW on the workload (0.4% above the product's 10.190 mW). Setup at SS is +10.3 ps, set by a multiplier, and hold at FF +6.1 ps, a write data bit into the low word's state macro; the flow reads +10.1 and +6.1 ps. The clock tree's insertion at SS is 280.7 ps (the product's 316.4 ps) with 32.5 ps of skew; the farthest sink from ``core_clk`` is the low word's state macro's clock pin, 301.2 um away (the product's farthest, 312.3 um). The static drop is 0.57% on VDD and 0.64% on VSS, at the history banks. On the final layout the decoder's cells centre at y 72.6 um, 6.8 um below the west pins' middle: the decoder follows the sequencer and the MAC array as well as its pins. With the pins centred at 82.5 um the trial placement put the decoder's centre at 79.4 um, and with them centred there the placement put it at 74.8 um, so a second centring might chase it further down; it was not repeated, and the decoder's middle 80% (y 65.3 to 80.2 um) still spans the group's lower half.

Sign-off
~~~~~~~~

signoff/csi_predictor_tall.toml includes the product's locked limits unchanged. Its frozen check starts from release 1.7's product rebuilt by ``make VARIANT=tall start`` from its commit, and keeps the ports (the same names and directions: the block drops into the same interface) and the pin order (each edge's order, which the top level's buses follow); it leaves out the pin shapes' places and the outline, which change by design. equiv and rtl compare with release 1.7's RTL, the locked bench runs on the RTL and the final netlist, ``make VARIANT=tall release-compare`` runs release 1.5's twelve testbench runs port by port and cycle by cycle, and the mutants are drawn from the same RTL as the product's.

Speed grade csi_predictor_fast
------------------------------

Release 1.10 moved the grade into the product's slot (section Speed grade in the product's slot): the outline, macro move and feed points described here are release 1.9's, and its results below stand for release 1.9. The speed grade ``csi_predictor_fast`` of release 1.9 serves a modem whose spine runs ``core_clk`` at 1.1 GHz: 909 ps at SS 0.63 V 100 C, with the product's 33 ps of setup and 8 ps of hold uncertainty, its OCV, and its port budgets in picoseconds (444 ps west, 555 ps east) with the same drivers and loads. Function, ports, stream protocol and scan are release 1.7's product's, bit-exact to the model. Its design description designs/csi_predictor_fast.json names the product's RTL files and the 909 ps clock; its functional constraints are constraints/func_fast.sdc (the product's at 909 ps), its synthesis border times tools/synth_borders_fast.txt (from a synthesis at 909 ps without borders), its flow settings flow/settings_fast.tcl, read after the product's, and its sign-off configuration signoff/csi_predictor_fast.toml. ``make VARIANT=fast TARGET`` builds and checks it in build/csi_predictor_fast. The product, ``csi_predictor_ram32`` and ``csi_predictor_tall`` read none of these files, so their netlists and layouts stay as released.

Release 1.7 at 909 ps
~~~~~~~~~~~~~~~~~~~~~

Release 1.7's product layout (the development build's final DEF, byte for byte the release's dd9375e6) timed at 909 ps with sign-off's SS parasitics from its development sign-off (run r19-1, ``make timing-classes`` with the grade's constraints) misses at 1,891 endpoints, by up to 80.8 ps:

======================================================  ========  ========  =========  ==========
class                                                   failing   below     worst      TNS
                                                                  +10 ps    slack ps   ps
======================================================  ========  ========  =========  ==========
state pipeline (forget, renormalization, update)        502       510       -80.8      -27,013
multipliers (operands to the four product registers)    250       264       -80.1      -13,646
reciprocal                                              79        83        -78.4      -4,160
other MAC datapath (sums, combine, narrowing)           213       241       -77.3      -9,145
accumulate loops (``acc_re``, ``acc_im``)               180       218       -76.3      -4,819
output buffer                                           42        42        -71.2      -2,062
ports                                                   12        15        -69.4      -567
MAC results to the word registers                       467       530       -65.6      -13,931
history                                                 10        10        -64.4      -409
decoder queue to the state pipeline                     111       201       -53.1      -2,012
decoder and sequencer                                   17        17        -31.1      -341
clock-gate enables                                      5         7         -22.7      -52
state to the MAC units                                  1         1         -15.8      -16
MAC array control                                       2         7         -12.2      -19
======================================================  ========  ========  =========  ==========

Attempt 1: synthesis and the flow alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7's RTL was synthesized at 909 ps with the grade's own border times and laid out by the unchanged flow through routing and the flow's repair after routing, before power recovery, in release 1.0's outline as a trial (run r19-2; 187.164 by 159.840 um, the larger of the two released outlines, so that the trial's timing would not rest on a crowded core). Synthesis built 45,854 cells in 6,763.2 um2 (1.5% more than at 1,000 ps), 17.2% of them SLVT, and estimated the clock missed by 25 ps on the reciprocal. Setup at SS stood at:

===================================================  ==============
stage of run r19-2                                   worst setup at SS
===================================================  ==============
placement (ideal clock, placement estimate)          -191.1 ps
after the tree and its repair (placement estimate)   +7.8 ps
global route after its repair                        +10.2 ps
routed and extracted, after the repair after         +19.8 ps (``out_ready``
routing                                              to the sequencer)
===================================================  ==============

The placement and post-tree figures are for information only: placement repairs no setup. On the routed layout every class is above +10 ps (``make timing-classes`` at SS with the layout's own extraction, endpoints below +40 ps):

======================================================  ========  =========
class                                                   below     worst
                                                        +40 ps    slack ps
======================================================  ========  =========
ports (``out_ready`` to the sequencer's credit)         8         +24.3
multipliers                                             66        +24.8
state pipeline                                          20        +27.8
other MAC datapath                                      2         +36.3
reciprocal                                              2         +38.6
======================================================  ========  =========

Hold at FF was +7.5 ps, the router left no violation, and the standard cells took 8,090.5 um2 with taps (53.0% of the trial core). The flow's own timer reads ``out_ready`` 4.5 ps worse than the class script, which picks the ports' reference register at SS alone.

Re-timing
~~~~~~~~~

No class stays below +10 ps on attempt 1's routed layout, so no class is re-timed in the RTL. The grade's RTL is release 1.7's product RTL unchanged: the MAC unit's pipeline points, the schedule for ``NUM_MAC`` 4 (F 15 cycles, chain 72, D 5, WB_REQ 48, LINK_DONE 54, OUT_START 68), the reciprocal's 9 cycles from registered q to registered r, the one-cycle 40-bit accumulate loops, reset and the init sweep, the clock gates and the four gated banks all stay, and so do the sweep (3,911 cycles from idle) and the output latency (no added cycle). The RTL is frozen for the grade at release 1.7's (commit ebd5277).

Outline
~~~~~~~

With no register added, the expected area follows attempt 1. Its 8,002.7 um2 of standard cells without taps before power recovery, less the 2.17% that release 1.7's power-recovery stage took from the product's layout (7,885.3 to 7,713.9 um2), gives 7,829 um2 after recovery. In release 1.5's outline, which release 1.7's product fills (core 178.902 by 153.360 um, 86.4 um2 of taps, 6,990.5 um2 of macros), that is 54.33% utilization, inside the band of 53.5 to 54.5% (the outline holds 7,602 to 7,876 um2), so the grade's first whole layout took that outline with its macro places, pins and feed points (run r19-3). Its standard cells came to 7,900.6 um2, 71 um2 over the estimate: before power recovery they were 8,078.3 um2 against the trial's 8,002.7 in the larger core, and the recovery stage took 2.2%, as expected. That filled the core to 54.59%, over the band.

The grade's outline is therefore derived as the product's was, from release 1.0's outline for 54% utilization, with the measured 7,900 um2 as the expected area (``make outline VARIANT=fast``, flow/outline_fast.tcl). The core keeps the product's height of 153.360 um (568 rows, 71 groups) and widens by 1.944 um to 180.846 um (27,734.5 um2 with 85.6 um2 of taps), and the die is 185.166 by 157.680 um (29,197.0 um2, within the goal of 29,917 um2), 1.174 times as wide as it is tall. Every port keeps its edge, layer, pin shape and order along its edge: the west pins keep the product's places, the east pins move out with the east edge, the south pins are scaled along the longer edge (by at most 1.1% of their places), and clock and reset stay at the lower-left corner. The feed points follow the grid of the new outline.

With every macro at the product's place (run r19-4), the extra width lay east of the low word's state macro. The state pipeline sits on both sides of that macro, whose pins face west into the channel between the two state macros, and the placer put 7,846 of its cells east of the macro (the product 6,575) and fewer in the channel. The global route after the tree then ended with three M6 edges one track over at the macro's west face (106% of what detailed routing can fill, 2.2% of the die above 100%, against the product's 104% and 0.5%), and the flow stopped before detailed routing. The low word's state macro therefore moves 1.922 um east (flow/macros_fast.tcl, to x 110.052 um, the place on the 0.108 um grid nearest to the added width), so that the channel widens to 37.9 um and the east side keeps the product's 39.7 um; the other macros keep the product's places.

Port budgets
~~~~~~~~~~~~

Sign-off picks the budgets' reference register with its parasitics read; the product's flow picks it when it reads the constraints, ahead of the parasitics, and covers the difference with a 3 ps margin. The grade's flow picks it again each time it reads or estimates parasitics after the tree (``port_pick_after_parasitics`` in flow/settings_fast.tcl, off for the other configurations) and sets the port delays of both modes again against the new pick. OpenSTA can neither replace nor unset an input or output delay that has a reference pin (an unset finds no such delay, warning STA-3442), so the delays against each pick stand beside those of the earlier picks of the same stage, and each port is timed against the tightest of them, the pick on the stage's final parasitics among them. That pick still differs from sign-off's, which takes one corner at a time where the flow ranks the registers over all its corners, but the union leans to the pessimistic side; on the final layout the flow reads setup at SS 0.5 ps under sign-off's and hold at FF equal. It runs with no port margin.

Power grid, clock, scan and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid is built as the product's, for 3% drop with the rail check on, and its feed points are the grade's own (signoff/feeds_fast.toml, which the grid stage must rebuild). Sign-off's ir check judges the drop at the stated macro power (4.0 and 1.5 mW, given at 900 MHz); the own drop check judges it with that power scaled to 1.1 GHz (4.89 and 1.83 mW). Both must stay at or below 3%. The clock tree keeps insertion at most 350 ps and skew at most 80 ps at every corner, with the port registers within 30 ps of the mean arrival; the eight scan chains stay within 5% of each other, and the 24 spare clusters keep every register within 30 um. The power-recovery stage keeps its floors (+10 ps of setup at SS, +5 ps of hold) at 909 ps.

Targets
~~~~~~~

The grade holds release 1.7's targets at 909 ps: setup at SS at least +10 ps in the functional mode and at or above zero in shift; hold at or above zero at every corner in both modes; scan shift at 100 MHz; SLVT at most 28% of cells; signals no higher than M7, M8 and M9 for power only; DRC and LVS clean; the flow's timer within 3 ps of sign-off's for setup at SS and hold at FF and never more than 1 ps optimistic; utilization 53.5 to 54.5%; width 1.15 to 1.25 times the height. Its own:

==========================================  ==============  ==========================================================
figure                                      target          derivation
==========================================  ==============  ==========================================================
standard-cell area (``cell_area_um2``)      at most 8,331   8% above release 1.7's product (7,713.9 um2)
                                            um2
standard-cell power, workload at TT,        at most         10% above release 1.7's product scaled to 1.1 GHz
1.1 GHz                                     12.33 mW        (10.190 mW x 1.1), measured as release 1.7 measured it
==========================================  ==============  ==========================================================

Both are goals of the grade's sign-off configuration, and the power target is the own power check's limit. Should three different, well-founded attempts miss a target (for the period: synthesis and the flow alone, RTL re-timing of the classes that fail routed, floorplan and clock changes), the best figure, what limits it, each attempt and the highest closing frequency with the class that sets it are listed in the README's open items and in tb/pending.

Results
~~~~~~~

The grade's layout of run r19-6, which the release run (release-1.9 at commit 7783195) rebuilt byte for byte (runs/release-1.9.rst), holds 7,878.5 um2 of standard cells (2.1% above release 1.7's product, against the target of 8%) and 85.6 um2 of taps, filling the core to 53.92% against the 54.00% expected from 7,900 um2. Its standard cells draw 11.44 mW on the workload at TT at 1.1 GHz (12.3% above the product's 10.19 mW at 1.0 GHz, 2.1% above that figure scaled by the frequency). Setup at SS is +12.5 ps in sign-off, on the path from the MAC array's frame select to a MAC unit's operand register, and hold at FF +6.4 ps, on a scan link; the flow reads +12.0 and +6.4 ps. Every class clears +12 ps at SS:

======================================================  ========  =========
class                                                   below     worst
                                                        +40 ps    slack ps
======================================================  ========  =========
other MAC datapath                                      97        +12.5
state pipeline                                          368       +13.0
multipliers                                             221       +13.2
reciprocal                                              59        +14.3
history                                                 43        +17.1
accumulate loops                                        16        +17.2
clock-gate enables                                      1         +17.6
decoder queue to the state pipeline                     85        +19.9
MAC results to the word registers                       37        +21.4
ports                                                   11        +24.5
decoder and sequencer                                   4         +34.1
output buffer                                           1         +36.1
======================================================  ========  =========

The layout would close up to 1.1154 GHz (896.5 ps), set by the MAC datapath. The clock tree's insertion is 300.4, 221.0 and 176.3 ps at SS, TT and FF with 29.8, 18.2 and 16.2 ps of skew and the port registers within 9.1 ps of the mean; the farthest sink from ``core_clk`` is a register of the renormalization's first stage near the north edge, 312.2 um away (the product's farthest, 312.3 um). The static drop by sign-off at the stated macro power is 0.51% on VDD and 0.47% on VSS (release-1.9, at 30 feed points a rail), in the MAC array; with the stated power scaled to 1.1 GHz the own check reads 0.62% and 0.54%, both at history bank 0. The power-recovery stage keeps 15 ps of setup in its changes and removes a hold buffer only where hold keeps 8 ps over its floor (the product 12 and 6 ps, flow/settings_fast.tcl): with the product's margins, the routed changes of run r19-5 read setup at SS 8.6 ps on a multiplier and hold at FF 3.1 ps on a write data bit whose two hold buffers the stage had removed, against floors of 10 and 5 ps, and the stage stopped.

Sign-off
~~~~~~~~

signoff/csi_predictor_fast.toml includes the product's locked limits unchanged, with the grade's constraints at 909 ps, its feed points and its goals. Its frozen check starts from release 1.7's product rebuilt by ``make VARIANT=fast start`` from its commit and keeps the ports and the pin order, which the top level's buses follow; the east and south pins' places and the outline change with the wider core. equiv, rtl and gatesim run on the grade's netlists. The locked bench runs on the RTL at 909 ps, and ``make VARIANT=fast release-compare`` compares release 1.7's twelve testbench runs beat by beat on both RTLs. The grade reads the product's RTL, so its mutants are the product's draw and survivors.

Speed grade in the product's slot (release 1.10)
------------------------------------------------

Release 1.9's grade is no drop-in for the product: its die is 1.944 um wider, its east pins moved out and its south pins were rescaled, the low word's state macro stands 1.922 um east of the product's, and the modem grid lands on 30 points a rail 32.4 um apart where the product has 20 at 43.2 um. A top level that buys both grades would need two floorplan slots, two bus routes and two grid patterns. Release 1.10 lays the grade out in the product's slot, so that one slot takes either hard macro, and recovers the area that the product's outline leaves no room for. The function, ports, protocol, schedule and output latency stay release 1.7's, the bench and cases stay locked, and the product, ``csi_predictor_ram32`` and ``csi_predictor_tall`` keep their released layouts and feed points.

Footprint
~~~~~~~~~

The grade reads the product's outline file (flow/outline.tcl): die 183.222 by 157.680 um, core 178.902 by 153.360 um, every pin's edge, layer, shape and place, the pin order and the six macro places. It has no outline of its own any more (``make outline VARIANT=fast`` refuses), and its frozen check against release 1.7's product, rebuilt by ``make VARIANT=fast start``, keeps ports, pins, pin order and outline.

The power grid is the product's. A setting of the grade alone (``feed_points_file`` in flow/settings_fast.tcl) gives the grid stage its landing points from signoff/feeds.toml, the product's 20 points a rail: the stage derives no pitch then, checks that every point lands on an M9 strap of its net, writes the file back unchanged, and reports its floorplan drop at those points against the requirement's 3%. Its own aim of 2% is not applied there, because that aim allows for the stage's estimate at activity 0.1 with free-running SRAM clocks (about 105 mW at 909 ps), against 28.3 mW that the workload draws by sign-off. For every other configuration the stage derives its pitch as before, so their feed points stay as released. The grade's sign-off configuration includes signoff/feeds.toml, and the own drop check reads whichever feed point file the configuration's sign-off includes, so both checks feed the same points; each reports the points it fed. Sign-off's ir check at the stated macro power and the own drop check with that power scaled to 1.1 GHz (4.89 and 1.83 mW) must each stay at or below 3% there. A drop over 3% would be a finding with its figure, not a denser grid.

Area recovery
~~~~~~~~~~~~~

Release 1.9's first whole layout in this outline (run r19-3) met setup at +10.6 ps with 7,900.6 um2 of standard cells, 54.59% utilization, over the band; the outline holds the band of 53.5 to 54.5% for 7,602 to 7,876 um2. Release 1.9's grade has 7,878.5 um2 against the product's 7,713.9, more in hold buffers (80.1 against 58.2 um2), repair buffers (167.4 against 128.9), the MAC array's and state pipeline's logic (+92) and flip-flops at larger drives. Recovery goes at those causes, class by class, with the flow's levers first (synthesis border times and drive targets, the repair's margins, the power-recovery stage), each run judged at placement or global route before a whole flow, and each run stating its cause, its fix and its figures.

What the hold buffers of release 1.9's grade feed was read from its final netlist: of 718 chains of hold buffers, 524 end at the write data pins of the two state macros, 104 at scan inputs and 80 at data inputs. The SRAM model asks 50 ps of hold on every input pin at every corner, while a flip-flop's clock-to-output at FF is a fraction of that, and the macros' clock pins are timed at the depth of the register leaves (at FF 166 ps against a register median of 168 ps), so nearly every one of the 512 write data bits needs about 40 ps of buffers. The same pins have 469 ps and more of setup slack at SS, and the read data leave the macros with 573 ps and more.

The power-recovery stage's setup floor stays at +10 ps or more and is raised by any optimism that the flow-against-sign-off table shows, never lowered; only its hold floor may come down, to no less than 2 ps. Its margins are set from the figures of at least two named runs. An RTL change is made only in files of the grade's own, named by its design description: for area only where the area and power reports show a net saving with no added power, and for timing only for a class below +10 ps on a routed layout before power recovery. If the grade's RTL then diverges from the product's, its own bench runs, coverage, mutants from its own draw, equivalence and the beat comparison with release 1.7 run on it, and its CI leg adds coverage and mutants.

Targets
~~~~~~~

The grade holds release 1.9's targets at 909 ps (setup at SS at least +10 ps, hold at or above zero at every corner, uncertainty, OCV and port budgets, the clock tree's insertion, skew and port registers, the chains, SLVT share, layers, DRC and LVS, spares, accumulate loops, reciprocal and sweep, and the flow's timer within 3 ps of sign-off's and never more than 1 ps optimistic). Its own targets change:

==========================================  ==============  ==========================================================
figure                                      target          derivation
==========================================  ==============  ==========================================================
standard-cell area (``cell_area_um2``)      at most 7,850   26 um2 below the top of the utilization band in the
                                            um2             product's outline (7,876 um2)
utilization (own check)                     53.5 to 54.5%   the product's band, in the product's outline
standard-cell power, workload at TT,        at most         release 1.9's grade, measured as release 1.9 measured it
1.1 GHz                                     11.439 mW
==========================================  ==============  ==========================================================

Both figures are goals of the grade's sign-off configuration in place of release 1.9's (8,331 um2 and 12.33 mW), and the power target is the own power check's limit. Should three different, well-founded attempts miss a target, the best figure, what limits it and each attempt go into the README's open items and tb/pending, and the rest of the release goes on. The outline is never widened, nor the band met by padding.

Recovery runs
~~~~~~~~~~~~~

Every run below starts from release 1.9's synthesized netlist of the grade (unchanged: no RTL or synthesis change was kept) in the product's slot; the rows of runs/runs.rst give each one's figures. Areas are standard cells without taps; the band of 53.5 to 54.5% holds 7,602 to 7,876 um2.

========  ==============================================  =======================  ==========  ============  ===========
run       change                                          global route             cells       hold buffers  setup, hold
                                                                                   (um2)       (um2)         (flow, ps)
========  ==============================================  =======================  ==========  ============  ===========
r110-1    release 1.9's settings                          routed                   7,903.9     102.2         +10.0, +6.1
r110-2    the state macros' gates one tree level up       routed                   7,958.6     67.4          +10.9, +6.0
r110-3    two levels up (skew at SS 86 ps)                2 M6 edges over          stopped
r110-4    setup repair spends slack for area              2 M6 edges over          stopped
r110-5    hold repair at 6 ps, recovery floor 3 ps        3 M6 edges over          stopped
r110-6    r110-2 and r110-5, M6 derated 0.15              2 M6 edges over          stopped
r110-7    r110-6 with light rebuilding of logic           3 M6 edges over          stopped
r110-8    r110-2 and r110-5, placement seed 2             routed                   7,822.2     32.6          +12.1, +5.5
r110-9    as r110-8, placement seed 3                     1 M6 edge over           stopped
r110-10   as r110-8, 200 congestion rounds                2 M6 edges over          stopped
r110-11   as r110-10, routability-driven placement        2 M6 edges over          stopped
r110-13   placement density 0.60 alone                    routed                   7,843.0     51.6          +12.5, +6.5
r110-14   r110-2, r110-5 and r110-13 together             routed                   7,823.1     31.5          +12.2, +4.0
========  ==============================================  =======================  ==========  ============  ===========

Three causes were found and each met at its cause:

- Hold at the state macros. The write data registers are clocked at FF 22.6 ps before the state macros' clock pins, which sit behind the macros' own clock gates at the depth of the register leaves, and the SRAM model asks 50 ps of hold on every input, so each of the 512 write data bits took about two hold buffers (run r110-1: 102.2 um2 of hold buffers in all). The flow now takes each macro gate's clock one level up the tree after the tree is built (``macro_gate_levels_up``, flow/cts.tcl), removing the leaf buffer that fed the gate alone. On the final layout the state macros' clock pins come 46 ps before the registers' median arrival at SS and 20 ps before at FF, and every input of the two macros keeps at least 392 ps of setup slack at SS (write data 457 ps). Two levels took skew at SS to 86 ps (run r110-3), over the 80 ps allowed; one level keeps it at 40 ps. With the lower hold aims below, hold buffers fell to 31.5 um2 (run r110-14).
- Hold margins. Hold repair aims at 6 ps (the product 8) and the power-recovery stage's hold floor is 3 ps (the product 5), with buffers removed only where hold keeps 6 ps; the flow's hold equals sign-off's on the grade (release 1.9; run r110-8, +5.5 ps in both), and the limit asks for hold at or above zero. The setup floor stays at 10 ps with 15 ps kept in the stage's changes, since the flow read setup 1.4 ps pessimistic (run r110-8) and equal (run r110-14) against sign-off.
- Placement spread. At the product's density of 0.55 the placer set 7,956 of the state pipeline's cells east of the low word's state macro (the product 6,596), whose pins face the channel to its west; their nets cross the macro on M6, the only horizontal signal layer over it, and eight of eleven layouts stopped with one to three M6 edges one track over at the macro's faces (runs r110-3 to r110-11; M6 derated less, more congestion rounds and the placer's routability mode did not clear it, and runs r110-1, r110-2 and r110-8 routed by the draw). At 0.60 (run r110-12, placement alone) the channel takes 7,614 of them and the east side 4,807, the tightest area of the placement's route estimate falls from 120% to 107% (0.2% of the die above 100%, against 1.9%), and the worst setup slack before repair from -256 to -84 ps, so the repair after the tree has less to do; both whole layouts at 0.60 routed with no edge over (runs r110-13 and r110-14), and density alone took 61 um2.

Two further ideas were judged and dropped: synthesis for area (``-goal area``, run r110-16) took 11.9 um2 from the netlist, within the run-to-run spread of the repair, and setup repair that spends slack for area did not route (run r110-4). Run r110-14's settings are the grade's (flow/settings_fast.tcl), and the development build at the settings' commit rebuilt its final DEF byte for byte (run r110-15).

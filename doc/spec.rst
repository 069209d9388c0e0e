=====================================
Agadir-CPM carrier-phase measurement
=====================================

.. sectnum::

Design
======

Agadir-CPM measures the downlink PRS carrier phase of up to eight base
stations in each positioning occasion. The PRS front end delivers a channel
estimate for each of 256 subcarriers of a base station. The block finds up to
four propagation paths of each station by matching pursuit on a 64-point delay
grid, re-solves all path gains jointly after each extraction, and takes the
carrier phase of the first path. Each phase is differenced against a
reference base station, and a Kalman filter tracks the difference and its rate
across occasions. One 64-bit measurement word leaves for each station.

The block is one flat level, ``agadir_cpm``, implemented on ASAP7 at
983.04 MHz (eight times the 122.88 MHz sample rate). It contains eight
256x64 single-port SRAMs (``fakeram_256x64``), each holding one station's
original and residual channel. The ports, registers and transfer rules are
specified in *Agadir-CPM interface* (doc/interface.rst). The floorplan and
clock structure are given in section 8.

Data flow
=========

The units below form the data path, in the order a station passes them.

=====================  ======================  ==========================================================
Unit                   Modules                 Function
=====================  ======================  ==========================================================
Ingest writer          ``cpm_ingest``          checks framing, takes a free macro, writes {h, h}, queues full macros in fill order
Memory bank            ``cpm_bank``,           eight macros behind wrappers, port multiplexers, broadcast register
                       ``cpm_sram``
Engine sequencer       ``cpm_engine``          sweeps, picks, refits, residual updates and phase of one station at a time
Delay lanes            ``cpm_lane_bank``,      projection of the residual onto the delay grid, one delay per lane and pass
                       ``cpm_lane``
Peak picker            ``cpm_peak``            path metric and argmax over unchosen delays
Residual updater       ``cpm_update``          residual rebuilt from the original channel and the current gains
Refit unit             ``cpm_refit``,          FP32 joint least-squares solve, first-path selection, CORDIC phase
                       ``cpm_cordic``
Kalman unit            ``cpm_kalman``,         occasion result store, tracks, microcoded FP32 filter on one shared FMA
                       ``cpm_fma``
Output queue           ``cpm_meas_fifo``       eight-entry measurement FIFO
Register block         ``cpm_regs``,           registers, interrupt, settings snapshot and record mirrors
                       ``cpm_cdc_snapshot``,
                       ``cpm_cdc_records``
=====================  ======================  ==========================================================

A macro is free, filling, full, active or done. Ingest fills free macros,
lowest index first, while the engine works on the oldest full macro, so input
of later stations overlaps the processing of earlier ones. The engine returns
a macro to the pool when the station's phase has been taken and its result has
been accepted by the Kalman unit.

The lane count is the parameter ``LANES`` of ``agadir_cpm`` (3 to 6). The
results do not depend on it; only the cycle count does.

Number formats and arithmetic
=============================

Channel estimates and residuals
-------------------------------

Channel estimates h(k) and residuals r(k) are complex Q1.15 (16-bit two's
complement I and Q, scale 2^-15). An SRAM word holds both, as listed below.

=========  =======================
Bits       Field
=========  =======================
63:48      Q of the original h(k)
47:32      I of the original h(k)
31:16      Q of the residual r(k)
15:0       I of the residual r(k)
=========  =======================

The word of subcarrier k is at address k. Ingest writes {h, h}, so the
residual of the first sweep equals the channel.

Phasors
-------

Phasors are complex Q1.9 (10-bit two's complement, scale 2^-9) and come from
a quarter-wave table of 257 unsigned 9-bit entries::

    QW[m] = min(511, floor(512 * sin(2*pi*m/1024) + 0.5))      m = 0 .. 256

Entry 256 holds +1.0 as 511/512, because +1.0 is not a Q1.9 value. The phasor
of subcarrier k at grid delay d has the angle 2*pi*m/1024 with
m = (k*d) mod 1024. With q = m[9:8] and i = m[7:0] it is read as follows.

===  ============  ============
q    cos           sin
===  ============  ============
0    +QW[256-i]    +QW[i]
1    -QW[i]        +QW[256-i]
2    -QW[256-i]    -QW[i]
3    +QW[i]        -QW[256-i]
===  ============  ============

Lane correlation
----------------

The correlation of the residual with delay d is c(d) = sum over k of
r(k) * w(k, d), with no conjugate::

    cI(d) = sum( rI(k)*cos(k,d) - rQ(k)*sin(k,d) )
    cQ(d) = sum( rI(k)*sin(k,d) + rQ(k)*cos(k,d) )

Each 16 x 10 product is exact. Each sum is kept in a 40-bit two's complement
accumulator that wraps (modulo 2^40) and never saturates. A path
h(k) = g * exp(-j*2*pi*k*t/1024) therefore gives its largest correlation at
d = t.

Path metric
-----------

The metric of delay d is bits 79:48 of the 80-bit unsigned sum
cI(d)^2 + cQ(d)^2, with cI and cQ taken as signed 40-bit values.

FP32 arithmetic
---------------

The refit and Kalman units compute in FP32 (IEEE 754 binary32). Every
operation is built from one primitive::

    fma(a, b, c) = round(a*b + c)

It is the IEEE 754 fused multiply-add rounded to nearest, ties to even, with
these exceptions.

* A subnormal input is taken as zero of the same sign.
* The result is rounded to 24 significant bits with an unbounded exponent
  first. If its magnitude is then below 2^-126 it is returned as zero with the
  sign of the result, so (1 - 2^-25) * 2^-126 rounds up to 2^-126 and stays.
* Every NaN result is the canonical quiet NaN 0x7FC00000.
* An exact zero sum follows IEEE 754: x + (-x) is +0, and (-0) + (-0) is -0.

The derived operations are mul(a, b) = fma(a, b, +0) and
add(a, c) = fma(a, 1.0, c). Negating an operand flips its sign bit and is
exact. rint is roundToIntegralTiesToEven and floor is
roundToIntegralTowardNegative, both exact and with subnormal inputs taken as
zero. int(x) is the integer value of x, truncated toward zero, modulo the
field width, and gives 0 for NaN and infinity.

A 40-bit correlation c is converted as cvt40(c) = round(c * 2^-32) to FP32,
ties to even. The factor 2^-32 folds the product scale 2^-24 and the Gram
normalization 1/256 into one exponent.

Reciprocal
----------

recip(a) takes a seed from a 16-entry table indexed by the top four fraction
bits of a::

    S[i] = float32(2 / (1 + (i + 0.5)/16))        i = 0 .. 15
    x0   = sign(a) * S[i] * 2^(126 - e)            e = biased exponent of a

A zero a gives an infinite seed of its sign, an infinite a a zero seed, a NaN
the canonical NaN, and a seed below the normal range is zero. Three Newton
steps follow, each ``t = fma(-a, x, 1.0); x = fma(x, t, x)``.

Station processing
==================

Sweeps and picks
----------------

A station is processed in up to four iterations. Iteration i sweeps all 64
delays over the current residual, in ceil(64/LANES) passes of 256
subcarriers; in pass j lane l takes delay d = j*LANES + l. Lanes whose delay
is past 63 are idle, and their results are masked by index.

The picker takes the largest metric over the delays not yet chosen for this
station. Ties go to the lower delay. The pick becomes path i-1 if its metric
is at least the detection threshold; otherwise extraction stops and the
station keeps the gains of the previous refit. Extraction also stops after
the refit of path ``max_paths``. A station whose first pick fails the
threshold has no path.

Paths are numbered 0 to n-1 in extraction order. For the refit the picker
keeps, from the latest sweep, the correlation pair at every chosen delay.

Refit
-----

The refit solves the normal equations G g = b of all n chosen paths jointly.
The Gram matrix is G[p][q] = Gn(d_p - d_q), with the normalized Dirichlet
kernel::

    D(m)  = sum over k = 0 .. 255 of exp(+j*2*pi*k*m/1024)
    Gn(m) = D(m) / 256                  m = -63 .. 63

Each component of Gn(m) is rounded to the nearest FP32 value, and Gn(0) is
exactly 1.0. For m a nonzero multiple of 4 the kernel is exactly zero and both
parts are stored as +0. The table has 127 complex entries.

Because the correlations were taken on the residual, the right-hand side adds
back the paths removed so far, with the previous gains g' (n-1 values) and
zero for the new path::

    b[p] = cvt40(c(d_p)) + sum over q = 0 .. n-2 of G[p][q] * g'[q]

The complex operations below are each two chained fma per component, the
inner one first.

==========================  ===========================================  ===========================================
Operation                   Real part                                    Imaginary part
==========================  ===========================================  ===========================================
cma(acc, x, y) = acc + xy   fma(-xi, yi, fma(xr, yr, accr))              fma(xi, yr, fma(xr, yi, acci))
cms(acc, x, y) = acc - xy   fma(xi, yi, fma(-xr, yr, accr))              fma(-xi, yr, fma(-xr, yi, acci))
cmsc(acc, x, y) = acc -     fma(-xi, yi, fma(-xr, yr, accr))             fma(xr, yi, fma(-xi, yr, acci))
x conj(y)
cmsh(acc, x, y) = acc -     fma(-xi, yi, fma(-xr, yr, accr))             fma(xi, yr, fma(-xr, yi, acci))
conj(x) y
==========================  ===========================================  ===========================================

The solve is an LDL^H factorization with V[i][j] = L[i][j] * D_j, followed
by forward substitution, scaling and back substitution. Each value must be
computed by exactly these operations in this order; independent operations
may overlap in time::

    for p = 0 .. n-1:
        b[p] = (cvt40(cI(d_p)), cvt40(cQ(d_p)))
        for q = 0 .. n-2:  b[p] = cma(b[p], G[p][q], g'[q])

    for j = 0 .. n-1:
        a = G[j][j]
        for k = 0 .. j-1:  a = cmsc(a, V[j][k], L[j][k])
        D[j] = a.re ;  R[j] = recip(D[j])
        for i = j+1 .. n-1:
            a = G[i][j]
            for k = 0 .. j-1:  a = cmsc(a, V[i][k], L[j][k])
            V[i][j] = a ;  L[i][j] = (mul(a.re, R[j]), mul(a.im, R[j]))

    for i = 0 .. n-1:
        y = b[i]
        for k = 0 .. i-1:  y = cms(y, L[i][k], Y[k])
        Y[i] = y

    for i = 0 .. n-1:  Z[i] = (mul(Y[i].re, R[i]), mul(Y[i].im, R[i]))

    for i = n-1 down to 0:
        g = Z[i]
        for k = i+1 .. n-1:  g = cmsh(g, L[k][i], g[k])
        g[i] = g

The new gains g become g' of the next refit. The refit unit computes on one
fully pipelined ``cpm_fma`` of its own and issues independent operations back
to back, so a four-path solve takes at most 1,000 cycles.

Residual update
---------------

After a refit that leaves extraction open, the first pass of the next sweep
rebuilds the residual from the original channel and every current gain::

    r(k) = sat16( h(k) - rnd9( sum over p of gfx(p) * conj(w(k, d_p)) ) )

Each gain is converted to Q1.15 as gfx = sat16(rint(g * 2^15)), with NaN
giving 0 and infinity saturating. The products are
(gI*cos + gQ*sin) for I and (gQ*cos - gI*sin) for Q, summed exactly.
rnd9(x) = (x + 256) >> 9 with an arithmetic shift, and sat16 clips to
[-32768, 32767]. The pass reads {h, r} and writes {h, r(k)} back at most
8 cycles after its read address, because the macros are single-port and the
pass interleaves a read slot and a write slot for each subcarrier. The lanes
take the new residual from the write data, so this pass is also the first
pass of the sweep.

First path and phase
--------------------

With the final gains, the power of each path is
P_p = fma(gr, gr, mul(gi, gi)). The largest power Pmax is found in path
order, a later path replacing it only if its power is greater (NaN never
wins). The first path is the path of lowest delay index whose power is at
least mul(ratio, Pmax), with ratio the ``FIRST_PATH_RATIO`` setting; if no
path qualifies (NaN powers), path 0 is taken.

The phase of the first path's gain is taken by an 18-iteration vectoring
CORDIC. Each component is turned into a fixed-point value on the larger of
the two exponents: m = {1, fraction} for a nonzero biased exponent e and 0
otherwise, X = sign * (m_r >> (E - e_r)) and Y = sign * (m_i >> (E - e_i))
with E = max(e_r, e_i), on 27-bit signed registers. The angle A counts in
units of 2^-20 cycle, modulo 2^20::

    A = 0
    if X < 0:  X, Y, A = -X, -Y, 2^19
    for i = 0 .. 17:
        if Y >= 0:  X, Y, A = X + (Y >>> i), Y - (X >>> i), A + AT[i]
        else:       X, Y, A = X - (Y >>> i), Y + (X >>> i), A - AT[i]
    phase16 = ((A + 8) >> 4) mod 2^16

with AT[i] = round(atan(2^-i) / (2*pi) * 2^20). The gain is referred to
subcarrier 0, so a path whose true delay lies between grid points would show
a phase error that jumps by about 0.12 cycle as the pick moves from one grid
point to the next. The reported phase is therefore referred to the band
centre (subcarrier 127.5)::

    phase = (phase16 - 8160 * d_first) mod 2^16

Occasions and tracking
======================

Occasions
---------

An occasion is closed by the first of these events at ingest: a station
completed with the last-station bit set; a station dropped after a beat with
the last-station bit set (the dropping beat included); the first beat of a
station whose slot has already been completed in the open occasion, which then
starts the next occasion; or a malformed index-0 beat with the last-station
bit set. A closed occasion with no complete station is not run: it gives no
words, is not counted, and leaves the tracks as they are.

The engine takes a settings snapshot when it starts the first station of an
occasion (section 6.3). An idle engine starts an occasion when its first
station is complete, and takes the snapshot within 2 us of that station's
last beat, or of the end of a control reset in progress. The detection
threshold, ``max_paths`` and the ratio of the snapshot apply to every station
of that occasion, and the reference slot and noise settings travel with the
occasion's results to the Kalman unit. A register write therefore first
applies to the next occasion that the engine starts.

Result store
------------

The Kalman unit holds two banks of eight slot entries (present, path count,
delay, phase) with the occasion's Kalman settings. The engine fills one bank
and hands it over at the end of the occasion. The engine does not write a
result of the next occasion until the Kalman unit has released the other
bank. A stall of the measurement stream thus stops the engine, the macros stay
full, and ingest lowers ``chan_ready`` once no macro is free.

Tracks
------

There is one track for each slot, holding a valid bit, the reference slot it
was started against, a 16-bit whole-cycle count, and the phase within the
cycle, the rate and the covariance terms P11, P12 and P22 in FP32. The phase
is re-centred into the cycle count after every step, so its resolution does
not fall as the unwrapped phase grows.

When an occasion is run, the reference is usable if the reference slot is
present and has a path. For every slot s other than the reference, present
or not:

* If the reference is usable and s is present with a path, the measured
  difference is z = (phase_s - phase_ref) mod 2^16 and zf = z * 2^-16. A
  track that is not valid, or was started against another reference slot,
  starts: cycles = 0, phase = zf, rate = 0, P11 = R_MEAS, P12 = 0,
  P22 = 0.25, and its reference slot is set. A valid track predicts and then
  updates.
* Otherwise a valid track coasts (predicts only), and an invalid one is left.

The track of the reference slot is made invalid, because that slot cannot be
measured against itself, so it starts afresh when the slot is next measured
against a reference.

A valid track is then re-centred. The steps are, in this order::

    predict:    phase = add(rate, phase)
                t = fma(2.0, P12, P11) ;  t = add(P22, t) ;  P11 = add(Q_PHASE, t)
                P12 = add(P22, P12) ;  P22 = add(Q_RATE, P22)
    update:     e = fma(phase, -1.0, zf) ;  e = fma(rint(e), -1.0, e)
                S = add(R_MEAS, P11) ;  Si = recip(S)
                K1 = mul(P11, Si) ;  K2 = mul(P12, Si)
                phase = fma(K1, e, phase) ;  rate = fma(K2, e, rate)
                P22 = fma(-K2, P12, P22) ;  P12 = fma(-K1, P12, P12) ;  P11 = fma(-K1, P11, P11)
    re-centre:  n = floor(phase) ;  phase = fma(n, -1.0, phase)
                cycles = (cycles + int(n)) mod 2^16
    output:     u = rint(mul(phase, 65536.0))
                unwrapped = (cycles * 65536 + int(u)) mod 2^32

In the output step int(u) is taken on 32 bits, so a u that rounds to 65536
carries one cycle into the unwrapped phase. The innovation is wrapped to
half a cycle either way by the rint step, and each step uses the values as
they stand at that point. The Kalman unit runs
when the occasion's last station has been measured and overlaps the engine's
work on the next occasion. Its datapath is one ``cpm_fma`` and a small
rounding unit under a microcode sequencer.

Measurement words
-----------------

After the update, one word leaves for each slot present in the occasion, in
ascending slot order. Its fields are given in the interface specification.

Clocks, modes and resets
========================

Clocks and modes
----------------

The two clocks are asynchronous to each other. Both run continuously, each
within 0.5% of its nominal frequency, in any phase relation.

============  =============  ==============  ==================================================
Clock         Frequency      Period          Domain
============  =============  ==============  ==================================================
``clk``       983.04 MHz     1.01725 ns      ingest, bank, engine, Kalman, output queue, compute side of the crossings
``ctrl_clk``  245.76 MHz     4.06901 ns      registers, interrupt, control side of the crossings
============  =============  ==============  ==================================================

The block has two modes. In ``func`` both clocks run at speed and
``scan_en`` is 0. In ``shift`` both clocks run at 100 MHz and ``scan_en`` is
1, which opens every clock gate and blocks the SRAM chip enables.

Resets
------

``rst_n`` resets the compute domain and ``ctrl_rst_n`` the control domain.
Each passes a two-stage synchronizer in its own domain, whose output is the
domain's synchronous reset; every flip-flop has a synchronous reset or none.
Every clock gate has the domain's reset ORed into its enable, so gated
flip-flops see clock edges during reset. Clocks must run during reset.

Each reset must be held low for at least 8 ``ctrl_clk`` cycles (32.6 ns, or
32 ``clk`` cycles). This covers the two-stage synchronizer of the reset, and
the return of both handshake levels of each crossing through a two-stage
synchronizer in the other domain, so that neither side starts a transfer
while the other still holds a level of the previous one.

A compute reset alone empties the macro pool, the fill-order queue, the
result store, the tracks and the output queue, and holds ``chan_ready`` and
``meas_valid`` low. Ingest leaves reset discarding beats up to the next
subcarrier index 0. The registers keep their values. Records and events that
arose before the reset acts and have not yet reached the control side are
kept, and reach it after the reset together with the status bit that
records the reset.

A control reset alone returns the registers to their defaults and holds
``reg_ack`` low. The compute side takes the defaults at its next occasion
start, and the record mirrors are refreshed from the compute side.

Crossings
---------

Settings go from the control domain to the compute domain as a snapshot, and
records and status return the other way. Both use a four-phase request and
acknowledge, each level through a two-stage synchronizer, with a holding
register that has no reset. The snapshot register loads as its acknowledge
rises. The records holding register loads only when its sender is out of
reset and sees both levels low. Each therefore stays stable from the request
until the acknowledge has fallen, whatever reset acts.

The handshake flip-flops of the snapshot and of the refresh that follows a
control reset are reset to zero by the reset of their own domain. A
requester leaving reset waits until it sees the acknowledge low before it
raises a new request. A responder leaving reset answers a request that is
still high, because the holding register is stable while the request is
high, so a snapshot may be delivered twice, which is harmless. The records
acknowledge has no reset. It falls when the synchronized request falls,
during a control reset too, so the sender never loads the holding register
while the control side still holds the level of its last request.

The records sender is cleared only when both resets act together, as at
power-up, and it sees the control reset through a register in ``ctrl_clk``
and a two-stage synchronizer. A compute reset alone lets a message in flight
finish its handshake and keeps the records and events that are waiting to be
sent (a record, a framing error, an occasion). They are sent once the reset
ends, records first and then the status that reports the reset, within 2 us
of its end. A reset of either side alone therefore never hangs a transfer,
tears its data or loses a record or an event.

The engine requests the snapshot when it starts an occasion and waits for it.
A control reset in progress therefore delays the start of the next occasion
until it ends, and that occasion takes the default settings.

Cycle budget
============

One station must take at most 4 x (16,384/LANES + 1,600) cycles, from the
engine taking it to its result entering the result store. Waits for input,
for the settings snapshot and for a free bank of the result store are not
counted.
At four lanes the bound is 22,784 cycles; the plan is shown below.

=============================================  ==========
Step                                           Cycles
=============================================  ==========
first sweep, 16 passes of 256                  4,096
three later sweeps, each the fused update      13,080
pass (520) and 15 passes
four picks after the last pass                 64
four refits of 1 to 4 paths                    at most 4,000
CORDIC and result                              40
total                                          21,280
=============================================  ==========

The refit unit measures 64, 151, 260 and 406 cycles for one to four paths,
well inside the 1,000 cycles budgeted for each. ``LANES`` is set to 3, where
the bound is 28,245 cycles. The testbench measures the count on the sustained
workload (24,527 cycles at three lanes, in the run ``+test=workload``) and the
sign-off goal holds it to the bound.

Floorplan and clocking
======================

Sizes
-----

The outline is fixed from the scanned netlist of the first synthesis, at a
starting utilization of 56%, counted as standard-cell area with every
flip-flop as its scan flip-flop plus macro area, over the core area. The die
is the exact 1.6:1 rectangle (width by height) and the core lies inside it
with an equal margin on every side. The eight macros take 5,618 um2
(16.72 x 42.00 um each).

At ``LANES`` = 3 the scanned netlist gave a die of 237.600 x 148.500 um and a
core of 233.280 x 144.180 um, 55.82% used at the floorplan. The RTL is frozen
at commit 17ea2e9, the one that this outline and the first routed pass were
built from. A later RTL change needs a reason from a report, a review finding
or a failing test.

Placement
---------

The macros keep their pin edge vertical (R0, MY, MX or R180), because their
pins are M4 stubs on the left edge. They stand in the west half as two rows of
four against the north and south core edges, in mirrored pairs whose pin edges
face a shared channel of about 10 um. The centre band between the rows holds
ingest, the port multiplexers and the broadcast register, fed from the
``chan_`` pins at the same height on the west edge. The lane bank stands east
of the macros, followed by the peak picker and updater, the refit unit and
CORDIC, and the Kalman unit with the output queue at the east edge, next to
the ``meas_`` pins. The register block and crossings sit at the south edge,
with the register port and both clocks. Soft blockages keep logic out of the
channel mouths, and each macro input has room for hold buffers.

Power grid
----------

Static IR drop must stay within 3% of the 0.7 V supply on each rail, which
is 21 mV, with each SRAM taken at its workload power plus 3 mW. The grid is
sized from the current of the sustained workload. Sign-off run 12 gives
58.5 mW at TT, 83.6 mA, of which the eight SRAMs draw 46.2 mW, 5.78 mW or
8.25 mA each (*estimate*, from the abstract SRAM model). The logic draws
12.3 mW over about 29,700 um2 outside the macros, 0.41 uA/um2 on average.
The SRAMs therefore set the grid, and the logic sets only the rail pitch.

The layers and their sheet resistances (from the platform's per-micron
values at minimum width, M8 and M9 taken at M7's) are listed below, with
the straps chosen.

======  =========  ===========  ===========  ========  =====================================
Layer   Direction  Width (um)   Pitch (um)   Ohm/sq    Role
======  =========  ===========  ===========  ========  =====================================
M1, M2  east-west  0.018        0.54         1.27,     cell rails
                                             0.83
M4      east-west  0.096        0.768        0.49      SRAM supply pins (the macro's own)
M5      north      0.12         2.976        0.46      core mesh, kit pitch
M5      north      0.12         2.16         0.46      over each SRAM, its whole height
M6      east-west  0.288        5.4          0.38      mesh, over the macros too
M7      north      0.544        10.8         0.40      mesh
M8      east-west  1.6          10.8         0.40      mesh
M9      north      1.6          10.8         0.40      supply pins
======  =========  ===========  ===========  ========  =====================================

Each layer connects only to the next layer of the mesh (M2 to M5 through
single-cut stacks at every rail crossing), so every via pad is the width of
its own strap. The drop of a strap fed at both ends with a uniform load is
I x R x L / 8, with I its total current, R its resistance per micron and L
the distance between feeds. The budget below follows one SRAM's current
from its M4 pins to the M9 pins, which are the block's supply pins and feed
the grid over their whole length.

==========================================  ==============================  ===========
Segment                                     Current and length              Drop (mV)
==========================================  ==============================  ===========
M4 rails of the macro                       0.15 mA each, 16.7 um, 2.16     < 0.1
M5 straps over the macro                    1.07 mA each, fed every 5.4 um  0.4
M6 straps over the macro                    1.06 mA each, fed every 10.8    1.2
M7 straps                                   5.5 mA each, fed every 10.8     1.4
M8 straps to the M9 pins                    2 mA each, 5.4 um               1.4
via arrays V4 to V8                         < 0.5 mV each                   < 2.0
total, one rail                                                             < 6.5
==========================================  ==============================  ===========

The M5 pitch is the kit's. With the logic's average density the rails drop
well under 0.1 mV between M5 straps, and even a clock buffer drawing 30 uA
stays near 1 mV, so the M5 pitch is not tight. The 6.5 mV against 21 mV
leaves room for hot spots and for the clock tree, which the placed
database does not yet hold.

Trial grids were judged on the placed database of run 12 with the
workload's instance power (flow/scripts/ir_estimate.tcl). That estimate
gave the sign-off figure of the old grid exactly (14.7% on VDD, 13.8% on
VSS), and 0.51% and 0.45% for the grid above. The candidates are recorded in
runs/r10_power_grid.rst.

Clock trees
-----------

``clk`` enters at the south edge and is built as one tree from the die
centre. Every unit has its own clock gate (``cpm_clock_gate``, an integrated
clock gate whose test enable is ``scan_en``), and lanes past delay 63 stay
gated. The SRAM clock pins are balanced on the register tree. ``ctrl_clk``
has a small tree over the register block.

Scan and threshold voltage
==========================

Every flip-flop is replaced by an ``SDFH`` scan flip-flop and stitched into
eight chains: chain 0 on ``ctrl_clk`` and chains 1 to 7 on ``clk``. Flops
are ordered by clock-gate branch first and by location within a branch, so
that neighbours in a chain share their clock leaves and the shift paths
need few hold buffers. No chain mixes clocks or ends on a synchronizer's first stage.
Synthesis maps with LVT and RVT first and SLVT only where timing needs it,
and the share of SLVT cells must stay at or under 28% of the cells.

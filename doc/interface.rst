======================
Agadir-CPM interface
======================

.. sectnum::

Ports
=====

Agadir-CPM has two streams on ``clk``, a register port on ``ctrl_clk``, and
the scan ports. Every output is driven from a flip-flop. The ports are listed
below.

===============  =====  =====  ==========  =====  ===========================================
Port             Dir    Bits   Clock       Edge   Function
===============  =====  =====  ==========  =====  ===========================================
``clk``          in     1                  south  compute clock, 983.04 MHz
``ctrl_clk``     in     1                  south  control clock, 245.76 MHz, asynchronous to ``clk``
``rst_n``        in     1      (async)     south  compute-domain reset, active low
``ctrl_rst_n``   in     1      (async)     south  control-domain reset, active low
``chan_valid``   in     1      ``clk``     west   channel beat valid
``chan_ready``   out    1      ``clk``     west   channel beat accepted
``chan_data``    in     48     ``clk``     west   channel word
``meas_valid``   out    1      ``clk``     east   measurement word valid
``meas_ready``   in     1      ``clk``     east   measurement word accepted
``meas_data``    out    64     ``clk``     east   measurement word
``reg_req``      in     1      ``ctrl``    south  register request
``reg_write``    in     1      ``ctrl``    south  1 for a write, 0 for a read
``reg_addr``     in     12     ``ctrl``    south  byte address
``reg_wdata``    in     32     ``ctrl``    south  write data
``reg_ack``      out    1      ``ctrl``    south  one-cycle acknowledge
``reg_rdata``    out    32     ``ctrl``    south  read data, valid with ``reg_ack``
``reg_irq``      out    1      ``ctrl``    south  interrupt, active high
``scan_en``      in     1                  south  scan shift enable; 0 in functional operation
``scan_in``      in     8                  south  scan chain inputs
``scan_out``     out    8                  south  scan chain outputs
===============  =====  =====  ==========  =====  ===========================================

The port budgets of the sign-off limits apply: 410 ps on ``chan_`` in both
directions, 510 ps on ``meas_`` in both directions and 1.8 ns on ``reg_``.
Each port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF.

Channel stream
==============

Transfers
---------

A beat transfers at a rising edge of ``clk`` where ``chan_valid`` and
``chan_ready`` are both high. The front end may change ``chan_data`` or drop
``chan_valid`` at any time, and ``chan_ready`` does not depend on
``chan_valid``. ``chan_ready`` is low only while ingest holds the index-0
beat of a station and no macro is free, and during a compute reset.

Channel word
------------

Each beat carries one subcarrier, as shown below.

=======  ================================================
Bits     Field
=======  ================================================
15:0     I of h(k), Q1.15
31:16    Q of h(k), Q1.15
39:32    subcarrier index k
42:40    base-station slot
43       last subcarrier of the station
44       last station of the occasion
47:45    reserved, zero
=======  ================================================

Framing
-------

A station is exactly 256 beats. It starts at index 0, each later beat
carries the next index, the same slot and the same bit 44, bit 43 is set at
index 255 and only there, and the reserved bits are zero. No slot appears
twice in one occasion.

Ingest checks every beat. On a violation it drops the partial station,
returns its macro to the pool, sets the framing error bit and discards beats
up to the next index 0; the violating beat never starts a station, even at
index 0. Ingest leaves reset in that discarding state, so a front end that
resumes in the middle of a station is resynchronized. Beats other than
index 0 raise no error in that state and close no occasion. An index-0 beat
with a reserved bit or bit 43 set is a violation in every state: it starts no
station, ingest stays discarding, and with bit 44 set it closes the open
occasion. After a complete station ingest expects index 0, and a beat of any
other index there is a violation that sets the framing error bit but closes
no occasion. A dropped station is absent from its occasion.

An occasion closes at the first of these events.

* A station with bit 44 set is complete.
* A station is dropped after any beat with bit 44 set, the violating beat
  included.
* A malformed index-0 beat has bit 44 set.
* A station starts (index 0) in a slot that the open occasion has already
  completed. The occasion closes first, and the station is the first of the
  next occasion. A slot whose station was dropped may be sent again in the
  same occasion.

The reference slot is a register, not a stream field.

Measurement stream
==================

Transfers
---------

A word transfers at a rising edge of ``clk`` where ``meas_valid`` and
``meas_ready`` are both high. Once ``meas_valid`` is high, it stays high and
``meas_data`` stays unchanged until the word transfers. The DSP may hold
``meas_ready`` low for any time; the output queue, the result store and then
the macro pool fill, and ``chan_ready`` falls. No word is lost or reordered.

Measurement word
----------------

One word leaves for every station present in an occasion, after the
occasion's Kalman update, in ascending slot order. Its fields are listed
below.

=======  ================================================================
Bits     Field
=======  ================================================================
31:0     unwrapped differenced phase, Q16.16 cycles, modulo 2^16 cycles
47:32    first-path phase, 16-bit fraction of a cycle, referred to the
         band centre
53:48    first-path delay index
56:54    slot
59:57    path count, 0 to 4
60       reference: this slot is the occasion's reference slot
61       track valid
62       no path found (path count 0)
63       no reference in this occasion (the reference slot is absent or
         has no path)
=======  ================================================================

Bits 53:32 are zero in a word with no path. In the reference slot's word,
bits 31:0 and 61 are zero. When bit 62 or 63 is set, the track coasted; bits
31:0 then hold the coasted track output if the track is valid, and zero
otherwise.

Register port
=============

Protocol
--------

The requester drives ``reg_req`` high together with ``reg_write``,
``reg_addr`` and ``reg_wdata``, and holds them until it samples ``reg_ack``
high. It must then drive ``reg_req`` low for at least one cycle before the
next request. The block takes a request when it samples ``reg_req`` high at a
rising edge of ``ctrl_clk`` (edge N) while it is armed. It drives ``reg_ack``
high for exactly one cycle, from edge N+1 to edge N+2, with ``reg_rdata``
for a read (zero for a write). It re-arms only after it samples ``reg_req``
low, so a request that is still high after ``reg_ack`` is never taken twice.
The block is armed when it leaves reset, so a request held through a control
reset is served once the reset ends. A request that was already acknowledged
and is still held when a control reset ends is served again, which is
harmless because writes, clears and record reads can be repeated. No register
access waits on the compute domain, and the port takes one access every four
cycles at most.

Register map
------------

Addresses are byte addresses decoded on all 12 bits, so unlisted addresses
(0x011, for example) read zero and ignore writes. Bits outside the listed
fields read 0 and ignore writes. Writes to read-only registers are ignored.
A write, a clear and the RECORD_LO latch take effect at edge N+1 of the
access.

=========  ==================  ======  ============  ============================================
Address    Name                Access  Reset         Fields
=========  ==================  ======  ============  ============================================
0x000      ID                  RO      0x4350_4D01   block identifier
0x004      CAPABILITY          RO      see fields    [3:0] LANES, [7:4] macros (8), [10:8] paths (4)
0x010      REF_SLOT            RW      0             [2:0] reference slot
0x014      MAX_PATHS           RW      4             [2:0] paths to extract, 1 to 4
0x018      DETECT_THRESHOLD    RW      0x0000_0100   [31:0] metric threshold
0x01C      FIRST_PATH_RATIO    RW      0x3E80_0000   FP32 ratio, 0.25
0x020      Q_PHASE             RW      0x3727_C5AC   FP32 phase process noise, 1e-5 cycle^2
0x024      Q_RATE              RW      0x3586_37BD   FP32 rate process noise, 1e-6 (cycle/occasion)^2
0x028      R_MEAS              RW      0x3A83_126F   FP32 measurement noise, 1e-3 cycle^2
0x030      STATUS              RO      0x0000_0002   [0] framing error, [1] compute reset seen,
                                                     [31:16] occasions measured, modulo 2^16
0x034      IRQ_STATUS          W1C     0x0000_0002   [0] framing error, [1] compute reset seen,
                                                     [2] occasion measured
0x038      IRQ_ENABLE          RW      0             [2:0] enables of IRQ_STATUS
0x100+8s   RECORD_LO[s]        RO      0             [31:0] of the last word of slot s
0x104+8s   RECORD_HI[s]        RO      0             [63:32] latched by the read of RECORD_LO[s]
=========  ==================  ======  ============  ============================================

STATUS[1:0] read the same bits as IRQ_STATUS[1:0]. ``reg_irq`` is the OR of
the bitwise AND of IRQ_STATUS and IRQ_ENABLE, from a flip-flop, one cycle after
the status changes. The occasion count restarts at zero after a compute
reset, and then counts an occasion that ended before the reset but had not
yet been counted.

The reset column gives the value to check after power-up. ``ctrl_rst_n``
clears STATUS and IRQ_STATUS to 0, and the compute side then reports its own
reset through the clock-domain crossing, which sets bit 1 a few ``ctrl_clk``
cycles after both resets are released. Both registers therefore read
0x0000_0002 from then on, until IRQ_STATUS[1] is cleared. A read in the first
cycles after the resets may still return 0.

Write ranges
------------

Register fields have stated ranges, and writes are clamped to them.

=======================  =====================================================
Register                 Value stored
=======================  =====================================================
MAX_PATHS                1 for a write of 0, 4 for a 32-bit value above 4
FIRST_PATH_RATIO         1.0 (0x3F80_0000) for NaN or a value above 1.0
Q_PHASE, Q_RATE, R_MEAS  0x0080_0000 (2^-126, the smallest normal FP32 number)
                         for NaN or a value below 2^-126, negatives included,
                         and 1.0 (0x3F80_0000) for a value above 1.0, +inf
                         included
=======================  =====================================================

A read returns the stored value.

Records
-------

Each measurement word is also stored in the record of its slot. A 64-bit
record is read low word first: the read of RECORD_LO[s] latches the high
word, and RECORD_HI[s] returns the latched word, so a record never tears. A
read of RECORD_HI[s] without a preceding RECORD_LO[s] read returns the high
word latched by the last RECORD_LO read of that slot. A record reaches the
register map within 2 us of its word entering the output queue, or within
2 us of the end of a compute reset that acts before then. After a control
reset the compute side resends every record written since its own last
reset, and the status. That resend completes within 2 us of the end of the
control reset. It restores STATUS[31:16] and sets no IRQ_STATUS bit.

Interrupts
----------

IRQ_STATUS[0] is set when ingest drops a station or sees a stray beat, [1]
when the compute domain leaves reset, and [2] when the last word of an
occasion has entered the output queue. Each event sets its bit, and
STATUS[31:16] counts an occasion, within 2 us, or within 2 us of the end of a
compute reset that acts before then. Ingest checks a beat one edge after
the port takes it, and a beat taken before the edge at which a compute
reset acts still raises its event. Bit 1 is never set before the compute
domain leaves the reset that it reports. An event during a control reset sets its bit when
the reset ends, and a control reset alone does not set [1] again. A write of
1 clears a bit; an event in the same cycle as its clear leaves the bit set.

Concurrent requests
===================

The outcomes below hold wherever two requests meet on one address or
resource.

==========================================  =============================================================
Case                                        Outcome
==========================================  =============================================================
A settings register is written while an     The occasion keeps the settings of its snapshot. The write
occasion is in progress                     first applies to the next occasion that the engine starts.
A register write and the snapshot of an     The snapshot holds either the old or the new value of the
occasion cross                              register, never a mixture of bits.
A record update and a read of that record   The read returns the old or the new record. A RECORD_LO and
                                            RECORD_HI pair always comes from one record.
An IRQ_STATUS clear and a new event         The bit stays set.
Ingest and the engine on the macros         They never own the same macro, so no request waits on the
                                            other. The engine takes full macros in fill order.
Back-pressure on ``meas_``                  Words wait in order. The engine waits before it writes a result
                                            that the result store cannot take, and ``chan_ready`` falls
                                            once every macro is full.
No free macro at a station start            Ingest takes the index-0 beat and then holds ``chan_ready`` low
                                            until a macro is released; no beat is lost.
==========================================  =============================================================

Resets at the ports
===================

Each reset input must be held low for at least 8 ``ctrl_clk`` cycles
(32.6 ns). The reset passes a two-stage synchronizer, so it acts from the
third edge of its clock after the input falls, and is released at the third
edge after the input rises (the fourth if the first stage resolves late).
The port outputs of the domain are low from that third edge to the edge of
release. The table below gives the state of each port in that window and in
the first cycle after it.

=================  ==========================================  ==============================================
Reset              During reset                                First cycle after reset
=================  ==========================================  ==============================================
``rst_n``          ``chan_ready`` and ``meas_valid`` low;      A channel beat is accepted and discarded unless
                   registers keep their values                 it is index 0: a well-formed one starts a
                                                               station, and a malformed one is a violation.
                                                               ``meas_ready`` has no effect until a word is
                                                               valid. STATUS[1] is set once the compute side
                                                               reports its reset.
``ctrl_rst_n``     ``reg_ack`` and ``reg_irq`` low; the        A request is taken at the first edge at which
                   registers return to their defaults          the synchronized reset has fallen; the records
                                                               and STATUS[31:16] are resent from the compute
                                                               side within 2 us.
both               both of the above                           both of the above
=================  ==========================================  ==============================================

A compute reset empties the pool, queues, result store, tracks and output
queue. A control reset alone does not disturb the compute side, which takes
the default settings at its next occasion start.

=========================
Agadir-CPM design review
=========================

.. sectnum::

Findings
========

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second set of cases followed on the same
plan, and the revised plan, with the refit on one FMA, was reviewed again
against the requirements alone. Each finding gives the failing case, its
severity, the fix that the specification now carries, and the test or run
that covers it. Test names without a path are testbench runs
(``+test=NAME``) or generated cases; ``_tb`` names are unit testbenches under
tests/unit. Every listed test passes on the current RTL.

Plan review
-----------

The first review produced the findings in the table below.

======  ========  ==================================  ==============================  ==========================
ID      Severity  Failing case                        Fix                             Test or run
======  ========  ==================================  ==============================  ==========================
DR-1    serious   The kit's SRAM model ORs each       Own model of fakeram_256x64     cases basic and registers
                  write into the stored word and      that overwrites and reads       (updates that clear bits);
                  gives X on idle cycles, so an       first, at RTL and gate level;   run_engine.sh (every
                  update from 0x1000 to 0x0400        read data captured only after   update write); ingest_tb
                  stores 0x1400.                      a read.                         bank checks
DR-2    serious   With meas_ready low, ingest fills   Snapshot at each occasion       reset_snapshot (a write
                  occasion N+2 while N runs and N-1   start; Kalman settings carried  and a control reset in
                  waits, so a write of the reference  with the results; holding       each cycle of a transfer,
                  slot reaches part of an occasion.   registers without reset.        writes under a stall;
                                                                                      each occasion one whole
                                                                                      settings state);
                                                                                      registers +early_writes;
                                                                                      cdc_tb
DR-3    serious   A clock gate enabled from X or      Synchronous reset ORed into     reset_compute with idle
                  idle flip-flops passes no edge      every clock gate's enable.      units; four-state Icarus
                  during reset, so outputs stay X                                     power-up run
                  after power-up.                                                     (tests/power_up); gate_tb
                                                                                      (lane and update gates
                                                                                      open in reset)
DR-4    serious   Slots are differenced against a     Every track coasts and each     case registers (reference
                  stale reference phase when the      word flags the missing          absent, without a path,
                  reference is absent, and a move of  reference; a track restarts     moved to an absent slot)
                  the reference never restarts the    when the reference slot
                  tracks.                             changes.
DR-5    serious   A compute reset mid-station, with   Framing rules, drop and         reset_compute; case
                  the front end resuming, leaves a    discard to the next index 0,    framing; ingest_tb (reset
                  macro with stale subcarriers or     discarding state after reset.   at each of 256 beats)
                  misaligns later stations.
DR-6    minor     After a control reset alone the     The control side requests a     reset_control (record read
                  mirrors hold defaults until a       full refresh after its reset.   after a control reset)
                  status change.
DR-7    minor     Idle lanes past delay 63 keep old   Delays past 63 masked by        run_engine.sh at 3 to 6
                  sums that can win a pick.           index.                          lanes with threshold 0;
                                                                                      gate_tb (those lanes stay
                                                                                      gated)
DR-8    minor     max_paths of 0 or 5 to 7, a zero    Ranges enforced on write.       case registers (writes
                  noise register or a ratio above 1.                                  read back and used);
                                                                                      regs_tb
DR-9    minor     A 32-bit read pair straddles a      The low-word read latches the   regport (read pair across
                  record update.                      high word.                      an update)
DR-10   minor     An FP32 phase above 256 cycles      Integer whole cycles beside an  model/check_long_run.py;
                  loses resolution, and Q16.16        FP32 phase within the cycle;    run_fp.sh --long
                  overflows.                          output modulo 2^16 cycles.
DR-11   minor     256 table entries lack 90 degrees,  257 entries, +1.0 stored as     case basic (d = 0 and k =
                  and +1.0 is no Q1.9 value.          511/512, the same in the        0 bit-exact); pytest model
                                                      model.
DR-12   minor     The lane count is chosen from a     Sizing counts the routed        runs/r03_lane_count.rst
                  count taken before tree, hold       growth.
                  buffers and repair.
DR-13   minor     A 1.6:1 core with a margin gives a  The die is the exact rectangle  tests/flow/check_floorplan
                  1.579:1 die.                        and the core is derived inside  .tcl (die ratio)
                                                      it.
DR-14   minor     Scan flip-flops raise the average   Outline taken from the scanned  runs/r04_placement.rst
                  cell area above the estimate.       netlist.
======  ========  ==================================  ==============================  ==========================

Second set of cases
-------------------

The second set of cases is listed below.

======  ========  ==================================  ==============================  ==========================
ID      Severity  Failing case                        Fix                             Test or run
======  ========  ==================================  ==============================  ==========================
R2-1    serious   A path between grid points makes    The reported phase is referred  case fraction;
                  the phase jump by 0.12 cycle when   to the band centre, 8160 LSB    model/check_referral.py
                  the pick moves to the next grid     per delay step.
                  point, because the gain is
                  referred to subcarrier 0.
R2-2    serious   Dropping the station that carries   A dropped station with bit 44   case framing; ingest_tb
                  the last-station bit merges two     still closes the occasion; a
                  occasions and differences phases    repeated slot at index 0
                  from different times.               starts a new one.
R2-3    serious   A long meas_ready stall lets the    Two-bank result store; the      stall (meas_ready low for
                  engine overwrite phases that the    engine waits until the Kalman   102,000 cycles)
                  Kalman unit has not used.           unit has released a bank.
R2-4    serious   A compute reset during a record     Holding registers of every      cdc_tb (control, compute
                  transfer clears the record while    crossing have no reset and      and both resets in each
                  the control side captures it.       load only where the receiver    control cycle of a record
                                                      cannot capture. The records     transfer); cdc_sweep_tb
                                                      sender loads only out of reset  (each reset at every edge
                                                      with both levels low, and a     of its clock over both
                                                      compute reset alone lets a      crossings, holding
                                                      transfer finish and keeps the   registers still under the
                                                      records and events not yet      other side's level, the
                                                      sent; only both resets clear    interrupted message
                                                      it. The records acknowledge     delivered);
                                                      falls with the request, also    reset_events_tb (records
                                                      in a control reset.             and IRQ_STATUS around a
                                                                                      compute reset);
                                                                                      reset_snapshot (either
                                                                                      reset in each cycle of a
                                                                                      snapshot transfer)
R2-5    minor     reg_req held high after reg_ack     The block re-arms only after    regport (late release,
                  can hang the port or repeat an      it samples reg_req low; the     shortest gap); regs_tb
                  access.                             requester must drop it.
======  ========  ==================================  ==============================  ==========================

Review of the revised plan
--------------------------

The review of the revised plan found the faults below. It recomputed the
cycle budget at 3 to 6 lanes with the refit on one FMA (23,964 cycles at three
lanes against 28,245), the accumulator range (the largest correlation needs
33 of the 40 bits), the CORDIC register range and the reciprocal's three
Newton steps, and found them to hold.

======  ========  ==================================  ==============================  ==========================
ID      Severity  Failing case                        Fix                             Test or run
======  ========  ==================================  ==============================  ==========================
RV-1    serious   A control reset at the edge where   Reset rules stated per role: a  reset_snapshot; cdc_tb
                  the acknowledge would rise leaves   requester waits for the         (each reset in each cycle
                  both sides waiting for the other's  acknowledge to fall, a          of a transfer);
                  level to fall, and the record path  responder answers a request     cdc_sweep_tb (every edge,
                  hangs.                              still high. The RTL already     refresh included)
                                                      behaved so.
RV-2    minor     R_MEAS of +inf gives S = inf, a     Noise registers above 1.0       case registers (+inf, 2.0,
                  NaN gain and a NaN track that       store 1.0.                      0x7F7F_FFFF written, read
                  stays valid after a sane value is                                   back and used); regs_tb
                  written.
RV-3    minor     The reference slot's own track      The reference slot's track is   case registers (reference
                  freezes while it is the reference   invalidated in every occasion,  0, 1, then 0 with slot 1
                  and resumes one cycle off after     so it restarts.                 tracked)
                  the reference moves back.
RV-4    minor     Whether the engine or the control   Stated: the engine requests     reset_control;
                  side starts the snapshot was open,  and waits; a control reset      reset_snapshot
                  so a long control reset either      delays the next occasion
                  stalls the engine or uses old       start, which takes the
                  settings.                           defaults.
RV-5    minor     The two-stage reset synchronizers   The port windows are stated     testbench assertions
                  let ports transfer for two edges    from the third edge after the   compute_reset_quiet and
                  after a reset input falls.          input falls to release.         control_reset_quiet
RV-6    minor     An occasion whose only station is   Stated: an occasion without a   case framing;
                  dropped could coast every track     complete station is not run or  run_engine.sh (empty
                  once.                               counted.                        occasion skipped)
RV-7    minor     A repeated slot after a dropped     Stated: only a completed slot   ingest_tb
                  station could close the occasion    counts; a stray beat closes
                  or not.                             nothing.
RV-8    minor     MAX_PATHS clamp on the field or     Stated: clamp on the 32-bit     regs_tb; regport
                  the value, partial address decode,  value, 12-bit decode, effect
                  write timing and the reset flag     at edge N+1, no second reset
                  after a control reset were open.    flag.
RV-9    minor     The cycle count could include       Stated: waits for input, the    workload
                  waits on the result store and the   snapshot and the result store
                  snapshot.                           are not counted.
RV-10   minor     Four FMAs in the refit serialize    The refit runs on one FMA; the  runs/r02_refit_fma.rst;
                  on the solve's dependencies and     four-path solve takes 406       run_fp.sh; workload
                  cost about 21,000 cells.            cycles against 1,000,
                                                      recomputed at 3 to 6 lanes.
======  ========  ==================================  ==============================  ==========================

Open weaknesses
---------------

The snapshot run changes only the reference slot and ``max_paths`` under a
transfer or a stall. The other settings cross in the same snapshot but are
not changed there. Where the ports do not show when the engine started an
occasion, the testbench accepts any settings state between the bounds that
they fix, and an idle engine is taken to have started an occasion within
1,000 cycles of its first station.

Every testbench run also passes on the synthesized and the final netlist
(sign-off runs 10 and 11, gatesim), which DR-1 names for the SRAM model at
gate level. The misses that remain after the first routed pass and its ECO
(static IR drop and DRC in the power grid) are implementation items, listed
in signoff/pending and runs/r08_signoff.rst.

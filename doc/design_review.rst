=========================
Agadir-CPM design review
=========================

.. sectnum::

Findings
========

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second set of cases followed on the same
plan. Each finding below gives the failing case, its severity, the fix that
the specification now carries, and the test or run that covers it. The test
names are testbench runs (``+test=NAME``) unless they name a script.

Plan review
-----------

The first review produced the findings in the table below.

=====  ========  ==================================  ==================================  ==============================
ID     Severity  Failing case                        Fix                                 Test or run
=====  ========  ==================================  ==================================  ==============================
DR-1   serious   The kit's SRAM model ORs each       Own model of ``fakeram_256x64``     TBD
                 write into the stored word and      that overwrites and reads first,
                 gives X on idle cycles, so an       used at RTL and gate level; read
                 update from 0x1000 to 0x0400        data captured only in the cycle
                 stores 0x1400.                      after a read.
DR-2   serious   With ``meas_ready`` low, ingest     Snapshot at the start of each       TBD
                 fills occasion N+2 while N runs     occasion; Kalman settings carried
                 and N-1 waits, so a write of the    with the results; holding
                 reference slot reaches part of an   registers without reset.
                 occasion.
DR-3   serious   A clock gate enabled from X or      Synchronous reset ORed into every   TBD
                 idle flip-flops passes no edge      clock gate's enable.
                 during reset, so outputs stay X
                 after power-up.
DR-4   serious   Slots are differenced against a     Every track coasts and each word    TBD
                 stale reference phase when the      flags the missing reference;
                 reference is absent, and a change   tracks restart when the reference
                 of reference never restarts the     slot changes.
                 tracks.
DR-5   serious   A compute reset mid-station, with   Framing rules, drop and discard to  TBD
                 the front end resuming, leaves a    the next index 0, discarding state
                 macro with stale subcarriers or     after reset.
                 misaligns later stations.
DR-6   minor     After a control reset alone the     The control side requests a full    TBD
                 mirrors hold defaults until a       refresh after its reset.
                 status change.
DR-7   minor     Idle lanes past delay 63 keep old   Delays past 63 masked by index.     TBD
                 sums that can win a pick.
DR-8   minor     ``max_paths`` of 0 or 5 to 7, a     Ranges enforced on write.           TBD
                 zero noise register or a ratio
                 above 1.
DR-9   minor     A 32-bit read pair straddles a      The low-word read latches the high  TBD
                 record update.                      word.
DR-10  minor     An FP32 phase above 256 cycles      Integer whole cycles beside an      TBD
                 loses resolution, and Q16.16        FP32 phase within the cycle; output
                 overflows.                          modulo 2^16 cycles.
DR-11  minor     256 table entries lack 90 degrees   257 entries, +1.0 stored as         TBD
                 and +1.0 is no Q1.9 value.          511/512, the same in the model.
DR-12  minor     The lane count is chosen from a     Sizing counts the routed growth.    TBD
                 count taken before tree, hold
                 buffers and repair.
DR-13  minor     A 1.6:1 core with a margin gives    The die is the exact rectangle and  TBD
                 a 1.579:1 die.                      the core is derived inside it.
DR-14  minor     Scan flip-flops raise the average   Outline taken from the scanned      TBD
                 cell area above the estimate.       netlist.
=====  ========  ==================================  ==================================  ==============================

Second review
-------------

The second set of cases is listed below.

=====  ========  ==================================  ==================================  ==============================
ID     Severity  Failing case                        Fix                                 Test or run
=====  ========  ==================================  ==================================  ==============================
R2-1   serious   A path between grid points makes    The reported phase is referred to   TBD
                 the phase jump by 0.12 cycle when   the band centre, 8160 LSB per
                 the pick moves to the next grid     delay step.
                 point, because the gain is
                 referred to subcarrier 0.
R2-2   serious   Dropping the station that carries   A dropped station with bit 44       TBD
                 the last-station bit merges two     still closes the occasion, and a
                 occasions and differences phases    repeated slot at index 0 starts a
                 from different times.               new occasion.
R2-3   serious   A long ``meas_ready`` stall lets    Two-bank result store; the engine   TBD
                 the engine overwrite phases that    waits until the Kalman unit has
                 the Kalman unit has not used.       released a bank.
R2-4   serious   A compute reset during a record     Holding registers of every          TBD
                 transfer clears the record while    crossing have no reset; each side
                 the control side captures it.       waits for the other's level to
                                                     fall.
R2-5   minor     ``reg_req`` held high after         The block re-arms only after it     TBD
                 ``reg_ack`` can hang the port or    samples ``reg_req`` low; the
                 repeat an access.                   requester must drop it.
=====  ========  ==================================  ==================================  ==============================

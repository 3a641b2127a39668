===================================================
The testbench at every period (review finding R-15)
===================================================

The testbench advances NIC time by the clock period in every cycle, and the engine keeps three
things in NIC time: the send time of a probe and with it the round trip, the timeout, and the quiet
period after a core reset (4 ns units). Everything else in the engine counts cycles, the scanner's
sweep of 16,384 cycles included. A fixed count of cycles in the testbench that stands for one of
those three times therefore gives a different time at each period, and a case built on it can test
a rule at one period and miss it, or assert a wrong value, at another. The sign-off runs the
testbench at 980 ps (A0), 943 ps (B0, B1, pte-rect) and 869 ps (C0).

Cause
=====

The case ``rtt_saturates`` in ``test=backpressure`` held one return for a fixed 70,000 cycles and
then expected the smoothed RTT at its ceiling of 16,383 units (65.5 us). In those cycles NIC time
advances:

.. list-table::
   :header-rows: 1

   * - Period
     - 70,000 cycles
     - Smoothed RTT of the RTL and the reference model
     - Case
   * - 0.800 ns
     - 56.0 us
     - 14,001 units
     - fails
   * - 0.869 ns (C0)
     - 60.8 us
     - 15,208 units
     - fails
   * - 0.943 ns (B0, B1, pte-rect)
     - 66.0 us
     - 16,383 units
     - passes, 0.7% past the ceiling
   * - 0.980 ns (A0)
     - 68.6 us
     - 16,383 units
     - passes
   * - 1.100 ns
     - 77.0 us
     - 16,383 units
     - passes

So the case tested saturation only at 936 ps or more, and at 869 ps it asserted a value that the
specification forbids.

Fix
===

The hold is now ``cycles_for_units(17150)``: the return comes back at least 17,150 units (68.6 us)
after its send at any period, which is what the 70,000 cycles gave at 980 ps. The case first checks
that 17,150 units lie inside TIMEOUT - 64 (32,703 units at the largest timeout that the test
writes), the bound under which the specification makes a return always good, so the late return
never races its slot's timeout. The check itself is unchanged: the reference model's record check,
then the smoothed RTT at 14'h3fff. The notes give the hold:

::

   [7135] rtt_saturates: return of path 142 held 70000 cycles (68.6 us) until cycle 77135      (980 ps)
   [7423] rtt_saturates: return of path 149 held 72747 cycles (68.6 us) until cycle 80170      (943 ps)
   [7719] rtt_saturates: return of path 09c held 78942 cycles (68.6 us) until cycle 86661      (869 ps)
   [8231] rtt_saturates: return of path 09b held 85750 cycles (68.6 us) until cycle 93981      (800 ps)
   [6443] rtt_saturates: return of path 0c5 held 62364 cycles (68.6 us) until cycle 68807      (1.1 ns)

The backpressure run's watchdog was a fixed 400,000 cycles, although the run lasts as long as the
largest timeout (131 us). It is now set when that timeout is written, to the timeout's cycles at
the period plus 100,000. The quiesce limit keeps its 20,000 cycles above the derived timeout,
because that margin covers one scanner sweep, which counts cycles. A comment now says so.

The probe at 1.100 ns found a second case, which is not a count of cycles standing for a time.
``lane_wait_bound`` in ``test=same_bank`` filled its held returns (every return of record bank 0)
with probes at full rate. At 1.1 ns the 100-unit quiet period ends before one more STATUS poll, so
the test starts 40 cycles earlier, and the held returns took every slot of slot banks 0 and 2. The
generator then read and wrote banks 1 and 3 in every cycle, lane reads of those banks waited up to
22 cycles, and the lanes dropped 293 returns that the testbench counts as kept. The free flags and
the lane waits were read in a trace from a copy of the testbench that looks inside the design,
which is not kept. That failed ``bank_rotation``,
``issue_three_in_five`` and the counters (``returns_dropped`` 569 against 276). The same failure
shows at 980 ps with traffic seeds 2 to 5. The RTL keeps the specification here, whose sustained
figures assume returns spread over the slot banks. (Design review R-16 later found that ordinary
work reaches this state, so it is listed as an open miss; section *Lane fill at full rate*.) The fill now runs at half rate
(``PACING`` gap 1), as ``fill_and_measure_banks`` already did for the same reason, with its limit
raised from 12,000 to 20,000 cycles. It passes at every period below and at 980 ps with seeds 1
to 6. The cost is about 5,000 cycles, and same_bank judges the issue rate in fewer cycles (3,350
instead of 8,435 at 980 ps) because paced cycles are not judged.

``tb/pte_tb.sv`` changes by 21 lines added and 8 removed. The reference model is unchanged.

Places in the testbench
=======================

We read the whole testbench for fixed counts of cycles. Line numbers are those of the corrected
file. Where a count is kept beside a time, the period up to which it still fits was taken from the
longest good round trip of the run at 1.100 ns (its trace) against TIMEOUT - 64 units.

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 46

   * - Line
     - Stands for
     - Disposition
     - Reason
   * - 2276
     - rtt_saturates hold (was 70,000)
     - derived
     - a round trip past the ceiling, 17,150 units at any period
   * - 2245, 2386
     - backpressure watchdog (was 400,000)
     - derived
     - the run lasts the largest timeout; now the timeout's cycles plus 100,000
   * - 1785
     - lane_wait_bound fill at full rate, 12,000-cycle limit
     - changed
     - half rate and 20,000 cycles, found by the probe at 1.100 ns (above)
   * - 227, 993, 1054, 1457, 1487, 2231, 2297
     - quiet period, timeout expiry, timeout boundary, stalled-lane release, ready held low
     - derived before
     - already ``cycles_for_units``; their cycle terms are below
   * - 1054
     - ``+ 20000`` above the timeout
     - kept, comment
     - one scanner sweep (16,384 cycles) at any period
   * - 2302
     - ``expiry + 16384 + 4000``
     - kept
     - the same sweep, then one 4,000-cycle poll
   * - 2299
     - ``expiry - 2000``
     - kept
     - any margin before the expiry serves; it covers one counter read
   * - 227, 228
     - ``- 16`` on the quiet period, ``- 64`` for returns sent before a reset
     - kept
     - pipeline from the pins and the lane queue, in cycles
   * - 1457, 1487
     - ``± 8`` around the timeout, ``- 120`` before it
     - kept
     - the lane and scanner race window and the time for a burst to pass the lanes, both cycles
   * - 993
     - ``+ 4000`` beyond the quiet period
     - kept
     - STATUS polled every 32 cycles over AXI
   * - 24, 26, 484, 486, 1150
     - reset lengths, initialization (256 words) and its margins, reset at start-up
     - kept
     - the specification gives these in cycles
   * - 380, 569, 1009, 1012, 2307
     - issue-rate settling, bitmap read latency, descriptor idle, pacing gap of 64
     - kept
     - pipeline stages and cycle rules
   * - 594
     - AXI patience of 4,000 cycles
     - kept
     - an access waits on pipelines and initialization, never on the quiet period
   * - 233, 234 and each test's ``delay_min``, ``delay_max``
     - return round trips of the traffic
     - kept
     - they set the load of lanes and filters; the longest good round trip fits its timeout up to 1.43 ns (health, 101 cycles against 100 units) and 1.29 ns (axi_reset, 1,039 cycles against 400 units)
   * - 325, 342
     - quantum, duplicates 200 to 400 cycles later
     - kept
     - bunching and order at the lanes
   * - 1049, 1775, 1823, 2014, 2095
     - release and respacing of held returns, flood spacing
     - kept
     - lane drain rates
   * - 1051, 1793, 1814, 1825, 2073, 2106, 2116
     - limits on queued returns and AXI handshakes
     - kept
     - returns are scheduled in cycles
   * - 1226, 1231
     - workload warm-up, 100,000-cycle window
     - kept
     - the figures are per 1,000 cycles
   * - 1282, 1286, 1295, 1303
     - burst holds under a 2,000-unit timeout
     - kept
     - held returns wait at most 4,198 cycles, which fits up to 1.84 ns
   * - 1409, 1414, 1421, 1446, 1449, 1460, 1470, 1472, 1507, 1513, 1515, 1517, 1527
     - slot bank fills, issue windows, probe counts in slot_races
     - kept
     - one probe a cycle; held returns wait at most 5,615 cycles under 6,000 units, which fits up to 4.2 ns
   * - 1578, 1598, 1605, 1621, 1657, 1673, 1971, 1975, 2021
     - 20,000 cycles for the paths of interest to be probed
     - kept
     - one probe a cycle and scanner sweeps; the 100-unit timeout is at most 500 cycles at 0.8 ns
   * - 1701, 1706, 1711, 1739, 1751
     - same_bank fill and pair spacing under a 12,000-unit timeout
     - kept
     - held returns wait at most 13,937 cycles, which fits up to 3.4 ns
   * - 1897, 1928, 1944, 1980, 2017, 2067, 2173, 2205, 2346
     - traffic windows, pauses around resets, record bank 5 fill
     - kept
     - amounts of traffic in cycles; no run at 0.8 or 1.1 ns met a round trip near its timeout
   * - 2386
     - watchdogs of 250,000 (workload) and 200,000 cycles
     - kept
     - the longest of these runs at 0.8 ns is the workload's 129,000 cycles

The model's ``RACE_MARGIN`` is already in units. A trace of every run at 0.800, 0.980 and 1.100 ns
showed the same classes of returns and the same counters at each period, except in ``random`` and
in slot_races' timeout boundary, which race the scanner on purpose, and in same_bank at 1.1 ns.

Runs
====

``make bench-period PERIOD_NS=P STARTS="0 1 2 3"`` runs the 12 runs of ``design.json`` on the
simulator at one period. Start 0 is the sign-off's own (registers at zero, the RTL's assertions
on). Starts 1 to 3 draw registers, memories and the testbench's variables at random with that seed,
as gate simulation does, and the testbench's own traffic seed stays as its plusargs give it. The
runs at 0.800 and 1.100 ns are a probe of period independence and belong to no grade: they are not
a sign-off figure. "Before" is the testbench of commit 24b1b86, "after" that of commit a5764a9,
both on the RTL of A0.

.. list-table::
   :header-rows: 1

   * - Runs
     - Period
     - Before
     - After
   * - probe-800-0 to probe-800-3
     - 0.800 ns
     - 44 of 48: backpressure fails at every start (``rtt_saturates``, srtt 14001)
     - 48 of 48
   * - probe-1100-0 to probe-1100-3
     - 1.100 ns
     - 44 of 48: same_bank fails at every start (``bank_rotation``, then the counters)
     - 48 of 48
   * - bench-869-0 to bench-869-3
     - 0.869 ns
     - 44 of 48: backpressure fails at every start (``rtt_saturates``, srtt 15208)
     - 48 of 48
   * - bench-943-0 to bench-943-3
     - 0.943 ns
     - 48 of 48
     - 48 of 48
   * - bench-980-0 to bench-980-3
     - 0.980 ns
     - 48 of 48
     - 48 of 48

The random starts changed no result: each run reached the same cycle with the same output from
every start, because the starting state only lasts until the resets act. The RTL's assertions fire
at the first edge of a random start, before the reset synchronizers have acted, since they are
written for a four-state start, so the random-start builds leave them out. They were on in every
start-0 run.

The first failing lines before the fix:

::

   probe-800-0   BENCH FAIL cycle 194847 test backpressure: rtt_saturates: path 09b, one return after 70,000 cycles, record 100ff6b1 (srtt 14001 var 63 loss 0 streak 1)
   bench-869-0   BENCH FAIL cycle 181327 test backpressure: rtt_saturates: path 09c, one return after 70,000 cycles, record 100ffb68 (srtt 15208 var 63 loss 0 streak 1)
   probe-1100-0  BENCH FAIL cycle 24690 descriptor port: bank_rotation: descriptor 0000220e5b4e615c50000e20: slot bank 2, with 1 free slots, passed over by 17 allocations in a row
   probe-1100-0  BENCH FAIL cycle 42007 test same_bank: lane_wait_bound: counter returns_dropped reads 569, expected 276..276

The simulated time of the 12 runs rose from 574 to 579 us at 980 ps and from 535 to 539 us at
869 ps, from same_bank's slower fill.

Fault run
=========

``make rtt-saturates-fault`` copies the RTL, applies ``tests/cases/rtt_ceiling_3ffe.patch``, which
makes the lane's round trip saturate at 14'h3ffe instead of 14'h3fff (the smoothed RTT follows it
at the test's ``rtt_shift`` of 0), and runs ``test=backpressure`` at 869 ps from start 0. The
target passes only when that run fails with the ``rtt_saturates`` message. It passed (run
rtt-saturates-fault), and both checks of the case caught the copy:

::

   BENCH FAIL cycle 181305 rtt_saturates: record of path 09c (destination 9, index 12) reads 100ffffe (srtt 16382 var 63 loss 0 streak 1), expected one of 100fffff (srtt 16383 var 63 loss 0 streak 1)
   BENCH FAIL cycle 181327 test backpressure: rtt_saturates: path 09c, one return 17150 units after its send, record 100ffffe (srtt 16382 var 63 loss 0 streak 1)

B1's testbench
==============

``make b1-source`` applies the locked B1 bench patch unchanged to the corrected testbench (its
second hunk at an offset of 12 lines), so no new patch is needed. At 943 ps B1's patched testbench
passes on B1's patched RTL (runs b1-943-0 to b1-943-3, 48 of 48) and still fails on B0's RTL (runs
b1-on-b0-943-0 to b1-on-b0-943-3, 44 of 48), in ``test=health`` at every start:

::

   BENCH FAIL cycle 45932 estimate_saturated: bitmap0 word 5 = ffffffffffffffdf: bit 5 (path 145) is 0, expected 1

B1's testbench on B1's RTL also passed 48 of 48 at 0.800, 0.869 and 1.100 ns.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - signoff-r15-a0
     - ``signoff run signoff/pte.toml --only design,bench``
     - design 14 of 14, bench 16 of 16; SIGNOFF PARTIAL pte-a0 (not signed off): 2 passed
   * - signoff-r15-c0
     - ``signoff run signoff/pte.toml -D variant=c0 --only design,bench``
     - design 14 of 14, bench 16 of 17; SIGNOFF FAIL pte-c0 (not signed off): 1 passed; failed: bench
   * - signoff-r15-c0-row-out
     - the same, with the row ``pte-c0:bench:run/test=backpressure`` taken out of a working copy of ``signoff/pending``
     - design 14 of 14, bench 16 of 16; SIGNOFF PARTIAL pte-c0 (not signed off): 2 passed

In signoff-r15-c0 every one of the 12 runs passed at 869 ps. The one failing item is the pending
row of the old case, which the sign-off now rejects:

::

   fail pending/run/test=backpressure: nothing fails under the pending row pte-c0:bench:run/test=backpressure: remove the row

C0's sign-off printed "the runs took 43 s in all; over 40 s makes gatesim and mutants slow".
The machine's load average was near 12 during these runs: A0's 12 runs took 33.5 s of processor
time against 28 to 30 s in earlier runs of the same testbench, for 0.9% more simulated time.

The five rows of ``signoff/pending`` for C0 were then removed. With the corrected testbench the
sign-off's function checks passed on every grade:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Verdict
   * - signoff-r15-gates-a0, -b0, -b1, -rect
     - design, bench, gatesim (both netlists, three random starts and all ones)
     - every check passed on each grade (gatesim 336 to 389 s)
   * - signoff-r15-mut-a0, -b0, -b1, -rect
     - coverage, mutants, with the power rules testbench as extra testbench
     - every check passed: lines and branches 100%, mutants 29 of 30 and 20 of 20
   * - signoff-c0-r15
     - C0's whole sign-off
     - SIGNOFF FAIL pte-c0 (not signed off): 29 passed; failed: lock

The lock fails because ``tb/pte_tb.sv`` differs from its
locked copy, and the sign-off does not let the lock stand open as a pending row:

::

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 1 of 6 locked files are missing or changed: tb/pte_tb.sv
   SIGNOFF FAIL pte-c0 (not signed off): 29 passed; failed: lock; not applicable: frozen, antenna, levels, faults

The locked copies of the testbench and of the power rules testbench were later renewed from
commit 313c5d6. With them the lock passes, and C0's release run gives SIGNOFF PASS
(``runs/release-1.4.rst``).

Lane fill at full rate
======================

Design review R-16 keeps the full-rate fill runnable as a probe: ``make lane-fill-full-rate``
applies ``tests/cases/lane_fill_full_rate.patch`` to a copy of the testbench (``enable_probes(0)``
in place of ``enable_probes(1)`` in ``lane_wait_bound``, nothing else), and runs
``test=same_bank`` on A0's RTL at 980 ps with traffic seeds 1 to 6 from the zero start, and at
1.100 ns from starts 0 to 3. For each run it gives the ``returns_dropped`` counter at the first
counter check that failed, against the reference model's count; the difference is the returns
of live paths that the lanes dropped. The probe is not in CI or in the sign-off, and it fails
while any run fails.

Run lane-fill-full-rate (commit 5964c61, 10 runs in 11 s on four jobs):

::

   period   start  run                        verdict returns_dropped                first_failure
   980ps    0      test=same_bank,seed=1      PASS    276 (as the model)             -
   980ps    0      test=same_bank,seed=2      FAIL    569 (model 277, 292 more)      bank_rotation
   980ps    0      test=same_bank,seed=3      FAIL    429 (model 276, 153 more)      bank_rotation
   980ps    0      test=same_bank,seed=4      FAIL    553 (model 276, 277 more)      bank_rotation
   980ps    0      test=same_bank,seed=5      FAIL    577 (model 277, 300 more)      bank_rotation
   980ps    0      test=same_bank,seed=6      PASS    276 (as the model)             -
   1100ps   0      test=same_bank             FAIL    569 (model 276, 293 more)      bank_rotation
   1100ps   1      test=same_bank             FAIL    569 (model 276, 293 more)      bank_rotation
   1100ps   2      test=same_bank             FAIL    569 (model 276, 293 more)      bank_rotation
   1100ps   3      test=same_bank             FAIL    569 (model 276, 293 more)      bank_rotation
   lane fill at full rate: 8 of 10 runs fail (10 expected)

The first failure of every failing run is ``bank_rotation`` on the descriptor port (a descriptor
from the slot bank that the rotation did not expect), the first sign of the lanes' extra drops;
the counter check follows. The four starts at 1.100 ns give the same counts. Seeds 1 and 6 at
980 ps pass; their traces were not read.

The probe on B2
---------------

B2 holds a slot bank for a waiting lane read (specification, section *Slot-bank order*), and its
own bench (``eco/b2/bench.patch``) fills ``lane_wait_bound`` at full rate: it holds every return
of slot banks 0 and 2 until both are full, runs 3,000 cycles in that state, fails on any rise of
``returns_dropped`` there, and prints ``FIGURE r16_probes_per_kcycle``. ``make
lane-fill-full-rate-b2`` runs that bench unchanged on B2's RTL with the same seeds and starts.

Run lane-fill-full-rate-b2 (commit a9be9ad, 10 runs on four jobs):

::

   period   start  run                        verdict returns_dropped                first_failure
   980ps    0      test=same_bank,seed=1      PASS    276 (as the model)             -
   980ps    0      test=same_bank,seed=2      PASS    277 (as the model)             -
   980ps    0      test=same_bank,seed=3      PASS    277 (as the model)             -
   980ps    0      test=same_bank,seed=4      PASS    277 (as the model)             -
   980ps    0      test=same_bank,seed=5      PASS    278 (as the model)             -
   980ps    0      test=same_bank,seed=6      PASS    277 (as the model)             -
   1100ps   0      test=same_bank             PASS    276 (as the model)             -
   1100ps   1      test=same_bank             PASS    276 (as the model)             -
   1100ps   2      test=same_bank             PASS    276 (as the model)             -
   1100ps   3      test=same_bank             PASS    276 (as the model)             -
   lane fill at full rate: 0 of 10 runs fail (10 expected)

The 276 to 278 drops are the flooding lanes' returns beyond their queues, which the model
allows. The same bench on B1's RTL at 943 ps (``make lane-hold-fault``, run lane-hold-fault,
commit a9be9ad) fails as it must:

::

   BENCH FAIL cycle 24089 test same_bank: lane_wait_bound: 212 returns of live paths dropped with slot banks 0 and 2 full

Its first failure is ``issue_one_in_fourteen`` at cycle 22927, the generator's floor in B2's
specification (no descriptor in 14 cycles with two banks roomy, sure-free counts 0, 71, 0 and
49); why B1's generator stalls there was not traced. A copy of B2's RTL whose holds never rise fails
B2's bench from start 0 at the RTL assertion ``lane_wait_bounded`` (a lane read waiting 16
cycles), and from start 1, with the assertions left out, at ``issue_one_in_fourteen`` and then on
the same 212 drops (run hold-zero, commit a9be9ad). B1's bench passes that copy, which is why
the locked bench could not tell B2 from B1 (review finding B2-1). The generator sends 629
probes per 1,000 cycles in R-16's state on B2 at 943 ps, against about 800 on B1, whose lanes
drop the returns instead.

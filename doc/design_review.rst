==========================
Design review of the plan
==========================

The plan was reviewed before any design work, by reading only the
requirements and the plan and working concrete cases through it by hand. Each
finding below is a fault shown with its failing case. The plan has been fixed
as stated, and each fix is covered by a testbench run (``test=NAME``), by the
protocol models (``make model``) or by a sign-off run. No flow was run for the
review.

DR-1 to DR-6 come from the first reading. DR-7 to DR-12 come from a second
reading of the fixed plan, DR-13 from the protocol models, which follow the
RTL cycle by cycle, DR-14 from the testbench and DR-15 from the mutants. R-10
comes from a review of the released specification and is fixed in the third
grade, B1, and R-13 and R-14 from reviews of B1's layout. R-15 comes from a
reading of the testbench after C0's sign-off failed on one of its cases, and R-16 from the probe
of the testbench at every period that R-15 made. R-16 is fixed in the fourth grade, B2, and stays
open as an erratum of A0, B0, B1, pte-rect and C0. R-17 comes from a reading of the
build's restart rules. B2-1 to B2-10 and R-18 come from one reading of the specification's
section *Slot-bank order* and the plan's section *B2* before B2's RTL was written. The reader
built the intended RTL in a scratch copy, ran it on the testbench and on R-16's probe, and read
the slack of the joined nets on B1's layout. B3-1 to B3-7 come from one reading of the plan's
section *B3* and the specification's *Slot-bank order* before B3's RTL was written, with the
intended RTL built in a scratch copy of B2's and run on B2's testbench and on the plane-failure
case, and B2's netlist traced from the pointer's inputs. The section was then rewritten with the
fixes below, which came from that reading, and the rewritten section was not read again as a
whole. B3-8 and B3-9 come from the model of B3's bank order (``model/bank_order.m``). R35-1 to R35-11 come
from one reading of the plan's B3 subsections *Health unit rate*, *Filter shift*, *Scan enable* and
*Layout* and of the specification's *Health rules*, *Filter arithmetic*, *Throughput* and *Requests
that meet*, in the first form of the mend (the second head was checked only in the other half of
the mask, through the decision's own word select split in two). The reader did not read the RTL
and worked the rates with cycle models of its own. The subsections were rewritten with the fixes
below and not read again as a whole. RT-1 to RT-5 come from a
reading of the plan's section on the rectangular derivative before its first
layout, against the requirements and the derivative's own targets. FG-1 to
FG-5 come from a reading of the plan's section on the faster grade C0 against
the requirements and C0's targets, with each path budget recomputed from the
path report that it was worked from. The section was written after C0's first
trial, c0-1, had reached global route, and read while c0-1 was routed. The broken
variants named below are those of ``make model-mutants``, each of which must
fail with its own error.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - With ``descriptor_ready`` registered at the pin, a one-cycle dip in
       ready drops descriptor D2 and sends D3 twice. The dropped probe later
       counts as a false loss. ``s_axi_bready`` and ``s_axi_rready`` repeat a
       response in the same way.
     - The three ready inputs drive their output register's load enable
       straight from the pin, which leaves 60% of the cycle (50% for AXI).
     - ``test=ready_dips``
   * - DR-2
     - high
     - Slot 37 times out and is freed at edge F and allocated again at F+2.
       A late return that read the old entry (generation 1) at F+1 passes the
       check and frees the new probe's slot at F+3. The old path gets a loss
       and a good sample for one probe, and the new probe is never charged. A
       global generation would repeat on a reused slot.
     - A generation per slot, incremented at allocation. The free list
       refuses frees for a recently allocated slot, and a good event goes out
       only after the free list accepts.
     - ``make model`` (slot protocol, variants with a 1-cycle window and
       with pending slots not refused), ``test=slot_races``
   * - DR-3
     - high
     - Health requests sent only at threshold crossings. Destination 17 keeps
       its last path 15 after its clear is refused. When paths 0 to 7
       recover, path 15 keeps losing but never crosses again and stays in the
       bitmap. A threshold lowered from 8 to 4 while a streak is at 6 never
       fires.
     - Requests follow levels after every update. The health unit drops
       requests that change nothing or would clear a last path.
     - ``test=health``, ``test=axi_reset``
   * - DR-4
     - high
     - Record banks have one port. Event A reads bank 0 at cycle 10 and
       writes it at 13, when event D reads bank 0. If the read wins, A's
       write-back goes over a stale half and an update is lost. A run on one
       bank cannot go at one event a cycle.
     - The write wins and the read waits a cycle. Reads that hit the
       forwarding registers are skipped, and forwarding compares bank and
       word. A record-window read waits only for a write under way and holds
       back new events on its bank. Filter *k* owns consecutive banks placed
       together. A run on one bank is specified at one event every two
       cycles.
     - ``make model`` (filter pipeline, variants where the read beats the
       write, forwarding compares the word only, or the write stage ignores
       the word just written), ``test=same_bank``
   * - DR-5
     - medium
     - Counters on ``axi_clk`` see every other core edge, so 1,000 probes
       count as 500. A one-cycle ``axi_clk`` request seen by the core for two
       cycles acts twice, and a one-cycle ``clk`` response launched on the odd
       edge is never seen.
     - Counters on ``clk``. The core tracks the ``axi_clk`` phase, takes
       each AXI request once and holds each response as a level until it is
       taken.
     - ``test=axi_phase``, ``test=workload``
   * - DR-6
     - high
     - With a 16-bit send time in ns and an unbounded timeout, a timeout of
       65,535 ns or more never expires. Lost probes keep their slots, and
       after about 4 million probes with one dead path the pool drains and
       probing stops.
     - Send time in 4 ns units (bits 17:2, wrapping at 262 us), a 15-bit
       timeout (131 us at most) and a scanner sweep of at most 16,384
       cycles.
     - ``test=backpressure``
   * - DR-7
     - high
     - The send time was taken when the descriptor was built. A descriptor
       held by a low ``descriptor_ready`` counts its wait as RTT, and one held
       longer than the timeout is charged as a loss before it has left.
     - The slot entry is written when the descriptor is taken. Until then the
       slot is pending and every free request for it is refused.
     - ``make model`` (slot protocol, variant with the send time taken at the
       entry write), ``test=backpressure``
   * - DR-8
     - medium
     - A recovering path whose loss estimate is still over its threshold
       reaches its good streak and asks for a clear and a restore on one
       update. Two requests per update exceed the health unit's one a cycle,
       and the result depends on their order.
     - One request per update at most. A loss asks only for a clear and a
       good return only for a restore.
     - ``test=health``
   * - DR-9
     - high
     - A lane stalled behind a full filter queue holds an outcome whose slot
       entry it has already read. Meanwhile the slot is freed, allocated and
       written again, and the lane's free request arrives after the refusal
       window and frees the next probe's slot.
     - A lane or the scanner reads a slot only when it can hold the outcome,
       so its free request follows the read after a fixed latency. The
       refusal window is sized from that latency.
     - ``make model`` (slot protocol, variants with a 1-cycle and a 4-cycle
       window), ``test=slot_races``
   * - DR-10
     - high
     - After a core reset the walk, the slot order and the generations start
       again as before it. The return of the first probe sent before the
       reset names the same slot, generation 1 and the same path as the
       first probe after it, and is taken as that probe's return.
     - A quiet period after initialization, equal to the timeout, in which no
       probe is sent and every return is dropped.
     - ``test=core_reset``
   * - DR-11
     - high
     - The banks were taken in strict rotation, so every probe with a given
       index[1:0] used the same slot bank. With one spine link dead, all
       probes of that bank are lost, its 256 slots stay held until they time
       out, and the rotation waits at that bank, which stops all probing.
     - The rotation skips a bank with no free slot. It also skips a bank whose
       port the entry write takes in that cycle, so the write wins and the
       generator's read goes to the next bank.
     - ``test=slot_races``, ``test=workload``
   * - DR-12
     - medium
     - Hold on paths between ``clk`` and ``axi_clk`` was signed off with no
       skew between the two clock ports. A chip that delivers ``axi_clk``
       later than ``clk`` fails hold on the shared edge.
     - The integration notes state a maximum skew of 10 ps between the two
       ports, and the constraints add it to the uncertainty between the two
       clocks in both directions.
     - timing sign-off, hold at the fast corner
   * - DR-13
     - medium
     - Record-window reads took only idle bank cycles. A window request in
       cycle 0 and events on both words of bank 0 in cycles 1 and 2 keep the
       bank reading and writing, so the read never finds a free cycle and
       the AXI read waits as long as the run lasts.
     - A waiting window read holds back every new event for its bank and
       starts in the first cycle in which the bank is not written, at most
       two cycles later.
     - ``make model`` (filter pipeline, variant with window reads in idle
       cycles only), ``test=same_bank``
   * - DR-14
     - low
     - The plan promised a probe every cycle while a slot is free. With
       slot banks 0 and 1 full, each probe's entry write lands four cycles
       after its allocation on the bank whose turn it is, once in five
       cycles: 320 probes in 400 cycles, and 160 with one bank left.
     - The specification gives the rate by free banks: one a cycle with
       three or four, at least 3 in 5 with two, at least 1 in 3 with one.
       An odd write distance was tried and not kept (see the plan's bank
       budget).
     - ``test=slot_races`` (windows ``two_banks_left`` and
       ``one_bank_left``)
   * - DR-15
     - medium
     - The plan did not say in which order the crossbar takes the events
       of several sources for one filter. With a pointer that stays on
       lane 1 after lane 1's own grants, lane 1 flooding record bank 0
       holds back every event of lane 2 for as long as it has one. Lane 2
       then drops returns although it sends only one in five cycles, and
       each dropped return is later charged to its path as a loss.
     - Round robin over the four lanes and the scanner, from the source
       after the one granted last. A source with an event waiting is
       granted before any other source is granted twice, and a lane that
       sends a filter no more than its share never drops a return.
     - ``test=same_bank`` (check ``lane_wait_bound``)
   * - R-10
     - medium
     - The health rules give the streak rule an off value but not the loss
       rule. With loss_streak_threshold = 3 and loss_threshold = 0 or 1, a
       path is cleared at its first loss, because after any loss loss' is
       at least 256 >> c, which is 2 or more for every loss_shift. A
       loss_threshold of 255 still clears once the estimate saturates, so
       software cannot run the health unit on loss streaks alone.
     - In B1 a loss_threshold of 0 turns the loss rule off (the
       specification, section *Health rules*). A0 and B0 keep their rule.
       B1 is a metal-only ECO of B0 on spare gates.
     - ``test=health`` on B1, which goes on into ``loss_rule_off``. The
       same patched run fails on B0's RTL (see the record of B1's ECO).
   * - R-13
     - low
     - B1's metal-only ECO changes wires on 13 of the 17 layers (M1 to M7)
       for 12 spare gates. The router rebuilt the loss terms' via stacks up
       to M7, moved pieces of two nets outside the change, among them
       ``clknet_leaf_0_axi_clk``, and branched the taps of threshold bits 2
       and 4 from M4 and M5.
     - None kept. A route that held every existing wire, took the bits at
       their registers and joined each AND2 at its term's old driver left V4
       to M9 unchanged, but missed setup at SS by 0.04 ps on filter 3, whose
       nearest free AND2 stands 14.5 um from the driver. B1 stays as
       released.
     - Runs b1-eco-4 and signoff-r13 (``make b1-held``, record of B1's ECO)
   * - R-14
     - low
     - The held-wire route of R-13 chose its spares in one order only: filter 3's
       loss term got an AND2 14.5 um from its old driver after filter 2 had
       taken the other AND2 of the same island, and setup missed by 0.04 ps.
     - None kept. A second held-wire run gave the four terms their gates
       together, the tightest first, each the candidate (an AND2, or a NAND2
       with an INV) with the most estimated slack. Every term took the AND2
       that it had before, the route and the miss were the same, and the other
       AND2 stood 0.2 um farther from filter 3's join: the order was not the
       cause, the detour to the held join is. B1 stays as released.
     - Runs b1-eco-5 and signoff-r14 (``make b1-held``, record of B1's ECO,
       section *Gates chosen together*)
   * - R-15
     - high
     - The case ``rtt_saturates`` in ``test=backpressure`` holds one return
       for 70,000 cycles and expects the smoothed RTT at its ceiling of
       16,383 units (65.5 us). The testbench advances NIC time by the period,
       so the hold is 68.6 us at 980 ps and 66.0 us at 943 ps but 60.8 us at
       869 ps, where the RTL and the reference model rightly keep 15,208
       units. The case tested saturation only at 936 ps or more, and it
       failed C0's sign-off on correct RTL.
     - The hold is ``cycles_for_units(17150)``, 68.6 us at any period, and
       the case first checks that 17,150 units lie within the timeout less
       64 units, so that the late return never races its slot's timeout. The
       check itself is unchanged. The run's watchdog follows the largest
       timeout. Every other fixed count of cycles in the testbench was read
       and is either derived from the period or counts cycles of the design.
       A probe at 0.800 and 1.100 ns found one more case that depends on
       alignment: ``lane_wait_bound`` filled its held returns at full rate,
       which could take every slot of two slot banks, and the lanes then
       dropped returns that the case counts as kept (seeds 2 to 5 fail the
       same way at 980 ps). The fill now runs at half rate, as the
       specification's rates assume returns spread over the slot banks.
       R-16 later found that ordinary work reaches that state; it is open.
     - Probe runs probe-800-0 to -3 and probe-1100-0 to -3, runs
       bench-869, -943 and -980 (starts 0 to 3), rtt-saturates-fault (a copy
       whose round trip saturates at 14'h3ffe fails the case at 869 ps), the
       function runs signoff-r15-gates-a0, -b0, -b1 and -rect and C0's whole
       run signoff-c0-r15 (record *The testbench at every period*)
   * - R-16
     - medium
     - Closed in B2, open as an erratum of A0, B0, B1, pte-rect and C0.
       Lanes starve behind the probe generator when two slot banks
       are full. Failing case: ``lane_wait_bound`` in ``test=same_bank``
       with its fill at full rate (the testbench before R-15), at 980 ps
       with traffic seeds 2 to 5 and at 1.100 ns from every start. The held
       returns of record bank 0 take every slot of slot banks 0 and 2. The
       generator is ahead of lane reads in the slot-bank order and reads and
       writes banks 1 and 3 in every cycle, so lane reads wait up to 22
       cycles and the lanes drop returns of live paths (293 at 1.100 ns).
       The scanner later charges each of them to its path as a loss, so the
       health unit can clear a live path. In that state every return in
       flight belongs to banks 1 and 3 and cannot be spread over the slot
       banks: probes at 4 in 5 on two banks need 1.6 accesses a cycle and
       their returns 0.8 more, against the two banks' 2. The state needs
       only a set of dead paths that share path[2:0] and fill two slot
       banks before their timeout, which is the engine's ordinary work, so
       the specification's assumption that returns spread over the slot
       banks does not hold here.
     - Closed in B2: a bank that a lane asked for while it was busy is
       held from the generator for a cycle, while at most two slot banks
       have free slots and for 16 cycles after (specification, section
       *Slot-bank order*). B2's testbench fills at full rate, and an RTL
       assertion bounds a lane read's wait at 15 cycles. Open as an erratum
       of A0, B0, B1, pte-rect and C0, whose design and locked testbench
       are unchanged, and whose probe (``make lane-fill-full-rate``) still
       fails.
     - B2: sign-off run signoff-b2-1 (bench with the full-rate fill),
       lane-fill-full-rate-b2 (10 of 10 pass), lane-hold-fault (B2's bench
       fails on B1's RTL at 943 ps). A0: probe run lane-fill-full-rate,
       8 of 10 runs fail (record *The testbench at every period*, section
       *Lane fill at full rate*)
   * - R-17
     - low
     - A change to the testbench alone made the patched copy of B1's sources again, and B1's
       synthesis followed that copy's date, so the next make redid B1's synthesis and ECO
       although no RTL had changed. A dry run (``make -n``) could not show which stages a build
       would redo: it listed every stage behind a sum file, and the stage makes of pte-rect and
       C0 did not run in it.
     - B1's synthesis follows a sum of the patched RTL, the constraints and the synthesis
       script. The sum files name each file by its path in the project, and the sums, the
       patched copy and the stage makes (the layout flow's, pte-rect's and C0's) run even under
       ``make -n``, in the same dry-run mode. The bench runs read the patched copy, which is
       made again whenever the bench changes.
     - Runs restart-bench-edit (a bench-only edit: no synthesis or layout step listed for B1,
       pte-rect or C0) and restart-rtl-edit (an RTL edit: their synthesis and the restarts
       listed), on release 1.4's build
   * - RT-1
     - high
     - In a 206.28 um die the VSS strap on M9 whose centre lies inside the
       core at x = 205.08 um is 4 um wide and ends at 207.08 um, 0.80 um past
       the east edge where the scheduler abuts. The grid builder does not
       trim a strap whose centre is in the core (A0's VDD strap at 217.58 um
       passes its core by 0.34 um). The strap is a supply pin of the block,
       so a VSS pin shape would stand on the scheduler.
     - The die is 207.36 x 151.47 um (31,409 um2, core 205.20 x 149.31 um,
       59.98% at A0's sizes), and the strap ends 0.28 um inside the die.
     - pte-rect's sign-off (routing, lvs) and ``make views-check-rect``,
       which holds the abstract's pins and obstructions to the outline
   * - RT-2
     - medium
     - With the lower regfile 4 um above the record row, its halo meets the
       record banks' halos, and it covers 7.6 um of filter 3's 10 um
       channel. The channel's 252 um2 of rows then hold filter 3's
       1,143 cells (about 180 um2) with no row into the logic band, 71%
       locally against a placement density of 0.50.
     - The lower regfile stands 12 um above the record row (y = 55.1 um) and
       the bitmap pins move to y = 55 to 115 um, the descriptor pins to
       118.5 to 149 um. The channel opens through 8 um of rows.
     - The placement and congestion map of pte-rect's first layout (run
       record *pte-rect floorplan trials*)
   * - RT-3
     - low
     - The plan put the record row's start at 31.4 um. From there the grid
       point of the spare grid at (113.08, 17.08) um lies more than half a
       pitch from filter 1's channel and is dropped, which leaves 35 islands.
     - The plan gives the start exactly (now 32.52 um, with the wider core)
       and counts the islands against it: with the wider core the point at
       (81.08, 17.08) um is the one dropped, which leaves 29 grid islands
       and 6 unit islands, 490 gates (1.0%).
     - The spare count of ``make targets`` on pte-rect
   * - RT-4
     - low
     - The plan said the M9 straps stand at x = 5.08 + 25k um, alternately VSS
       and VDD, which puts VDD at 30.08 um and contradicts the bump columns.
       A0's straps are VSS at 5.08 + 25k um and VDD at 17.58 + 25k um.
     - The sentence is corrected. The section *Power* of A0, which still
       gave the first grid's pitches and widths, now follows the grid script.
     - pte-rect's ir check with the bump list of ``signoff/rect_bumps.toml``
   * - RT-5
     - low
     - The plan asks for 16 balanced chains, but chain 0 holds the 273
       ``axi_clk`` flops and chains 1 to 15 hold 852 ``clk`` flops each.
     - Chains are balanced within each clock domain, because the flow has no
       lockup latch between domains. The plan says so.
     - The floorplan check (one clock a chain, at most 1,000 flops) and
       ``make scan-shift`` on pte-rect
   * - FG-1
     - high
     - The plan said that clocking the record banks ahead of the filter's
       registers gives the read side that amount and the write side less
       hold repair. The write side is captured at the bank, so a bank clock
       earlier by *d* also takes *d* from it: read and write slack at 869 ps
       sum to -38.4 - 38.1 = -76.5 ps whatever *d* is. Only removing the
       write side's hold buffers could add to the sum, and the path holds
       101.9 ps of them, short of the 106.5 ps that the sum plus a 15 ps
       allowance on each side needs. The read side alone needs *d* of about
       53 ps, which puts the banks 44 to 56 ps before the clk mean, outside
       the 43.5 ps window (5% of 869 ps).
     - The plan closes the loop's sum in logic (synthesis at 869 ps) and by
       keeping hold repair off the shared segment, uses skew on the banks
       only to split what remains, and gives each skewed bank its own target
       inside the window, held by the own checks.
     - Trial c0-1 (run record *C0 trials*): synthesis at 869 ps took the
       read side's logic from 561.5 to 510.5 ps, and the loop met at
       sign-off with no skew on the banks; ``make targets`` on C0 holds
       every sink, the 20 macro clock pins included, to the window
   * - FG-2
     - medium
     - The plan said that the bank's clock reaches it 66 ps after the filter's
       gated registers. That compares the bank's late arrival (380.0 ps) with
       a register's early one (313.9 ps). On one corner they lie 10.6 ps
       (late) and 15.2 ps (early) apart; the 52.9 ps of skew is mostly OCV on
       about 280 and 227 ps of unshared branches, net of the 13.2 ps credit.
       The pipeline clock gate's 144 ps lead mixes the corners in the same
       way: it is 111 to 133 ps on one corner.
     - The plan gives the cause as OCV on unshared branches, the gain of a
       shared branch (11 to 15 ps) and its limit at the clock gate's input,
       and the clock gate's lead as 111 to 133 ps.
     - ``flow/path_classes.tcl`` on each trial, which prints the launch and
       capture arrivals of every class's worst path
   * - FG-3
     - medium
     - The budget table left out two classes that fail at 869 ps unchanged:
       the filter's own pipeline loop (``write_path[3]`` to
       ``health_credits[2]``, 888.6 ps, +54.5 ps at 943 ps and -19.5 ps at
       869 ps) and the crossing from ``cfg_timeout`` to ``core_ready``
       (903.5 ps with 39.4 ps of uncertainty, +39.5 ps at 943 ps and
       -34.5 ps at 869 ps).
     - Both rows are in the table, with what each needs (about 35 and 50 ps
       with the route allowance) and their fix, synthesis at 869 ps.
     - The class table of c0-1 at sign-off's extraction: filter loop
       +47.8 ps, and the crossing no longer among the worst of its class
   * - FG-4
     - low
     - The plan said the banks need 55 ps of hold derated. The constraints
       derate cell delays only, and the banks' hold check stays at its 50 ps,
       with 8 ps of uncertainty on top.
     - The plan says 50 ps of hold plus 8 ps of uncertainty.
     - C0's sign-off (slack, hold at FF and SS)
   * - FG-5
     - low
     - The plan counted the filter's placement against its banks as a fix.
       pte-rect already has A0's facing pairs with each filter in its
       channel, and the worst read and write paths carry 7.0 and 5.2 ps of
       wire, so placement can gain little.
     - The plan says so and puts placement last among the loop's fixes.
     - The class table of c0-1 (wire on the worst read and write paths)
   * - B2-1
     - high
     - The first specification kept the rates of *Probe generation* for two
       banks and one (3 in every 5 cycles, 1 in every 3) "while no bank is
       held", which no bench can see at the ports. R-16's probe on a
       scratch copy of B2 dropped no live return but failed
       ``issue_three_in_five`` 74 to 265 times in 6 of 10 runs, and the
       locked bench could not tell B2 from B1: holds were active in no
       judged window, so a hold stuck at 0 survived.
     - The specification keeps those rates while no return for a slot in
       those banks has been presented in the last 272 cycles, and adds a
       floor of one descriptor in every 14 cycles there. B2's bench
       (``eco/b2/bench.patch``) judges both, fills ``lane_wait_bound`` at
       full rate and fails on any live return dropped in R-16's state.
     - signoff-b2-1 (bench), lane-fill-full-rate-b2, lane-hold-fault, and
       run hold-zero, in which a copy with the hold stuck at 0 fails B2's
       bench (record *The testbench at every period*, section *The probe
       on B2*)
   * - B2-2
     - high
     - With one slot bank full and three free, nothing is held, and with
       every return coming back B2 dropped 636 live returns in 6,000 cycles
       (43 to 150 at 7 in 8). Holding there too removed the drops but broke
       the locked rule of one probe a cycle with three or four banks.
     - Not fixed in B2: recorded as R-18 and stated in the specification.
     - R-18
   * - B2-3
     - medium
     - The generator's rate in R-16's state, 2 / (2 + f) = 0.70, is a
       ceiling: the scratch copy gave 0.61 with f = 1, and the throughput
       row "free slots in at least two slot banks" contradicted the rates
       for two banks.
     - The specification calls 2 / (2 + f) a ceiling, gives the measured
       rate and the 14-cycle floor, and the throughput row reads three or
       four banks.
     - signoff-b2-1 (``bench_r16_probes_per_kcycle``)
   * - B2-4
     - medium
     - ``few_free_banks`` reads the group search's registers, which leave
       out the candidate slot and see a free two cycles late. A slot freed
       by a timeout in a full bank shows a third bank free for at least
       three cycles, the holds stop, and the generator can read and write a
       waited bank once more in each such cycle, so the 15-cycle bound
       fails in R-16's field state.
     - Holds are made while at most two banks show free slots and for 16
       cycles after, kept by a four-bit count in the free list.
     - The RTL assertion ``lane_wait_bounded`` in every bench run of B2
   * - B2-5
     - medium
     - The plan joined the hold on the busy net or the offer, whose paths
       through the urgent scanner keep 22.6 ps in B1 (B1's worst is
       10.4 ps). A two-input gate and its wire would leave 3 to 8 ps. The
       first ECO also showed that taps on the lane request and grant nets
       lie on B1's critical lane grant path: their new loads took it from
       +10.8 to +1.3 ps.
     - The hold joins each bank's offer on the ``candidate_valid`` pin of
       the offer gate, and each tap of a request or busy net goes through
       one small cell at the tapped driver. A lane refused by the
       generator's own read needs no hold, because that bank has no free
       slot ready in the next cycle, so the hold reads the busy nets and no
       grant net.
     - Paths through the joined nets before and after the ECO, and
       signoff-b2-1 (slack)
   * - B2-6
     - low
     - The plan put the new flops in chains 1 to 4, which run through the
       filters and lanes, not the slot table.
     - Each new flop joins the chain whose register is nearest, one new flop
       a chain.
     - The scan shift check on B2's final netlist (all 16 chains)
   * - B2-7
     - low
     - The plan chose the new flops' clock leaf by the tree's mean, which
       says nothing of the paths.
     - Each new flop takes the clock net of the nearest register, and the
       targets check judges every sink against the 47 ps window.
     - The targets check on B2's final layout
   * - B2-8
     - low
     - Some signals that the plan tapped need not exist as nets in B1.
     - The taps are found by simulation, and no net carries ``lanes_open``
       or ``|lane_owner[0]``, so the hold reads the busy nets instead.
     - The taps' run and the equivalence proofs
   * - B2-9
     - low
     - With the scanner's read granted within 20 cycles, a sweep takes up to
       21,504 cycles, not 16,384, in every grade.
     - The specification and the plan give 21,504 and 21,568. The locked
       bench allows 20,000 cycles for a sweep, which is listed as a weakness.
     - None: the worst case needs descriptor bursts aligned with the scan
   * - B2-10
     - low
     - *Probe generation* did not list a held bank among the reasons to skip
       a bank.
     - It does now. The rule of at most 16 descriptors passing over a bank
       with free slots holds (largest gap 9 on the scratch copy).
     - Every bench run (``bank_rotation``)
   * - R-18
     - medium
     - With one slot bank full and three free, lanes can drop returns of
       live paths when more than about three quarters of the probes come
       back: each of the three banks then needs about (2 + f) / 3 of its
       cycles. The dropped slots leak until their timeout and can drain
       the pool into R-16's state. In the field the state comes from the
       bank order, which follows path[3:0] at full rate (B3-2), so one
       dead plane of 16 fills one bank.
     - Closed for B3 at its cause: the bank order no longer follows the
       path, so the network, which cannot see the slot, does not bring one
       bank to full while three stay free. A testbench that holds the
       returns of one bank still reaches the state, and B3 drops there as
       B2 does (specification, *Slot-bank order*). Open as an erratum of
       A0, B0, B1, B2, pte-rect and C0.
     - ``make plane-failure`` and ``make plane-failure-b2`` fail (one bank
       full of dead probes, up to 56 live returns dropped on B2);
       ``make plane-failure-b3`` passes 10 of 10; ``make bank-order-fault``
   * - B3-1
     - high
     - A skip of one bank at a group's end is taken up at full rate. With
       ``descriptor_ready`` high the generator writes a slot's entry four
       takes after taking it, so when the pointer skips the bank whose
       turn it was, it lands on the bank being written, and the take falls
       where it would have. With index 6 dead at TIMEOUT 1,000 units the
       plan's RTL filled bank 3 as B2 does (242 dead probes, 1 free slot)
       and dropped 19 live returns (B2 16).
     - The pointer moves on by the LFSR's two low bits at a group's end,
       which the write turns into one or two banks. The reviewer's copy
       with this step kept the fullest bank at 169 and passed.
     - ``make plane-failure-b3`` (fullest bank 83 to 88, no drop); the
       plane failure's rule that no bank holds more than half of the dead
       probes, in ``test=same_bank``
   * - B3-2
     - high
     - The stated cause was wrong. At full rate A0 to B2 take bank
       (*n* + *n* div 4) mod 4 plus a constant, which follows path[3:0],
       not path[1:0], and the quarter-dead field case spreads evenly and
       drops nothing on A0 and B2. ``model/bank_spread.py`` left out the
       write, so its rotation column was wrong.
     - The plan's *Cause, as measured* gives the runs, the field case is
       one dead plane of 16 (path[3:0]), and the script models the write
       four to six takes behind.
     - The plane-failure runs on A0, B2 and B3 (``runs/b3-eco.rst``)
   * - B3-3
     - high
     - With one bank full, a step breaks the three-bank rotation in which
       the written bank is always the one just taken: ``test=slot_races``
       missed an issue cycle with three banks free (bank 0 full) at cycle
       40018 on the plan's RTL.
     - The step is made only after all four banks have shown free slots for
       16 cycles (a settle count, loaded with 15 while a bank shows none),
       since a slot freed in a full bank shows four banks free for a few
       cycles (B2-4).
     - Every run of B3's testbench (``issue_every_cycle``), starts 0 to 3
   * - B3-4
     - medium
     - Nothing backed the rule of 16 descriptors for the step: the slot-bank
       model has no passed-over count and only two free banks.
     - The model ``bank_order`` counts the takes that pass over a bank with
       free slots, with three and four banks free and the step.
     - ``make model`` (at most 10 descriptors); ``bank_rotation`` in every
       bench run (largest gap 9)
   * - B3-5
     - medium
     - In B2's netlist each ``next_bank`` D pin is driven by an AO32 that
       merges the take, and the take comes late from the offer. A step
       added after it without the take would move the pointer on stalled
       cycles, and the plan's budget left out the take's path.
     - The step includes the take (``group_end``), and the plan budgets the
       take's path and the tap. The slack of the tapped and joined nets is
       read before and after.
     - The own equivalence proof of B3's netlist against its RTL;
       ``runs/b3-eco.rst`` (slack through the joined nets)
   * - B3-6
     - low
     - The group count equals the generator's path[1:0], since both step on
       every take and only the core reset clears them.
     - The plan says so, and keeps a count of its own to put no load on the
       path register, which addresses the entropy table.
     - Review of the text
   * - B3-7
     - low
     - The plan called B3 the fifth grade.
     - It is the seventh.
     - Review of the text
   * - B3-8
     - low
     - In every grade, an urgent scanner read of bank 0 at each turn of the
       pointer, with the generator stalling in between (banks 2 and 3
       taken, bank 0 read by the urgent scanner, bank 1 taken, 13 stalled
       cycles, and again), passes bank 0 over without limit: 17 takes at
       cycle 64 in the model, and the scanner can come back every 19
       cycles. *Probe generation*'s 16 descriptors did not allow for it.
     - The specification counts from the bank's last take or the last
       urgent read of it, and states that across such reads there is no
       bound. No bench run came near (largest gap 9).
     - ``make model`` (``bank_order``: at most 10 with B3's pointer);
       ``bank_rotation`` in every bench run
   * - B3-9
     - low
     - With ``descriptor_ready`` high and stalls of the generator timed to
       the pointer's phase, the model kept class path[1:0] = 1 on bank 0
       for 136 groups, more than the LFSR's period of 127.
     - The specification gives the bounds at a fixed pacing gap (7 groups
       for a class, 5 descriptors in a row for an entropy index) and says
       that timed stalls can hold a class longer. Traffic would have to
       follow the pointer's phase to do so.
     - ``make model`` (``bank_order``); ``make model-mutants`` (``path_tied``
       and ``single_skip`` fail with "class keeps its bank too long")
   * - R35-1
     - high
     - A checked head that would change something cost a decision cycle:
       with one queue holding only the decided head and another the checked
       one, no decision was made in the check cycle. With every update
       changing the mask the reader's model gave 983 probes per 1,000 cycles
       at ``FILTER_PIPES`` 2, where A0 to B2 give 1,000.
     - In its check cycle the checked queue is decided when no other queue
       has a head, and the check is then void, so the unit never leaves a
       decision cycle idle while a head waits.
     - ``test=health_rate``; ``make health-rate-b3`` (30 of 30 runs at
       ``FILTER_PIPES`` 2, 3 and 4)
   * - R35-2
     - medium
     - The specification promised no drop in any order with no condition on
       how many requests change the mask, and "up to two a cycle", which
       ``FILTER_PIPES`` 2 never reaches.
     - *Throughput* states the condition (most requests change nothing) and
       *Health rules* the rates for each ``FILTER_PIPES`` and the bound of
       2 / (good_streak_threshold + 1) changes per update.
     - Documents only
   * - R35-3
     - medium
     - A half split by mask word gains little in walk order: a word is 64
       consecutive paths, so with one fixed round trip the queue heads sit
       in one half and only about 3% of requests could be checked (the
       reader's model of one dead plane).
     - The check also takes a head in the decided head's word, which the
       read stage reads in that cycle. In walk order the heads lie in one
       word or the next, which is in the other half. A 4,096-way bit select
       of the check's own was laid out too and set aside: about 5,400 more
       cells, and 54.0% utilization at the floorplan against 52% +- 1.
     - ``make health-rate-b3``, dead plane with one fixed round trip and
       random lanes (15 of 15 runs, no drop)
   * - R35-4
     - medium
     - The check stage and the second pick had no timing budget.
     - The check reads registered inputs only (path, kind, queue, same
       word) through its half's select, in parallel with the decision's;
       the second pick adds a six-bit compare after the first. The
       layout's worst paths lie elsewhere (``runs/b3-layout.rst``).
     - The sign-off's slack check on B3's layout
   * - R35-5
     - medium
     - Three rules were unstated: the checked queue is not decided or
       checked again in its check cycle; a decision's change shows in the
       mask flops from the next cycle; and the order of changes to a word
       is kept because only decisions change it, not because of one queue
       per path.
     - The plan states all three. The RTL asserts that at most one entry
       leaves a queue a cycle and that the checked and the read-stage
       requests are for different paths.
     - Assertions in every bench run
   * - R35-6
     - low
     - The reset of the new state was unstated.
     - The core reset clears the check stage's valid flag and the marks.
     - ``test=core_reset``
   * - R35-7
     - medium
     - The plan named no stage for the other fields read by an update, and
       PACING could give a gap of neither value if its counter read the
       field every cycle.
     - The plan names them: loss_shift in the update stage, var_shift and
       HEALTH in the write stage, each in one cycle; PACING.gap is loaded
       into the gap count at the issue and only the count is read. A
       separate reading of every configuration field of B3's RTL found no
       other field read twice.
     - ``test=filter_shift_race``; the reading's unit simulation of one
       filter with FILTER and HEALTH changes at five edges (no mix in
       32,000 trials with the fix)
   * - R35-8
     - low
     - The specification did not list the mixed shift as an erratum, and its
       sum can wrap: srtt 16,383 and R = 16,383 with a going from 0 to 1 give
       8,191.
     - *Filter arithmetic* lists it, with the wrap, for A0 to B2, pte-rect
       and C0.
     - Documents only
   * - R35-9
     - medium
     - The port table gave scan_enable a 50% budget on ``clk`` without
       saying of which cycle, so it read as 471.5 ps in functional mode,
       which no sign-off timed.
     - The table says that the enable is 0 in functional mode and that its
       budget is a share of the 10 ns shift cycle, as the integration notes
       give it. The flow still times it at 50% of the core cycle.
     - B3's sign-off, shift mode
   * - R35-10
     - low
     - The plan left unstated whether the ``axi_clk`` chain's enables are
       timed, the minimum input delay, and which views carry the arcs.
     - The plan states them: both shift clocks are related, the minimum is
       0, and the functional timing models carry the arcs. A0 to C0 still
       hold the enable constant in sign-off (open).
     - The shift-mode paths from ``scan_enable`` to both clocks' flops in
       B3's sign-off (``runs/b3-layout.rst``)
   * - R35-11
     - low
     - ``make health-rate-b2`` did not exist, and B3 had no rate run.
     - ``make health-rate-b2``, ``health-rate-b3``, ``health-rate-b3-lanes``
       and ``health-rate-b3-lanes-quiet``, and ``test=health_rate`` in B3's
       bench.
     - ``make health-rate-b2`` fails 20 of 20 runs

In the RTL a record write comes two cycles after its read, not three as in
the case of DR-4. Same-bank events issued 1, 2 and 3 cycles apart still cover
the collision. The models also showed that the rule for two free requests on
one slot in one cycle can never apply, because every requester has the same
latency and a bank grants one read a cycle. The specification states that
property instead.

The review also recomputed these and found them sound: the macro area
(10,395 um2) and the outline at 52% utilization, pins per edge against edge
length, the port budgets at 980 and 943 ps, the macro paths with the 10%
derate, the two-stage find-first (about 530 ps) and the 3:1 select into the
smoothing add (about 640 ps) at 943 ps, the slot-table and entropy bank
budgets, the lane queue depth for a burst of 16 returns on all lanes, the
bitmap read latency, and the record, entropy and bitmap mappings over 4,096
paths. Static IR drop was not computed, because the plan gives no strap
widths, and it is judged at the first power grid.

Mutants that survived the sign-off
==================================

The mutants check of signoff-5 caught 28 of 30 mutants over all modules and
17 of 20 in control logic. Each survivor got a better test where a port can
show its change. Where none can, the reasoning stands below. The numbers are
those of the sign-off's draw.

.. list-table::
   :header-rows: 1
   :widths: 8 34 32 26

   * - Mutant
     - Change
     - Seen at the ports
     - Covered by
   * - 11
     - In the arbiter for filter 0, bit 0 of the next round-robin pointer
       is inverted when the filter has a credit and the grant goes to none
       of the three sources from the pointer on.
     - Yes. While lanes 1 and 2 both send events to filter 0, lane 1 keeps
       the grant and lane 2 is never served (DR-15).
     - ``test=same_bank``, check ``lane_wait_bound``
   * - 22
     - The core bridge's ``record_owed`` never rises.
     - No, see *Record read owed after an AXI reset*.
     - the reasoning below, not proved: from reset, with the register
       block, the bridge, the crossbar and the filters, the equivalence
       checker gave no answer in 1,938 s (run mutant22-proof), while the
       same job finds a copy in which ``record_busy`` never rises in 4 s
   * - 94
     - The register block raises ``s_axi_arready`` in every idle cycle
       instead of every other one, and also in the cycle after it has taken
       a read address.
     - Yes. ``s_axi_arready`` is high while a read waits for its response,
       so a master that raises ``s_axi_arvalid`` again has a second read
       taken, against one read at a time.
     - every run with an AXI read, check ``one_read_at_a_time``
   * - 98
     - Record bank 0 of filter 0 is enabled in every cycle.
     - No, see *Idle reads and idle clocks*. It breaks the power rule
       ``record_bank_access`` of the specification.
     - the power rules testbench (``tests/pte_rules_tb.sv``), every run
   * - 105
     - The clock gate of counter 5 (``returns_good``) is always open.
     - No, see *Idle reads and idle clocks*. It breaks the power rule
       ``counter_gate`` of the specification.
     - the power rules testbench, every run that reads counter 5 after an
       idle stretch

The bench checks the same rule for writes: ``s_axi_awready`` and
``s_axi_wready`` stay low while a write whose address or data they took
waits for its response.

With these checks, the sign-off's function checks (``--only
lock,design,bench,coverage,mutants``, run function-1) caught 29 of 30
mutants over all modules and 18 of 20 in control logic, on the same draw.
Mutant 11 failed ``test=same_bank`` and mutant 94 ``test=core_reset``.
Mutants 22, 98 and 105 survive, and coverage stayed at 100% of lines and
branches.

The specification now states the power rules that mutants 98 and 105 break
(section *Power rules*), and the power rules testbench checks them on every
run at the record banks' pins and the counters' gate enables. With it as the
extra testbench of each grade, the function runs of the corrected testbench
(signoff-r15-mut-a0, -b0, -b1, -rect and C0's signoff-c0-r15) caught 29 of 30
mutants over all modules and 20 of 20 in control logic, with 98 and 105 (97
and 105 in the draw of B1, pte-rect and C0, whose RTL is the patched copy)
caught by the power rules testbench. The design's own testbench alone still
catches 29 of 30 and 18 of 20, and only that figure counts at a release, so
98 and 105 will show as survivors in a release run. Mutant 22 survives, not
proved.

Record read owed after an AXI reset
-----------------------------------

``record_owed`` holds back a new read while the record window still owes the
data of a read that it accepted. In normal operation it changes nothing,
because ``record_busy`` rises with the request and falls at the same edge as
``record_owed``, and a busy bridge takes no read anyway. Only an AXI reset
alone clears ``record_busy`` and leaves ``record_owed``. We show that the
owed data then always comes back before the bridge can take any new read, so
``record_owed`` is never high in a cycle in which it would stop one. Edges
are ``clk`` edges unless named otherwise.

- The window accepts the read at edge A, in a cycle in which the bridge
  drives ``record_read_valid``. The AXI reset clears that valid at every
  edge at which the bridge sees the reset, so A is no later than the first
  such edge, and so no later than the last ``axi_clk`` edge of the reset
  (edge X).
- The filter that owns the bank starts the read in the first cycle in which
  the bank is not written. From the cycle after A the waiting read holds
  back new events for its bank, so only the two events already in the
  update and write stages can write it, and the read starts by the cycle
  after edge A + 2. Its data reaches the bridge in the cycle after
  A + 4, and ``record_owed`` falls at edge A + 5 at the latest.
- Every new read, of a record or of a counter, needs a new read address on
  the AXI side. The register block comes out of the reset with
  ``s_axi_arready`` low and raises it at the first ``axi_clk`` edge after X,
  takes the address at the second at the earliest and raises the core
  request at the third, edge X + 6. The bridge can take that request in the
  cycle after X + 6 at the earliest.

Since A is no later than X, ``record_owed`` has fallen at least one cycle
before the first cycle in which a new read could be taken. The bound holds
for a reset of any length and at any phase of the read, so no input sequence
can show the stuck ``record_owed``. ``test=axi_reset`` reaches this case
(``record_read_across_axi_reset`` drops the reset pin at the ``axi_clk``
edge that takes the read address or one or two cycles later, during a burst
on the record's bank), and its reads after the reset return their own
records. An attempt to prove the argument with the equivalence checker,
from reset and with the register block, the bridge, the crossbar and the
filters in full, ended with no answer after 1,938 s of its 2,700 s budget
(run mutant22-proof), so the argument stays unproved. The filter pipeline
model does not hold the bridge or the AXI side, so it cannot check it.

Idle reads and idle clocks
--------------------------

Mutant 98 ties the event term of record bank 0's enable to 1. In a cycle
with initialization or a write the macro's pins are as before, because the
write pin is unchanged. In a cycle with a window read or an event read the
address is as before. Only in a cycle with no access does the bank now read,
at the word that the head of the crossbar queue names. Every user of the
bank's output takes it in the cycle right after its own read: the update
stage selects the bank output only in the cycle after the event's read, and
forwarded events take a register instead, while the window takes the output
in the cycle after the window read. An extra read changes the output only
after its own edge, and no user looks at the output again before its next
own read. No output of the block changes, only the macro's read power.

Mutant 105 opens the clock gate of counter 5 in every cycle. The counter
takes zero on a reset or a clear and its value plus the increment otherwise,
and the gate used to open exactly for a reset, a clear or a nonzero
increment. Every extra edge therefore comes with a zero increment and
stores the value that the counter already holds. The sequence of counts,
and every counter read, is unchanged, and only the clock power of the
counter's 32 flops grows.

No port shows either mutant, but each breaks a power rule that the
specification now states (section *Power rules*): a record bank is enabled
only for a write or for a read whose data a user takes, and a counter's clock
gate opens only when that counter counts, clears or resets. The design's own
testbench may not reach inside the design (the sign-off's design check
counts such places and allows none), so the rules are checked by a second
testbench, ``tests/pte_rules_tb.sv``, which wraps the first and binds its
checkers to the macro and clock gate cells by type. The cells and their
instance names are the same in the RTL, in the mutants' flat netlist and in
both netlists of every grade, so the checks hold on all of them (runs
power-rules-netlists and power-rules-faults, record *Power rules*). The
sign-off counts that testbench for coverage and mutants but not at a
release, and its gate simulation runs only the design's own testbench.

Fixed order of the health queues
--------------------------------

Mutant 95 of B3's draw sticks the condition of the health unit's round robin
at 0 in the logic of ``next_queue``, so the round robin never moves and the
filters' queues are decided and checked in a fixed order, queue 0 first. The
unit still decides one request a cycle whenever a queue has a head, drops the
same kinds of request, and applies the requests of each path in order, so
every outcome that the specification gives is kept. It changes only which
filter's request goes first. The specification leaves the order of requests
from different filters free and bounds no request's wait. A queue that is
never first waits only while the queues ahead of it have a head in every
cycle, which needs one filter to take a request in every cycle, that is every
update on that filter's banks; with updates spread over the record banks, as
the rates of *Throughput* assume, each queue gets about a quarter of them and
empties between them. No port is known to show the mutant, and no test was
found that does within the specification's traffic; this is argued, not
proved, and the mutant is listed as a survivor of B3.

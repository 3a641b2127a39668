==========================================
Path telemetry engine: ports and registers
==========================================

The engine talks to four neighbours. The transmit scheduler takes probe
descriptors and reads the path-up bitmap, the four receive pipes hand over
returned probes, the PTP block supplies NIC time, and software configures and
reads the engine over AXI4-Lite. All ports except AXI are synchronous to
``clk``, and the AXI ports are synchronous to ``axi_clk``.

In this document a transfer "in cycle *t*" is one that is sampled at the
rising edge that ends cycle *t*. Data outputs are undefined while their valid
is low, and a testbench must not check them then.

Ports
=====

The budget is the share of the cycle that the logic outside the block may use,
as an input or output delay. The figures in ps are in the specification,
section *Port budgets*. The two resets are asynchronous and have no budget.

.. list-table::
   :header-rows: 1
   :widths: 25 6 6 9 8 46

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 980 ps at A0 and 943 ps at B0.
   * - ``axi_clk``
     - in
     - 1
     -
     -
     - AXI clock at half the core frequency. Its rising edges coincide with
       every other ``clk`` rising edge.
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - async
     - Core reset, active low, asynchronous.
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - async
     - AXI reset, active low, asynchronous.
   * - ``scan_enable``
     - in
     - 1
     - ``clk``
     - 50%
     - Scan shift. Must be 0 in functional mode, so its budget is a share of
       the 10 ns shift cycle.
   * - ``scan_in``
     - in
     - 16
     - chain's
     - 50%
     - Scan chain inputs. Unused in functional mode.
   * - ``scan_out``
     - out
     - 16
     - chain's
     - 50%
     - Scan chain outputs. Meaningless in functional mode.
   * - ``nic_time``
     - in
     - 32
     - ``clk``
     - 50%
     - Free-running NIC time in ns from the PTP block.
   * - ``return0_valid`` to ``return3_valid``
     - in
     - 1
     - ``clk``
     - 45%
     - A return is presented on this lane in this cycle. There is no
       back-pressure.
   * - ``return0_data`` to ``return3_data``
     - in
     - 64
     - ``clk``
     - 45%
     - The returned probe (see `Return`_).
   * - ``descriptor_valid``
     - out
     - 1
     - ``clk``
     - 40%
     - A descriptor is offered.
   * - ``descriptor_data``
     - out
     - 96
     - ``clk``
     - 40%
     - The probe descriptor (see `Descriptor`_).
   * - ``descriptor_ready``
     - in
     - 1
     - ``clk``
     - 40%
     - The scheduler takes the descriptor in a cycle where both valid and
       ready are high.
   * - ``bitmap0_read_valid``, ``bitmap1_read_valid``
     - in
     - 1
     - ``clk``
     - 40%
     - Read request on bitmap port 0 or 1.
   * - ``bitmap0_read_address``, ``bitmap1_read_address``
     - in
     - 6
     - ``clk``
     - 40%
     - Bitmap word (destination[7:2]).
   * - ``bitmap0_data_valid``, ``bitmap1_data_valid``
     - out
     - 1
     - ``clk``
     - 40%
     - Read data is valid in this cycle.
   * - ``bitmap0_read_data``, ``bitmap1_read_data``
     - out
     - 64
     - ``clk``
     - 40%
     - Bitmap word, bit {destination[1:0], index} = 1 for a path that is up.
   * - ``bitmap_ready``
     - out
     - 1
     - ``clk``
     - 40%
     - The bitmap ports serve requests. High from the end of initialization
       after a core reset.
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - ``axi_clk``
     - 50%
     - Write address handshake.
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``axi_clk``
     - 50%
     - Byte address. Bits 1:0 are ignored.
   * - ``s_axi_awprot``
     - in
     - 3
     - ``axi_clk``
     - 50%
     - Unused.
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - ``axi_clk``
     - 50%
     - Write data handshake.
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - 50%
     - Write data.
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - 50%
     - All zero means no write. Any other value writes the whole register.
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - ``axi_clk``
     - 50%
     - Write response handshake.
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - 50%
     - Always OKAY (0).
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - ``axi_clk``
     - 50%
     - Read address handshake.
   * - ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - 50%
     - Byte address. Bits 1:0 are ignored.
   * - ``s_axi_arprot``
     - in
     - 3
     - ``axi_clk``
     - 50%
     - Unused.
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - ``axi_clk``
     - 50%
     - Read data handshake.
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - 50%
     - Read data.
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - 50%
     - Always OKAY (0).

Every input is registered at its pin. ``descriptor_ready``, ``s_axi_bready``
and ``s_axi_rready`` also act in the cycle they are sampled, so a ready that
falls for one cycle neither loses nor repeats a transfer.

Handshakes
----------

- Descriptor. Once ``descriptor_valid`` is high, it stays high and
  ``descriptor_data`` stays unchanged until the descriptor is taken. Only a
  core reset withdraws an offered descriptor.
- Returns. A return is taken in every cycle in which ``returnN_valid`` is high
  and the engine is ready (see `Resets at the ports`_). All four lanes may
  present a return in the same cycle.
- Bitmap reads. A request in cycle *t* while ``bitmap_ready`` is high gives
  ``bitmapN_data_valid`` high and the word in cycle *t* + 3. Each port takes a
  request in every cycle, and the two ports are independent. Requests while
  ``bitmap_ready`` is low are ignored and give no data.
- AXI4-Lite. The slave follows the AXI4-Lite protocol and serves one write
  and one read at a time. The address and data of a write may come in either
  order or together. Every response is OKAY. Addresses are byte addresses of
  32-bit registers.

Formats
=======

A path is numbered {destination[7:0], index[3:0]}, so path = 16 x destination
+ index.

Descriptor
----------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Value
   * - 7:0
     - destination
     - path[11:4]
   * - 11:8
     - entropy index
     - path[3:0]
   * - 27:12
     - entropy value
     - the table's 16-bit value for the path
   * - 37:28
     - slot
     - 0 to 1,023
   * - 43:38
     - generation
     - 1 to 63, never 0
   * - 47:44
     - probe class
     - PROBE.probe_class when the descriptor was built
   * - 63:48
     - engine id
     - PROBE.engine_id when the descriptor was built
   * - 95:64
     - sequence number
     - the number of descriptors taken since the core reset ended, modulo
       2^32 (the first is 0)

Return
------

A return carries bits 63:0 of its descriptor, unchanged. It may be presented
only after its descriptor was taken, from the cycle after the take on. A copy
presented earlier is not allowed input: it can be taken as good.

- Bits 63:48 must equal PROBE.engine_id, or the return is foreign.
- Bits 37:28 (slot), 43:38 (generation) and 11:0 (index and destination) are
  checked against the slot entry.
- Bits 27:12 and 47:44 are not checked.

Slot entry
----------

Each of the 1,024 slots has a 34-bit entry in bank slot[1:0], word slot[9:2].

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Value
   * - 15:0
     - send time
     - ``nic_time[17:2]`` in the cycle before the one in which the
       descriptor was taken
   * - 23:16
     - destination
     - descriptor bits 7:0
   * - 27:24
     - entropy index
     - descriptor bits 11:8
   * - 33:28
     - generation
     - descriptor bits 43:38

After a core reset every entry is zero.

Path record
-----------

Each path has a 32-bit record, read through the record window.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Value
   * - 13:0
     - srtt
     - smoothed RTT in 4 ns units, 0 to 16,383
   * - 19:14
     - var
     - RTT variation in 16 ns units, 0 to 63
   * - 27:20
     - loss
     - loss estimate as a fraction x 256, 0 to 255
   * - 31:28
     - streak
     - two's complement, -8 to +7. Positive counts consecutive good returns,
       negative counts consecutive losses.

After a core reset every record is zero. Records live in bank path[2:0],
word path[11:4], half path[3] (bits 31:0 for 0, bits 63:32 for 1).

Entropy table
-------------

Path *p* takes the 16-bit value in bank *p*\ [3:2], word *p*\ [11:4], bits
16 x *p*\ [1:0] + 15 to 16 x *p*\ [1:0]. No reset clears the table, so its
content is undefined after power-up, and software writes every word before it
sets ``probe_enable``.

Bitmap
------

Bitmap word *w* holds paths 64 *w* to 64 *w* + 63, with path 64 *w* + *k* in
bit *k*. So the word address is destination[7:2] and the bit is
{destination[1:0], index}. A 1 means that the path is up. Both copies hold the
same words, and both are written at the same edge.

Probe generation
================

The generator offers at most one new descriptor every PACING.gap + 1 cycles,
and only while ``probe_enable`` is 1 and the core is ready. With
``descriptor_ready`` high and free slots in three or four slot banks it offers
exactly one every PACING.gap + 1 cycles, except that each entropy commit can
delay one descriptor by a cycle. With PACING.gap = 0 and free slots in
two banks only it offers at least 3 descriptors in every 5 cycles, and with one
bank only at least 1 in every 3 cycles. In B2 these two rates hold while no
return for a slot in those banks has been presented in the last 272 cycles,
and at least 1 descriptor in every 14 cycles holds there always. In B3 the
lanes go first from a cycle in which a slot bank shows no free slot until
every bank has shown free slots for 16 cycles. There all three rates hold only
while no return for a slot in the banks with free slots has been presented in
the last 272 cycles, and at least 1 descriptor in every 24 cycles holds always
(section *Slot-bank order*). Probing never stops while a slot is
free. Descriptors held back by a low ``descriptor_ready`` may leave back to
back when it rises.

- The walk visits every path in turn. The descriptor with sequence number *n*
  is for path *n* mod 4,096.
- The slot is one that is free, and no slot is given twice while it is
  outstanding. The banks (slot[1:0]) are taken in turn after the bank of the
  previous descriptor, and a bank is skipped when it has no free slot ready, its
  port is busy in that cycle or, in B2 and B3, it is held for the lanes, so the
  order of slot numbers is otherwise
  free. In B3 the turn after every fourth descriptor also moves on by the two
  low bits of the bank-order LFSR, and a bank that a lane with four or more
  returns waiting reads in that cycle is left to the lanes until it has been
  passed over eight times since its last take (section *Slot-bank order*). A
  bank with free
  slots is never passed over for more than 16 descriptors in a row, counted from
  its last take or the last urgent scanner read of it. An urgent read can meet
  the pointer at the same bank on every turn, so across such reads there is no
  bound.
- The generation is the slot's previous generation plus one, with 63 followed
  by 1. The first use of a slot after a core reset has generation 1.
- The slot is outstanding from the edge that takes the descriptor until a good
  return or a timeout frees it.
- Clearing ``probe_enable`` stops new descriptors from being built. At most 8
  descriptors already built are still offered, and each is held until taken.

Return matching
===============

Each lane handles its returns in arrival order.

1. A return whose bits 63:48 differ from PROBE.engine_id is foreign. It is
   dropped and counted in ``returns_foreign``.
2. Otherwise, a return that finds its lane's 16-entry queue full is dropped and
   counted in ``returns_dropped``.
3. Otherwise the lane reads the slot entry. If the generation or bits 11:0
   differ from the entry, the return is stale.
4. Otherwise the lane asks to free the slot. If the request is accepted, the
   return is good, counts in ``returns_good`` and updates its path's record
   with the RTT sample. Otherwise the return is stale.

Stale returns are dropped and counted in ``returns_stale``. A free is refused
for a slot that is free, for a slot whose descriptor has not been taken, and
for a slot whose entry was written in the last few cycles. A genuine return
is never refused, even one presented in the cycle after its descriptor was
taken.

A return must arrive before its slot has been used 62 more times. A copy
that comes back later can meet the same generation again and be taken for a
later probe of that slot. Each use of a slot lasts at least one round trip, so
62 uses take at least 62 of the shortest round trips.

Both time stamps take ``nic_time`` through one pin register. The send time is
the value of ``nic_time[17:2]`` at the port in the cycle before the one in
which the descriptor is taken, and the arrival time is its value in the cycle
before the one in which the return is presented. The RTT sample, in 4 ns
units, is::

    R = min(16383, (arrival_time - send_time) mod 65536)

The timeout scanner visits every slot at least once in 21,504 cycles while the
filters are not stalled (1,024 reads, each granted within 20 cycles, section
*Slot-bank order*). It charges an outstanding slot as a loss when::

    (nic_time[17:2] - send_time) mod 65536 >= TIMEOUT.timeout

A charged slot counts in ``timeouts`` and applies a loss to its path's record.
A probe that has no good return is therefore charged once ``nic_time[17:2]``
has moved TIMEOUT units past its send time, and at most 21,568 cycles after
that. A TIMEOUT of 0 charges every outstanding slot at the scanner's next
visit.

Slot-bank order
===============

Each slot bank serves one access a cycle. The generator reads a slot's old
entry when it takes the slot and writes the new entry in the cycle after the
port takes the descriptor, each lane reads the entry of the return at the head
of its queue, and the timeout scanner reads the slots in turn. Each cycle, each
bank serves the first of these that asks for it:

.. list-table::
   :header-rows: 1
   :widths: 8 27 65

   * - Rank
     - Access
     - Condition
   * - 1
     - generator write
     - always
   * - 2
     - scanner read, urgent
     - after 15 cycles without a grant
   * - 3
     - generator read
     - the free list offers only a bank that has a free slot ready, is not
       written and not read by the urgent scanner in that cycle, and is not
       held for the lanes (B2 and B3); in B3 a bank that a lane with four or
       more returns waiting reads in that cycle is left to the lanes (below)
   * - 4
     - lane reads
     - round robin, starting after the lane served last on that bank
   * - 5
     - scanner read
     - otherwise

A0, B0, B1, pte-rect and C0 hold no bank for the lanes. Lanes can then wait
behind the generator for as long as it reads and writes their bank (design
review R-16), which is an erratum of those grades.

B2 holds a bank for the lanes. A bank that a lane asked for in a cycle in
which it was written or read by the urgent scanner is held in the next cycle,
and the free list does not offer it to the generator. A lane refused by the
generator's own read needs no hold, because that bank has no free slot ready
in the next cycle. Holds are made while at most two slot
banks show free slots in the free list's search registers, and for 16 cycles
after the last cycle in which they did. The search registers leave out the
slot waiting in each bank's candidate register and see a free two cycles
late, and the 16 cycles cover the short spells in which a slot freed in a full
bank (a timeout, say) shows a third bank free until the generator takes it.
With three or four banks free for longer, nothing is held, so the generator
keeps one probe a cycle there as *Probe generation* states.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Longest wait for a bank
     - B2
     - B3
     - A0 to C0
   * - generator write
     - 0 cycles
     - 0 cycles
     - 0 cycles
   * - scanner read
     - 20 cycles
     - 20 cycles
     - 20 cycles
   * - lane read, while holds are made
     - 15 cycles
     - 15 cycles
     - no bound
   * - generator, a slot ready, while holds are made
     - 13 cycles
     - 23 cycles
     - 7 cycles

The bounds follow from these facts, which hold in every grade:

- A bank's candidate register holds a free slot ready in every cycle except
  the one after a take, as long as the bank has a free slot that the search
  registers show, and a bank is never taken in two successive cycles.
- At most four descriptors are outstanding and one more is being written,
  so at most five writes to a bank follow any cycle without new reads of it.
- The urgent scanner takes a bank at most once in 16 cycles.

A scanner read becomes urgent after 15 cycles. The generator is not offered
a bank that the urgent scanner reads, so only the at most five writes already
due can delay it further. A waiting lane read loses its bank at most three
times to other lanes (round robin) and three times to the generator's read
that can follow each of them (a held bank is not offered otherwise), three
times to the writes of those reads, five times to the writes already due
together with a read in the first cycle, and once to the urgent scanner, which
gives 15. The generator, with one bank
free, loses a cycle to the refill after its last take, and each of the five
writes and the urgent scan can keep that bank from it for the cycle of the
access and the held cycle after, which gives 13. In B3 a bank left to the
lanes can keep the generator from it for eight more cycles, and a wait that
long can meet the urgent scanner twice, which gives 23. B3 makes holds in more
states than B2 (below), and in every one of them leaving a bank to the lanes
only takes generator reads away from it, so a lane read keeps B2's bound.

In R-16's state (two banks free, the generator at full rate and nearly every
probe coming back) the lanes do not overflow for want of a slot bank. While a
lane waits on a free bank, the generator reads that bank only in the cycle
after a lane was served there, and each read brings one write, so on average
the lanes get at least one access in three of each bank they wait on. The
returns are those of the generator's own probes and cannot arrive faster, on
average, than the generator reads the banks, so the lanes keep pace and the
16-entry queues take the spread of the round trips. This is an argument on
average rates and not a bound on one lane's burst, so the figure that carries
it is measured: no return of a live path is dropped in that state (record
*B2 ECO*). The generator pays for it. Two banks give two accesses a cycle,
and each probe takes two of them and its return one more, so with a fraction
f of the probes returning the generator gets at most 2 / (2 + f) probes a
cycle (0.70 for the 7 in 8 of R-16's case), and in practice about 0.6, where
A0 to C0 reach 4 in 5 by dropping returns. Its floor is the wait bound above,
one probe in every 14 cycles. The per-window rates of *Probe generation* for
two banks or one (3 in every 5 cycles, 1 in every 3) cannot be kept while the
lanes go first, so in B2 they hold only while the lanes have nothing to read
in those banks. At the ports that is while no return for a slot in those
banks has been presented in the last 272 cycles: a return waits behind at
most 15 others, each read is granted within 16 cycles while holds are made,
and a hold lasts one cycle after the last refusal, with 16 cycles to spare.

With three or four banks free, B2 holds nothing and the generator goes first on
every bank that it reads or writes. A lane reads its returns in order, so a
head that waits holds its whole queue, and a lane whose reads keep meeting the
generator drains at well under one read a cycle. At one return a cycle on lanes
drawn at random, returns that crowd one lane can then fill its 16 entries. This
is an erratum of A0 to B2, pte-rect and C0.

B3 leaves banks to the lanes that fall behind. Each lane keeps in registers
the bank of the slot read that it makes in the next cycle (the head of its
queue, or a return that enters an empty queue) and whether four or more of its
returns then wait for their reads, so the free list sees early in each cycle
which banks such lanes read. Such a bank is left to the lanes until it has been
passed over eight times since its last take: each descriptor taken from
another bank counts once, and so does each cycle in which the bank was offered,
left to the lanes, and no descriptor was taken. What the generator does with a
bank left to the lanes depends on whether the banks have settled, that is,
whether every bank has shown free slots in the search registers for the last
16 cycles, the condition of the LFSR's step below:

- Until the banks have settled, B3 holds banks for the lanes as B2 does, and a
  bank left to the lanes is not offered, so the generator waits when no other
  bank is offered. This covers one bank full and three free, two free and one
  free, and the 16 cycles after a bank was last seen full.
- Once they have settled, nothing is held, and the turn passes over a bank
  left to the lanes only while another bank is offered. The generator then
  takes a descriptor in every cycle in which a bank is offered, so with four
  banks free it keeps one a cycle.

With a bank full the generator takes the other three in turn, and each of them
serves the generator's read and write in two of every three cycles. Round
trips near the pool's size keep one bank or another short of free slots for
long spells, and the slots of such a bank come back seldom, so nearly all
returns fall on the other three, up to a third of a return a cycle on each:
the third cycle is taken too, and a lane whose head waits there fills its
queue. So there the lanes go first and the generator gives way. A read of a
lane with four or more returns waiting then waits only for the generator's
write of an earlier take, an urgent scanner read, another lane, or a generator
read of a bank that has been passed over eight times. The cost is in *Probe
generation*: until the banks have settled, the rates there hold only while the
lanes have nothing to read in the banks with free slots, and the floor is one
descriptor in every 24 cycles instead of 14.

The bound of *Probe generation* on passing over a bank holds: the model of the
bank order lets lanes ask for any bank in any cycle and the banks settle or not
in any cycle, and finds at most 13 descriptors passing over a bank with free
slots. An assertion in the free list checks that a bank with a free slot ready
is offered within 22 cycles, in every run of the testbench. Lanes with fewer
returns waiting leave the order alone, so the bank of a take does not follow
the banks of the returns one round trip earlier, and dead probes stay spread
(figures below).

In A0 to B2 the bank order follows the path. With ``descriptor_ready`` high
the generator writes a slot's entry four takes after it took the slot, and the
write falls on the bank whose turn it is, so the order repeats every 16 takes
and the bank is a fixed function of path[3:0]. With a pacing gap the order is
the plain rotation, and the bank follows path[1:0]. The probes of dead paths
that share those bits wait in one bank until their timeout. One failed plane
of 16 (one entropy index value) at full rate then fills that bank while the
other three stay free, which is R-18's state, an erratum of those grades.

B3 breaks the tie. A two-bit count of taken descriptors marks the last take of
each group of four (path[1:0] = 3), and a seven-bit LFSR (x^7 + x + 1, period
127, set to 1 by the core reset) steps at that take. There the turn moves on by
the LFSR's two low bits as well, once every bank has shown free slots in the
search registers for 16 cycles. The start of each group then moves by a
pseudo-random one or two banks at full rate, so the probes of any set of dead
paths spread over the four banks, and R-18's state is not reached from the
network, which cannot see the slot. With a bank full there is no step, since
it would break the three-bank rotation. At a fixed pacing gap the
bank of one path[1:0] class changes within 7 groups, and an entropy index keeps
one bank for at most 5 of its descriptors in a row. Stalls of
``descriptor_ready`` timed to the pointer, or banks left to lanes that fall
behind, can hold a class on one bank for longer.

The outcomes below were measured at 943 ps with PACING.gap 0 and every live
probe returning unless a row says otherwise, from the failure on, each over
ten runs (``make plane-outcomes-b3`` and ``make plane-outcomes-b2``). "Round
trip" is the time from a live descriptor's take to its return, "run" the time
from the failure to the end in timeouts, and "fullest bank" the most dead
probes sent within one timeout that a bank held. A0 and B0 to B2 share the
order, and B2 stands for them.

.. list-table::
   :header-rows: 1
   :widths: 28 16 28 28

   * - Dead paths (TIMEOUT)
     - Round trip, run
     - A0 to B2
     - B3
   * - path[3:0] = 3, one plane of 16 (1,000 units)
     - 40 to 90 cycles, 4
     - one bank full of dead probes (fullest 183 to 249), live returns
       dropped in some runs (up to 218), 1,000 probes per 1,000 cycles
     - no drop, 1,000 per 1,000 cycles, fullest 78 to 87
   * - path[2:0] = 3, one plane of 8 (1,000 units)
     - 40 to 90 cycles, 4
     - two banks near full (fullest 232 to 250, R-16's state), no drop in
       B2, 882 to 979 per 1,000 cycles
     - no drop, 987 to 996 per 1,000 cycles, fullest 150 to 158
   * - path[1:0] = 3, one plane of 4 (300 units)
     - 40 to 90 cycles, 4
     - no drop, 1,000 per 1,000 cycles, fullest 80
     - no drop, 1,000 per 1,000 cycles, fullest 90 to 96
   * - path[1:0] = 3, one plane of 4 (300 units)
     - 184 cycles, 4 and 20
     - no drop, 974 and 983 per 1,000 cycles
     - no drop, 1,000 and 994 per 1,000 cycles
   * - path[1:0] = 3 (1,000 units)
     - 40 to 90 cycles, 4
     - the pool fills, no drop, 722 to 724 per 1,000 cycles
     - the pool fills, no drop, 726 to 730 per 1,000 cycles
   * - one destination (1,000 units)
     - 40 to 90 cycles, 4
     - no drop, 1,000 per 1,000 cycles, fullest 8
     - no drop, 1,000 per 1,000 cycles, fullest 8 or 9
   * - a random quarter (300 units)
     - 40 to 90 cycles, 4
     - no drop, 1,000 per 1,000 cycles, fullest 93 to 102
     - no drop, 1,000 per 1,000 cycles, fullest 94 to 105
   * - path[1:0] = 3 and 10% of the other returns lost (300 units)
     - 40 to 90 cycles, 4
     - no drop, 899 to 917 per 1,000 cycles
     - no drop, 912 to 929 per 1,000 cycles
   * - path[1:0] = 3 and 10% of the other returns lost (300 units)
     - 396 cycles, 4 and 20
     - no drop, 855 to 874 and 815 to 823 per 1,000 cycles
     - no drop, 857 to 881 and 816 to 829 per 1,000 cycles

The scanner may charge a dead probe up to 21,568 cycles after its timeout, so
dead probes and live round trips together can fill the pool of 1,024 slots.
While the pool is full the generator takes each slot as it is freed, so its
rate falls to the rate of good returns and timeouts, in every grade: the rows
above below 1,000, and 635 per 1,000 cycles with a quarter dead at TIMEOUT
1,500 units.

In B3 no slot bank holds more than half of the dead probes sent within the
last timeout while 128 or more of a set of paths are outstanding, and the
testbench checks this for the planes above. A testbench that holds the returns
of one slot bank brings that bank to full with the other three free, the state
that round trips near the pool's size reach from the network too, and there
B3's lanes go first. With TIMEOUT 300 units, the other probes' round trips
spread over 50 to 300 cycles, each return on a lane drawn at random and a run
of four timeouts, ten runs a share (``make plane-outcomes-b3`` and
``plane-outcomes-b2``), B3 dropped no return with 60% to 90% of the other
probes coming back, at 689 to 942 probes per 1,000 cycles. B2 dropped 187 to
224 with 90%, 78 to 123 with 85%, 8 to 53 with 80%, 0 to 18 with 75% and 0 to
8 with 70%, and none with 65% and 60%. With each return on its path's own
lane, B3 dropped none with 90%, 80%, 74% and 70%.

The order leaves the other rules alone. The generator's write is never
delayed and never meets its own read, because a written bank is never
offered. A read that is held back is granted later, but its free request still
follows the grant by exactly three cycles, so the refusal window (design review
DR-2) covers it as before. The urgent scanner still goes ahead of the lanes
and the generator, and a lane that it refuses holds the bank too. No access
takes place during initialization, and a core reset clears the hold.

Filter arithmetic
=================

Each good return or loss updates its path's record exactly once. Updates of
one path are applied in the order in which its filter takes them, each
starting from the result of the one before. The shifts are a =
FILTER.rtt_shift, b = FILTER.var_shift and c = FILTER.loss_shift, all
integers are unsigned unless marked, and ``>>`` is a logical shift.

Good return with sample R::

    srtt'   = srtt - (srtt >> a) + (R >> a)
    d       = |R - srtt| >> 2                     (srtt before the update)
    var'    = min(63, var - (var >> b) + (d >> b))
    loss'   = loss - (loss >> c)
    streak' = (streak > 0) ? min(streak + 1, 7) : 1

Loss::

    srtt'   = srtt
    var'    = var
    loss'   = min(255, loss - (loss >> c) + (256 >> c))
    streak' = (streak < 0) ? max(streak - 1, -8) : -1

The srtt sum never exceeds 16,383, so it needs no saturation. With c = 0, a
loss sets loss to 255 and a good return sets it to 0.

An update takes one value of each field. In A0 to B2, pte-rect and C0 an
update that meets a FILTER write (or an AXI reset, which sets rtt_shift to 3)
can shift R by the old a and srtt by the new one, an erratum of those grades:
srtt 22 and R = 504 with a going from 0 to 7 give 526, where 504 and 25 are
legal, and the sum can wrap, as srtt 16,383 and R = 16,383 with a going from 0
to 1 give 8,191.

Health rules
============

After each update the filter sends at most one request, from the updated
record and the HEALTH register at that time::

    after a loss:  clear   if (loss_streak_threshold != 0 and -streak' >= loss_streak_threshold)
                              or loss' >= loss_threshold
    after a good:  restore if streak' >= good_streak_threshold

A loss never asks for a restore, and a good return never asks for a clear.
Requests follow levels, so every qualifying update asks again. A
loss_streak_threshold above 8 never fires, and a good_streak_threshold above
7 never restores, so a cleared path then stays down until software lowers it.

In A0 and B0 the loss rule has no off value. A loss_threshold of 0 or 1 asks
for a clear at every loss, because after a loss loss' is at least 256 >> c,
which is 2 or more for every loss_shift, and a loss_threshold of 255 still
fires once the estimate saturates. B1 adds the off value: a loss_threshold of
0 turns the loss rule off, so that the streak rule alone clears paths::

    after a loss:  clear   if (loss_streak_threshold != 0 and -streak' >= loss_streak_threshold)
                              or (loss_threshold != 0 and loss' >= loss_threshold)

The good rule, the reset values and every other rule are the same in all
three grades.

The health unit keeps a 4,096-bit mask, all ones after a core reset, and
applies one request a cycle in the order it takes them:

- Clear of path *p*. If mask[*p*] is 0, nothing changes. If mask[*p*] is the
  only 1 among the 16 paths of its destination, the clear is refused and
  counted in ``health_refused``. Otherwise mask[*p*] is cleared and counted in
  ``health_clears``.
- Restore of path *p*. If mask[*p*] is 1, nothing changes. Otherwise mask[*p*]
  is set and counted in ``health_restores``.
- A change writes the whole 64-bit mask word to both bitmap copies.

A destination therefore always has at least one path up.

The unit takes one request a cycle from the filters' queues in turn. In A0 to
B2, pte-rect and C0 every request takes such a cycle, so the unit's rate
equals the event rate of one update a cycle, with nothing to spare (an erratum
of those grades, section *Throughput*). In B3 the unit also checks the head of
one more queue each cycle, and drops it if it would change nothing: a restore
of a path that is up or a clear of one that is down, with no decision on the
same path under way. A dropped request has the outcome that the rules above
give it. So in B3 requests that change nothing go at up to 1.5 a cycle with
FILTER_PIPES 2 and up to 2 with 3 or 4, and the unit never decides less often
than A0 to B2's. Requests that change the mask or are refused still take a
cycle each: with every update changing the mask, as with every path lost and
returned in turn at a good_streak_threshold of 1, the rate is one a cycle
again, with nothing to spare. A path needs good_streak_threshold + 1 updates
or more between two clears, so at most 2 / (good_streak_threshold + 1) of the
updates change the mask.

Registers
=========

Registers are 32 bits wide at byte addresses. Unlisted bits read 0 and are
ignored on write. Unmapped addresses read 0 and ignore writes. Writes to
read-only registers are ignored. The RW registers are reset by ``axi_rst_n``
only, and the counters by ``rst_n`` only.

.. list-table::
   :header-rows: 1
   :widths: 9 18 7 50 16

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - RO
     - [31:0] 0x50544501
     - constant
   * - 0x004
     - CONTROL
     - RW
     - [0] probe_enable
     - 0
   * - 0x008
     - STATUS
     - RO
     - [0] core ready (initialization and quiet period over), [1]
       initializing, [2] quiet period. All three are 0 while the core is in
       reset. A read returns the state at one cycle between the read request
       and its response.
     - 0
   * - 0x00C
     - PROBE
     - RW
     - [15:0] engine_id, [19:16] probe_class
     - 0, 0
   * - 0x010
     - PACING
     - RW
     - [15:0] gap, idle cycles between probes
     - 0
   * - 0x014
     - TIMEOUT
     - RW
     - [14:0] timeout in 4 ns units
     - 2500 (10 us)
   * - 0x018
     - FILTER
     - RW
     - [2:0] rtt_shift, [6:4] var_shift, [10:8] loss_shift
     - 3, 2, 4
   * - 0x01C
     - HEALTH
     - RW
     - [7:0] loss_threshold, [11:8] loss_streak_threshold, [15:12]
       good_streak_threshold
     - 26, 3, 4
   * - 0x020
     - ENTROPY_ADDRESS
     - RW
     - [7:0] destination, [9:8] bank (index[3:2])
     - 0
   * - 0x024
     - ENTROPY_DATA0
     - RW
     - [15:0] value for index[1:0] = 0, [31:16] value for index[1:0] = 1
     - 0
   * - 0x028
     - ENTROPY_DATA1
     - RW
     - [15:0] value for index[1:0] = 2, [31:16] value for index[1:0] = 3. A
       write also commits ENTROPY_DATA0 and ENTROPY_DATA1 as one 64-bit word
       at ENTROPY_ADDRESS, and its response waits until the word is written.
     - 0
   * - 0x030
     - RECORD_ADDRESS
     - RW
     - [11:0] path
     - 0
   * - 0x034
     - RECORD_DATA
     - RO
     - [31:0] record of path RECORD_ADDRESS, fetched from its bank by each
       read. The response waits until the record arrives.
     - none
   * - 0x040 + 4 *k*
     - counter *k*
     - RO
     - [31:0] count, wrapping (table below)
     - 0
   * - 0x080
     - COUNTER_CLEAR
     - WO
     - [0] write 1 to clear all counters together. Reads 0.
     -

Reads of ENTROPY_DATA0 and ENTROPY_DATA1 return the registers, not the table.
Four kinds of access go to the core: a write of ENTROPY_DATA1 and a write of 1
to COUNTER_CLEAR[0], each with a nonzero write strobe, and reads of
RECORD_DATA and of the counters. Their responses wait while the core is in
reset or initializing, unless the core answered before the reset came
(section *Resets at the ports*). Every other access is answered without waiting,
including writes with a zero strobe, a write of 0 to COUNTER_CLEAR, writes to
read-only registers and a read of COUNTER_CLEAR.

.. list-table::
   :header-rows: 1
   :widths: 6 18 44 8 12 12

   * - *k*
     - Counter
     - Counts
     - Most a cycle
     - Shortest wrap, A0 (s)
     - Shortest wrap, B0 and B1 (s)
   * - 0
     - probes_sent
     - descriptors taken
     - 1
     - 4.21
     - 4.05
   * - 1
     - returns_received
     - returns taken while the core is ready, all lanes
     - 4
     - 1.05
     - 1.01
   * - 2
     - returns_dropped
     - returns dropped because their lane's queue was full
     - 4
     - 1.05
     - 1.01
   * - 3
     - returns_foreign
     - returns whose engine id differs
     - 4
     - 1.05
     - 1.01
   * - 4
     - returns_stale
     - returns whose generation or path differs, or whose free was refused
     - 4
     - 1.05
     - 1.01
   * - 5
     - returns_good
     - good returns sent to the filters
     - 4
     - 1.05
     - 1.01
   * - 6
     - timeouts
     - losses charged by the scanner
     - 1
     - 4.21
     - 4.05
   * - 7
     - records_updated
     - filter updates, counted when the record is written
     - 4
     - 1.05
     - 1.01
   * - 8
     - health_clears
     - mask bits cleared
     - 1
     - 4.21
     - 4.05
   * - 9
     - health_restores
     - mask bits set
     - 1
     - 4.21
     - 4.05
   * - 10
     - health_refused
     - clears refused for a destination's last path
     - 1
     - 4.21
     - 4.05
   * - 11
     - bitmap_reads
     - bitmap read requests served, both ports
     - 2
     - 2.10
     - 2.03

A counter wraps soonest when it advances by its most in every cycle, so software must read
each one at least once within its shortest wrap time at the grade's clock (980 ps for A0,
943 ps for B0 and B1) to keep every count. The four return counters and records_updated can
advance by 4 in a cycle, one for each lane or filter, and wrap after 2^30 cycles. Reading all
twelve counters once every second serves every grade.

Once every return has been settled, returns_received = returns_dropped +
returns_foreign + returns_stale + returns_good, and records_updated =
returns_good + timeouts. A counter read returns the count at one cycle between
the read request and its response.

Throughput
==========

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Figure
     - Value
     - Condition
   * - ``probes_per_kcycle``
     - 1,000
     - ``descriptor_ready`` high, PACING.gap = 0 and free slots in three or
       four slot banks, except that each entropy commit can delay one
       descriptor by a cycle; in B3, until every bank has shown free slots
       for 16 cycles, only while no return for a slot in those banks came in
       the last 272 cycles (section *Probe generation*)
   * - ``filtered_per_kcycle``
     - at least 999
     - one return per cycle offered over the four lanes, spread over the
       slot banks and the record banks
   * - run on one record bank
     - 500 per 1,000 cycles
     - every event on paths with the same path[2:0]
   * - lossless burst
     - 16 returns on each of the four lanes at once
     - every lane idle for the 160 cycles before the burst
   * - bitmap reads
     - one per cycle on each port
     - ``bitmap_ready`` high

The workload run (``test=workload``) prints both figures as ``FIGURE
probes_per_kcycle N`` and ``FIGURE filtered_per_kcycle N``. The pool of 1,024
slots limits the probe rate to 1,024 per round trip.

Returns offered at up to one a cycle over the four lanes, spread over the slot
banks and the record banks, are not dropped, in any order of arrival. Only a
burst beyond the lossless one drops returns, and each drop is counted in
``returns_dropped``. Every figure of the table holds for every FILTER_PIPES
from 2 to 4.

In B3 this holds while most health requests change nothing, as at the reset
HEALTH values. Where most updates change the mask, as with every path lost
and returned in turn at a good_streak_threshold of 1 or 2, the health unit
decides one request a cycle with nothing to spare (section *Health rules*),
and a cluster of such updates can back up to the lanes. In A0 to B2, pte-rect
and C0 the health unit takes a cycle for every request, so once good streaks
reach the threshold, returns at one a cycle with spread round trips are
dropped, more with FILTER_PIPES 2: an erratum of those grades. Their lanes'
slot reads also wait behind the generator, so returns that crowd one lane can
be dropped even with no health request, a second erratum (section *Slot-bank
order*).

Power rules
===========

The engine spends no memory or clock power on work that no user asked for.
Two rules state this for the record banks and the event counters, in every
grade. No port shows them, so the testbench checks them at the pins of the
record bank macros and at the enables of the counters' clock gates.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Rule
     - Requirement
   * - ``record_bank_access``
     - A record bank is enabled only in a cycle in which it is written
       (initialization or an update's write), or read for data that a user
       takes. Such a read is either an update's read, whose write to the same
       word follows two cycles later, or a record-window read for a
       RECORD_DATA read over AXI.
   * - ``counter_gate``
     - A counter's clock gate opens only in a cycle in which that counter
       counts, clears or resets.

Once the core reset has reached the logic, the rules bound what the banks and
gates do by what the ports show:

- The record bank reads that no write of the same word follows two cycles
  later never outnumber the RECORD_DATA reads taken. A core reset that comes
  while a RECORD_DATA read waits for its response allows one more, because
  the read is made again after initialization. A read that a core reset cuts
  off within three cycles is not counted.
- From the response of one read of counter *k* to the read address of the
  next, the gate of counter *k* opens at most as often as the count grows,
  because every opening without a clear or reset adds at least 1. After a
  core reset the count starts at zero when the reset releases the logic. A
  COUNTER_CLEAR write ends the bound, and it starts again at the first read
  whose address is taken at or after the write's response.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - a return and a timeout of one slot
     - Exactly one of them frees the slot. Either the return is good and no
       loss is charged, or the loss is charged and the return is stale. A
       return is always good if its unsaturated RTT is at most TIMEOUT - 64
       and nothing else freed its slot. For later returns the order is free until
       the slot is charged.
   * - two returns of one slot
     - Exactly one is good, the first whose free request is accepted. On one
       lane that is the earlier return. Across lanes the order is free. The
       other return is stale.
   * - two records of one word
     - Both updates are applied, each to its own half, in the order the filter
       takes them. Neither is lost.
   * - two updates of one path from different lanes
     - Both are applied. Their order is free, so the final record may differ
       by order.
   * - two clears for the last two up paths of one destination
     - The first one taken clears its path and the second is refused. Which
       one comes first is free when they come from different lanes.
   * - a bitmap read and a health write of one word
     - A read never mixes two writes. It returns the word as it stood after
       the writes of the edge that sampled the request. Requests on both
       ports sampled at the same edge for one word return the same data.
   * - an entropy write and the generator's read
     - A descriptor carries the old or the new 64-bit word's value, never a
       mix. At most 8 descriptors offered after the write response carry the
       old value.
   * - a record-window read and a filter update of one word
     - The read returns the stored record, which may lack the updates still
       in the filter, and never a mix of fields. It waits only for a write
       under way on its bank and holds back new events on that bank, so it
       reaches the bank within two cycles even during a run of updates.
   * - returns on different lanes
     - Their order is free. Returns of one lane are handled in arrival order.
   * - a configuration change during traffic
     - The new value applies to every decision the core makes after the
       write response. A decision in progress may use the old or the new
       value of each field. PROBE applies to descriptors built after the
       write, and at most 8 are built before. HEALTH applies from the next
       update, TIMEOUT from the scanner's next visit and PACING from the next
       gap. A return in flight with the old engine id becomes foreign.
   * - a counter clear and counted events
     - Events in the cycle of the clear may or may not be counted. Events
       after the write response are counted.
   * - an AXI read and an AXI write in flight together
     - Their order is free. Software waits for the write response when it
       needs the write first.

Resets at the ports
===================

A reset reaches the logic at the third rising edge of its own clock after its
pin falls: that edge is the first that resets the logic. It releases the logic
at the third rising edge after its pin rises, the first edge that does not
reset it. At power-up the outputs of each clock domain are undefined until its
reset, held low from the start, has reached the logic in this way.
Minimum lengths and the reasons for them are in the specification, section
*Resets*.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Ports
     - Core reset and initialization
     - Quiet period after a core reset
     - AXI reset alone
   * - returns
     - ignored, uncounted
     - ignored, uncounted
     - taken. The engine id is 0 from the reset on, so other returns are
       foreign.
   * - descriptor
     - ``descriptor_valid`` low, an offered descriptor is withdrawn
     - ``descriptor_valid`` low
     - descriptors already built are offered, then ``descriptor_valid``
       stays low (``probe_enable`` is 0)
   * - bitmap
     - ``bitmap_ready`` and ``bitmapN_data_valid`` low, requests ignored
     - served (all ones after initialization)
     - served
   * - AXI
     - registers served, core accesses wait
     - served
     - all ready and valid outputs low, no transfer taken

After a core reset:

- ``bitmap_ready`` rises when initialization ends, within 264 cycles of the
  reset releasing the logic, and a request in the cycle it rises is served.
- The quiet period ends when ``nic_time[17:2]`` has moved TIMEOUT units past
  its value at the end of initialization, and STATUS[0] then rises.
- A return presented in or after the cycle in which the first descriptor
  after the reset is offered is taken.
- Probing resumes if ``probe_enable`` is 1. The sequence number and the walk
  restart at 0, every slot starts at generation 1, and every record is zero.
- The reset comes when it reaches the logic. An AXI access to the core that
  the core had not answered by then completes after initialization and acts on
  the state after the reset. One that the core had answered completes with
  that answer, and its response can come in the first two cycles of the
  reset. So a counter read or a COUNTER_CLEAR write whose handshake came one or
  two cycles before the pin fell may complete as before the reset, and the
  read then returns the count from before the reset.

After an AXI reset:

- The AXI ports take a transfer once the reset has released the logic. A
  transfer offered in the first cycle after the pin rises is held by its
  valid until then.
- The configuration registers hold their reset values. Counters, records,
  the mask and the slot table keep their state.
- An access to the core that was in flight is abandoned. Whether its action
  (an entropy commit or a counter clear) took place is free, and no response
  for it is given.

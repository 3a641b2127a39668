=========================================
Path telemetry engine: integration notes
=========================================

The engine is delivered as one hard block with an L-shaped outline, placed so
that the transmit scheduler fills its northeast notch and abuts both of the
notch's inner edges. The receive pipes reach it across the die from the west,
and the PTP block, the AXI interconnect, clocks, resets and scan come in from
the south. These notes say what the chip must provide. The ports and their
behaviour are specified in *Path telemetry engine: ports and registers*, and
the floorplan, clocks and budgets in *Path telemetry engine: specification*.

Outline and pins
================

The outline is fixed at RTL freeze. It is an L in a 220.32 um square with
a 110.16 um square notch at the northeast, so the notch is exactly a quarter
of the square. The hand-off LEF gives the final outline and every pin
position.

.. list-table::
   :header-rows: 1
   :widths: 30 40 12 18

   * - Edge
     - Ports
     - Layer
     - Neighbour
   * - west
     - ``return0_*`` to ``return3_*``
     - M4
     - receive pipes
   * - notch, vertical edge
     - ``descriptor_valid``, ``descriptor_data``, ``descriptor_ready``
     - M4
     - scheduler
   * - notch, horizontal edge
     - ``bitmap0_*``, ``bitmap1_*``, ``bitmap_ready``
     - M5
     - scheduler
   * - south
     - AXI4-Lite, ``nic_time``, clocks, resets, ``scan_enable``,
       ``scan_in``, ``scan_out``, in four groups between the record banks
     - M5
     - interconnect, PTP block, clock and test control
   * - north, east of the south arm
     - none
     -
     -

The block routes signals on M2 to M7 and has its power straps on M8 and M9,
so the chip routes no wire across the block. Nothing of the block enters the
notch, and the pins on the notch's edges stand 0.096 um back from it.

pte-rect is a rectangle of 207.36 x 151.47 um. The scheduler abuts its east
edge, and its pins end at the die's edges.

.. list-table::
   :header-rows: 1
   :widths: 30 40 12 18

   * - Edge of pte-rect
     - Ports
     - Layer
     - Neighbour
   * - west
     - ``return0_*`` to ``return3_*``, y = 8 to 144 um
     - M4
     - receive pipes
   * - east
     - ``bitmap1_*``, ``bitmap_ready`` and ``bitmap0_*``, y = 55 to
       115 um; ``descriptor_*``, y = 118.5 to 149 um
     - M4
     - scheduler
   * - south
     - AXI4-Lite (x = 2 to 30 um), ``nic_time``, clocks, resets,
       ``scan_enable``, ``scan_in``, ``scan_out`` in the channels of
       filters 0 to 2
     - M5
     - interconnect, PTP block, clock and test control
   * - north
     - none
     -
     -

Clocks
======

- ``axi_clk`` must run at half the frequency of ``clk``, with its rising edges
  on every other rising edge of ``clk``. The chip derives it from ``clk``.
- The two clock ports may be at most 10 ps apart, in either direction, at
  every corner. Our constraints add those 10 ps to the setup and hold
  uncertainty of every path between the two clocks, so a larger skew is not
  covered by our hold sign-off.
- Both clocks must run while either reset is asserted, because every register
  resets synchronously.
- In scan shift both clock ports carry the 100 MHz shift clock.

Resets
======

``rst_n`` and ``axi_rst_n`` are active low and may be asserted and released
asynchronously. Each must be held for at least 4 cycles of its own clock,
which the specification explains in section *Resets*. No order is needed
between them. At power-up we assert both with both clocks running and release
them in any order.

After ``rst_n`` the engine spends 256 cycles initializing, raises
``bitmap_ready``, and then waits one timeout of NIC time before it probes or
takes returns. Software waits for STATUS[0] before it relies on counters or
records. A reset of one domain alone is allowed at any time, and the
interface specification gives what each port does during and after it.

Port budgets
============

The chip side of each interface must keep to the budgets in the
specification, section *Port budgets*.

- The receive pipes launch ``returnN_valid`` and ``returnN_data`` from
  registers on ``clk``, so that they cross the die within 45% of the cycle.
- The scheduler captures the descriptor and bitmap outputs within 40% of the
  cycle after our clock edge, and its ``descriptor_ready`` and bitmap requests
  reach our pins by 40% of the cycle.
- The PTP block delivers ``nic_time`` within 50% of the cycle, and the AXI
  interconnect uses 50% of the ``axi_clk`` cycle each way.
- The resets are asynchronous, so the chip gives them no timing budget.

NIC time
========

``nic_time`` is a 32-bit count of nanoseconds, synchronous to ``clk``, from the
PTP block. The engine uses bits 17:2 for send times, RTTs, timeouts and the
quiet period after a core reset.

- The count must run whenever the engine runs. If it stops, the quiet period
  after a core reset never ends and no slot ever times out.
- The count must not step. A backward step makes every outstanding probe look
  expired, and each is charged as a loss. A forward step adds itself to the
  RTT of every probe in flight. The PTP block should slew the count instead.
- Wrapping at 2^32 ns is harmless, because the engine works with differences
  modulo 2^16 units.

Transmit scheduler
==================

Descriptors:

- Take a descriptor in a cycle where ``descriptor_valid`` and
  ``descriptor_ready`` are both high, and only then. The engine holds it until
  it is taken, but a core reset withdraws an offered descriptor.
- ``descriptor_ready`` acts in the cycle it is sampled and may fall in any
  cycle. A registered ready meets the 40% budget with ease.
- The engine writes the send time when the descriptor is taken, so holding
  ready low delays a probe without adding to its RTT or charging it as a loss.
- Send the probe with descriptor bits 63:0 in it, and have the receive pipes
  return those bits unchanged.
- With ready high the engine offers one descriptor a cycle, so the scheduler
  must take probes at that rate or hold ready low.

Bitmap ports:

- Read only while ``bitmap_ready`` is high. Requests while it is low give no
  data.
- Destination *d*'s paths are in word *d*\ [7:2], bits 16 x *d*\ [1:0] to
  16 x *d*\ [1:0] + 15, with index *i* in bit 16 x *d*\ [1:0] + *i*. A 1 means
  the path is up.
- A request in cycle *t* returns its word with ``bitmapN_data_valid`` in
  cycle *t* + 3. Each port takes a request every cycle.
- After a core reset every path reads as up. The engine never clears a
  destination's last path, so every destination always has a path to spray on.
- The entropy value of each path is set by software in the engine's table, and
  software keeps the scheduler's copy of those values consistent with it.

Scan
====

- 16 chains of at most 1,000 flops. Chain 0 holds the ``axi_clk`` flops and
  chains 1 to 15 hold the ``clk`` flops. Each chain runs from ``scan_in[k]`` to
  ``scan_out[k]``.
- ``scan_enable`` selects shift in every scan flop and enables every clock
  gate. It must be 0 in functional mode.
- Shift runs at 100 MHz on both clock ports with 50% of the cycle as the port
  budget. The chain lengths are delivered with the netlist.

Power
=====

- M8 and M9 carry the block's power straps, and the M9 straps are its supply
  pins. The chip feeds them at bumps 50 um apart for each net, on that net's
  M9 straps, under 16 um pads. The VSS bumps stand at x = 5.08 + 50i and
  y = 25.58 + 50j um, the VDD bumps at x = 17.58 + 50i and y = 44.58 + 50j um,
  16 VSS and 14 VDD bumps over the L. Each pad spans two crossings of its
  net's M8 and M9 straps, and the two nets' pads stay clear of each other.
  Our sign-off models each bump as nine points along its strap.
- pte-rect keeps the pitch and the columns, with the VSS rows at
  y = 20.58 + 50j um and the VDD rows at y = 39.58 + 50j um (j = 0 to 2),
  so that every pad lies inside its shorter core: 15 VSS and 12 VDD bumps
  (``signoff/rect_bumps.toml``, written by ``flow/bumps.py``).
- The block's own static drop is held to 3% of the supply on each net, from
  the bumps to the cells. The chip's drop up to the bumps adds to it and must
  come out of the chip's own share.

The block draws at TT (0.7 V) on the functional workload (``test=workload``, mode ``func``), as
the sign-off measured it on the released layouts, with the static drop from the bumps to the
cells in the same runs:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Grade (run)
     - Power (mW)
     - In macros (mW)
     - Static drop, VDD / VSS
   * - A0 at 980 ps (release-a0-1.6)
     - 117.6
     - 104.4
     - 1.87% / 1.82%
   * - B0, B1 and B2 at 943 ps (release-b0-1.6, release-b1-1.6, release-b2-1.6)
     - 120.2
     - 106.5
     - 1.91% / 1.87%
   * - B3 at 943 ps (release-b3-1.9)
     - 119.7
     - 106.4
     - 1.91% / 1.87%
   * - pte-rect at 943 ps (release-rect-1.6)
     - 120.1
     - 106.4
     - 2.24% / 1.54%
   * - C0 at 869 ps (release-c0-1.6)
     - 125.6
     - 111.3
     - 1.98% / 2.00%

A0's 117.6 mW is about 168 mA a net. For each macro the sign-off adds its Liberty internal and
leakage power to the specification's figure of 3.0 mW for each ``fakeram_256x64``, 2.0 mW for
each ``fakeram7_256x34`` and 1.5 mW for each ``fakeregfile_64x64``. The parts below come from run
``signoff-4`` on an earlier A0 layout, which drew 117.2 mW; the released layouts were not broken
down again.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Power (mW)
   * - macros, the specification's figures (12 x 3.0, 4 x 2.0, 2 x 1.5)
     - 47.0
   * - macros, Liberty internal and leakage power of the 18
     - 57.4
   * - sequential cells
     - 7.0
   * - clock network
     - 3.5
   * - combinational cells
     - 2.3
   * - total
     - 117.2

The figures are estimates. The macros have typical views only, and the activity comes from a
simulation without cell delays, so glitch power is left out.

C0 has A0's outline, pins, straps and bumps, so everything above for the L
holds for it unchanged, and so does B3. C0's 125.6 mW is about 179 mA a net.
The chip feeds C0 at 1.15 GHz on ``clk`` and 575 MHz on ``axi_clk``, with the
port budgets as shares of those periods.

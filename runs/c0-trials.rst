=========
C0 trials
=========

C0 is B1's patched RTL at 869 ps in A0's L outline, with A0's pins, macro places, grid and bumps
(the plan, section *Faster grade C0*). Its first trial, c0-1, was built by ``make c0`` from the
scripts of commit 51a44e3 (``flow/c0.mk`` on A0's hooks, synthesis at 869 ps), judged at
placement, after the clock tree and at global route with the class table of
``flow/path_classes.tcl``, then routed and signed off. It met every target of the layout, so no
second attempt (another macro arrangement, skew on the record banks or an RTL change to the loop)
was made, and it is the layout that ``make c0`` builds.

c0-1
====

Synthesis of the patched RTL at 869 ps gave 41,069 cells (13,053 registers) and 17,019.6 um2,
against 41,117 cells at 943 ps for pte-rect and 41,018 at 980 ps for A0. At the floorplan the
scan netlist, taps and macros fill 51.9% of A0's 35,459 um2 core (``make targets`` on
``2_floorplan``), within A0's 52 +- 1%.

- Placement: +25.0 ps of setup slack at SS after the placement repair, with ideal clocks and no
  failing end. The spare script placed A0's 37 islands (31 on the grid, 6 in the units), 518
  gates and 37 ties.
- Clock tree: the AXI tree's delay chain took 7 buffers and brought its mean within 3.1 ps of
  the core clock's at SS. After the repair the flow read +3.0 ps of setup and +15.0 ps of hold
  with its 15 ps margin, on estimated wires.
- Global route started with 8,032 tracks of overflow on 3,529 gcell edges and ended with none
  (3 edges above the adjusted capacity, each with free tracks). The flow read
  +13.1 ps of setup after its repair at global route.

::

    Layer    Resource   Demand   Usage
    M2         606611    74801   12.33%
    M3         899999   197038   21.89%
    M4         668599   166415   24.89%
    M5         871879   108525   12.45%
    M6         594163   131150   22.07%
    M7         525097    69253   13.19%
    Total     4166348   747182   17.93%
    Tightest area (179.0, 87.8) (181.3, 90.1) um: 94% of what detailed routing can fill

The tightest area lies at (179.0, 87.8) um, west of the bitmap regfiles under the notch. Detailed
routing ended with 0 violations and 432,654 um of wire, 0.5% less than A0's 435,045 um. The
placement under the congestion map is ``runs/c0-1-place.png`` and the routed layout
``doc/layout_c0.png``, both drawn by OpenROAD from the DEF (``flow/picture.tcl``).

Paths by class
--------------

Worst setup slack of each class at SS, in ps, from ``flow/path_classes.tcl`` (``make
c0-path-classes``): after the clock tree on estimated wires (``STAGE=4_cts``), and on the final
layout with the sign-off's SS extraction (``STAGE=6_final PATHS_SPEF=...``), against the plan's
budget at 869 ps (the released pte-rect's path with the period 74 ps shorter):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16

   * - Class
     - plan, unchanged
     - c0-1 after the tree
     - c0-1 extracted
   * - filter read: record bank to the update stage
     - -38.4
     - +11.0
     - +24.6
   * - filter write: write stage to the bank's write data
     - -38.1
     - +3.5
     - +28.5
   * - filter loop: the pipeline's own registers
     - -19.5
     - +42.4
     - +47.8
   * - crossbar to the filters' clock gates
     - +17.5
     - +39.1
     - +66.6
   * - health unit to the bitmap ports
     - +286.0
     - +183.3
     - +185.3
   * - bitmap ports to the bitmap regfiles
     - +165.5
     - not read
     - +161.1
   * - generator to the descriptor pins
     - +104.2
     - +113.7
     - +184.0
   * - return inputs
     - about +9
     - +6.8
     - +24.7
   * - all others (the timeout crossing among them)
     - -34.5
     - +15.7
     - +32.9

The loop's two sides, extracted, in ps (skew is the launch clock's late arrival less the capture
clock's early one and the reconvergence credit):

.. list-table::
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 9 9

   * - Side
     - skew
     - start
     - logic
     - wire
     - setup
     - unc.
     - total
     - slack
   * - read, pte-rect at 943 ps
     - 52.9
     - 239.8
     - 561.5
     - 7.0
     - 16.9
     - 29.4
     - 907.5
     - +35.6
   * - read, c0-1 at 869 ps
     - 33.2
     - 239.8
     - 510.5
     - 2.5
     - 28.9
     - 29.4
     - 844.3
     - +24.6
   * - write, pte-rect at 943 ps
     - 27.1
     - 83.6
     - 711.7
     - 5.2
     - 50.0
     - 29.4
     - 907.0
     - +35.9
   * - write, c0-1 at 869 ps
     - 36.9
     - 92.8
     - 617.5
     - 13.8
     - 50.0
     - 29.4
     - 840.4
     - +28.5

Synthesis at 869 ps took 51 ps from the read side's logic and 94 ps from the write side's, of
which 36.5 ps are hold buffers (65.4 ps against 101.9 ps). The read side's skew fell by 20 ps,
because A0's tree reaches the bank 56 ps earlier than pte-rect's. The loop's sum is +53.1 ps, so
no skew on the record banks was needed to split it, and every macro clock pin stays balanced with
the registers (-14.9 to +5.4 ps from the ``clk`` mean, ``make targets``). The worst path of the
layout at sign-off is a return input, ``return2_valid`` to lane 2's arrival entry (+24.1 ps), whose
budget leaves 55% of the period and which carries 224 ps of hold buffers, because the returns'
minimum delay is 0 at the mean clock.

Sign-off of the layout (signoff-c0)
===================================

The whole sign-off of c0-1's layout, run with ``--record`` (``signoff run signoff/pte.toml -D
variant=c0 --record``, 21 minutes), passed every check of the layout and of timing, and failed on
one case of the locked bench:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed    (slew 39.7 ps at TT, port skew 13.8 ps)
    PASS  ir           2 of 2 items passed      (VDD 1.98%, VSS 2.00%)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        5 of 5 items passed      (die 48,541 um2, period 0.869 ns, 1000 and 1000)
    FAIL  bench        15 of 16 items passed
        fail run/test=backpressure: ... rtt_saturates: path 09c, one return after 70,000 cycles,
        record 100ffb68 (srtt 15208 var 63 loss 0 streak 1)
    FAIL  gatesim      22 of 24 items passed    (the same case on both netlists)
    ERROR coverage     1 of 2 items passed      (needs every run to pass)
    ERROR mutants      0 of 1 items passed      (needs every run to pass)
    SIGNOFF FAIL pte-c0 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim

The bench's case ``rtt_saturates`` holds one return for 70,000 cycles and then expects the
smoothed RTT at its ceiling of 16,383 units of 4 ns (65.5 us). The bench advances NIC time by the
clock period each cycle, so at 869 ps those cycles are 60.8 us and the RTL rightly keeps 15,208
units; the bench's own reference model agrees (its record check passes before the literal one
fails). The case holds only at a period of 936 ps or more, so it passes on every grade at 943 and
980 ps and fails at 869 ps. The requirement, saturation at the smoothed RTT's 14 bits, is met.
The bench is locked, so the case stays, and its five rows (four checks) stand in
``signoff/pending`` with this reason; C0 is not signed off. A whole sign-off of the same layout with those rows in place (run
signoff-c0-open, without ``--record``) printed each as open with its reason and ended::

    SIGNOFF OPEN pte-c0 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim;
    not applicable: frozen, antenna, levels, faults

Coverage and mutants were therefore not measured on C0; its RTL and bench are B1's, whose
coverage and mutants pass at 943 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - c0-1 (signoff-c0)
     - A0 (release-a0-1.2)
   * - Setup WNS at SS, func
     - +24.1 ps, TNS 0 (869 ps)
     - +33.9 ps (980 ps)
   * - Setup at TT, FF
     - +157.6, +220.1 ps
     - +177.8, +249.5 ps
   * - Hold at FF, SS
     - +12.2, +32.3 ps
     - +8.6, +23.8 ps
   * - Scan shift, setup at SS and hold at FF
     - +4.23 ns, +12.2 ps
     - +4.22 ns, +8.6 ps
   * - Clock slew at TT, port skew
     - 39.7, 13.8 ps
     - 38.5, 6.5 ps
   * - Static IR drop, VDD and VSS
     - 1.98%, 2.00%
     - 1.87%, 1.82%
   * - Power at TT, workload
     - 125.6 mW, 111.3 mW of it in the macros
     - 117.6 mW, 104.4 mW in the macros
   * - SLVT share (``make targets``)
     - 6.2% (3,190 of 51,592 cells)
     - 5.9% (2,973 of 50,726)
   * - Cells after synthesis, placed
     - 41,069; 51,592 with 518 spare gates and 37 ties
     - 41,018; 50,726
   * - Wire length
     - 432,654 um
     - 435,045 um
   * - Router violations, DRC, LVS
     - 0, passed, passed
     - 0, passed, passed

The VDD drop is highest at filter 2's first record bank and the VSS drop at the lower bitmap
regfile; both lie within 0.2 points of A0's, below the plan's estimate of about 2.1%. Power came
out 7 mW under the plan's 133 mW, because the macros' fixed share (47 mW from ``macro_mw``) does
not scale with the clock.

Own checks
----------

``make own-checks-c0`` passed on this layout: the final netlist is proved equal to the patched RTL,
all 16 chains shift, the four-state run on the patched RTL passed, the targets had 0 misses (SLVT
6.2%, ``clk`` sinks 296.7 to 329.1 ps around a mean of 314.2 ps and ``axi_clk`` within 4.8 ps,
tree means 1.9 ps apart against a 43.5 ps window, 20 macro clock pins, 518 spare gates), and
``make lef-match`` found C0's abstract equal to A0's (686 pins, outline and size). Each was seen
to fail on its bad input on this layout: ``lef-match-fault`` (``descriptor_data[17]`` moved
2 um), ``targets-faults``, ``check-floorplan-fault`` (``nic_time[3]`` moved to the north edge),
``scan-shift-faults`` and ``equivalence-fault``.

Decision
========

c0-1 met every layout and timing target at its first layout, with A0's floorplan and the clock
trees balanced as in A0, so no other macro arrangement, bank skew or RTL patch was tried and
``eco/c0`` holds no patch. It became the layout that ``make c0`` builds. Its verdict stays open on
the locked bench's case ``rtt_saturates``, which assumes a period of at least 936 ps.

Later, the testbench was corrected so that ``rtt_saturates`` holds its return 17,150 units at any
period (design review R-15, record *The testbench at every period*). C0's whole sign-off of the
same layout, run signoff-c0-r15, then passed every check but the lock, which fails because the
corrected bench differs from its locked copy, with the figures of signoff-c0. The five pending
rows are gone.

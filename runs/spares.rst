==============================================
signoff-7: A0 and B0 rebuilt with spare gates
==============================================

A0's placement now adds 37 islands of spare gates after global placement
(``flow/spares.tcl``; the plan, section *Spare gates*), and B0 is made again from that A0 by the
same ECO round. Run signoff-7 is ``make signoff SIGNOFF_FLAGS=--record`` of commit 36d5e5f from
a clean build: the flow of all three grades, then the whole sign-off of each with its own
checks. It rewrote ``runs/signoff.csv``.

The first islands stood only where a 25 um grid point was free, 6 um clear of every macro, and
none reached the channels between the record banks, where each filter's comparison logic sits.
The B1 change then found its nearest AND2 47 to 68 um from the gate that it joins. The grid is
now 34 um, a grid point on a macro moves to the nearest free place within half a pitch, and
islands keep 2.5 um from a macro, just outside its halo. That puts four grid islands in the
filters' channels, and the unit islands of the filters move into them too.

Results
=======

.. list-table:: Before (release 1.0) and after (signoff-7), from the sign-off and the own checks
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - A0 before
     - A0 after
     - B0 before
     - B0 after
   * - Setup at SS (WNS, TNS)
     - +40.6 ps, 0
     - +33.9 ps, 0
     - +11.2 ps, 0
     - +10.4 ps, 0
   * - Hold at FF
     - +10.2 ps
     - +8.6 ps
     - +10.2 ps
     - +12.6 ps
   * - Static drop, VDD and VSS
     - 1.87%, 1.82%
     - 1.87%, 1.82%
     - 1.91%, 1.87%
     - 1.91%, 1.87%
   * - Cells (own targets check)
     - 49,850
     - 50,726 with 555 spares
     - 49,850, 1 resized
     - 50,728, 2 added, 19 resized
   * - SLVT share, with and without spares
     - 7.6%
     - 5.9%, 5.9%
     - 7.6%
     - 5.9%, 6.0%
   * - Utilization over the L core, routed
     - 54.2%
     - 54.4%, 54.2% without spares
     - as A0
     - as A0
   * - Hold buffers (cell-class count)
     - 2,706 (signoff-5)
     - 3,316
     - not counted
     - not counted
   * - Power at TT, workload
     - 117.7 mW
     - 117.6 mW
     - 120.3 mW
     - 120.2 mW

Both sign-offs ended with SIGNOFF PASS (pte-a0 29 passed, pte-b0 30 passed), and the own checks
passed on both: equivalence to the RTL, scan shift through all 16 chains (1,603 bits, 0 wrong),
the four-state run on A0, and the targets (0 misses). B0's round added 2 cells, resized 19, moved
none and changed no spare gate (the round stops if it changes one). The frozen check held logic,
ports, pins, pin order, outline and clock tree against A0 with 0 changes.

The worst setup path of A0 is still an input port's (``return2_valid`` into lane 2's arrival
entry), 6.7 ps worse than in release 1.0, and the worst hold path at FF is the AXI side's entropy
data into entropy bank 0, as before. The spares hold 1.1% of the cells and 0.2% of the core's
area, and the placer fills around them.

Not checked
===========

- No run compared the spare-free and spare layouts at the same seed beyond these figures, so
  neither the 6.7 ps of A0's setup nor the 610 more hold buffers are assigned to the spares
  alone.
- The cell-class count first failed on A0 of this run, on one inverter that repair had sized
  into a clock inverter (CKINVDCx20), which the count took for a cell of another function. It
  passed once the check read CKINVDC as an inverter. The count is not part of the own checks
  that make signoff runs.
- SRAM paths and power rest on the macros' typical-only views with a 10% derate, and are
  estimates.

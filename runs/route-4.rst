============================
route-4: first routed layout
============================

The first run through the clock tree and routing (route-4) kept place-4's floorplan. Three
causes stood between it and a clean route, each read from the router's report or the
congestion map and fixed where it arose.

- Detailed route left 486 markers, all between the pins on the notch's two edges and the notch,
  which the router takes as an obstruction. The notch pins now stand 96 nm back from the edge
  (wide-metal spacing is 72 nm), and detailed routing has ended with 0 violations since.
- Global route had one gcell edge one track over at the die's foot below the record banks, where
  AXI and scan pins sat under the banks and escaped sideways. The south pins moved to the open
  stretches: scan and AXI west of the banks, NIC time and clocks in the channels of filters 0
  and 1.
- A second overflow, one edge in the health unit among clock trunks with double-spacing rules,
  went once the tree gave non-default rules to its root nets only.

The power grid as first written joined M6 and M8 at a single overlap, since both run along x,
and the flow's own drop analysis read 16.5% and 37%. M7 straps now join them, and M8 and M9 are
2 um wide. The SRAM clock pins leave the clock net while the tree is built and are hung on copies
of the nearest leaf buffers afterwards, and the axi_clk tree gets a delay chain at its root that
brings it to the clk mean (it reached its registers 130 to 160 ps early).

Sign-off on the quick checks (slack, electrical, clocks, placement, routing) passed:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup func (ps)
     - Hold func (ps)
     - Setup shift
     - Hold shift (ps)
   * - SS
     - +70.1
     - +15.4
     - +4.6 ns
     - +37.5
   * - TT
     - +212.9
     - +18.7
     -
     -
   * - FF
     - +275.7
     - +8.3
     -
     -

Clock port-register skew was 27.5 ps against 49, axi_clk 3.2 ps, and the clock-pin slew at TT
41.9 ps against 60. IR drop was not judged in this run.

=======================================
place-1 to place-4: floorplan at 980 ps
=======================================

The first floorplan followed the plan's sketch: record banks 0 to 3 under the upper arm and 4 to 7
along the lower arm, wrapped round the inner corner, with the lanes on the west edge and the free
list in the middle of the upper arm. Placed at the slow corner with ideal clocks, it missed by
78.8 ps (place-1). The worst paths ran from the lanes to the free list and the slot banks, and
the four record banks under the upper arm stood between them as a wall that the placer routed
round.

We moved all eight record banks to the south edge, in four pairs that face their filters
(place-2). The lanes then reach the free list and the slot banks across open rows, and the
filters sit above their own pair. WNS went to -8.8 ps. The plan's corner wrap was given up for
this; the plan now describes the south-edge pairs.

A newer RTL, with the whole top integrated, and an outline grown to
220.32 um, so that scan flops, taps and macros fill 52% of the L, gave -99.6 ps (place-3): the
placer packed the larger core less tightly and repair at placement stopped early. Repair at
high effort, with area allowed for speed, took it to +28.6 ps (place-4).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - Worst paths
   * - place-1
     - banks wrapped round the corner
     - -78.8
     - lanes to free list and slot banks
   * - place-2
     - banks in pairs on the south edge
     - -8.8
     - filter update stage from the bank output
   * - place-3
     - new RTL, 220.32 um outline
     - -99.6
     - scanner, init sequencer, lanes (-56 to -86 before repair)
   * - place-4
     - repair at high effort
     - +28.6
     - filter ``write_image`` from the bank output, +29 ps, 18 gates

Worst paths of place-4, for the RTL owners (none fails, but the tree will take some of this):

.. list-table::
   :header-rows: 1

   * - Unit
     - Path
     - Slack (ps)
     - Gates
   * - filter
     - ``write_image`` from record bank ``rd_out``
     - +29
     - 18
   * - scanner
     - ``reserved`` from ``slots.scanner_bank_2``
     - +34
     - 26
   * - init sequencer
     - ``core_ready`` from ``cfg_timeout``
     - +41
     - 17 to 19
   * - match lanes
     - ``reserved`` from another lane's pointers, 150 to 180 um
     - +46 to +55
     - 18 to 21
   * - free list
     - ``free_accept`` from a lane's ``check_valid``, 159 um
     - +61
     - 17 to 23

Cells after synthesis were 41,403 at FILTER_PIPES = 4 (40,023 at 3, 37,760 at 2), so 4 stayed.
SLVT was 3.3% of the cells after synthesis and 10.8% after placement. TNS of the first three
runs and their hold figures were not kept.

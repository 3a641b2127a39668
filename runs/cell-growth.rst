============================================
Cell growth from synthesis to the A0 layout
============================================

Synthesis of the frozen RTL gives 41,000 standard cells, and the routed A0 layout has 55,334, which
is 35% more. No record said what the flow had added, so we counted it with
``checks/cell_classes.tcl`` on the final database of run ``signoff-4`` (``6_final.odb``, built from
the design files of commit b0a7b07; its DEF has the hash that the sign-off read) against the
synthesized netlist of the same run (``1_2_yosys.v``). The script runs in the layout tool with
``DATABASE``, ``SYNTH_NETLIST`` and ``OUT_DIR`` set and writes the tables below as TSV and RST.

It finds every synthesized cell by name in the netlist and sorts the rest by the name prefixes
that the database shows for each step of the flow, and tie, tap, fill and macro cells by master.

- port buffers: ``input*`` and ``output*``, and ``axi_rst_n_port_buffer*`` from our placement hook
- clock trees: ``clkbuf_*`` from the tree builder, ``macro_clock_buffer_*`` and
  ``axi_clock_delay_*`` from our clock hooks, and the 144 clock gates from synthesis
- setup and slew repair: ``rebuffer*``, ``remap*`` and ``load_slew*``
- hold repair: ``hold*``
- tie cells, which are named after their load (``bitmap0.u_bitmap.memory_21``)
- taps (``PHY_EDGE_ROW_*``, ``TAP_TAPCELL_ROW_*``), fill and decaps (``FILLER_*``)

A cell that fits no class is counted under other and listed, and the script then fails, as it
does when the classes, the units or the kept and added cells do not add up to the database's
totals. No ``split*`` cell is in this database.

Classes
=======

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Synthesis
     - Removed
     - Added
     - Final
   * - synthesized logic
     - 27,801
     - 256
     -
     - 27,545
   * - registers
     - 13,053
     -
     -
     - 13,053
   * - tie cells
     - 2
     - 2
     - 148
     - 148
   * - clock trees and clock gates
     - 144
     -
     - 688
     - 832
   * - port buffers
     -
     -
     - 564
     - 564
   * - setup and slew repair
     -
     -
     - 4,426
     - 4,426
   * - hold buffers
     -
     -
     - 8,766
     - 8,766
   * - other
     -
     -
     -
     - 0
   * - cells
     - 41,000
     - 258
     - 14,592
     - 55,334
   * - taps
     -
     -
     - 6,630
     - 6,630
   * - fill and decaps
     -
     -
     - 91,723
     - 91,723
   * - SRAM macros
     - 18
     -
     -
     - 18

Scan adds no cell. The 13,053 registers are swapped to scan flops in place and the chains are
stitched with wires alone. Of the synthesized cells that stay, 7,533 were resized or given another
threshold. The 258 that went are 208 inverters, 20 buffers and 28 other gates that the repair
took out or rebuilt, and the two tie cells, which the floorplan split into one per load.

The same script on the databases of the earlier stages shows where the cells came in.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Database
     - Cells
     - Change from the stage before
   * - synthesis
     - 41,000
     -
   * - floorplan
     - 41,146
     - 146 tie cells
   * - placement
     - 46,011
     - 565 port buffers, 4,494 setup and slew repair, 1 hold buffer, 195 synthesized cells removed
   * - clock tree
     - 53,666
     - 688 clock tree cells and 7,097 hold buffers; setup and slew repair down by 68, 61
       synthesized cells and one port buffer removed
   * - global route
     - 55,334
     - 1,668 hold buffers
   * - routed and final
     - 55,334
     -

Hold buffers are 8,766 of the 14,592 cells added (60%), and setup and slew repair another 4,426.

Units
=====

An added cell counts for the unit of the synthesized cells it drives, found through any other
added cells between. Output buffers take the unit of their driver, the clock trees count apart,
and a cell whose loads lie in several units counts under "(several units)". "(top)" is logic in
``pte`` itself, between the units, and "(ports)" the four tie cells of constant outputs.

.. list-table::
   :header-rows: 1
   :widths: 26 13 13 13 13 12 10

   * - Unit
     - Synthesis
     - Kept
     - Added, not hold
     - Hold buffers
     - Final
     - Growth
   * - ``health``
     - 8,649
     - 8,623
     - 939
     - 4,079
     - 13,641
     - +58%
   * - ``free_list``
     - 8,578
     - 8,542
     - 494
     - 48
     - 9,084
     - +6%
   * - ``match[2]``
     - 2,118
     - 2,115
     - 220
     - 661
     - 2,996
     - +41%
   * - ``match[3]``
     - 2,153
     - 2,148
     - 181
     - 645
     - 2,974
     - +38%
   * - ``match[0]``
     - 2,153
     - 2,147
     - 180
     - 579
     - 2,906
     - +35%
   * - ``match[1]``
     - 2,144
     - 2,140
     - 180
     - 559
     - 2,879
     - +34%
   * - ``crossbar``
     - 2,069
     - 2,055
     - 252
     - 75
     - 2,382
     - +15%
   * - (top)
     - 2,147
     - 2,044
     - 284
     - 3
     - 2,331
     - +9%
   * - ``counters``
     - 1,574
     - 1,573
     - 40
     - 95
     - 1,708
     - +9%
   * - ``filter[3]``
     - 1,135
     - 1,118
     - 145
     - 344
     - 1,607
     - +42%
   * - ``filter[2]``
     - 1,154
     - 1,143
     - 86
     - 307
     - 1,536
     - +33%
   * - ``filter[0]``
     - 1,125
     - 1,119
     - 69
     - 187
     - 1,375
     - +22%
   * - ``filter[1]``
     - 1,159
     - 1,155
     - 61
     - 147
     - 1,363
     - +18%
   * - ``generator``
     - 1,173
     - 1,172
     - 106
     - 46
     - 1,324
     - +13%
   * - (several units)
     - 0
     - 0
     - 1,201
     - 21
     - 1,222
     -
   * - ``registers``
     - 822
     - 814
     - 245
     - 119
     - 1,178
     - +43%
   * - ``slots``
     - 934
     - 926
     - 91
     - 74
     - 1,091
     - +17%
   * - ``bitmap1``
     - 430
     - 430
     - 76
     - 332
     - 838
     - +95%
   * - ``bitmap0``
     - 430
     - 430
     - 91
     - 306
     - 827
     - +92%
   * - (clock trees)
     - 0
     - 0
     - 688
     - 0
     - 688
     -
   * - ``scanner``
     - 392
     - 391
     - 14
     - 7
     - 412
     - +5%
   * - ``entropy``
     - 216
     - 212
     - 124
     - 70
     - 406
     - +88%
   * - ``bridge``
     - 302
     - 302
     - 33
     - 1
     - 336
     - +11%
   * - ``initialization``
     - 121
     - 121
     - 1
     - 2
     - 124
     - +2%
   * - ``nic_time_register``
     - 16
     - 16
     - 17
     - 59
     - 92
     - +475%
   * - ``axi_reset_synchronizer``
     - 3
     - 3
     - 2
     - 0
     - 5
     - +67%
   * - ``core_reset_synchronizer``
     - 3
     - 3
     - 2
     - 0
     - 5
     - +67%
   * - (ports)
     - 0
     - 0
     - 4
     - 0
     - 4
     -
   * - total
     - 41,000
     - 40,742
     - 5,826
     - 8,766
     - 55,334
     - +35%

In relative terms the time register, the bitmap ports, the entropy table and the health unit grow
most, and hold buffers are most of what they gain, except in the entropy table.

Why hold buffers
================

The repair after the clock tree found 6,081 endpoints under its hold target and inserted 7,097
buffers, and the repair after global routing found 760 and inserted 1,668. The script sorts each
hold buffer by the timing endpoints that it leads to, through any logic.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Hold buffer leads to
     - Buffers
     - Share
   * - scan input of the next flop in a chain
     - 6,501
     - 74.2%
   * - SRAM input (202 of them also to register data or a scan input)
     - 1,484
     - 16.9%
   * - register data
     - 777
     - 8.9%
   * - scan enable
     - 4
     -

Scan shift links take three quarters. The chains are stitched by location after the first global
placement, before the clock tree exists, so 8,489 of the 12,836 links from a flop to the next join
flops on different leaf nets of the tree (a leaf buffer or a clock gate's output). 5,639 of those
links were buffered, against 16 of the 4,347 links inside one leaf. The health unit shows it most:
its 4,096 mask flops hang on 64 clock gates, one for each word, and 3,520 of its links join flops
of two different words. They carry 3,721 hold buffers, while the 353 links inside one word carry 4.

The flow repairs hold with 15 ps in hand (``HOLD_SLACK_MARGIN``), which was set for the paths into
the SRAMs, where routing had taken up to 11 ps. A shift link has almost no wire, so the flop's own
delay (about 38 ps from clock to QN at FF) meets the later clock of the next flop and little else.
To see what the margin costs there, we took the 6,498 hold buffers in front of scan inputs out of
the final database in memory and timed the scan inputs at FF with the final constraints and
placement-estimated wires. With the buffers in place that estimate puts every scan input at 10 ps
or more, close to the sign-off's figures. Without them 367 scan inputs fall below zero and 4,709
lie between 0 and 15 ps. More than nine in ten of the 5,639 buffered links therefore meet hold
without their buffers, and the margin is what asked for them.

The SRAM inputs take 1,484, in the filters' record banks, the bitmaps and the entropy banks, and 507
of the 543 that drive a macro pin directly drive its write data. The macros have a typical view
only, and its hold time of 50 ps applies at every corner, FF included, where a register's own hold
time is a few ps. A path into a macro pin therefore needs some 50 ps more delay at FF than one into
a register. 63 of these buffers are on paths from ``axi_clk`` registers into the entropy banks.

Of the 777 buffers on register data, 706 are on paths from input ports: the returns (539), AXI
(64), ``nic_time`` (52), the bitmap requests (48) and ``descriptor_ready`` (3). The constraints give
every input a minimum delay of 0 from the registers' mean clock arrival, so a port register
clocked later than the mean needs the difference, the 8 ps uncertainty and the margin as delay.
The other 71 are on paths between registers, 69 of them crossing between ``clk`` and ``axi_clk``
with 18 ps of hold uncertainty. The AXI tree's delay chain brought its mean arrival to the core
clock's, so the crossings cost few buffers. The start points come from the sign-off's FF hold
data of ``signoff-4``, where each endpoint has its worst path.

What would act on the cause, in a new A0 layout (the B0 ECO freezes the chains and the tree):

- Stitch each chain in clock order: after the tree is built, or with the flops grouped by clock
  gate and leaf buffer and ordered by location inside a group, so that consecutive flops share a
  leaf net. In the health mask that is an order word by word.
- Keep the 15 ps hold margin for the paths into the SRAMs and repair the scan links without it.
  By the estimate above, 367 scan inputs instead of 5,076 would then need buffers.
- The SRAM paths stay as they are while the macros have no fast-corner view.
- The port paths need a minimum delay promised by the neighbours, which would move that share of
  hold to the chip, so we keep them.

None of these was tried in a layout here.

Checks and what was not run
===========================

- The script passed on the final database and on the databases of the floorplan, placement, clock
  tree and global route. It failed, as it must, on a missing database (exit 1, "FAIL: cannot read"),
  with the hold class left out (``DROP_CLASS=hold``: 8,766 cells under other, exit 1), on an empty
  netlist and on a netlist cut in half (26,537 cells of no known class).
- The margin estimate used placement-estimated wires and the FF libraries only, not extracted
  wires, and the hold buffers' start points and leaf nets were read by scratch scripts that are
  not kept. The script itself reads only the database and the netlist.
- The units of added cells go by their loads, which says where a buffer sits, not which unit's
  path needed it. The 688 clock tree cells and the 1,222 cells with loads in several units are
  not given to a unit.

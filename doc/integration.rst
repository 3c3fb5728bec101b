Integration notes
=================

``fbf_top`` is a hard macro of 420.288 um square (P8) that forms 256 beams from
the samples of a 16 x 16 antenna station and drains one 256-power image per
burst. It holds sixteen ``fbf_tile`` macros in a 4 x 4 array under its own
logic, and it runs on ``core_clk`` at 1.0 GHz and ``cfg_clk`` at 50 MHz. The
station ASIC places two instances, one for each polarization. The arithmetic,
the burst rules and the ports are specified in the Iapetus-FBF specification
and in Interfaces.

The handed-off layouts are the tile of P8 and the top of P15, both signed
off. Release 1.0 is commit 00ec403, whose ``make signoff --release`` from a
clean checkout gave ``SIGNOFF PASS`` at both levels (run record *Release
1.0*), and release 1.0.1 (commit 2e9a380) wrote the views of the same
layouts again, with each Liberty model's clock tree path taken from
measured arrivals, ``SYMMETRY X Y`` in each LEF and one SPEF a level (run
record *Release 1.0.1*). P15 holds the configuration ring of before commit
2a7dde9, and no top with the current ring is signed off (Known misses).
Every figure below names the run it comes from:

* P8, the tile at its 58% outline (88.56 um die, 86.4 um core) and the top
  built on it (420.288 um die), from the run record *Closure of the top by
  class*. The tile's recorded sign-off run on P8 passed every check, and so
  did its rebuild at commit 1cab490 (P8-R, ``SIGNOFF PASS fbf_tile: 29
  passed``). The tile, the top's outline, pins, supply grid and bump plan
  have not changed since P8.
* P8-S, P9-S, P11-S, P12-S and P13-S, the top's sign-off runs on P8 and on
  the routed ECO rounds that followed it (P9, P11, P12 and P13, same
  record). A figure below that comes from one of them names it.
* P15, the routed top after the fifth routed ECO round (same record,
  section Fifth routed ECO round). The top's GDS, netlist, parasitics and
  Liberty views are written from P15, and its LEF is byte for byte the one
  of P8.
* P15-S, the top's whole sign-off run on P15 (recorded). It ended
  ``SIGNOFF PASS fbf_top: 30 passed``.

The project's own checks ``make flat-timing``, ``make scan-shift`` and
``make targets`` ran on the final netlists of P15, the flat timing with the
parasitics of the tile's recorded sign-off run and of P15-S.

Hand-off views
--------------

``make handoff`` writes every view again from each level's final database
into ``build/handoff/fbf_tile`` and ``build/handoff/fbf_top``.
``HANDOFF_BUILD`` names another flow folder and ``HANDOFF`` another output
folder. Each timing view is written in an OpenROAD session that has only its
own corner loaded, from the functional SDC without its
``set_driving_cell``, because the timing-model writer would otherwise add the
port driver to every arc, the clock port's included. ``scan_en`` is left
free there, as in the flow, so the model carries its arcs. The top's views
are written against the tile's views of the same hand-off.

The timing-model writer picks the earliest and the latest clock sink of the
level by their latency, counting the clock tree path of every tile inside,
and then writes only the arrival at that sink's pin. On the top that gave a
``core_clk`` minimum from a register of the top and a maximum from a tile's
clock pin without the tile's own tree, 265.5 and 227.5 ps at FF.
``flow/lib/abstract.tcl`` therefore writes both figures of each clock again
from the arrivals at the registers that the level's ports meet, without
derate like the rest of the model. ``tests/cases/clock_tree_model.tcl``
(``make clock-tree-case``) shows the writer's fault on two registers and one
block and checks the rewritten figures.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corner or mode
   * - ``fbf_top.gds``
     - layout with the sixteen tiles merged in
     -
   * - ``fbf_top.lef``
     - abstract: outline, pins, M9 supply straps, obstructions
     -
   * - ``fbf_top_SS.lib``
     - timing model
     - SS, 0.63 V, 100 C
   * - ``fbf_top_TT.lib``
     - timing model
     - TT, 0.70 V, 25 C
   * - ``fbf_top_FF.lib``
     - timing model
     - FF, 0.77 V, 0 C
   * - ``fbf_top.v``, ``fbf_top.pg.v``
     - netlist without and with supply pins, tiles as ``fbf_tile`` cells
     -
   * - ``fbf_top.spef``
     - parasitics of the top's own nets
     - every corner, since the platform has one set of extraction rules
   * - ``fbf_top.func.sdc``, ``fbf_top.shift.sdc``
     - constraints of each mode, each port delay referred to a named register
     - func, shift
   * - ``reports/final_clock_arrival_*.txt``
     - clock arrivals at the registers behind each port, also committed as
       ``views/fbf_top_clock_arrival_SS.txt`` and ``_FF``
     - SS, TT, FF
   * - ``reports/final_clock_latency_*.txt``
     - earliest and latest clock sink of each clock
     - SS, TT, FF

The tile's folder holds the same files for ``fbf_tile``. A flat netlist needs
both Verilog files, and flat parasitics need the tile's SPEF once for each of
the sixteen instances. ``make views`` copies the LEF, the SS and FF Liberty
files and the SS and FF clock arrival reports of both levels into ``views/``,
where they are committed, and sign-off requires the LEF and Liberty files to
equal a fresh hand-off (``[[rebuilt]]``). Each LEF and Liberty file names its
generator in its first line. The committed views are those of release 1.0.1,
written from the tile of P8 and the top of P15. Against release 1.0 they
differ only in the ``SYMMETRY`` line of each LEF and in the clock tree path
values of each Liberty file. The hand-off's LEF and Liberty files of both
levels equal the flow's own views byte for byte, and its Verilog netlists and
SDC files equal those that release 1.0 handed off.

``make readback`` reads the LEF and the SS and FF Liberty files of each
level from ``views/`` in a fresh session with the ASAP7 platform,
instantiates the block in a wrapper (``scripts/readback_wrapper.v``), places
it in R0 and mirrored in Y and prints its pins, supplies, obstructions and
port arcs. It stops on a view that does not read, on any pin that is missing
from the LEF or either Liberty file, has the wrong direction, does not touch
the outline or has no timing arc, on a LEF without ``SYMMETRY X Y``, on an
allowed orientation that leaves a pin on a layer along its edge, and on a
clock tree path that does not lie in order within the arrivals at the port
registers of the committed arrival report. ``make readback-fails`` requires
it to stop, at each level, on a LEF without one input pin, on a LEF without
``SYMMETRY``, on a Liberty file cut short and on a clock tree path whose
minimum lies above its maximum. The pin and port tables below are its output
on the committed views of release 1.0.1, which it read without a fault at
both levels (``READBACK PASS fbf_top views in views``). It found all 1,144
signal pins of the top and all 462 of the tile in the LEF and in both
Liberty files, and their positions, the supplies, the obstructions and the
port arcs are the same as on the views of release 1.0.

Outline and pins
----------------

The outline is 420.288 x 420.288 um (176,642 um2, P8). Every signal pin is a
0.032 x 0.128 um shape on the outline, on M6 at the west and east edges and
on M7 at the south edge. The north edge has no pin. The LEF obstructs M1 to
M9 and the threshold-voltage layers from the south edge to y = 419.063 um,
so the chip routes nothing over the block. M8 and M9 inside the block carry
its supply grid.

Positions run from the block's south-west corner along each edge, in the
R0 orientation (P8).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - position (um)
   * - west
     - M6
     - ``in_data[0:127]``, ``in_data[512:639]`` (tile row 0)
     - 15.184 to 103.440, pitch 0.346
   * - west
     - M6
     - ``in_data[128:255]``, ``in_data[640:767]`` (tile row 1)
     - 115.728 to 203.984, pitch 0.346
   * - west
     - M6
     - ``in_valid``, ``in_sob``, ``in_eob``
     - 204.624, 205.520, 206.480
   * - west
     - M6
     - ``in_channel[0:9]``
     - 207.376 to 215.696, pitch 0.924
   * - west
     - M6
     - ``in_data[256:383]``, ``in_data[768:895]`` (tile row 2)
     - 216.336 to 304.528, pitch 0.346
   * - west
     - M6
     - ``in_data[384:511]``, ``in_data[896:1023]`` (tile row 3)
     - 316.880 to 405.072, pitch 0.346
   * - east
     - M6
     - ``out_valid``
     - 168.784
   * - east
     - M6
     - ``out_data[0:63]``
     - 170.064 to 251.536, pitch 1.293
   * - south
     - M7
     - ``cfg_clk``, ``cfg_rst_n``, ``ring_en``, ``ring_in``, ``ring_out``, ``scan_cfg_in``, ``scan_cfg_out``
     - 48.016, 60.048, 72.080, 84.048, 96.080, 108.048, 120.080
   * - south
     - M7
     - ``core_rst_n``, ``scan_en``, ``core_clk``
     - 190.736, 202.256, 210.128
   * - south
     - M7
     - ``scan_in[0:15]``
     - 237.584 to 304.592, pitch 4.467
   * - south
     - M7
     - ``scan_out[0:15]``
     - 309.072 to 376.016, pitch 4.463

The edges and layers are set by the pin groups of the top's flow settings.
The positions follow the tile rows, so they moved with the outline from P7
to P8, and the order of the pins did not change.

Orientations
~~~~~~~~~~~~

The read-back places the block in all eight orientations and counts the pins
whose layer runs along their edge (P8).

.. list-table::
   :header-rows: 1

   * - orientation
     - pins reached along their layer
     - use
   * - R0
     - all 1,144
     - the orientation of every analysis, and the one to use
   * - MX, MY, R180
     - all 1,144
     - possible, with the bump plan and the edge roles turned with the block
   * - R90, R270, MXR90, MYR90
     - none
     - not allowed

The rotated orientations put the M6 pins on horizontal edges and the M7 pins
on vertical ones, and they would turn the cells' fins. The LEF of each level
declares ``SYMMETRY X Y``, so a placer may use MX, MY and R180 and no
rotation. The two polarization instances can both stand in R0. A mirrored
instance moves the
channelizer input to the east (MY) or the clock and ring to the north (MX),
and its bumps must be mirrored with it, since the drop was analyzed with the
plan below in the R0 frame.

Supplies
--------

The block has one supply, VDD, and its ground, VSS, at 0.63 V (SS) to
0.77 V (FF). Its supply pins are the M9 straps, all running from south to
north (P8).

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - straps
     - width
     - centres (x, um)
     - extent (y, um)
   * - VDD
     - M9
     - 39
     - 1.6 um
     - 6.080 to 416.480, every 10.8
     - 1.071 to 419.049
   * - VSS
     - M9
     - 39
     - 1.6 um
     - 4.080 to 414.480, every 10.8
     - 1.071 to 419.049

The chip feeds the block through bumps placed directly over it, and this
plan is a requirement on the chip. It is the plan that the top's floorplan
script enters into sign-off's drop analysis:

* each rail has 16 um square bumps on a 50 um grid;
* VDD bump centres stand at (25 + 50i, 25 + 50j) um and VSS bump centres at
  (50 + 50i, 50 + 50j) um from the block's south-west corner, so the two
  grids are offset by half a pitch in both directions;
* only bumps whose footprint lies inside the outline count, which gives 64
  VDD and 64 VSS bumps at 420.288 um (P8);
* each bump must connect to every M9 strap of its net under its footprint
  (one or two straps), since the analysis feeds the grid at points every
  4 um along those straps within 6 um of the bump centre.

On P8, 32 VDD bumps have two straps under their footprint and 32 have one.
Of the VSS bumps, 24 have two and 40 have one. The floorplan writes 384 VDD
points and 352 VSS points for sign-off.

The workload of the testbench draws 241.4 mW at TT (P8-S, each tile counted
at its own run's 11.9 mW, 190.3 mW for the sixteen), which is 345 mA on
each rail at 0.70 V, or 5.4 mA per bump on average on either rail. Power at
SS and FF was not measured. P12-S and P15-S read 241.5 mW at TT.

The specification allows the block 3% of static drop on each rail, from the
bumps to the cells, and shares all of it between the levels: 2.5% for the
top and 0.5% for the tile. No part of the 3% is left to the chip, so the
drop from the package to the bumps comes out of the chip's own budget. On
P8 both levels meet their shares. P9-S reads 1.50% on VDD (10.5 mV at
tile 15's terminal) and 1.56% on VSS (10.9 mV at tile 12's), within 0.01
points of P8-S, so the table keeps the figures of P8-S. P11-S, P12-S and
P15-S read the same two figures.

.. list-table::
   :header-rows: 1

   * - rail
     - top (P8-S)
     - tile (P8)
     - sum (``make targets``, P8)
     - limit
   * - VDD
     - 1.50% (10.5 mV)
     - 0.16% (1.12 mV)
     - 1.66%
     - 3%
   * - VSS
     - 1.56% (10.9 mV)
     - 0.145% (1.02 mV)
     - 1.70%
     - 3%

The worst node of the top is a tile's supply terminal on both rails (tile 15
on VDD, tile 12 on VSS).

Clocks
------

``core_clk`` and ``cfg_clk`` enter at the south edge and are asynchronous
to each other. The ring is the only logic on ``cfg_clk``, and the two
domains meet only in its handshakes. In shift mode the same ports carry the
scan clocks at 100 MHz on the same trees, with every clock gate held open by
``scan_en``, so the scan clocks see the insertion of func mode. Sign-off
reads the same mean arrivals in both modes (P8-S).

The chip balances its own registers that face the block against the
arrivals below. The Liberty model's clock tree path gives the same
registers' earliest and latest arrival without OCV (``core_clk`` 374.5 to
453.7 ps at SS and 266.1 to 328.7 ps at FF, ``cfg_clk`` 100.8 to 116.2 ps
and 84.0 to 96.9 ps, release 1.0.1). The hand-off figures are the earliest
and the latest arrival of the rising edge with 5% OCV, from an ideal edge at
the block's clock pin. The flat-timing and sign-off figures include the
SDC's BUFx4 driver on the clock port.

.. list-table::
   :header-rows: 1

   * - sinks of ``core_clk``
     - SS (ps)
     - FF (ps)
     - source
   * - the top's 8,983 registers
     - 355.8 to 493.5
     - 252.2 to 361.1
     - ``make handoff``, P15
   * - registers behind ``in_data``
     - 355.8 to 447.2
     - 252.8 to 332.4
     - ``make handoff``, P15
   * - registers behind ``in_valid``, ``in_sob``, ``in_eob``
     - 367.8 to 447.0
     - 270.3 to 332.3
     - ``make handoff``, P15
   * - registers behind ``in_channel``
     - 368.9 to 445.1
     - 271.5 to 330.2
     - ``make handoff``, P15
   * - registers before ``out_valid``, ``out_data``
     - 376.0 to 476.4
     - 274.5 to 345.1
     - ``make handoff``, P15
   * - registers before ``scan_out``
     - 359.0 to 457.6
     - 254.8 to 333.3
     - ``make handoff``, P15
   * - first stage of the ``core_rst_n`` synchronizer
     - 382.0 to 435.3
     - 274.2 to 312.2
     - ``make handoff``, P15
   * - clock pins of the sixteen tiles
     - 220.2 to 308.2
     - 167.4 to 238.9
     - ``make handoff``, P15
   * - the tile's 3,892 registers, from the tile's clock pin
     - 128.8 to 185.3
     - 88.9 to 127.4
     - ``make handoff``, tile of P8
   * - mean arrival, to which the port budgets refer
     - 428.0
     - 307.8
     - sign-off, P15-S
   * - latest tile flip-flop (limit 595 ps at SS)
     - 514.5
     - 378.6
     - ``make flat-timing``, P15
   * - spread over the flip-flops of both levels (limit 100 ps)
     - 99.0
     - 87.8
     - ``make flat-timing``, P15

The second ECO round changed the top's tree above the input port
registers of one segment (16 leaf buffers and their 2 parents made
smaller, P9). In P9-S the port registers lie within 37.3 ps of the mean at
SS (limit 50 ps), 33.6 ps at TT and 32.3 ps at FF. In P12-S they lie
within 38.5 ps at SS, 34.8 ps at TT and 33.5 ps at FF, and in P15-S within
38.4 ps at SS, 34.7 ps at TT and 33.4 ps at FF. The fifth round moved
``u_exchange.destination[651]_reg``, which the tree builder had hung on a
net of the tree's second level, to a leaf net: it took ``core_clk`` at
412.2 ps at SS in P12, 3.4 ps before any other register, and takes it at
443.6 ps in P15, so the top's earliest register at SS is now a port
register (415.5 ps, late arrival with the SDC's driver and 5% OCV).

.. list-table::
   :header-rows: 1

   * - sinks of ``cfg_clk``
     - SS (ps)
     - FF (ps)
     - source
   * - the ring's 55 registers
     - 95.7 to 122.0
     - 79.7 to 101.7
     - ``make handoff``, P15
   * - registers behind ``ring_en``, ``ring_in``, ``scan_cfg_in``
     - 95.8 to 122.0
     - 79.8 to 101.7
     - ``make handoff``, P15
   * - registers before ``ring_out``, ``scan_cfg_out``
     - 95.8 to 111.7
     - 79.8 to 93.1
     - ``make handoff``, P15
   * - mean arrival of ``cfg_clk``
     - 138.7
     - 102.4
     - sign-off, P15-S

Port timing
-----------

The SDC files give each port a budget outside the block. Every budget counts
from the mean clock arrival at the block's registers, so the hand-off SDC
names the register that stands at that mean as each delay's reference pin.
Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output sees 5 fF.
The derates are 5% early and late on cells and nets, and no register may
drive more than 24 sinks.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func
     - shift
   * - ``in_valid``, ``in_sob``, ``in_eob``, ``in_channel``, ``in_data``
     - ``core_clk``
     - input delay 0 to 400 ps
     - same, ``in_valid`` held at 0
   * - ``out_valid``, ``out_data``
     - ``core_clk``
     - output delay 0 to 450 ps
     - same
   * - ``ring_en``, ``ring_in``, ``ring_out``
     - ``cfg_clk``
     - 0 to 10 ns in and out
     - 0 to 2 ns, ``ring_en`` held at 0
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - 0 to 300 ps, ``scan_en`` held at 0
     - 0 to 2 ns, ``scan_en`` held at 1
   * - ``scan_cfg_in``, ``scan_cfg_out``
     - ``cfg_clk``
     - 0 to 300 ps
     - 0 to 2 ns
   * - ``core_rst_n``, ``cfg_rst_n``
     - asynchronous
     - at most 1 ns to the first synchronizer stage, no hold check
     - same

The clocks are ``core_clk`` at 1 ns in func and 10 ns in shift, and
``cfg_clk`` at 20 ns in func and 10 ns in shift. Their setup uncertainty is
30 ps and 600 ps, and their hold uncertainty 8 ps.

The read-back times each port against an ideal edge at the block's clock
pin, with no wire outside the block. Setup and hold are the model's margins
at the pin, the worst over the pins of each group and over both edges of the
data. Clock to output is the arrival at the pin with 5 fF of load.

.. list-table::
   :header-rows: 1

   * - inputs
     - clock
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``in_data`` (1,024)
     - ``core_clk``
     - -170.0
     - 259.2
     - -168.3
     - 228.5
   * - ``in_channel`` (10)
     - ``core_clk``
     - -154.2
     - 244.0
     - -167.1
     - 220.5
   * - ``in_valid``
     - ``core_clk``
     - -66.4
     - 240.1
     - -119.8
     - 218.9
   * - ``in_sob``
     - ``core_clk``
     - -10.4
     - 243.0
     - -95.4
     - 222.0
   * - ``in_eob``
     - ``core_clk``
     - 1.5
     - 209.4
     - -81.3
     - 195.0
   * - ``ring_en``
     - ``cfg_clk``
     - 312.2
     - -20.9
     - 149.0
     - 6.2
   * - ``ring_in``
     - ``cfg_clk``
     - 57.3
     - -11.4
     - 18.9
     - 9.5
   * - ``scan_en``
     - ``core_clk``
     - 1,510.8
     - 297.8
     - 862.3
     - 230.1
   * - ``scan_en``
     - ``cfg_clk``
     - 1,145.4
     - -93.3
     - 747.1
     - -34.9
   * - ``scan_in`` (16)
     - ``core_clk``
     - -84.0
     - 288.9
     - -89.6
     - 225.9
   * - ``scan_cfg_in``
     - ``cfg_clk``
     - 33.6
     - 1.5
     - -15.6
     - 36.7
   * - ``core_rst_n``
     - ``core_clk``
     - -359.8
     - none
     - -265.5
     - none
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 6.6
     - none
     - -15.2
     - none

.. list-table::
   :header-rows: 1

   * - outputs
     - clock
     - clock to output SS
     - clock to output FF
   * - ``out_valid``
     - ``core_clk``
     - 581.6 to 582.4
     - 381.5 to 383.0
   * - ``out_data`` (64)
     - ``core_clk``
     - 534.2 to 648.8
     - 364.3 to 425.0
   * - ``scan_out`` (16)
     - ``core_clk``
     - 537.4 to 779.0
     - 353.9 to 593.3
   * - ``ring_out``
     - ``cfg_clk``
     - 315.9 to 316.8
     - 213.8 to 219.9
   * - ``scan_cfg_out``
     - ``cfg_clk``
     - 304.0 to 308.1
     - 208.9 to 210.0

All figures are in ps, from ``make readback`` on the views of P15, whose
lines equal those on the views of P12. With the
edge at the block's ``core_clk`` pin as time 0, the channelizer's outputs
must change after the largest hold time of its ports and before one period
less the largest setup time. That is between 259.2 and 998.5 ps at SS and
between 228.5 and 1,081.3 ps at FF. The packetizer sees ``out_data`` change
between 534.2 and 648.8 ps at SS and between 364.3 and 425.0 ps at FF. The
long hold times follow from the insertion above, so the chip's registers on
these ports must be clocked about as late as the block's port registers.

The resets carry a setup arc and no hold arc, because the SDC bounds them to
their synchronizers only. The chip must release each reset cleanly, with no
glitch, and need not align it to a clock edge.

Reset and start-up
------------------

Both resets are asynchronous and active low. Each passes a two-flop
synchronizer in its own domain, and every register of the block resets
synchronously, so both clocks must run while the resets are asserted. The
core reset then passes a pipeline of two more stages, one in the top and one
in each unit and tile, so every ``core_clk`` register of both levels leaves
reset on the same edge.

With E0 the first ``core_clk`` edge at which the synchronizer samples
``core_rst_n`` high, every core register holds its reset value up to edge
E0 + 3 and runs from edge E0 + 4. A beat on the ports at edge E0 + 4 is the
first that the input stage registers. The minimum lengths come from the
specification (Iapetus-FBF specification, section Resets) and are the
lengths that the testbench applies.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``core_rst_n`` alone
     - 128 ``core_clk`` cycles, and never less than 4 ``cfg_clk`` periods (80 ns at 50 MHz)
     - every control register of both levels, ``out_valid``, the shift setting in the core and ``loaded``; the ring keeps its setting and sends it again
   * - ``cfg_rst_n`` alone
     - 4 ``cfg_clk`` cycles
     - the ring, the setting (to 0) and the ring side of both handshakes
   * - both
     - each at least its own minimum
     - both of the above

The chip's sequence is:

1. Start both clocks.
2. Assert both resets and hold each for at least its minimum length.
3. Release them in either order.
4. Write the shift setting through the ring, or leave its reset value of 0.
5. Start the first burst at least eight ``cfg_clk`` cycles after the later
   of the two reset pins rises. If step 4 wrote a setting, start it also at
   least eight ``cfg_clk`` cycles after the write's update cycle, so that it
   takes the written setting and not the reset value.

An ``in_sob`` while ``loaded`` is low is ignored and counted as a discard.
``loaded`` rises at most eight ``cfg_clk`` cycles after the later of the two
reset pins rises, and again after every reset of either domain, because the
ring then sends its setting again. A setting written before that release is
the one that ``loaded`` rises with. The ``reset_core``, ``reset_cfg`` and ``reset_both`` runs
of the testbench cover these cases at the minimum lengths.

Configuration ring
------------------

The ring is a 20-bit shift register on ``cfg_clk``, daisy-chained with the
station's other blocks through ``ring_in`` and ``ring_out``. With
``ring_en`` at 1 it shifts one bit a cycle from ``ring_in`` towards
``ring_out``, which shows bit 0. In the first cycle with ``ring_en`` at 0
after a shift the setting takes bits 2:0, and in every later cycle with
``ring_en`` at 0 the ring loads the read value.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - access
     - reset
   * - 2:0
     - shift applied to the beam powers
     - read, write
     - 0 on ``cfg_rst_n``
   * - 3
     - ``loaded``, the core holds the current setting
     - read
     - 0
   * - 11:4
     - images since the core reset, modulo 256
     - read
     - 0
   * - 19:12
     - discarded bursts and ignored ``in_sob`` beats, modulo 256
     - read
     - 0

A host reads by holding ``ring_en`` low for at least two cycles and then
shifting the chain out. Every pass that shifts also updates the setting, so
a read must shift the current setting back in. The bits shifted in first
end in the low bits. A new setting reaches the core within eight ``cfg_clk``
cycles of its update and applies from the next accepted ``in_sob``, so every
spectrum of a burst uses one setting, and the image is tagged with it. The
counts and ``loaded`` in a read are those of at most 16 ``cfg_clk`` cycles
before its capture cycle, the last cycle with ``ring_en`` at 0. After a cfg
reset the counts read 0 until the first status transfer lands, at most
eight ``cfg_clk`` cycles after the reset pin rises.

Latency
-------

The latency is frozen at **19 cycles**. If ``in_eob`` is on the ports in
cycle t, ``out_valid`` is high from cycle t + 19 to t + 274 and low in
cycles t + 18 and t + 275, unless a reset intervenes. The testbench checks
the exact cycle of the first output word on the RTL and on the synthesized
and final netlists of both levels. The ``latency`` run passed in the gate
simulation of the tile's sign-off on P8, of P8-S, of P12-S and of P15-S,
which read 19 cycles on P15's final netlist. The two polarization
instances stay aligned when both receive their bursts in the same cycles,
since each image follows its own ``in_eob`` and not the reset.

Scan
----

The block has 17 scan chains. Chain k (0 to 15) runs from ``scan_in[k]``
through the four chains of tile k (973 flip-flops each) and 561 or 562 of
the top's own flip-flops to ``scan_out[k]``. Chain 16 holds the 55
``cfg_clk`` flip-flops of the ring, from ``scan_cfg_in`` to
``scan_cfg_out``. The scan flip-flops have only an inverted output, so a
chain may return the complement of the bits shifted in.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops
     - output
   * - 0, 2, 3, 4, 5, 10, 11, 12, 13
     - ``core_clk``
     - 4,453
     - inverted
   * - 1, 6, 7, 8, 9, 14, 15
     - ``core_clk``
     - 4,454
     - not inverted
   * - 16
     - ``cfg_clk``
     - 55
     - inverted

The lengths and polarities come from ``make scan-shift`` on the final
netlists of P15, which also flushed a pattern through every chain. They are
the same as on the earlier layouts.

In shift mode ``scan_en`` is 1, which also forces every clock gate open,
``in_valid`` and ``ring_en`` are 0, both resets are held high, and both
clocks run at up to 100 MHz. The scan ports and ``ring_out`` carry the
tester's 2 ns in and out. ``scan_en`` must settle 1,510.8 ps (SS, P15) before
the next ``core_clk`` edge at the pin, so an at-speed capture needs it low
more than one cycle ahead. No test patterns were generated, and capture was
not timed as a mode of its own.

Known misses
------------

The top with the current RTL is not signed off. The last signed-off top is
P15, built from the files of commit 00ec403 (release 1.0), with the views of
release 1.0.1, and its configuration ring has three faults after a reset of
one domain that the current RTL does not have. Reset and start-up and
Configuration ring above describe the current RTL.

* After a setting is written while ``core_rst_n`` is asserted, the bursts
  of the first 120 or so cycles after the release take the setting of
  before the write, while the ring already reads back the new one with
  ``loaded`` at 1.
* The status word keeps its value of before a core reset for as long as the
  reset lasts, so the counts read can be older than 16 ``cfg_clk`` cycles.
* After a ``cfg_rst_n`` pulse longer than the minimum, the first status word
  read can be one that the core loaded during the pulse.

A host using P15 should write the setting only while both resets are
released, and read the counts again 16 ``cfg_clk`` cycles after any reset.
The layouts of the top with the current ring are in the run record *Ring
handshakes and the top's new layout*. None has passed sign-off, so none is
handed off.

Within P15 and P8, setup, hold, the slew limit and the ``core_clk`` skew
over both levels pass. The skew passes by 1.0 ps at SS (99.0 ps, flat
timing on P15), so a chip-level change to the arrival at the block's clock
pin does not move it, but a change inside the block's tree that makes a
port register earlier or tile 9 later does. ``tb/pending`` is empty, and the
read-back of release 1.0.1 found no fault in the views of either level.

What was run for these notes: ``make handoff`` on the final databases of the
tile (P8) and the top (P15), ``make readback``, ``make readback-fails`` and
``make clock-tree-case`` on the committed views of release 1.0.1 (the
bad inputs stopped the read-back at both levels, as they must), the tile's
recorded sign-off run, P8-S, P9-S, P11-S, P12-S, P13-S and P15-S, the
release runs of both levels on the views of release 1.0.1, and
``make flat-timing``, ``make targets`` and ``make scan-shift`` on P15. No
chip-level placement, flat chip timing, chip LVS or drop analysis with the
chip's package was run.

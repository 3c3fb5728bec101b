Integration notes
=================

``fbf_top`` is a hard macro of 437.568 um square that forms 256 beams from
the samples of a 16 x 16 antenna station and drains one 256-power image per
burst. It holds sixteen ``fbf_tile`` macros in a 4 x 4 array under its own
logic, and it runs on ``core_clk`` at 1.0 GHz and ``cfg_clk`` at 50 MHz. The
station ASIC places two instances, one for each polarization. The arithmetic,
the burst rules and the ports are specified in the Iapetus-FBF specification
and in Interfaces.

The block is **not signed off**. Its open items are listed at the end. The
figures below come from the current layouts, both of which are being rebuilt:

* T-D, the tile of the run record *Tile clock tree, routing and the first
  whole sign-off run*, which passed sign-off;
* P7, the top of the run record *Top rebuild from the frozen RTL*, and P7-S,
  its whole sign-off run (*Top sign-off, whole run on the rebuilt top*).

Every figure that is tagged T-D, P7 or P7-S will change with the new layouts.
The commands that made them (``make handoff``, ``make readback``, ``make
flat-timing``, ``make scan-shift``, ``make targets`` and ``signoff run``) are
to be run again on the new final databases, and these notes refreshed from
their output.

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
   * - ``fbf_top_SS.spef``, ``_TT``, ``_FF``
     - parasitics of the top's own nets
     - one extraction, since ASAP7 has one set of rules
   * - ``fbf_top.func.sdc``, ``fbf_top.shift.sdc``
     - constraints of each mode, each port delay referred to a named register
     - func, shift
   * - ``reports/final_clock_arrival_*.txt``
     - clock arrivals at the registers behind each port
     - SS, TT, FF

The tile's folder holds the same files for ``fbf_tile``. A flat netlist needs
both Verilog files, and flat parasitics need the tile's SPEF once for each of
the sixteen instances. ``make views`` copies the LEF and the SS and FF
Liberty files of both levels into ``views/``, where they are committed, and
sign-off requires them to equal a fresh hand-off (``[[rebuilt]]``). Each of
these files names its generator in its first line. No view of the current
layouts is committed, since they are being rebuilt. On T-D and P7 the
hand-off's LEF and Liberty files equal the flow's own views, and its
netlists and parasitics those of the final stage, apart from the generator
line and the date in the SPEF header.

``make readback`` reads ``views/fbf_top.lef`` and the SS and FF Liberty
files in a fresh session with the ASAP7 platform, instantiates the block in
a wrapper (``scripts/readback_wrapper.v``), places it and prints its pins,
supplies, obstructions and port arcs. It stops on a view that does not read
and on any pin that is missing from the LEF or either Liberty file, has the
wrong direction, does not touch the outline or has no timing arc.
``make readback-fails`` requires it to stop on a LEF without ``in_valid``
and on a Liberty file cut short. The pin and port tables below are its
output on the hand-off views of P7.

Outline and pins
----------------

The outline is 437.568 x 437.568 um (191,466 um2, P7). Every signal pin is a
0.032 x 0.128 um shape on the outline, on M6 at the west and east edges and
on M7 at the south edge. The north edge has no pin. The LEF obstructs M1 to
M9 and the threshold-voltage layers from the south edge to y = 436.880 um,
so the chip routes nothing over the block. M8 and M9 inside the block carry
its supply grid.

Positions run from the block's south-west corner along each edge, in the
R0 orientation (P7).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - position (um)
   * - west
     - M6
     - ``in_data[0:127]``, ``in_data[512:639]`` (tile row 0)
     - 15.184 to 107.728, pitch 0.363
   * - west
     - M6
     - ``in_data[128:255]``, ``in_data[640:767]`` (tile row 1)
     - 120.080 to 212.624, pitch 0.363
   * - west
     - M6
     - ``in_valid``, ``in_sob``, ``in_eob``
     - 213.264, 214.160, 215.120
   * - west
     - M6
     - ``in_channel[0:9]``
     - 216.016 to 224.336, pitch 0.924
   * - west
     - M6
     - ``in_data[256:383]``, ``in_data[768:895]`` (tile row 2)
     - 224.976 to 317.456, pitch 0.363
   * - west
     - M6
     - ``in_data[384:511]``, ``in_data[896:1023]`` (tile row 3)
     - 329.872 to 422.352, pitch 0.363
   * - east
     - M6
     - ``out_valid``
     - 175.696
   * - east
     - M6
     - ``out_data[0:63]``
     - 177.040 to 261.840, pitch 1.346
   * - south
     - M7
     - ``cfg_clk``, ``cfg_rst_n``, ``ring_en``, ``ring_in``, ``ring_out``, ``scan_cfg_in``, ``scan_cfg_out``
     - 50.000, 62.480, 75.024, 87.504, 99.984, 112.528, 125.008
   * - south
     - M7
     - ``core_rst_n``, ``scan_en``, ``core_clk``
     - 198.544, 210.576, 218.768
   * - south
     - M7
     - ``scan_in[0:15]``
     - 247.376 to 317.072, pitch 4.646
   * - south
     - M7
     - ``scan_out[0:15]``
     - 321.744 to 391.504, pitch 4.651

The edges and layers are set by the pin groups of the top's flow settings
and stay with the new top. The positions follow the tile rows and will move
with the new outline.

Orientations
~~~~~~~~~~~~

The read-back places the block in all eight orientations and counts the pins
whose layer runs along their edge.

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
on vertical ones, and they would turn the cells' fins. The LEF declares no
``SYMMETRY``, so tools that honour it keep the block in R0. The two
polarization instances can both stand in R0. A mirrored instance moves the
channelizer input to the east (MY) or the clock and ring to the north (MX),
and its bumps must be mirrored with it, since the drop was analyzed with the
plan below in the R0 frame.

Supplies
--------

The block has one supply, VDD, and its ground, VSS, at 0.63 V (SS) to
0.77 V (FF). Its supply pins are the M9 straps, all running from south to
north (P7).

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
     - 40
     - 1.6 um
     - 6.080 to 427.280, every 10.8
     - 1.071 to 436.329
   * - VSS
     - M9
     - 41
     - 1.6 um
     - 4.080 to 436.080, every 10.8
     - 1.071 to 436.880

The chip feeds the block through bumps placed directly over it, and this
plan is a requirement on the chip. It is the plan that the top's floorplan
script enters into sign-off's drop analysis:

* each rail has 16 um square bumps on a 50 um grid;
* VDD bump centres stand at (25 + 50i, 25 + 50j) um and VSS bump centres at
  (50 + 50i, 50 + 50j) um from the block's south-west corner, so the two
  grids are offset by half a pitch in both directions;
* only bumps whose footprint lies inside the outline count, which gives 81
  VDD and 64 VSS bumps at 437.568 um;
* each bump must connect to every M9 strap of its net under its footprint
  (one or two straps), since the analysis feeds the grid at points every
  4 um along those straps within 6 um of the bump centre.

The workload of the testbench draws 242.4 mW at TT (P7-S, each tile counted
at its own run's 11.85 mW), which is 346 mA on each rail at 0.70 V, or 4.3
mA per VDD bump and 5.4 mA per VSS bump on average. Power at SS and FF was
not measured.

The specification allows the block 3% of static drop on each rail, from the
bumps to the cells, and shares all of it between the levels: 2.5% for the
top and 0.5% for the tile. No part of the 3% is left to the chip, so the
drop from the package to the bumps comes out of the chip's own budget. The
block does not meet its share today.

.. list-table::
   :header-rows: 1

   * - rail
     - top (P7-S)
     - tile (T-D)
     - sum (``make targets``)
     - limit
   * - VDD
     - 11.55%
     - 0.14%
     - 11.7%
     - 3%
   * - VSS
     - 8.78%
     - 0.16%
     - 8.94%
     - 3%

Clocks
------

``core_clk`` and ``cfg_clk`` enter at the south edge and are asynchronous
to each other. The ring is the only logic on ``cfg_clk``, and the two
domains meet only in its handshakes. In shift mode the same ports carry the
scan clocks at 100 MHz on the same trees, with every clock gate held open by
``scan_en``, so the scan clocks see the insertion of func mode. Sign-off
reads the same mean arrivals in both modes (P7-S).

The chip must balance its own registers that face the block against the
arrivals below, not against the Liberty model's clock tree path (see Known
misses). The hand-off figures are the earliest and the latest arrival of the
rising edge with 5% OCV, from an ideal edge at the block's clock pin. The
flat-timing and sign-off figures include the SDC's BUFx4 driver on the clock
port.

.. list-table::
   :header-rows: 1

   * - sinks of ``core_clk``
     - SS (ps)
     - FF (ps)
     - source
   * - the top's 8,983 registers
     - 347.1 to 496.5
     - 245.7 to 373.3
     - ``make handoff``, P7
   * - registers behind ``in_data``
     - 347.1 to 461.1
     - 247.9 to 342.3
     - ``make handoff``, P7
   * - registers behind ``in_valid``, ``in_sob``, ``in_eob``
     - 380.6 to 465.3
     - 273.9 to 342.0
     - ``make handoff``, P7
   * - registers behind ``in_channel``
     - 393.0 to 456.6
     - 284.3 to 338.8
     - ``make handoff``, P7
   * - registers before ``out_valid``, ``out_data``
     - 361.9 to 466.1
     - 259.2 to 337.5
     - ``make handoff``, P7
   * - registers before ``scan_out``
     - 350.2 to 456.2
     - 248.1 to 334.6
     - ``make handoff``, P7
   * - first stage of the ``core_rst_n`` synchronizer
     - 363.2 to 414.5
     - 254.5 to 290.0
     - ``make handoff``, P7
   * - clock pins of the sixteen tiles
     - 210.3 to 322.0
     - 156.5 to 251.2
     - ``make handoff``, P7
   * - mean over the top's registers
     - 426.6
     - 304.6
     - sign-off, P7-S
   * - latest tile flip-flop (limit 595 ps at SS)
     - 531.2
     - 392.6
     - ``make flat-timing``, P7 and T-D
   * - spread over the flip-flops of both levels (limit 100 ps)
     - 124.9
     - 108.7
     - ``make flat-timing``, P7 and T-D

.. list-table::
   :header-rows: 1

   * - sinks of ``cfg_clk``
     - SS (ps)
     - FF (ps)
     - source
   * - the ring's 55 registers
     - 100.6 to 130.4
     - 83.6 to 109.1
     - ``make handoff``, P7
   * - registers behind ``ring_en``, ``ring_in``, ``scan_cfg_in``
     - 100.6 to 121.6
     - 83.6 to 101.3
     - ``make handoff``, P7
   * - registers before ``ring_out``, ``scan_cfg_out``
     - 100.6 to 115.3
     - 83.6 to 95.3
     - ``make handoff``, P7
   * - mean over the ring's registers
     - 152.0
     - 110.2
     - sign-off, P7-S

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
     - -173.3
     - 290.6
     - -163.5
     - 251.0
   * - ``in_channel`` (10)
     - ``core_clk``
     - -241.1
     - 305.4
     - -213.5
     - 250.3
   * - ``in_valid``
     - ``core_clk``
     - -64.4
     - 309.3
     - -90.3
     - 248.9
   * - ``in_sob``
     - ``core_clk``
     - 33.8
     - 298.2
     - -43.4
     - 244.5
   * - ``in_eob``
     - ``core_clk``
     - -26.8
     - 291.7
     - -69.8
     - 240.8
   * - ``ring_en``
     - ``cfg_clk``
     - 214.4
     - -1.9
     - 109.2
     - 10.9
   * - ``ring_in``
     - ``cfg_clk``
     - 137.4
     - -94.0
     - 58.3
     - -31.9
   * - ``scan_en``
     - ``core_clk``
     - 1,124.5
     - 318.9
     - 609.1
     - 239.5
   * - ``scan_en``
     - ``cfg_clk``
     - 597.6
     - -253.4
     - 381.5
     - -147.1
   * - ``scan_in`` (16)
     - ``core_clk``
     - 2.5
     - 278.7
     - -16.1
     - 226.7
   * - ``scan_cfg_in``
     - ``cfg_clk``
     - 8.9
     - 45.4
     - -28.0
     - 50.3
   * - ``core_rst_n``
     - ``core_clk``
     - -341.4
     - none
     - -246.0
     - none
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - -36.2
     - none
     - -41.7
     - none

.. list-table::
   :header-rows: 1

   * - outputs
     - clock
     - clock to output SS
     - clock to output FF
   * - ``out_valid``
     - ``core_clk``
     - 529.4 to 533.4
     - 352.3 to 352.8
   * - ``out_data`` (64)
     - ``core_clk``
     - 519.3 to 642.4
     - 347.6 to 419.4
   * - ``scan_out`` (16)
     - ``core_clk``
     - 517.6 to 802.5
     - 340.3 to 582.3
   * - ``ring_out``
     - ``cfg_clk``
     - 389.0 to 391.7
     - 251.0 to 256.7
   * - ``scan_cfg_out``
     - ``cfg_clk``
     - 296.4 to 297.2
     - 200.3 to 201.6

All figures are in ps, from ``make readback`` on the views of P7. With the
edge at the block's ``core_clk`` pin as time 0, the channelizer's outputs
must change between 309.3 and 966.2 ps at SS and between 251.0 and 1,043.4
ps at FF, and the packetizer sees ``out_data`` change between 519.3 and
642.4 ps at SS and between 347.6 and 419.4 ps at FF. The long hold times
follow from the insertion above, so the chip's registers on these ports must
be clocked about as late as the block's port registers.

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
5. Start the first burst once the ring reads ``loaded`` at 1, or at least
   eight ``cfg_clk`` cycles after the later release.

An ``in_sob`` while ``loaded`` is low is ignored and counted as a discard.
``loaded`` rises at most eight ``cfg_clk`` cycles after the later release,
and again after every reset of either domain, because the ring then sends
its setting again. The ``reset_core``, ``reset_cfg`` and ``reset_both`` runs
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
spectrum of a burst uses one setting, and the image is tagged with it.

Latency
-------

The latency is frozen at **19 cycles**. If ``in_eob`` is on the ports in
cycle t, ``out_valid`` is high from cycle t + 19 to t + 274 and low in
cycles t + 18 and t + 275, unless a reset intervenes. The testbench checks
the exact cycle of the first output word on the RTL and on the synthesized
and final netlists of both levels (``latency`` run, and ``make targets``
under gate simulation on T-D and P7). The two polarization instances stay
aligned when both receive their bursts in the same cycles, since each image
follows its own ``in_eob`` and not the reset.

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

The lengths come from ``make scan-shift`` on P7 and T-D (*Own checks on the
routed levels*, section Rebuilt top), which also flushed a pattern through
every chain. They will change with the new layouts.

In shift mode ``scan_en`` is 1, which also forces every clock gate open,
``in_valid`` and ``ring_en`` are 0, both resets are held high, and both
clocks run at up to 100 MHz. The scan ports and ``ring_out`` carry the
tester's 2 ns in and out. ``scan_en`` must settle 1,124.5 ps (SS) before
the next ``core_clk`` edge at the pin, so an at-speed capture needs it low
more than one cycle ahead. No test patterns were generated, and capture was
not timed as a mode of its own.

Known misses
------------

The open items of ``tb/pending`` and of the project's own checks on the
current layouts, and two faults of the views found by the read-back:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - source
   * - setup at SS
     - -150.3 ps on 3 endpoints, from the input stage's burst markers to the tiles
     - sign-off, P7-S
   * - hold at FF
     - -36.3 ps on 493 endpoints, -26.6 ps at TT, -18.8 ps at SS
     - sign-off, P7-S
   * - slew and capacitance
     - 282 pins over the 320 ps slew limit at SS, 2 outputs over their capacitance
     - sign-off, P7-S
   * - clock pin slew at TT
     - 78.4 ps against 60 ps at one pin
     - sign-off, P7-S
   * - static drop
     - 11.55% on VDD and 8.78% on VSS against 2.5% for the top
     - sign-off, P7-S
   * - flat timing
     - setup -284.2 ps at SS, hold -43.5 ps at FF, spread 124.9 ps at SS against 100 ps; in shift mode no clock arrival at the 32,768 tile flip-flops behind clock gates
     - ``make flat-timing``, P7 and T-D
   * - tile utilization
     - 52.8% against 58%
     - ``make targets``, T-D
   * - clock tree path in the top's Liberty model
     - ``core_clk`` 221.3 to 306.6 ps at SS, which is the arrival at the tile clock pins without OCV and not at the registers; at FF the minimum (258.6 ps) lies above the maximum (239.3 ps)
     - ``make readback``, P7
   * - LEF symmetry
     - no ``SYMMETRY`` statement, so only R0 is legal to tools that honour it
     - ``make readback``, P7

A chip tree that takes the model's insertion (221.3 to 306.6 ps at SS) for
the block would clock the chip's registers on the block's ports about 125
to 160 ps ahead of the block's own port registers (347.1 to 466.1 ps). The
port arcs come from the real arrivals and are not affected, and the model's
``cfg_clk`` insertion does match the ring's registers.

What was run for these notes: ``make handoff`` on the final databases of
T-D and P7, ``make readback`` and ``make readback-fails`` on the views of
P7, and ``signoff validate`` on both configurations. No chip-level
placement, flat chip timing, chip LVS or drop analysis with the chip's
package was run.

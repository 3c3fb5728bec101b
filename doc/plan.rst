Iapetus-FBF specification
=========================

Iapetus-FBF forms 256 beams from a 16 x 16 antenna station by a two-stage
spatial FFT. Sixteen identical tiles each run a 4 x 4 DFT on an interleaved
4 x 4 sub-array, rotate the sixteen coarse sub-beams by a twiddle factor,
exchange them all-to-all through the top, and run a second 4 x 4 DFT on what
they receive. Each tile turns its sixteen fine beams into power and
integrates them over a burst. The top drains the 256-power image onto a
64-bit stream and holds the configuration ring.

The block is one hard macro on ASAP7. The tile ``fbf_tile`` is hardened once
and placed sixteen times under ``fbf_top``. Everything but the configuration
ring runs on ``core_clk`` at 1.0 GHz. The ring runs on ``cfg_clk`` at 50 MHz,
asynchronous to ``core_clk``. The station ASIC carries two instances, one for
each polarization, so the latency below is frozen and must hold in the RTL
and in every netlist.

Arithmetic
----------

Antennas and tiles
~~~~~~~~~~~~~~~~~~

Antenna ``a = 16y + x`` (x, y in 0..15) gives the sample ``s[x, y]``, with a
4-bit two's complement real part and a 4-bit two's complement imaginary part.
Tile ``p = 4*py + px`` (px, py in 0..3) takes the antennas ``x = px + 4i``,
``y = py + 4j`` (i, j in 0..3). Sub-beam ``k = 4*ky1 + kx1`` and fine beam
``f = 4*ky2 + kx2`` (kx1, ky1, kx2, ky2 in 0..3) give the station beam

    b = 16*ky + kx,  kx = kx1 + 4*kx2,  ky = ky1 + 4*ky2

so ``b[1:0] = k[1:0]``, ``b[3:2] = f[1:0]``, ``b[5:4] = k[3:2]`` and
``b[7:6] = f[3:2]``. Tile k integrates the sixteen beams with its own
sub-beam index k. W4 stands for exp(-j2π/4), so multiplying by W4^n is a
swap and negation of the parts: ``(a + jb) W4^1 = b - ja``,
``W4^2 = -1``, ``W4^3 = j``.

Data path
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - where
     - operation
     - width out (each part)
   * - coarse rows
     - tile p
     - ``R_p[j][kx1] = Σ_i s[px+4i, py+4j] W4^(i*kx1)``
     - 7 bits
   * - coarse columns
     - tile p
     - ``Y_p[k] = Σ_j R_p[j][kx1] W4^(j*ky1)``
     - 9 bits
   * - rotation
     - tile p
     - ``Z_p[k] = round(Y_p[k] C[m] / 256)``, ``m = (px*kx1 + py*ky1) mod 16``
     - 10 bits
   * - exchange
     - top
     - tile k receives ``Z_p[k]`` from every tile p
     - 20 bits a sub-beam
   * - fine rows
     - tile k
     - ``Q[py][kx2] = Σ_px Z_p[k] W4^(px*kx2)``
     - 12 bits
   * - fine columns
     - tile k
     - ``X[f] = Σ_py Q[py][kx2] W4^(py*ky2)``
     - 14 bits
   * - power
     - tile k
     - ``v = sat8(round(X >> shift))`` for each part, ``P = v_re² + v_im²``
     - 16 bits unsigned
   * - integration
     - tile k
     - ``A[f] = Σ P`` over the spectra of the burst
     - 28 bits unsigned

The decomposition is exact apart from the rotation's rounding: with
``C[m] = 256 exp(-j2πm/16)`` the fine beams equal the direct 2-D DFT
``B[kx, ky] = Σ_xy s[x, y] exp(-j2π(x*kx + y*ky)/16)``. The reference model
checks this identity with unrounded coefficients.

Rules
~~~~~

* Every sum is exact. The widths above hold every input without overflow,
  since ``|Y| <= 128``, ``|Z| <= 181`` and ``|X| <= 2896``.
* ``C[m]`` is Q1.8 (sign, one integer bit, eight fraction bits), so ±1.0 is
  exact. Each part of the complex product, ``ac - bd`` and ``ad + bc``, is
  formed exactly and then rounded half up: ``(x + 128) >>> 8``.
* The shift s is 3 bits (0 to 7). For s = 0 the value passes unchanged. For
  s > 0 it is rounded half up, ``(x + 2^(s-1)) >>> s``. The result is then
  saturated to [-128, 127].
* The accumulator saturates at 2^28 - 1. A burst of 4,096 spectra reaches at
  most 4096 x 32768 = 2^27, so saturation only shows on longer bursts.

Twiddle coefficients
~~~~~~~~~~~~~~~~~~~~

``C[m] = round(256 cos(2πm/16)) + j round(-256 sin(2πm/16))``. None of the
values lies on a rounding tie.

.. list-table::
   :header-rows: 1

   * - m
     - re
     - im
     - m
     - re
     - im
   * - 0
     - 256
     - 0
     - 8
     - -256
     - 0
   * - 1
     - 237
     - -98
     - 9
     - -237
     - 98
   * - 2
     - 181
     - -181
     - 10
     - -181
     - 181
   * - 3
     - 98
     - -237
     - 11
     - -98
     - 237
   * - 4
     - 0
     - -256
     - 12
     - 0
     - 256
   * - 5
     - -98
     - -237
     - 13
     - 98
     - 237
   * - 6
     - -181
     - -181
     - 14
     - 181
     - 181
   * - 7
     - -237
     - -98
     - 15
     - 237
     - 98

Input format
------------

A spectrum arrives as two beats. Beat 0 carries antenna rows y = 0..7 and
beat 1 rows y = 8..15. In either beat ``in_data[8*(a mod 128) +: 8]`` holds
``{im, re}`` of antenna a, with re in the low nibble. Each tile therefore
receives rows j = 0, 1 in beat 0 and j = 2, 3 in beat 1, and each bit of
``in_data`` belongs to one tile in both beats.

At the tile, ``sample_data[8*e +: 8]`` with ``e = 4*jb + i`` (jb in 0..1, i in
0..3) holds antenna ``x = px + 4i``, ``y = py + 4*(jb + 2*beat)``. The top
wires ``sample_data`` of tile p to ``in_data[8*(16*(py + 4*jb) + px + 4i) +: 8]``.

Sizing parameter
----------------

``LANES`` is the number of sub-beams a tile processes each cycle. It is a
package parameter, fixed at 8, so a spectrum takes ``P = 16/LANES = 2``
phases. The RTL stops at elaboration for any other value, because only
``LANES = 8`` has a schedule in this specification. ``LANES = 4`` would need
a four-phase schedule, two fewer pipeline stages to keep the latency within
21 cycles, and a new review.

Pipeline and latency
--------------------

Each row of the table is one register stage. Cycle n is the cycle in which
beat 0 of a spectrum is on the ports, and beat 1 follows in cycle n + 1. A
value is "in" a register in the cycle after the clock edge that loads it.

.. list-table::
   :header-rows: 1

   * - stage
     - level
     - register
     - beat 0 or phase 0 in it at
   * - 1
     - top
     - input register at the west edge
     - n+1 (beat 1 at n+2)
   * - 2
     - tile
     - sample register
     - n+2 (beat 1 at n+3)
   * - 3
     - tile
     - coarse row stage, two banks
     - n+3 (beat 1 rows at n+4)
   * - 4
     - tile
     - coarse column stage
     - n+5 (phase 1 at n+6)
   * - 5, 6, 7
     - tile
     - rotator (partial products, compression, round), stage 7 drives ``xout_data``
     - n+8
   * - 8, 9, 10
     - top
     - exchange source, middle with the phase multiplexer, destination
     - n+9, n+10, n+11
   * - 11
     - tile
     - ``xin_data`` register
     - n+12 (phase 1 at n+13)
   * - 12
     - tile
     - fine row stage, two banks
     - n+13 (phase 1 rows at n+14)
   * - 13
     - tile
     - fine column stage
     - n+15 (phase 1 at n+16)
   * - 14
     - tile
     - shift, round and saturate
     - n+16 (phase 1 at n+17)
   * - 15
     - tile
     - square and sum
     - n+17 (phase 1 at n+18)
   * - 16
     - tile
     - accumulator, and the drain register at burst end
     - n+18 (phase 1 at n+19)

The latency L is **19 cycles**: a spectrum whose beat 0 is on the ports in
cycle n has been added into all 256 accumulators by cycle n + 19. The two
spare cycles against the limit of 21 are not spent.

From stage 4 on, every stage is timed from beat 1. Valid gaps between or
within spectra only delay the spectrum as a whole, and the column stages
start one cycle after beat 1's rows are in. Both the coarse and the fine
row stages hold two banks of 16 values, written in turn by spectrum parity,
because a column stage reads one spectrum for two cycles while the next
spectrum's rows arrive.

Phase φ is 0 in the first and 1 in the second cycle that a spectrum spends
in a column stage. The fine column stage sends beams ``f = 8φ + l`` on lane l.

The image of a burst appears on ``out_data`` exactly 19 cycles after its
``in_eob`` beat. If ``in_eob`` is on the ports in cycle t, ``out_valid`` is
high in cycles t + 19 to t + 274 and low in t + 18 and t + 275, unless a
reset intervenes.

Exchange schedule
-----------------

In phase φ tile p sends the sub-beams k with ``k[3] = p[3] XOR φ``, sub-beam
k on output lane ``k[2:0]``. Lane l of ``xout_data`` is bits
``[20*l +: 20]``, holding ``{im, re}`` with re in the low 10 bits. In phase φ
tile k receives on input lane q the sub-beam from tile
``p = 8*(k[3] XOR φ) + q``. Every tile sends and receives exactly 8
sub-beams a cycle.

The top holds three register stages for every pair: a source stage of 2,560
bits, a middle stage of 2,560 bits behind a 2:1 multiplexer, and a
destination stage of 2,560 bits. The multiplexer of destination tile k, lane
q selects source tile q when ``φ = k[3]`` and source tile ``8 + q`` otherwise,
in both cases the source lane ``k[2:0]``. The two sources always sit in one
column, two rows apart. The phase select comes from the top's copy of the
control pipeline that feeds the tiles their markers, so no phase travels
with the data.

Bursts
------

Normal operation
~~~~~~~~~~~~~~~~

The channelizer delivers a channel as a burst of 256 to 4,096 consecutive
spectra, with no backpressure. ``in_valid`` marks a beat. ``in_sob`` on a
beat marks beat 0 of the burst's first spectrum, and ``in_eob`` marks beat 1
of its last spectrum. ``in_channel`` is read on the ``in_sob`` beat. The
block is either closed or has one burst open.

* An accepted ``in_sob`` beat opens a burst. It takes that beat as beat 0,
  stores the channel, moves the shift setting from the shadow to the active
  register, and clears the spectrum count.
* While a burst is open, beats alternate between beat 0 and beat 1. Each beat
  1 completes a spectrum and increments the count, which saturates at 8,191.
* ``in_eob`` on beat 1 of an open burst closes it. With a count of 256 or
  more, including this spectrum, the tiles dump their accumulators and the
  image drains 19 cycles later. With a smaller count the burst is discarded.
* Each tile samples ``beam_shift`` on its own ``sample_sob`` beat and carries
  it down its control pipeline, so every spectrum of a burst is shifted by
  the setting that was active at its start.

Violations and their outcome
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - beat while closed (no open burst)
     - discarded, no count
   * - ``in_sob`` while a burst is open
     - the open burst is discarded and the ``in_sob`` beat opens a new one as beat 0, even where beat 1 was due
   * - ``in_sob`` before the setting is loaded after a reset
     - ignored, the open burst (if any) is discarded, and the block stays closed until an accepted ``in_sob``
   * - ``in_eob`` on beat 0
     - ignored, the burst continues
   * - ``in_sob`` and ``in_eob`` on one beat
     - ``in_sob`` acts and ``in_eob`` is ignored, since that beat is a beat 0
   * - ``in_sob`` or ``in_eob`` with ``in_valid`` low
     - ignored
   * - burst shorter than 256 spectra
     - discarded at its ``in_eob``, no image and no dump
   * - burst longer than 4,096 spectra
     - drained as usual, accumulators saturate at 2^28 - 1, the count at 8,191
   * - valid gaps between or within spectra
     - no effect on the result, the output timing follows the ``in_eob`` beat
   * - burst that ends while the previous image drains
     - cannot occur: an image drains in 256 cycles, and the shortest burst that gives an image takes 512
   * - ring update that meets ``in_sob``
     - the shift in the shadow register in the ``in_sob`` cycle applies, so the burst takes either the old or the new setting, and its image is tagged with the one it took

Each discarded burst and each ignored ``in_sob`` adds one to the discard
count in the status word.

Output stream
-------------

The image drains as 256 consecutive words with ``out_valid`` high.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 27:0
     - accumulated power ``A[f]`` of the beam
   * - 35:28
     - beam b
   * - 45:36
     - channel, as read on the burst's ``in_sob`` beat
   * - 46
     - first word of the image
   * - 47
     - last word of the image
   * - 50:48
     - shift applied to the burst
   * - 63:51
     - spectra in the burst, saturated at 8,191

Word w (0 to 255) carries tile row ``r = w[7:6]``, tile column
``c = 3 - w[5:4]`` and fine beam ``f = w[3:0]`` of tile ``k = 4r + c``. Each
tile row forms one drain chain of 64 words from west to east, ending at the
east edge, and the rows drain in turn from row 0. ``out_data`` holds its
last word and ``out_valid`` is low between images. A core reset clears both.

Configuration ring
------------------

The ring is a 20-bit shift register on ``cfg_clk``, daisy-chained with the
station's other blocks through ``ring_in`` and ``ring_out``. Bit 0 is next
to ``ring_out``.

.. list-table::
   :header-rows: 1

   * - ``ring_en``
     - cycle
     - action
   * - 1
     - any
     - shift: ``ring[19:0] <= {ring_in, ring[19:1]}``, ``ring_out`` is ``ring[0]``
   * - 0
     - first cycle after a shift
     - update: the setting takes ``ring[2:0]``, the ring holds
   * - 0
     - otherwise
     - capture: the ring loads the register's read value

A host reads and writes in one pass of 20 shifts. The bits it shifts in
first end in the low bits.

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - access
     - reset
     - meaning
   * - 2:0
     - shift
     - read, write
     - 0
     - beam power shift s
   * - 3
     - loaded
     - read
     - 0
     - the core holds the current setting and accepts bursts
   * - 11:4
     - images
     - read
     - 0
     - images closed since the core reset, counted at their ``in_eob`` beat, modulo 256
   * - 19:12
     - discards
     - read
     - 0
     - discarded bursts and ignored ``in_sob`` beats since the core reset, modulo 256

The read-only fields are at most 16 ``cfg_clk`` cycles old in the capture
cycle, the last cycle with ``ring_en`` at 0 before a pass. A cfg reset
clears the ring's copy of the status word, which reads 0 until the next
status transfer lands, at most eight ``cfg_clk`` cycles after the reset pin
rises. A write to a read-only field has no effect.

Setting crossing
~~~~~~~~~~~~~~~~

The setting crosses to ``core_clk`` as held data under a four-phase
request and acknowledge handshake, each level through a two-flop
synchronizer. The ring side starts a transfer when it is idle (request low
and synchronized acknowledge low) and either the setting is newer than the
last one sent or the synchronized ``loaded`` flag is low. It loads the hold
register at the start of a transfer and keeps it until the next, so the data
is stable whenever the core can see the request high. The core copies the
hold register into its shadow register when it sees the request rise, sets
``loaded`` and raises the acknowledge.

``loaded`` is cleared by the core reset, and while the synchronized
``cfg_ready`` flag is low, which the ring side holds low in its own reset.
The core accepts no ``in_sob`` while ``loaded`` is low. So after a reset of
either domain the ring sends its current setting again, and the setting that
the core applies always equals the one read back. The first burst after a
reset is accepted once the transfer lands.

A request that is already high when the core leaves reset may carry a
setting that the ring replaced during the reset. The core
acknowledges such a request without taking it, and takes only a request that
it has seen low after the release. The ring then sends its current setting
again, because ``loaded`` is still low. ``loaded`` is low at the release edge
E0 + 4 and rises at most eight ``cfg_clk`` cycles after the later of the two
reset pins rises. After a core reset alone the ring has raised its request
during the reset, so ``loaded`` waits for the acknowledge of that request and
for a second transfer, and rises by edge E0 + 130 at the nominal clocks.

An update made before the later release is in the shadow register when
``loaded`` rises. An update after it reaches the shadow register at most
eight ``cfg_clk`` cycles after its update cycle, and an ``in_sob`` in that
window takes the old or the new setting.

Status crossing
~~~~~~~~~~~~~~~

The status word (images and discards, 16 bits) crosses the other way with
the same handshake. The ``loaded`` bit reaches the ring through its own
synchronizer and is at most three ``cfg_clk`` cycles older than the capture.
The core reset does not stop the status transfer, so the ring's copy holds
the cleared counts at most 16 ``cfg_clk`` cycles after they clear, as for
any other change of the counts. While
the synchronized ``cfg_ready`` flag is low the core drops its request and
loads nothing, so the first word after a ring reset carries the counts of
that moment. The core loads its hold register only when its request and
synchronized acknowledge are both low, and keeps it until the next load, so
the ring side reads the word whole.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - uncertainty setup, hold
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - 30 ps, 8 ps
   * - ``cfg_clk``
     - 20 ns
     - 10 ns
     - 600 ps, 8 ps

Resets
~~~~~~

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each is
synchronized in its own domain by two plain flip-flops, so assertion and
release both take effect on clock edges, and every register uses the
synchronous result. Every flip-flop therefore has a scan equivalent.

The core reset then passes a pipeline of **D = 2** register stages before it
reaches any ``core_clk`` register of either level. The first stage sits in
the top, one copy for each tile and for each top unit. The second stage sits
inside each tile and each top unit. Every ``core_clk`` register of both
levels thus leaves reset on the same edge.

Let edge E0 be the first rising edge of ``core_clk`` at which the
synchronizer samples ``core_rst_n`` high. Every core register takes its reset
value at each edge up to E0 + 3 and runs from edge E0 + 4, so a beat on the
ports at edge E0 + 4 is the first that the input stage registers. Assertion
takes the same path: with ``core_rst_n`` first sampled low at edge A0, the
core runs normally up to edge A0 + 3. The ``cfg_clk`` registers use the
synchronizer's output directly, one cycle after its second stage. With
``cfg_rst_n`` first sampled low at ``cfg_clk`` edge C0, the ring and the
ring side of both handshakes take their reset values at edge C0 + 2.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
     - minimum length
   * - core alone
     - clears every control register of both levels: burst state, counts, control pipelines, drain, ``out_valid``, the shadow and active shift, ``loaded`` and the core side of the setting handshake. The status transfer runs on and carries the cleared counts. Data registers keep their contents and are never read before they are written. An image that is draining is cut off, and bursts in flight give no image. The ring keeps its setting and sends it again.
     - 128 ``core_clk`` cycles, and never less than four ``cfg_clk`` periods
   * - cfg alone
     - resets the ring, the setting (to 0) and both ring-side handshakes. The core clears ``loaded``, drops its status request and ignores ``in_sob`` until the reset value of the setting lands. A burst already open keeps its shift and drains.
     - 4 ``cfg_clk`` cycles
   * - both
     - as both rows above. The first burst is accepted once the setting lands after both are released.
     - as the longer of the two

The core minimum covers the synchronizer, the pipeline D and four
``cfg_clk`` periods, in which the ring side sees the core's requests fall
and drops its acknowledges. A handshake that a reset cuts is abandoned:
the side that was reset starts again from idle, and the other side finishes
its four phases against the reset levels. No partial word is ever captured.

Modes
~~~~~

The modes are ``func`` and ``shift``. Shift is scan shift at 100 MHz on both
clocks, with ``scan_en`` at 1 and every clock gate forced on through its test
enable. In shift mode ``in_valid`` and ``ring_en`` are held at 0, and the
scan ports and ``ring_out`` carry the tester's budgets of 2 ns in and out.
Each tile has four scan chains. The top builds sixteen ``core_clk`` chains
through its own flip-flops and the 64 tile chains, and one ``cfg_clk``
chain. Scan ports stand in the RTL with their outputs tied low, and the flow
replaces and stitches the flip-flops.

Floorplan and budgets
---------------------

Tile
~~~~

The tile is square and is sized for 58% final utilization. Its side is
``sqrt(A_scan x g / 0.58)``, where ``A_scan`` is the scan netlist's cell
area and g allows for the clock tree and repair growth. The scan netlist has
3,915 um2 of cells. The first outline took g = 1.2 and gave a 90.72 um core,
but the routed tile grew by 11% (4,342 um2 of cells and taps), so g is now
1.11 and the die side is rounded to the nearest 2.16 um grid step: an
88.56 um die with an 86.4 um core (7,465 um2, 58.2% at the first pass's
routed area). Signal routing and power stay on M1 to M5. The grid is M1 and
M2 rails under M5 straps, and the M5 straps are the tile's supply pins.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - west
     - M4
     - ``sample_valid``, ``sample_sob``, ``sample_eob``, ``sample_data``, ``drain_in``
   * - east
     - M4
     - ``drain_shift``, ``drain_out``
   * - north
     - M5
     - ``xout_data``
   * - south
     - M5
     - ``xin_data``, ``core_clk`` at the centre, ``core_rst_n``, ``beam_shift``, ``tile_pos``, ``scan_en``, ``scan_in``, ``scan_out``

The first half of the pipeline runs from the west pins towards the north
pins, the second from the south pins towards the east pins.

Top
~~~

The top is near-square. Sixteen tiles, all R0, stand in a 4 x 4 array with
12 um channels and a 15 um ring, so a 91 um tile gives
``4 x 91 + 3 x 12 + 2 x 15 = 430`` um a side. With the 88.56 um tile die and
tile origins on the 0.048 um track grid the top is 420.288 um square
(176,642 um2), with a ring of 15.024 um. Row r and column c hold tile
``4r + c``, with row 0 at the south and column 0 at the west. The input
registers stand along the west edge, with the west pins ordered by tile row,
and ``in_data`` crosses the array on M6. The exchange source stage stands in
the channel north of each tile row and the destination stage in the channel
south of it. Exchange wires run over the tiles on M6 and M7. The output
register stands at the east edge. M8 and M9 carry power only. The chip
feeds the block from 16 um bumps on a 50 um grid for each rail.

Power grid of the top
~~~~~~~~~~~~~~~~~~~~~

The top's grid is derived from the current it carries. At the sign-off
power of the rebuilt top (242.4 mW, sixteen tiles at 11.85 mW and 52.8 mW
of the top's own) and 0.7 V, each rail carries 346 mA. The chip feeds each
rail from 16 um bumps on a 50 um grid, VSS offset by half a pitch, which
puts 64 bumps of each rail on the 420.288 um die, at 5.4 mA a bump.

We use the resistances of the sign-off rules (ohm per square: M6 0.38, M7
to M9 0.401; per cut: V5 11.8, V6 and V7 8.2, V8 6.3, V2 to V4 17.2 and
11.8). The mean current density is 1.96 uA/um2, and 2.16 uA/um2 over a tile.

.. list-table::
   :header-rows: 1

   * - level
     - straps
     - current
     - drop
   * - M9 and M8 mesh
     - 1.6 um each 10.8 um, 2.7 ohm a square as a mesh
     - 5.4 mA from each bump over its 50 um cell
     - 1.8 mV (0.25%)
   * - M7
     - 0.544 um each 10.8 um, 0.74 ohm/um
     - 0.25 mA over 10.8 um between M8 straps
     - 0.25 mV
   * - M6
     - 0.288 um each 5.4 um, 1.32 ohm/um
     - 0.13 mA over 10.8 um between M7 straps
     - 0.22 mV
   * - V6 to V8
     - cut arrays at each crossing
     - 0.25 mA a crossing at most
     - under 0.5 mV
   * - M2 to M5 stacks in the channels
     - one stack a rail every 5.4 um, 46 ohm
     - 4 uA on average, 0.13 mA beside a clock buffer
     - 0.2 mV, 6 mV at most (0.86%)

The drops add up to about 1.3% at the worst channel cell and 0.5% over a
tile, plus the tile's own drop (0.16% at its sign-off). This leaves about
1% of the top's 2.5% as margin. Each M2 rail must reach M5 at least every
11 um: a rail without a via stack feeds its row along M1 and M2 alone and
drops by several percent within 100 um.

Long nets of the top
~~~~~~~~~~~~~~~~~~~~

The top's long signal nets run 77 to 170 um between the input stage, the
exchange stages and the tile pins. Over the tiles only M6 and M7 are free for
them, and the channels between the tiles are 12 um wide. We plan these nets
before placement. Their repeaters come from a rule derived from the
resistance and capacitance of M6 and M7 and the slew limit, for nets that
stay on M6 and M7. Where the router takes a net lower, a repair on the
global route follows (Layers, below).

The rule is a distance. A net on M6 and M7 gets a ``BUFx6f_ASAP7_75t_L`` at
least every **239 um** of its length, counted from a driver at least as
strong. A net whose own driver is weaker (a flip-flop or a tile's output
pin) gets its first repeater next to that driver. The nets of the input
stage and the exchange are shorter than 239 um, so each of them needs at
most that one repeater. The longest nets of run P15 were the row-wide
``drain_shift`` nets (307 um across four tiles) and scan nets into the tiles
(up to 312 um), and these take a second repeater.

Derivation
^^^^^^^^^^

``flow/lib/long_net_rule.tcl`` computes the rule from the platform in a
session of its own, with the SS LVT Liberty. It builds a chain of five
repeaters of one cell with equal wires on one layer between them. The wires
get the layer's resistance and capacitance from the platform's RC settings
through ``set_wire_rc -layer``, as ``estimate_parasitics -placement``
sees them, and the estimate adds a via stack from M1 up to the
layer at each pin. The first repeater's input is driven at the target slew,
which is the steady state of a repeated net at its longest run. The wire
length is bisected to 0.1 um for the longest run at which the slew at every
load meets the target and every driver meets its Liberty capacitance
limit. The run is rounded down to a whole um, and the rule takes the shorter
of M6 and M7.

Sign-off holds every pin to 320 ps at SS, which is the SS LVT library's
default and each input pin's ``max_transition``. The constraints of both
modes set no lower limit. The script reads both and takes the lower.

We target 192 ps, 40% under the limit, because the placement estimate
underrates the routed nets. On run P15's routed top we compared the
extracted parasitics with the estimate at M6 for the 3,856 nets that span
70 um or more with at least 80% of their wire on M6 and M7. The resistance
is compared with the pin span at M6's resistance plus the two via stacks.

.. list-table:: Extracted over estimated, run P15 (median and 95th percentile)
   :header-rows: 1

   * - figure
     - all 3,856 nets
     - 475 exchange nets
   * - resistance
     - 1.09, 1.32
     - 1.08, 1.23
   * - capacitance
     - 0.86, 1.52
     - 1.15, 1.55
   * - slew at the loads
     - 0.95, 1.69
     - 1.21, 1.65

The platform's capacitance is a mean over designs, while the exchange runs
in bundles at minimum pitch, where neighbours add to it. With the wire at
1.2 times its resistance and 1.5 times its capacitance, the runs at 320 ps
come within 5 um of the runs at 192 ps with the platform's figures (for
``BUFx6f``, 239 um on M6 and 258 um on M7, against 239 um and 259 um). The
95th percentile of the slew ratio points to the same target (320 ps / 1.69
is 189 ps).

Runs and stage delays
^^^^^^^^^^^^^^^^^^^^^

The script's run at its defaults gives the runs below at SS for a 192 ps
target. Each entry is the longest run and the delay of one repeated stage at
that run, input to input, the worse of rise and fall and without derate.

.. list-table::
   :header-rows: 1

   * - layer
     - ohm/um
     - fF/um
     - BUFx4f
     - BUFx6f
     - BUFx8
     - BUFx12f
   * - M7
     - 12.53
     - 0.147
     - 239 um, 119.5 ps
     - 259 um, 116.8 ps
     - 268 um, 134.0 ps
     - 269 um, 113.1 ps
   * - M6
     - 11.86
     - 0.176
     - 217 um, 121.1 ps
     - 239 um, 117.3 ps
     - 249 um, 135.0 ps
     - 252 um, 113.3 ps
   * - M5
     - 19.30
     - 0.172
     - 185 um, 118.8 ps
     - 198 um, 116.4 ps
     - 204 um, 133.4 ps
     - 202 um, 112.0 ps
   * - M4
     - 20.31
     - 0.189
     - 171 um, 118.8 ps
     - 183 um, 116.1 ps
     - 190 um, 134.1 ps
     - 188 um, 112.2 ps
   * - M3
     - 36.33
     - 0.154
     - 152 um, 117.6 ps
     - 157 um, 113.9 ps
     - 161 um, 130.7 ps
     - 156 um, 110.4 ps
   * - M2
     - 46.23
     - 0.185
     - 124 um, 117.8 ps
     - 128 um, 114.2 ps
     - 131 um, 130.7 ps
     - 126 um, 109.7 ps

We take ``BUFx6f``. It runs 10% farther than ``BUFx4f`` on M6 with 12% less
delay per um, and ``BUFx8`` is slower than both. ``BUFx12f`` runs 5% farther
for 1.8 times the area and twice the input capacitance (2.26 fF against
1.16 fF), which the weak driver ahead of the first repeater carries.
``BUFx6f`` is also the top's row broadcast buffer. M6 is the slower of the
two layers and sets the distance, and a stage of 239 um on M6 takes
117.3 ps.

Layers
^^^^^^

Long nets take M6 and M7 and leave them only at their pins and repeaters.
On M2 to M5 the same repeater reaches only 128 to 198 um, so a long net that
the router moves down a channel misses the limit. In run P9 a 100 um net
routed down a channel on M2 and M3 reached 555 ps.

The flow applies the rule in the placement, tree and timing-repair stages:
``repair_design`` gets the rule's target as a 40% slew margin and the rule's
distance as its longest wire, and places the repeaters and sizes the drivers
itself. The rule's cell is the one that the derivation assumes.

The router cannot be held to M6 and M7 net by net. Its resistance-aware
mode, which takes long and critical nets to the layers of lower resistance,
left as many long nets with a fifth of their wire below M6 as its default
(runs P16, P17 and P17n of the record *Planned top flow*). Where the
channels are full on M2 to M6, the router sends some nets of about 105 um
round detours of twice their span on M2 and M3, beyond what any margin on
the placement estimate covers. The flow therefore repairs slew and
capacitance once more on the global route's own parasitics, with a 20%
margin for the coupling that extraction adds, and routes the changed nets
again incrementally. On P18 that left no pin over a limit at global route,
one 3.9 ps over the slew limit on the detailed route's extraction, and none
after the first routed round.

Checks
^^^^^^

- For ``BUFx6f`` at 239 um on M6 with 192 ps at its input, the Liberty
  output slew at the lumped load (43.3 fF) is 92.6 ps rising, and the Elmore
  delay of the wire with its via stacks is 66.3 ps. The root sum of squares
  of the driver slew and ln 9 times the Elmore delay gives 173 ps, and a ramp
  through one pole of that delay gives 175 ps. The bench reads 191.7 ps,
  10% more, because OpenSTA's driver waveform has a slower tail than a ramp.
- The same wires as 50-segment ladders with their via stacks, read as SPEF,
  give 196.7 ps at the loads, 2.6% over the one-segment estimate.
- In run P12, sign-off left one pin over the limit, an ``INVx1`` driving
  107 um on M6 to a tile pin at 334 ps. The bench gives that inverter 247
  to 255 ps (60 to 120 ps at its input), so extraction added 31 to 35%,
  inside the 67% that the margin allows.
- The script stops with exit code 1 and a message on a cell that the
  platform does not have, a cell that is neither a buffer nor an inverter, a
  layer that is not a routing layer, a layer without resistance or
  capacitance (M9), a limit that no length meets (5 ps) and a layer above
  one already evaluated in the session. Each of these was run once.

Note that ``estimate_parasitics`` builds its via stacks up to the lowest
layer that ``set_wire_rc -layer`` has named in the session. The script
therefore evaluates the layers from the top down and refuses a higher layer
after a lower one.

Not checked:

- The comparison of extraction and estimate used run P15's nets, which
  repair had already buffered mostly with ``BUFx2`` and ``BUFx3``, not a
  top placed by this rule.
- Only SS was evaluated.

Running the rule
^^^^^^^^^^^^^^^^

``make TOP_FLOW=1.1`` runs ``flow/lib/long_net_rule.tcl`` in a session of
its own before the top's placement. It writes the table to
``reports/long_net_rule.txt`` and the rule (cell, distance, layers, slew
limit and target) to ``long_net_rule.txt`` in the top's build folder, which
the later stages read. ``LONG_NET_CELL`` and ``LONG_NET_LAYERS`` override
the cell and the layers. Sourced in a session that has read the platform,
the script only defines ``long_net_rule {layers cell slew_limit_ps}``, which
returns the distance in um.

Clock spread of core_clk
~~~~~~~~~~~~~~~~~~~~~~~~

The spread that the requirements limit to 100 ps counts the late arrival of
``core_clk`` at every flip-flop of both levels at SS. We plan for 90 ps, so
that a later change to the block's tree keeps 10 ps.

A tile's flip-flops take the clock at the tile pin plus the tile's own
insertion. Over all 3,892 of them that is 135.5 to 176.5 ps at SS without
derate for an ideal edge at the pin, and 144.8 to 184.7 ps for a 50 ps edge
(P8, ``fbf_tile_clock_insertion_SS.txt``, which the tile's views hold for
slews of 0 to 100 ps). Flat timing puts the constraints' late derate of 5%
on that insertion, so a tile's flip-flops span about 42 ps after their pin.
On P15's routed trunk the sixteen tile pins took the clock from 258.7
(tile 2) to 317.6 ps (tile 9) at SS in the top's own timing, because the
trunk's pair buffers all carry the same delay buffers and the routed rows
differ. Those 59 ps come on top of the tile's own 42 ps. The top's own
flip-flops stand in segments, one for each half of a horizontal channel and
one for each vertical channel beside a tile row, and each segment's tree is
fed through its own chain from the trunk.

The centring therefore works in two steps, both on the extraction of the
detailed route. First each tile pin pair gets delay buffers in front of its
pair buffer until its pins meet the latest pair's arrival. Then each
segment's chain gets or loses delay buffers until the middle of its own
late arrivals meets the middle of the tile flip-flops' span, counted from
each tile pin's arrival and slew. The spread is then the wider of the two
spans plus at most half a buffer's step on each side. A net whose pins
change loses its extracted parasitics, so every arrival is read before the
first change, and the changes are predicted from the measured delay of one
buffer (a probe buffer for the pairs, the tree's existing delay buffers for
the segments). Applied to P15's routed top, the centring brings the pairs
to within half a step of each other and predicts a spread of 64.9 ps,
against the 99.0 ps of release 1.0's flat timing. On run P18 it predicted
70.4 ps, and flat timing read 83.8 ps after both routed rounds, because the
routed delay buffers, the second round's repairs and the new tree wires
move the arrivals that it read before its changes.

Release 1.0 balanced each segment's mean to the tile pins' mean plus the
middle of the tile's insertion, without the derate, without the slew at
the pin and with the same delay on every pair, and on a global route that
detailed routing then moved. Its earliest register lay 99.0 ps before tile
9's latest flip-flop (P15).

The tree is built and balanced by mean on placement estimates as before, and
it is not balanced on the global route.

Routed repair
~~~~~~~~~~~~~

The routed top gets at most two ECO rounds, each on the extraction of the
routes before it at SS, TT and FF (``flow/lib/route_eco_plan.tcl``). Each
repairs slew and capacitance (with a 10% slew margin, since a new buffer's
wires are not in the extraction), hold and setup, legalizes only the new and
resized cells, and routes again only the nets that changed and those on the
cells beside them. The first round centres the clock first, and the second
balances the port registers on the first round's extraction, within 38 ps
of the clock's mean, 12 ps inside sign-off's 50 ps.

Main's default top flow takes these rounds after release 1.0's placement,
tree and routes (``TOP_ECO=plan``, the Makefile's default; ``TOP_ECO=1.0``
takes release 1.0's five rounds). There the first global route leaves
overflow at the central crossing, and the tree is balanced twice on the
global route, which the detailed route then moves, so the segments come to
the routed rounds tens of picoseconds from the tile flip-flops. The
centring puts them back in the middle, and the paths from the tiles into
the top's registers then need more hold buffers than on P18: hold repair
may add buffers up to 5% of the instances (``eco_hold_buffer_percent``).
The incremental route of a round's changed nets accepts congestion after
five passes (``eco_route_incremental_options``), since the overflow at the
crossing is not theirs, and the detailed router clears the residue.

Flat timing reads hold into a tile worse than the top does through the
tile's Liberty model, because it puts the derates on the tile's own clock
and data paths, which the model carries without them. The rounds repair
hold at the tiles' clock pins with the constraints' 8 ps of hold uncertainty
plus the derates' spread (0.10) over the tile's latest insertion at FF,
121.3 ps, so 20.1 ps. Both figures are read from the constraints and the
tile's views in the round's session.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - plan
   * - clock insertion, port to any tile flip-flop, SS
     - 595 ps
     - 250 ps top to tile pin and 260 ps tile pin to flip-flop, nominal. With the 5% late derate and 25 ps of port driver that is 561 ps.
   * - skew over the flip-flops of both levels
     - 100 ps
     - 90 ps at SS by flat timing, so that a later change keeps 10 ps (see Clock spread of core_clk). The tile flip-flops span about 42 ps after their pins with the derate, the tile pin pairs are brought within half a delay buffer of each other, and each of the top's segments is centred on the middle of the tile flip-flops' span.
   * - static IR drop
     - 3% each rail
     - 2.5% top and 0.5% tile, added per rail
   * - SLVT share of cells
     - 35%
     - LVT first, SLVT only where repair needs it
   * - register fanout in the routed netlists
     - 24 sinks
     - ``set_max_fanout 24`` in every SDC
   * - latency
     - 21 cycles
     - 19

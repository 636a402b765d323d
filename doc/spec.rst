Hopak-MMT specification
=======================

Hopak-MMT tracks the gain and timing-skew mismatch of the eight sub-converters
of an 18 GS/s time-interleaved converter. It captures 1,024-sample frames,
computes a real 1,024-point FFT, compares each in-band bin with its seven
image bins, accumulates the qualified pairs into normal equations for each
image order and solves them on a quarter-rate clock. The result is eight
gains and eight skews, loaded into the converter's correction filter with a
strobe. The block is hardened once, flat, in ASAP7 and is instantiated once
per converter. Ports and registers are given in the interface notes. This
note defines the function, the arithmetic, the clocking and the units.

The top module and the sign-off level are both ``hopak_mmt``. The sizing
parameter ``LANES`` sets the number of pair-search lanes. The RTL supports 1
and 2 lanes. Three or four lanes need two packed 16-bit powers in each map
word, which is not built, and the RTL stops at elaboration for those values.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Notes
   * - ``clk_adc``
     - port, south edge
     - 888.889 ps
     - converter clock, root of the divided clocks
   * - ``clk_d2``
     - clock gate at the root
     - 1,777.778 ps
     - generated, edges 1, 2, 5 of ``clk_adc`` (high for half a ``clk_adc`` period)
   * - ``clk_d4``
     - clock gate at the root
     - 3,555.556 ps
     - generated, edges 1, 2, 9 of ``clk_adc``
   * - ``hclk``
     - port, north edge
     - 4,000 ps
     - fabric clock, asynchronous to the others
   * - ``scan_clk``
     - port, west edge
     - 10,000 ps
     - shift mode only

The speed grade 1250 is the same block, with release 1.1's function, at
``clk_adc`` 800 ps (1,250 MHz): ``clk_d2`` 1,600 ps and ``clk_d4`` 3,200 ps,
``hclk`` and ``scan_clk`` unchanged. Every cycle count in this specification
holds for both, so the frame rate of the speed grade is 11% higher. The port
budgets of the interface notes are absolute times and hold for both.

A two-bit phase counter on ``clk_adc`` counts 0, 1, 2, 3. The ``clk_d2`` gate
is enabled in the cycles where the phase is odd, so ``clk_d2`` rises on every
``clk_adc`` edge at which the phase becomes even. The ``clk_d4`` gate is
enabled when the phase is 3, so ``clk_d4`` rises where the phase becomes 0.
Every register is rising-edge.

The slot signal is a ``clk_adc`` register equal to bit 0 of the phase. It is
0 in the first ``clk_adc`` cycle of each ``clk_d2`` cycle (the read slot) and
1 in the second (the write slot).

In ``shift`` mode (``scan_mode`` = 1, ``scan_en`` = 1) the clock muxes at the
``clk_adc`` and ``hclk`` roots select ``scan_clk``, the clock gates' test
enable is held open by ``scan_mode``, and the phase counter and the reset
synchronizers are held. In ``func`` mode both scan inputs are 0.

Release 1.3 adds clock gates in front of the macros and two register banks
(section Memories and slots). They gate the same clocks, so no clock is
added, and ``scan_mode`` holds them open in ``shift`` like the dividers'
gates.

Scan
----

The scan flops are swapped in and stitched during layout, so the RTL has the
scan ports with ``scan_out`` tied low. There are sixteen chains, from
``scan_in[i]`` to ``scan_out[i]``, whose lengths may differ by at most 10% of
the longest. The frozen netlist has 10,977 scan flops (522 on ``clk_adc``, 558
on ``hclk``, 5,858 on ``clk_d2`` and 4,039 on ``clk_d4``), so a chain holds
686 or 687 flops. Neither ``hclk`` nor ``clk_adc`` fills a chain alone, so
chains cross domains:

* Each domain's flops form one unbroken segment of a chain, and the flops of
  a segment are stitched by location.
* At each change of domain a lockup latch, transparent while its clock is
  low and clocked from the clock net of the flop before it, passes the bit
  on. It adds a cell but no shift cycle, so lengths and shift latency count
  scan flops only.
* Each ``scan_out`` leaves its chain through a two-input AND with
  ``scan_en``, so the scan outputs are 0 in ``func``, as in the RTL.
* The phase counter and the reset synchronizers stay out of the chains, and
  no chain ends on a synchronizer's first stage.

In ``shift`` every flop runs on ``scan_clk``, so a chain that crosses domains
is timed on one clock. The floorplan notes give the chains of the current
layout.

Release 1.5 keeps release 1.4's chains. Its four new registers are spare
flops outside every chain (section Coefficient hold, release 1.5).

Resets
------

``adc_rst_n`` resets the converter side (``clk_adc``, ``clk_d2``, ``clk_d4``).
It is asserted asynchronously into a two-stage reset synchronizer on
``clk_adc``. The synchronized reset clears the phase counter. The reset of
the three domains is then held for at least eight more ``clk_adc`` cycles and
released on the ``clk_adc`` edge at which the phase counter returns to 0, so
every converter-side register leaves reset on one ``clk_d4`` edge. The
divided clocks stop while the synchronizer holds the phase counter at 0, so
the divided domains keep their state until the synchronizer releases, and
run during the eight held cycles, which reset them. Each domain receives an active-high
synchronous reset from a register clocked in that domain (``adc_reset``,
``d2_reset``, ``d4_reset``). ``hresetn`` resets ``ahb_regs`` alone through
its own synchronizer (``h_reset``). Every other register has a synchronous
reset or none. The reset synchronizers use asynchronous-clear flip-flops and
are the only such registers.

Data flow
---------

A frame moves through the block as follows.

* ``capture`` writes 64 words into the capture buffer that ``frame_seq``
  marks free, one word on every ``clk_adc`` edge at which ``adc_valid`` is
  high. A frame is 64 consecutive valid cycles. When ``adc_valid`` is low
  during a capture, the capture restarts at word 0 on the next valid cycle.
  Only a complete frame ends the capture.
* ``fft`` packs the 1,024 real samples into 512 complex points, runs nine
  radix-2 stages of 256 butterflies each, one butterfly per ``clk_d2`` cycle,
  and then the real-FFT split. The first stage reads the capture buffer
  directly. The split writes the spectrum back into the same capture buffer
  and streams the bin powers to ``power_map``.
* ``power_map`` averages the powers into the current map over
  ``2^AVERAGE`` frames and then swaps maps. Pair search reads only the
  previous, complete map.
* ``pair_search`` runs over that spectrum while the next frame is captured
  and transformed. For each image order it forms five sums of the qualified
  pairs and hands them to ``solver``.
* ``solver`` applies the forgetting factor, solves each order, converts the
  seven solutions to eight gains and eight skews, and hands them to
  ``coef_out``, which drives the pins and pulses ``coef_load``.

Arithmetic
----------

All shifts of signed values are arithmetic and round towards minus infinity
unless a rounding constant is added first. ``sat_n(x)`` limits ``x`` to the
signed ``n``-bit range. Widths below are the widths of the stored or
transferred values; intermediate products are exact.

Samples and packing
~~~~~~~~~~~~~~~~~~~

Sample ``i`` of capture word ``w`` is ``x[16*w + i] = adc_data[12*i +: 12]``
of the cycle in which word ``w`` was captured, two's complement. Sample
``n`` comes from sub-converter ``n mod 8``. The transform works on
``z[n] = x[2n] + j*x[2n+1]`` for ``n`` = 0 to 511, so capture word ``w``
holds the complex points ``8w`` to ``8w+7``.

Twiddle table
~~~~~~~~~~~~~

The twiddle memory holds 256 words written by software. Entry ``k`` holds
``C[k]`` in bits 15:0 and ``S[k]`` in bits 31:16, the cosine and sine of
``2*pi*k/1024`` in Q1.15. The reference software writes
``C[k] = min(round(32768*cos(2*pi*k/1024)), 32767)`` and the same for ``S``.
The hardware uses whatever is written. For ``256 <= k < 512`` the pair is
``C[k] = -S[k-256]`` and ``S[k] = C[k-256]``. The twiddle factor is
``W^k = C[k] - j*S[k]``, standing for ``exp(-j*2*pi*k/1024)``.

FFT
~~~

The 512-point transform is radix-2 decimation in frequency, in place, with
natural-order input and bit-reversed output, on complex values with 32-bit
real and imaginary parts. Stage ``s`` (0 to 8) has span ``h = 256 >> s``. For
each butterfly, with ``a`` in a group of ``2h`` points, ``j = a mod 2h`` less
than ``h`` and ``b = a + h``::

    u = z[a];  v = z[b];  k = j << (s + 1)
    z[a] = u + v
    d = u - v
    z[b].re = (d.re*C[k] + d.im*S[k] + 2^14) >> 15
    z[b].im = (d.im*C[k] - d.re*S[k] + 2^14) >> 15

The order in which butterflies are computed is free, provided that each
stage reads only the results of the previous one. The result ``Z[m]`` is
found at point ``bitreverse9(m)``. With 12-bit input the values stay within
22 bits, so no stage overflows.

Real-FFT split
~~~~~~~~~~~~~~

For ``k`` = 0 to 511, with ``Z[512]`` read as ``Z[0]``::

    E = Z[k] + conj(Z[512 - k])
    O = Z[k] - conj(Z[512 - k])
    X[k].re = (E.re*32768 - S[k]*O.re + C[k]*O.im + 2^15) >> 16
    X[k].im = (E.im*32768 - S[k]*O.im - C[k]*O.re + 2^15) >> 16

and ``X[512] = Z[0].re - Z[0].im``, which is real. ``X[k]`` is the transform
of the 1,024 real samples for ``k`` from 0 to 512. The split takes 257
steps. Step ``k`` (0 to 256) reads ``Z[k]`` and ``Z[512-k]`` and gives
``X[k]`` and ``X[512-k]``, and step 256 gives ``X[256]`` alone.

Spectrum words
~~~~~~~~~~~~~~

Each bin is scaled by the programmed shift ``SHIFT`` (0 to 15) and saturated:
``Q[k].re = sat_16(X[k].re >> SHIFT)`` and the same for the imaginary part.
Bin ``k`` (0 to 511) is stored in capture word ``k >> 3`` at bits
``32*(k mod 8) +: 32``, real part in the low half. Bin 0 is real, so its
imaginary half holds ``Q[512].re``.

Power map
~~~~~~~~~

The power of bin ``k`` (0 to 511) is ``p[k] = Q[k].re^2 + Q[k].im^2``, a
32-bit unsigned value, except ``p[0] = Q[0].re^2``. With ``AVERAGE`` = ``n``
(0 to 8), a map is built over ``2^n`` frames::

    first frame:  M[k] = p[k] >> n
    later frames: M[k] = M[k] + (p[k] >> n)

The sum never exceeds 32 bits. After the last frame of the period the
current map becomes the previous map and the other map is rebuilt from the
next frame on. A map is held in two macros, even bins in one and odd bins in
the other, at address ``k >> 1``. The previous map is valid once one period
has completed since the tracker last left ``IDLE``. A new ``AVERAGE`` applied
while frames run takes effect from the next transform. The map built across
the change is not defined, and the next map follows the new value.

Pair search
~~~~~~~~~~~

For each order ``m`` from 1 to 7 (outer loop) and each bin ``k`` from 0 to 511
(inner loop, ``LANES`` bins per cycle), with ``P`` the previous map and
``Q`` the frame's spectrum::

    i      = (128*m + k) mod 1024
    folded = i > 512
    image  = folded ? 1024 - i : i
    S      = Q[k]
    I      = folded ? conj(Q[image]) : Q[image]

The pair qualifies when all of these hold: ``LOW <= k <= HIGH``; ``k mod 64``
is not 0; ``P[k] >= 1``; ``P[k]*256 >= P[image]*RATIO``, with ``RATIO`` in
Q8.8. The excluded multiples of 64 are those where an image falls on ``k``
itself, where two orders share one image bin, or where the bin holds DC,
Nyquist or an offset spur. They also make ``image`` never 0 or 512.

The weight is the inverse of the power of two nearest ``P[k]``, with exponent
``e = msb(P[k]) + bit(P[k], msb(P[k]) - 1)``, where ``msb`` is the index of
the highest set bit and the bit below bit 0 reads 0. A qualified pair adds
these terms, with 16 fraction bits::

    pss  = S.re^2 + S.im^2                          (32 bits, unsigned)
    c.re = S.re*I.re + S.im*I.im                    (conj(S)*I, 33 bits)
    c.im = S.re*I.im - S.im*I.re
    t0   = min((pss << 16) >> e, 2^24 - 1)
    cw   = sat_25((c << 16) >> e)                   (each part)
    a1   = (t0*k) >> 9
    a2   = (a1*k) >> 9
    b1   = (cw*k) >> 9                              (each part)

    A0 += t0;  A1 += a1;  A2 += a2;  B0 += cw;  B1 += b1;  N += 1

``k/512`` is the frequency variable of the fit, so ``A1`` and ``A2`` stay
within the range of ``A0``. The sums of one order and frame are ``A0``,
``A1``, ``A2`` (34 bits, unsigned), ``B0`` and ``B1`` (complex, 35-bit signed
parts) and the pair count ``N`` (10 bits). For folded images the conjugate
of the image bin is used, because there the bin holds the conjugate of the
order's term.

Solver
~~~~~~

The solver keeps, for each order, seven 48-bit signed sums ``E`` = ``A0``,
``A1``, ``A2``, ``B0.re``, ``B0.im``, ``B1.re``, ``B1.im``, and a solution
``g``, ``t`` (complex, 18-bit signed parts, 16 fraction bits). After reset
all are 0 and every order is marked frozen. For each order of a frame, with
``f = min(FORGET, 12)``:

* If ``N`` = 0 the order is skipped: its sums and solution stay as they are,
  and it is marked empty and frozen. This keeps forgetting from shrinking
  the sums of a silent band until a false solution appears.
* Otherwise each stored sum becomes ``sat_48(E - (E >> f) + sum)``.
* The sums are normalized with ``s = max(0, bitlength(A0) - 24)``:
  ``A0n = A0 >> s`` and likewise ``A1n``, ``A2n`` (each fits 24 bits), and
  ``Bn = sat_25(B >> s)`` for the four ``B`` parts.
* ``det = A0n*A2n - A1n^2``.
* The order is frozen when ``A0`` = 0 or
  ``det <= (FRACTION * A0n*A2n) >> 16``, with ``FRACTION`` in Q0.16. A frozen
  order keeps its last solution.
* Otherwise, with ``q(n) = sign(n) * min(floor(|n| * 2^16 / det), 2^17 - 1)``::

      g.re = q(A2n*B0n.re - A1n*B1n.re)
      g.im = q(A2n*B0n.im - A1n*B1n.im)
      t.re = q(A0n*B1n.im - A1n*B0n.im)
      t.im = q(A1n*B0n.re - A0n*B1n.re)

  which is ``g = (A2*B0 - A1*B1)/det`` and ``t = j*(A1*B0 - A0*B1)/det``.

``g`` is the order's gain term and ``t`` is pi times its skew term in sample
periods, since the image of a skew grows as ``j*pi*(k/512)``. After all
seven orders of the frame, the solver forms for each sub-converter ``i``
(0 to 7), with the constants ``c(x)`` and ``s(x)`` of ``cos`` and ``sin`` of
``2*pi*x/8`` in Q.16 (65536, 46341, 0, -46341, -65536)::

    G[i]  = sum over m = 1..7 of (g_m.re*c(m*i mod 8) - g_m.im*s(m*i mod 8))
    T[i]  = sum over m = 1..7 of (t_m.re*c(m*i mod 8) - t_m.im*s(m*i mod 8))
    gain[i] = sat_16(G[i] >> 16)
    skew[i] = sat_16(((T[i] >> 16) * 20861) >> 16)

20861 is ``2^16/pi``, rounded. ``gain[i]`` is the gain error of sub-converter
``i`` and ``skew[i]`` its timing error in sample periods, both with 16
fraction bits and zero mean over the eight sub-converters. They appear on
``coef_gain[16*i +: 16]`` and ``coef_skew[16*i +: 16]``.

Throughput and sequencing
-------------------------

``frame_seq`` runs the frames. It starts a capture into a free buffer, then
the transform of each captured frame in order, then the pair search of each
transformed frame once the previous map is valid. A frame whose pair search
does not run (before the first map is complete) frees its buffer after the
transform. The rules are:

* A buffer is busy from the start of its capture until the end of its pair
  search, or until the end of its transform when no pair search follows.
* One transform runs at a time, and one pair search.
* A map swap takes place after the split that completes a period and only
  while no pair search runs. A pair search starts only after any pending
  swap.
* The solver takes the sums of each order as they come. After order 7 it
  updates the coefficients, and ``coef_load`` pulses once for every frame
  whose pair search ran, even when every order was skipped or frozen.

A transform takes at most 2,650 ``clk_d2`` cycles from its start to its
done, and ``frame_seq`` starts the next one within 50 cycles when a captured
frame waits, so with two lanes frames are analyzed every 2,700 ``clk_d2``
cycles. A pair search takes ``3584/LANES`` cycles plus its pipeline fill,
which with one lane is hidden in the excluded bins so that passes run back
to back. The frame interval is measured by the testbench as the ``clk_d2``
cycles between ``coef_load`` pulses in steady state and must not exceed
``max(2700, 3584/LANES)``.

Coefficient load strobe
-----------------------

``coef_out`` copies the solver's gains and skews on the ``clk_adc`` edge
that ends the phase-0 cycle in which ``update`` is high. ``coef_load`` is
high for the two cycles that follow, phases 1 and 2 of the phase counter,
and the copied values stay on the pins until the next copy. The strobe's
register takes ``copy || (coef_load && phase == 1)``, so it stays one plain
flip-flop, and ``coef_load`` has no logic between that register and the
pin. The coefficients reach the pins within 4 ``clk_adc`` cycles of a
solver update, and strobes are a multiple of 4 cycles apart.

The strobe's register is cleared by the synchronized converter reset. When
``adc_rst_n`` falls in a copy cycle, the copy is made at the end of that
cycle and the reset reaches ``coef_out`` one edge later, so that strobe
lasts one cycle. The interface notes give the strobe as seen at the pins.

Release 1.0 held ``coef_load`` for one cycle. With copies only in phase 0,
every strobe fell on the same phase of the back end's half-rate clock, which
then saw every update or none. Release 1.1 changes only this register's next
state, as an ECO on the routed database of release 1.0 (see the floorplan
notes).

Coefficient hold, release 1.5
-----------------------------

The converter back end calibrates its correction filter in the foreground,
at start-up and after a temperature step, and the coefficients at the filter
must not change while it does. Release 1.5 adds a hold bit, ``CTRL[1]``
(``HOLD``), that stops the coefficient loads and nothing else, so the
tracker keeps following the converter and the first load after the
calibration is current. Clearing ``ENABLE`` is no substitute, because it
stops the captures and still lets frames already captured load. Release 1.5
is otherwise release 1.4, and the change is made in metal on release 1.4's
routed database with its spare cells.

``HOLD`` is a configuration register bit like ``ENABLE``, read-write with
reset value 0. A write to any configuration register (``CTRL``, ``BAND``,
``RATIO``, ``AVERAGE``, ``FREEZE``) transfers the whole register file to
``clk_d2``, and ``frame_seq`` applies ``HOLD`` with the rest of the
configuration in the first cycle in which no transform runs. The applied
value therefore takes effect within one frame interval of the write (3,584
``clk_d2`` cycles at one lane).

While the applied ``HOLD`` is 1, the solver's output step loads neither its
``gain`` nor its ``skew`` register and does not raise ``update``:

* ``coef_load`` stays 0, and ``coef_gain``, ``coef_skew`` and ``COEF0`` to
  ``COEF7`` keep the last loaded values.
* Captures, transforms, pair search, the sums and the solves go on.
  ``FRAMES`` (count, ``FROZEN``, ``EMPTY``) and ``PAIRS1`` to ``PAIRS7``
  follow every frame.
* The ``UPDATE`` interrupt is raised on every solve, because every solve
  sends a status update, and the solver's ``frame_toggle`` is not gated.

Once the applied ``HOLD`` is 0 again, the next solve loads as before. A
solve that finished during the hold is never loaded later. The solver reads
the applied value at its output step, a ``clk_d2`` to ``clk_d4`` path timed
single-cycle like the other paths between the synchronous domains.

``ID`` reads 0x484D_0002 in releases 1.5 and 2.0 and 0x484D_0001 in releases
1.0 to 1.4, so that software can tell whether ``HOLD`` exists. Releases 1.6
and 2.1 read 0x484D_0003 (section Enable and reset mends).

Resets
~~~~~~

The register and its applied value follow the rules of every configuration
bit. A reset of one side clears only that side's copy.

.. list-table::
   :header-rows: 1

   * - Order
     - Outcome
   * - ``hresetn`` alone, with the applied ``HOLD`` at 1
     - ``CTRL.HOLD`` reads 0, but the applied value stays 1 and the core
       keeps holding. The next write to any configuration register
       transfers the whole register file and so applies ``HOLD`` = 0 and
       ``ENABLE`` = 0. A ``BAND`` write after ``hresetn`` ends the hold at its
       apply. Software that must keep holding through a bus-side reset
       writes ``CTRL`` with ``HOLD`` = 1 first, and then no ``coef_load``
       occurs.
   * - ``adc_rst_n`` alone, with ``CTRL.HOLD`` at 1
     - The applied value returns to 0 with the rest of the applied
       configuration, while ``CTRL.HOLD`` still reads 1, as ``ENABLE`` does.
       The core is disabled until software writes the configuration again,
       so nothing loads in between, and that write applies ``HOLD`` = 1 from
       the register file.
   * - both resets
     - The register and the applied value are 0.

The applied ``HOLD`` must be 0 in the ``clk_d2`` cycle after every cycle of
``d2_reset``. After ``adc_rst_n`` alone it cannot reach the solver or a port
before the next configuration write. The reset clears ``ENABLE`` and the
pending configuration, and the bus side withdraws its request and raises a
new one only for a write, so no capture starts and the solver, which is reset
too, never reaches the output step that reads ``HOLD``. That write applies
``HOLD`` in the same cycle as ``ENABLE``, so a missing reset of the applied
value is not visible at the ports, and the assertion ``hold_cleared`` in
``frame_seq`` checks the rule instead.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Reset
     - Content
   * - ``u_ahb_regs.hold``
     - ``hclk``
     - synchronous, ``h_reset``
     - ``CTRL.HOLD``
   * - ``u_ahb_regs.config_bus[63]``
     - ``hclk``
     - none
     - ``HOLD`` in the held configuration bus, loaded with the rest of it
   * - ``u_frame_seq.staged[63]``
     - ``clk_d2``
     - none
     - ``HOLD`` in the staged configuration
   * - ``u_frame_seq.hold``
     - ``clk_d2``
     - synchronous, ``d2_reset``
     - applied ``HOLD``, to the solver

Like the rest of the block, each register with a reset has it on the
synchronized reset of its domain, so a spare flop without a reset pin and a
gate in front implements each of them. Nothing is added in the ``clk_adc``
domain, on the ``clk_d4`` to ``clk_adc`` coefficient handoff or on the
address paths into the macros.

Scan and test coverage
~~~~~~~~~~~~~~~~~~~~~~

The four registers are spare flops bound in metal, so they are on no scan
chain and their scan inputs stay tied low. The chains are release 1.4's.

We estimate the stuck-at faults that the change takes out of scan test as
those of the four flops and of the gates that only they use. In the patched
synthesized netlist the four registers have nine gates of their own (five
AO32 and four inverters). Counting two faults for every connected pin,
with the spare flop's five pins, this gives 116 faults, against 470,312 in
the 54,575 functional cells of release 1.4's final netlist (without spares,
fill, taps and macros), or 0.025%. If the metal change needs 35 spare gates
of up to four pins each, the figure is about 320 faults, still under 0.1%.
These are counts from the netlists, not the result of a fault simulation.

The estimate leaves out one more loss. The loads of ``gain``, ``skew`` and
``update`` depend on the applied ``HOLD``, which a scan capture sees as
unknown unless the pattern clears it through ``d2_reset``. Faults that only
these loads make visible, about four for each of the 257 bits or roughly
0.2% of the total, are then lost too.

Two-lane release 2.0
--------------------

Release 2.0 is a second product for a converter whose coefficients must
follow temperature faster. It has release 1.5's function with two
pair-search lanes and is built from RTL on an outline of its own. Its source
is release 1.5's source copy with the top's ``LANES`` default set to 2 and
the patches in ``2l/``. The module keeps the name ``hopak_mmt``, ``ID``
reads release 1.5's 0x484D_0002 and the ``LANES`` register reads 2.
Releases 1.0 to 1.5 are unchanged. The integration notes say how the two
products are told apart.

The frame interval is ``max(2700, 3584/LANES)`` ``clk_d2`` cycles, which is
2,700 at two lanes. The transform sets it, because a pass of pair search
takes 1,792 cycles plus its fill and overlaps the next transform. The
workload run measures 2,582 cycles between ``coef_load`` pulses in steady
state, against 3,542 at one lane, so the coefficients are updated in 27%
less time.

Size
~~~~

The first two-lane synthesis, with release 1.3's settings at the slow
corner, beside release 1.5's synthesized netlist:

.. list-table:: Standard cells by unit
   :header-rows: 1

   * - Unit
     - Release 1.5, one lane
     - Release 2.0, two lanes
     - Change
   * - top level
     - 1,501
     - 1,505
     - +4
   * - ``u_ahb_regs``
     - 1,681
     - 1,675
     - -6
   * - ``u_capture``
     - 795
     - 792
     - -3
   * - ``u_clock_reset``
     - 22
     - 22
     - 0
   * - ``u_coef_out``
     - 519
     - 520
     - +1
   * - ``u_fft``
     - 18,765
     - 18,794
     - +29
   * - ``u_frame_seq``
     - 1,518
     - 1,527
     - +9
   * - ``u_pair_search``
     - 10,108
     - 16,628
     - +6,520
   * - ``u_power_map``
     - 1,661
     - 1,548
     - -113
   * - ``u_solver``
     - 12,293
     - 12,202
     - -91
   * - total
     - 48,863
     - 55,213
     - +6,350
   * - flops
     - 10,994
     - 11,559
     - +565
   * - cell area
     - 7,337.5 um2
     - 8,252.7 um2
     - +12.5%

The macros take 6,130.7 um2 in both. The second lane and its pipeline add
6,520 cells and all 565 new flops to pair search. Release 1.5's netlist
follows release 1.3's record of operator choices, and release 2.0's is
synthesized without a record. The two-lane copy synthesized the same way at
one lane has 49,061 cells and 10,226 in pair search, so the second lane
costs 6,402 cells, as the plan estimated (about 6,400). The other units
have the same RTL at both lane counts and change by at most 113 cells,
about as much as the two one-lane syntheses differ (133 cells in the
transform).

The patches of ``2l/`` after the lane count add assertions and write the
bank enables in a new form with the same function (below). The netlist with
them is the same file by digest.

The synthesis is 9 cells smaller than the trial synthesis at two lanes
(55,222 cells), which reached 58,383 cells at placement. Release 1.0 grew by
5.4% from placement to its final layout (51,982 to 54,787 cells), so the
plan's estimate stands: about 61,500 functional cells in the final layout,
about 1,150 spare cells, and about 62,700 placed standard cells.

Solver schedule
~~~~~~~~~~~~~~~

At two lanes pair search ends an order every 256 ``clk_d2`` cycles (128
``clk_d4`` cycles), against 512 at one lane, and no excluded bin gives a
spare cycle. The solver reads an order's sums from the ``sums_*`` registers
of pair search, which hold them until the next order's sums are copied in.
``sums_count``, ``sums_a0`` and ``sums_b0_*`` are copied two ``clk_d2``
cycles before the next toggle, ``sums_a1`` and ``sums_b1_*`` one cycle
before it, and ``sums_a2`` with it. The toggle reaches the solver on the
next ``clk_d4`` edge, one or two ``clk_d2`` cycles after it flips (at most
one ``clk_d4`` cycle). The seven toggles of a pass are a whole number of
``clk_d4`` cycles apart, so every order of a pass sees the same delay.

.. list-table:: Solver cycles for one order (``clk_d4``)
   :header-rows: 1

   * - Step
     - Cycles
   * - take (``sums_count``, the order, and ``FORGET`` and ``FRACTION`` with order 1)
     - 1
   * - wait for the order's slot in the sum ring
     - 0 to 48
   * - steps 0 to 6, update of the seven stored sums (the last word is read at the end of step 5)
     - 7
   * - steps 7 to 9, end of the normalization and the freeze test
     - 3
   * - steps 10 to 53, the determinant as divisor and the four divisions
     - 44
   * - wait for the order's slot in the solution ring (orders 1 to 7: 3, 4, 5, 6, 7, 1, 2)
     - 1 to 7

An order therefore takes at most 110 cycles (order 5 after the longest ring
wait). A frozen order ends after the freeze test, and an order with no pair
after the take. The inverse DFT starts a fixed 112 cycles after order 7 is
taken, runs 120 cycles (15 for each of the eight outputs) and is followed by
the output step. From the toggle of order 1 to the output step a frame thus
takes at most 1 + 6 x 128 + 112 + 120 + 1 = 1,002 cycles, set by the pace at
which pair search hands over the orders.

.. list-table:: Schedule at two lanes (``clk_d4`` cycles)
   :header-rows: 1

   * - Figure
     - Bound
     - Workload run
     - Budget
     - Margin
   * - toggle to take (the crossing)
     - 1
     - 0.5 or 1
     -
     -
   * - cycles per order, take to the next possible take
     - 110
     - 57 to 109
     - 127 (128 less the crossing)
     - 17
   * - take to the last read of the order's sums
     - 54
     - 7 to 54
     - 126 (to the next order's first copy)
     - 72
   * - take of order 7 to the end of its solve
     - 104
     - 67 to 100
     - 112 (start of the inverse DFT)
     - 8
   * - toggle of order 1 to the output step
     - 1,002
     - 1,001 or 1,002
     - 1,350 (2,700 ``clk_d2`` cycles)
     - 348

The workload run gives 70 orders in 10 frames (``make 2l-solver-schedule``).
Its output steps are 1,290 or 1,291 cycles apart, so the solver is idle for
288 or 289 cycles before each frame's first order. The solver takes every
order before the next arrives with one set of sums, and no second register
set is needed.

The assertion ``sums_taken_on_time`` in the solver fails when an order's
sums arrive before the solver has taken the previous order's. At the
``clk_d4`` edge that first sees a new toggle, the cycle before it must not
have found the solver with an order to take, waiting for its ring slot, or
at a step below 6, since the next order's sums replace the held ones from
two ``clk_d2`` cycles before the toggle.

Map reads and bank enables
~~~~~~~~~~~~~~~~~~~~~~~~~~

At one lane a bin and its images share parity, so a step reads one bank of
the previous map in both slots, and the banks alternate as ``k`` steps. At
two lanes lane 0 takes the even bin ``k`` and lane 1 the odd bin ``k+1``.
Each lane reads its bin's power in the read slot and its image's power in
the write slot, so both banks are read in both slots of every ``clk_d2``
cycle of a pass. The second read of each bank waits in its ``clk_adc``
register until the next ``clk_d2`` edge. These paths are timed single-cycle
like the other macro paths, with no exception, and the crossing report of
the two-lane layout must list them.

Each previous-map bank is enabled by its bit of ``map_read`` from pair
search, which is the OR over the lanes of the lane's read of that bank
(``lane_map_read``). At two lanes lane 0 reads only the even bank and lane 1
only the odd bank, so both bits follow the lanes' valid. An enable taken
from lane 0's parity alone, which is always even at two lanes, would leave
the odd bank's clock gate shut, and lane 1 would take that macro's last
output. The assertion ``lane_bank_enabled`` in pair search fails when the
bank of any lane's bin is not enabled while the lane reads.

Enable and reset mends
----------------------

Releases 1.6 and 2.1 are releases 1.5 and 2.0 with four mends of the
register file and the frame sequencer, laid out again from the RTL. Release
1.6 keeps release 1.4's floorplan, pins and spare groups, and release 2.1
release 2.0's outline. The source is each release's copy with the patches in
``resets/``, and ``ID`` reads 0x484D_0003.

* A capture waits for 64 consecutive valid cycles, so an applied
  ``ENABLE`` = 0 could wait for ever behind it. ``frame_seq`` now raises
  ``capture_stop`` while a capture is active and the applied ``ENABLE`` is 0.
  ``capture`` then drops ``busy`` at its next ``clk_adc`` edge, and the frame
  is not marked captured.
* Every status transfer carries one solve, so ``ahb_regs`` sets ``UPDATE`` on
  every take. A comparison of frame counts missed the first solve after a
  converter reset, where the count starts again.
* The status sender's request and bus are ``clk_d2`` registers that stand
  still, with their power-up values, until the converter side leaves reset.
  The status receiver therefore takes nothing while ``CORE_READY`` is 0, as
  the acknowledges of the other two crossings are qualified.
* A twiddle write that the core took just before a converter reset is
  written at the latest on the first ``clk_d2`` edge after the release. The
  core's twiddle acknowledge and answer are kept through its reset until the
  request drops, the ``clk_adc`` reset bars a take on the first edges after
  the release, before ``d2_reset`` acts, and the bus side holds its request
  for two ``hclk`` cycles after ``CORE_READY`` falls before it reads the
  acknowledge. The core stops with its clocks when its reset reaches the
  bus side, so that reading is final.

The path from ``hresetn`` through the reset synchronizer's clear arc to
``hreadyout``, ``hresp``, ``hrdata`` and ``irq`` is timed to 2.0 ns, which a
fall just before an ``hclk`` edge leaves until the second edge, with the
output budget of 2.0 ns.

Memories and slots
------------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Clock
     - Read slot (phase even)
     - Write slot (phase odd)
   * - capture buffers 0, 1
     - ``fakeram7_64x256``
     - ``clk_adc``
     - transform first-stage read, or pair-search read
     - split write; while captured, both slots write samples
   * - transform banks 0 to 3
     - ``fakeram7_128x64``
     - ``clk_adc``
     - butterfly or split read
     - butterfly write
   * - map macros 0 to 3
     - ``fakeram7_256x32``
     - ``clk_adc``
     - current map read, or previous map read
     - current map write, or previous map second read
   * - twiddle
     - ``fakeram7_256x32``
     - ``clk_d2``
     - one read a cycle, or one software write while idle
     -

Addresses, enables and write data come from ``clk_d2`` registers through the
slot and bank-select multiplexers, and must reach the macro within one
``clk_adc`` period. Read data are captured by ``clk_d2`` registers one
``clk_adc`` period after the read. The second read of the previous map is
held in a ``clk_adc`` register until the next ``clk_d2`` edge. The macros'
read data are unspecified after a write and while ``ce_in`` is low, and no
unit uses them then.

Low-power release 1.3
~~~~~~~~~~~~~~~~~~~~~

Release 1.3 has release 1.1's function and ports, and clocks each macro only
in the slots where it is accessed. Every SRAM wrapper holds a clock gate in
front of its macro's clock pin, enabled by the wrapper's enable, which is
also the macro's ``ce_in``. At one lane each previous-map bank is enabled
only for the search reads of its own parity, because a bin and its images
share parity and the lane takes its powers from that bank alone. Two register
banks with a load enable are gated as well: the split's quarter registers,
which load only while bins arrive (``bin_valid``), and pair search's capture
words, which load once every eight bins. A register gate also opens while
the domain's reset is asserted. Every gate opens in ``shift`` through its
test enable on ``scan_mode``. Pulses, flags, handshakes, the solver's rings,
the port registers and the whole ``hclk`` domain stay on the free-running
clocks.

A macro that is not accessed sees no clock edge, so its read data hold the
last read instead of going unknown. No unit uses them then, as in release
1.1.

Data layout
~~~~~~~~~~~

A transform bank word holds one complex point, 32-bit real part in bits
31:0. Which bank and row hold a point is the transform's choice, provided
that the two points of every butterfly and of every split step lie in
different banks for their reads, and the two results of every butterfly
lie in different banks for their writes.

Unit interfaces
---------------

A request port of a memory owned by another unit is driven from a ``clk_d2``
register in cycle ``n`` and its read data are sampled by the requester at
the end of cycle ``n`` (the next ``clk_d2`` edge), unless stated. All
control pulses are one cycle of their own clock.

.. list-table:: ``capture`` (``clk_adc``, with ``clk_d2`` request ports)
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``start``, ``start_buffer``
     - in
     - ``clk_d2``: capture the next frame into this buffer
   * - ``stop``
     - in
     - releases 1.6 and 2.1: ``clk_d2`` register, end the capture in progress without a frame
   * - ``busy``
     - out
     - ``clk_adc`` register, high from the read-slot edge after ``start`` until the edge that writes word 63
   * - ``fft_read``, ``fft_buffer``, ``fft_address[5:0]``, ``fft_data[255:0]``
     - in, in, in, out
     - transform read, read slot
   * - ``split_write``, ``split_buffer``, ``split_address[5:0]``, ``split_data[255:0]``
     - in
     - split write, write slot
   * - ``search_read``, ``search_buffer``, ``search_address[5:0]``, ``search_data[255:0]``
     - in, in, in, out
     - pair-search read, read slot

.. list-table:: ``fft`` (``clk_d2``, banks on ``clk_adc``)
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``start``, ``buffer``, ``shift[3:0]``
     - in
     - pulse: transform the frame in this buffer with this ``SHIFT``
   * - ``done``
     - out
     - pulse at the end of each transform
   * - ``capture_read``, ``capture_buffer``, ``capture_address[5:0]``, ``capture_data[255:0]``
     - out, out, out, in
     - to ``capture`` (``fft_*``)
   * - ``split_write``, ``split_buffer``, ``split_address[5:0]``, ``split_data[255:0]``
     - out
     - to ``capture`` (``split_*``)
   * - ``power_valid[1:0]``, ``power_bin0[8:0]``, ``power_bin1[8:0]``, ``power0[31:0]``, ``power1[31:0]``
     - out
     - up to two bin powers a cycle, of equal parity, the parity alternating from one valid cycle to the next
   * - ``twiddle_write``, ``twiddle_address[7:0]``, ``twiddle_data[31:0]``
     - in
     - software write into the twiddle memory, only while idle

A transform runs from the cycle after ``start`` to the cycle in which
``done`` is high, and ``start`` must not be asserted while one runs. The
transform's timing does not depend on the data. ``done`` is high for exactly
one ``clk_d2`` cycle, 2,574 cycles after the cycle in which ``start`` was
high, and once for each ``start``. The last power is sent two cycles before
``done`` and the last spectrum word is written in the cycle before it. From
``done`` to the next ``start`` the unit neither reads nor writes a capture
buffer and sends no power. A converter reset ends a transform without
``done``.

``frame_seq`` ends the transform no earlier than two cycles after ``done``
and only once ``power_map`` has cleared ``busy``, so that a map swap never
overtakes the frame's last updates.

.. list-table:: ``power_map`` (``clk_d2``, macros on ``clk_adc``)
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clear``, ``average[3:0]``
     - in
     - held for a frame: first frame of a period, and ``AVERAGE``
   * - ``swap``
     - in
     - pulse: the current map becomes the previous map
   * - ``power_*``
     - in
     - from ``fft``
   * - ``busy``
     - out
     - powers of the frame still being written
   * - ``map_read``, ``even_address0[7:0]``, ``even_address1[7:0]``, ``odd_address0[7:0]``, ``odd_address1[7:0]``
     - in
     - four previous-map reads a cycle
   * - ``even_data0[31:0]`` ... ``odd_data1[31:0]``
     - out
     - sampled by the requester at the end of cycle ``n+1``

.. list-table:: ``pair_search`` (``clk_d2``)
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``start``, ``buffer``, ``band_low[8:0]``, ``band_high[8:0]``, ``ratio[15:0]``
     - in
     - search the spectrum in this buffer
   * - ``done``
     - out
     - pulse after the sums of order 7 are out
   * - ``capture_read``, ``capture_buffer``, ``capture_address[5:0]``, ``capture_data[255:0]``
     - out, out, out, in
     - to ``capture`` (``search_*``)
   * - ``map_read``, ``even_address*``, ``odd_address*``, ``*_data*``
     - out, in
     - to ``power_map``
   * - ``sums_toggle``, ``sums_order[2:0]``, ``sums_count[9:0]``, ``sums_a0[33:0]``, ``sums_a1[33:0]``, ``sums_a2[33:0]``, ``sums_b0_re[34:0]``, ``sums_b0_im[34:0]``, ``sums_b1_re[34:0]``, ``sums_b1_im[34:0]``
     - out
     - ``clk_d2`` registers, held until the next order; ``sums_toggle`` flips when a new order's sums are held

.. list-table:: ``solver`` (``clk_d4``)
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``sums_*``
     - in
     - from ``pair_search``; taken within 64 ``clk_d4`` cycles of the toggle
   * - ``forget[3:0]``, ``fraction[15:0]``
     - in
     - ``clk_d2`` registers, latched when the sums of order 1 are taken
   * - ``hold``
     - in
     - release 1.5: ``clk_d2`` register, the applied ``HOLD``, read at the output step
   * - ``gain[127:0]``, ``skew[127:0]``, ``update``
     - out
     - ``clk_d4`` registers; ``update`` is high for the one ``clk_d4`` cycle after new values are loaded, and neither loads while ``hold`` is 1
   * - ``frame_toggle``, ``frozen[6:0]``, ``empty[6:0]``, ``counts[69:0]``
     - out
     - ``clk_d4`` registers; the toggle flips at each output step, held or not, and the rest describe that frame (bit ``m-1`` for order ``m``)

.. list-table:: ``coef_out`` (``clk_adc``)
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``gain``, ``skew``, ``update``
     - in
     - from ``solver``
   * - ``phase[1:0]``
     - in
     - from the phase counter
   * - ``coef_gain``, ``coef_skew``, ``coef_load``
     - out
     - shadow register at the pins; the copy is made on the ``clk_adc`` edge that ends the phase-0 cycle in which ``update`` is high, and ``coef_load`` is high for the two cycles that follow (phases 1 and 2)

The frame sequencer, the register file and the crossings between them are
described in the interface notes.

Known limitations
-----------------

The reference model shows four limits of the estimator as specified. We
keep the arithmetic as it is and list them here. The first three are met only
by signals that a real converter does not produce or by settings that
software can avoid, and the fourth by every converter's noise.

* A bin that holds only rounding noise has a power of 1 or 2 after the
  spectrum shift, and it qualifies when its image is exactly 0, because the
  ratio test cannot reject it. It then gets about the weight of a real tone.
  With noise-free test tones one bin off a multiple of 8, 107 extra pairs
  raised the gain error from 0.0004 to 0.0117. In operation a converter's own
  noise fills every image bin, so bins of rounding noise alone no longer
  qualify.
* Noise-only bins whose map power beats their image's by ``RATIO`` qualify
  and get the weight of a tone, so noise in the band biases the estimate
  towards zero. This happens more often at a low ``RATIO`` and a short
  ``AVERAGE``. No accuracy figure is promised.
* The terms ``a1``, ``a2`` and ``b1`` are truncated after the shift by 9, so
  bins below about 16 lose precision. Two tones at bins 8 and 16 with the
  band set to 8 to 16 gave gain errors up to 0.0105. Software should keep
  ``LOW`` at 32 or above.
* ``RATIO`` reaches 255.996 (24 dB), so a pair of two images of one tone
  can pass when one order's image is about 21 dB above another's.

The first frame searched is the one whose split completes the first map,
and it is searched against that map.

RTL freeze
----------

The RTL is frozen at commit ``9a1421c``. Its netlist, with scan flops
swapped in, holds 7,336.1 um2 of standard cells, 800.2 um2 more for the
scan flops and 6,312.4 um2 of SRAMs, 14,448.7 um2 in all. At 53%
utilization outside the keep-out, with the block 1.5 times as wide as it is
high and the keep-out a quarter of the width on a side, this gives the
outline:

.. list-table::
   :header-rows: 1

   * - Width
     - Height
     - Area
     - Free area outside the keep-out
   * - 217.512 um
     - 144.990 um
     - 31,537.1 um2
     - 27,263.0 um2

The layout scripts now hold this outline fixed. A later change to the RTL
needs a reason from a report, a review or a failing test, and is recorded
with it in ``runs/``.

Verification
------------

The capture, transform, split, frame sequencer, power map and solver units
carry concurrent assertions, each clocked by its unit's clock and disabled
while the sampled value of the unit's domain reset is other than 0
(``disable iff ($sampled(reset) !== 1'b0)``). The disable must read the
sampled reset, as the property does, because ``d4_reset`` falls at the one
``clk_d4`` edge at which the solver's registers are reset. With the current
reset, ``sums_order_range`` was evaluated at that edge on values taken in
reset and failed in the ``single_tone`` case of every release. The design
was not at fault, since only the solver's ``order`` register, which has no
reset, loads 7 there and is overwritten by the next take before it is read.
This is the first RTL change since the freeze, and it leaves every release's
synthesized netlist the same. ``make assertions`` runs every bench case with
the assertions evaluated on the RTL of releases 1.0, 1.1, 1.2, 1.3 and 1.5,
and fails on any assertion failure. Release 1.5's ``hold_cleared`` has no
disable, because a reset cycle is its antecedent.

Release 1.5's synthesized netlist must differ from release 1.3's by exactly
the four registers of ``HOLD``, by instance name (``make eco2-registers``).
The final netlist is compared after each used spare flop has been renamed
from the register map of the ECO stage: register by register with the
patched synthesized netlist, which proves the map and each spare's
polarity, and with the patched RTL as a placed netlist is
(``make eco2-equiv-map``, run by hand: it makes the comparison of sign-off's
``equiv`` and leaves the same accumulator bits undecided).

Release 2.0's copy adds two assertions, ``sums_taken_on_time`` in the solver
and ``lane_bank_enabled`` in pair search (section Two-lane release 2.0).
``make 2l-assertions`` runs every bench case on that copy with every
assertion evaluated, ``hold_cleared`` and those of the power map among them.
``make 2l-order-assertion-bad`` applies ``tests/cases/solver_slow.patch``,
whose solver ends each solve 64 ``clk_d4`` cycles later, and must see
``sums_taken_on_time`` fail in the workload run. A copy whose odd bank's
enable drops lane 1's term fails ``lane_bank_enabled`` and the bench in every
case. The macro's clock then stops after its last access as the current map,
a write, and the model gives lane 1 unknown powers.

Release 2.0 runs two lanes, and lane 1 takes only odd bins. Every locked
bench case has its tones on even bins, so lane 1 sees no tone there. The
odd-bin case (``tests/cases/odd_bins``, written by
``tests/lp_compare/odd_bins.py`` from the reference model) has a tone in
every image class of bins 1 to 63. In release 2.0's design file the folded
run takes it after the folded case (``+case=folded,odd_bins``). Between the
two cases the tracker is disabled and both resets fall as at time 0, so the
bench keeps twelve runs and every stimulus of release 1.5's runs. The case
is checked against its generator byte for byte (``make odd-bins-case``).
``make 2l-bench`` runs the bench cases with the assertions evaluated on the
two-lane copy, and holds the workload run to the lane count and the
frame-interval goal. The one-lane releases keep the locked bench, and ``make
odd-bins-releases`` runs the odd-bin case on the RTL copy of each of them. ``make 2l-compare`` compares the gated
copy with an ungated reference of the same function, release 1.1's RTL with
ECO 2's patches and the two-lane default, on every port and macro access as
for release 1.3. At two lanes lane 0 reads the even bank and lane 1 the odd
bank in both slots, so the copy must make every read that the reference
makes. ``make 2l-gate-check`` binds release 1.3's gate assertion and a check
that each previous-map bank is enabled at exactly the edges at which some
lane reads it. ``make 2l-mutants`` runs the two-lane mutants of
``tests/cases`` against these checks.

Releases 1.6 and 2.1 add five tests to existing bench runs, each failing
with its own tag (section Enable and reset mends). ``idle_after_disable``
(``registers``) disables the tracker with ``adc_valid`` low, and with a
capture partly written, and requires ``IDLE`` within 64 ``hclk`` cycles and
no load from later bursts. ``update_after_converter_reset`` (``reset_adc``)
requires ``UPDATE`` for the first solve after a converter reset that follows
a one-frame run. ``status_at_power_up`` (``reset_ahb``) reads the status
registers and ``UPDATE`` during a converter reset held from power-up with
``hresetn`` released, and again with a status transfer frozen by a
converter reset across a bus-side reset. ``twiddle_at_converter_reset``
(``errors``) sweeps the fall of ``adc_rst_n`` across a twiddle write's wait
states and checks every entry by one frame of the odd-bin case afterwards.
``status_after_bus_reset`` (``reset_ahb``) holds ``hresetn`` across two
frames and requires the last frame's status within 40 ``hclk`` cycles of the
release. ``make resets-bench-before-1l`` and ``resets-bench-before-2l`` run
the bench on the function of releases 1.5 and 2.0 with only the new
identifier, where each of the first four tests must fail in its run and
every other run must pass. On releases 1.6 and 2.1 ``make r16-assertions``
and ``make r21-assertions`` run every case with the assertions evaluated,
and the two-lane comparison's ungated reference takes the mends too.

No locked bench case saturates the weighted cross term ``cw``. Their frames
repeat, so ``P[k]`` is the frame's own power up to the floor of the
averaging, and with ``RATIO`` of 1/256 or more a qualified pair has
``|I|`` within about ``16*|S|``, which keeps ``(c << 16) >> e`` within
about 2^22 in each part, far inside 25 bits; the model finds no saturated
part in any locked case.
The saturation case (``tests/cases/saturation``, written by
``model/make_cases.py``) has one tone at bin 504, a small mismatch on every
sub-converter and ``RATIO`` 0, so every bin with power qualifies, among them
the tone's images with the tone as image. 160 of its 6,496 weighted parts
saturate, at both bounds of both parts, in orders 1 to 4, and a bound moved
by one LSB changes 4 to 9 of its 16 coefficient loads; the model tests check
both. Its coefficients follow the rules above bit for bit and estimate
nothing. ``make saturation-releases`` runs it in the folded run of the RTL
copy of every release at the copy's own period, and ``make
saturation-releases-bad`` must see release 1.0's copy with the real part's
negative bound at -2^24 + 1 pass the locked folded case and fail the
saturation case on its coefficient loads. The locked bench keeps its twelve
runs, so the case is not part of the sign-off bench or its mutants.

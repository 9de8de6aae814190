Tarnow-PSE specification
========================

Tarnow-PSE is the photometric stereo surface engine of an inline inspection
camera controller. For every surface line it receives eight images of the
same 1,024 pixels, one per light, and computes for each pixel the unit surface
normal and the albedo, with up to two passes that reject a shadowed or
specular sample. From the last three lines it then forms the surface
curvature and a texture measure. The chip carries two engines, one for each
half of the sensor, so this block is hardened once as the level
``tarnow_pse`` in IHP SG13G2 and placed twice.

The block runs at 127.5 MHz at the slow corner (1.08 V, 125 C), takes one
pixel per cycle with both refit passes, and holds 22 single-port SRAM macros.
Ports and registers are specified in :doc:`interface`. The floorplan, clocks
and power grid are in :doc:`floorplan` and :doc:`clocking`.

Data flow
---------

A surface line arrives on the sample stream as 1,024 beats of 96 bits. Beat
``j`` carries light ``L = j / 128`` and pixels ``8 (j mod 128)`` to
``8 (j mod 128) + 7`` of that light, one 12-bit sample each, pixel
``8 (j mod 128) + t`` in bits ``[12t+11:12t]``. Light 0 comes first.

The beats are written into one set of four sample banks while the other set
is read. A read returns one pixel pair with all eight lights, and the fit
pipeline takes one pixel per cycle, the even pixel of the pair first.

For each pixel the pipeline runs a first fit, then ``R`` refit passes (the
refit count, 2 in this build), then the normalisation. Normal and albedo
leave on the 48-bit ``na`` stream in pixel order. The gradients and the
albedo of each pixel are stored in two gradient banks, and curvature and
texture of line ``n-1`` leave on the 32-bit ``ct`` stream while line ``n`` is
processed.

Number formats
--------------

All arithmetic is integer. A right shift of a signed value is arithmetic
(rounds towards minus infinity), and of an unsigned value logical.

.. list-table::
   :header-rows: 1

   * - quantity
     - symbol
     - format
     - value
   * - sample of light i
     - I_i
     - 12-bit unsigned
     - raw
   * - shadow and saturation levels
     - SHADOW_LEVEL, SAT_LEVEL
     - 12-bit unsigned
     - raw
   * - residual thresholds
     - T_SHADOW, T_SPEC
     - 12-bit unsigned
     - raw
   * - pseudo-inverse coefficient
     - P[c][i]
     - 10-bit two's complement
     - raw / 256
   * - light vector component
     - L[i][c]
     - 12-bit two's complement
     - raw / 1024
   * - scaled normal g
     - g_c
     - 19-bit two's complement
     - raw / 4, in sample units
   * - residual
     - r_i
     - 14-bit two's complement
     - raw, in sample units
   * - unit normal
     - n_c
     - 12-bit two's complement
     - raw / 1024
   * - albedo
     - A
     - 12-bit unsigned
     - raw, in sample units
   * - gradient
     - p, q
     - 11-bit two's complement
     - raw / 64
   * - nz floor
     - NZ_FLOOR
     - 12-bit two's complement
     - raw / 1024
   * - curvature
     - K
     - 16-bit two's complement
     - raw / 64
   * - texture
     - T
     - 15-bit unsigned
     - raw, in units of 8 samples

Components are indexed ``c = 0, 1, 2`` for x, y and z, and lights
``i = 0`` to ``7``.

First fit
---------

The first mask holds the samples that are neither shadowed nor saturated.
Bit ``i`` of ``mask0`` is set when ``SHADOW_LEVEL <= I_i`` and
``I_i < SAT_LEVEL``.

A pixel whose first mask has fewer than three bits set is invalid. It passes
through the pipeline with its position kept, and leaves with zero normal and
albedo.

The first fit reads row ``mask0`` of table copy 0 and forms, for each
component,

.. code-block:: text

   sum_c = SUM over i in mask0 of P0[mask0][c][i] * I_i      (25-bit signed)
   g0_c  = sum_c >>> 6                                        (19-bit signed)

Products of samples outside the mask are taken as zero, whatever the table
holds in their columns.

Refit passes
------------

Pass ``k`` (``k = 1`` to ``R``) starts from ``mask(k-1)`` and ``g(k-1)``:

.. code-block:: text

   dot_i = SUM over c of L[i][c] * g(k-1)_c                  (32-bit signed)
   r_i   = sat14(I_i - (dot_i >>> 12))                        (-8192 to 8191)
   e_i   = max(-r_i - T_SHADOW, r_i - T_SPEC)

``sat14`` clamps to the 14-bit range. Sample ``i`` is a candidate when it is
in ``mask(k-1)`` and ``e_i > 0``. When ``mask(k-1)`` holds at least four
samples and there is a candidate, the candidate with the largest ``e_i`` is
removed from the mask, and on equal ``e_i`` the one with the lower light
index. Otherwise the mask is unchanged. At least three samples are therefore
always left in the mask of a valid pixel.

The pass then repeats the fit with ``mask(k)``, reading row ``mask(k)`` of
its own table copy ``k``:

.. code-block:: text

   gk_c = (SUM over i in mask(k) of Pk[mask(k)][c][i] * I_i) >>> 6

Residuals are computed for every light, but only the samples in the current
mask can be rejected, so a sample that the first mask already excluded is
never chosen.

Normalisation
-------------

The normalisation takes ``g = gR``. It computes the squared norm, a
reciprocal square root from a seed table and one Newton step, and from that
the unit normal and the albedo:

.. code-block:: text

   s   = gx*gx + gy*gy + gz*gz                          (38-bit unsigned)
   k   = position of the leading one of s               (0 to 37)
   e   = k - (k mod 2)
   h   = e / 2
   m   = (e <= 22) ? s << (22 - e) : s >> (e - 22)      (2^22 <= m < 2^24)
   y0  = SEED[m >> 18]                                   (12-bit)
   a   = (y0 * y0) >> 8
   b   = ((m >> 6) * a) >> 16
   c   = 196608 - b
   y1  = (y0 * c) >> 13
   n_c = sat12((g_c * y1) >>> (6 + h))
   A   = min(((m >> 6) * y1) >> (34 - h), 4095)

The seed table has 48 entries for indices 16 to 63:
``SEED[j] = floor(4096 / sqrt((j + 0.5) / 16) + 0.5)``, from 4033 at
``j = 16`` to 2056 at ``j = 63``. ``sat12`` clamps to -2048 to 2047. An
invalid pixel, or one with ``s = 0``, leaves with ``n = 0`` and ``A = 0``.
The normal is accurate to about two units of its last bit, which is enough
for the gradient format.

Gradients and the flag
----------------------

Each pixel gives a 32-bit gradient word, stored in the gradient banks:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [10:0]
     - p, gradient along the line
   * - [21:11]
     - q, gradient across lines
   * - [30:22]
     - albedo bits [11:3]
   * - [31]
     - flag

A pixel is flagged when it is invalid, when ``s = 0``, or when
``nz < NZ_FLOOR`` or ``nz < 1`` (a grazing or back-facing normal). A flagged
pixel is stored with ``p = q = 0``, its albedo bits and the flag set.
Otherwise

.. code-block:: text

   p = -sign(nx) * min(floor(|nx| * 64 / nz), 1023)
   q = -sign(ny) * min(floor(|ny| * 64 / nz), 1023)

that is, ``-nx/nz`` truncated towards zero and saturated at the ends of the
format. At 85 degrees from the z axis ``p`` is about 11.4 (730) and fits.

Curvature and texture
---------------------

For the pixel at column ``x`` of line ``y``, with ``p``, ``q``, albedo ``a``
(9 bits) and flag ``f`` read from the gradient words:

.. code-block:: text

   K = p(x+1, y) - p(x-1, y) + q(x, y+1) - q(x, y-1)
   T = |4 a(x, y) - a(x-1, y) - a(x+1, y) - a(x, y-1) - a(x, y+1)|
   F = f(x, y) | f(x-1, y) | f(x+1, y) | f(x, y-1) | f(x, y+1)

At the borders the missing neighbour is replaced by the pixel itself:
column ``x-1`` of column 0 is column 0, column ``x+1`` of column 1023 is
column 1023, and line ``y-1`` of the first line after a start is line ``y``.
When ``F`` is set, the output carries ``K = 0``, ``T = 0`` and the flag.

``ct_data`` holds ``K`` in bits [15:0], ``T`` in bits [30:16] and ``F`` in
bit 31. ``K`` lies within -4092 to 4092 and ``T`` within 0 to 2044, so bits
[15:13] repeat the sign and bits [30:27] are 0.

A line count, which stops at 2, keeps lines from before a start out of the
curvature. It is cleared by the core reset, by every write that sets RUN
from 0 to 1, and at the end of memory BIST. A line counts as received when
its pixel 0 reaches the surface unit, and it is the first line after a start
when the count is 0 at that cycle (a clear in the same cycle counts). A line
already in the unit when the count is cleared finishes as it began, and its
own curvature never leaves. No curvature leaves while the first line after a
start is processed. The curvature of the last line before a stop never
leaves.

Line handling
-------------

A beat is taken when ``smp_valid`` is high, RUN is set, memory BIST is off
and the core is out of reset. All other beats are ignored and not counted.

- A taken beat with ``smp_sol`` high starts a new line at beat 0. If a line
  was open with fewer than 1,024 beats, that line is abandoned, the bank set
  does not switch, and the short-line count increments.
- A taken beat with ``smp_sol`` low, while a line is open, is its next beat.
- A taken beat with ``smp_sol`` low while no line is open (none was started,
  or the open one already has 1,024 beats) is dropped, and the extra-beat
  count increments.
- Clearing RUN abandons an open line, which increments the short-line count.

Both counts saturate at 0xFFFF and are cleared only by the core reset.
Every short line and every extra beat also sets the LINE_ERROR flag in
STATUS, which the core reset and the next write that sets RUN from 0 to 1
clear. An error at the edge of that write leaves the flag set.

A line is complete when its 1,024th beat is taken. The two sets then swap
roles, and the complete line is read out.

Bank mapping
------------

Beat ``j`` has light ``L = j / 128``. Its pixel pair ``k`` (``k = 0`` to 3,
pixels ``8 (j mod 128) + 2k`` and ``+ 1``) is written to word
``a = 4 (j mod 128) + k`` of bank ``(k + L) mod 4`` of the filling set, in
the 24-bit lane ``L / 4`` (bits [23:0] for lights 0 to 3, [47:24] for lights
4 to 7), even pixel in the lower 12 bits, with the bit mask selecting the
lane. Every beat therefore writes each bank of the set exactly once, and a
read of word ``a`` from the four banks returns pixels ``2a`` and ``2a + 1``
of all eight lights. Bits [63:48] of a sample bank are written as zero.

Timing of a line
----------------

Edges are rising edges of ``clk_core``. Let edge ``E`` be the one at which
the last beat of a line is taken at the ports.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - E
     - last beat taken into the input register
   * - E + 2
     - last beat written into its banks
   * - E + 4 + 2a
     - word ``a`` (``a = 0`` to 511) read; cycle 0 of pixels ``2a`` and ``2a + 1``
   * - E + 4 + 2a + 33
     - ``na`` output register loaded with pixel ``2a``
   * - E + 4 + 2a + 34
     - ``na`` output register loaded with pixel ``2a + 1``

The bank read of a pixel pair is its cycle 0, and the normal and albedo of
the odd pixel leave 34 cycles after it, within the 36-cycle bound of the
classifier's delay line. With one refit pass the two figures are 26 and 27.
``na_valid`` and ``na_sol`` are high in the cycle after the edge at which
the register is loaded, ``na_sol`` with pixel 0. The output register holds
its last value and ``na_valid`` is low when no pixel leaves.

The read of a line ends at edge ``E + 1026``. With one beat a cycle and no
gap, the first beat of the line after next is written at ``E + 1027`` at the
earliest, so the two never meet, and a sustained input leaves one pixel a
cycle with no gap between lines.

Curvature and texture of pixel ``x`` of line ``n-1`` are loaded into the
``ct`` output register exactly 24 edges after normal and albedo of pixel
``x`` of line ``n``. ``ct_valid`` and ``ct_sol`` are high in the cycle after
the edge at which the register is loaded, ``ct_sol`` with column 0. The
register holds its last value and ``ct_valid`` is low when no beat leaves.

Pipeline
--------

The cycle numbers count from the bank read of the even pixel. The odd pixel
follows one cycle later.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 1
     - bank data registered at the macro pins
   * - 2
     - sample register, light order restored, read decision of copy 0
   * - 3
     - first mask, captured by table copy 0 as its address when it is read
   * - 4
     - coefficients registered at the pins of copy 0
   * - 5 to 7
     - fit 0: products and partial sums, final add, g0 registered
   * - 8 to 9
     - residuals of fit 0: dot products, then residuals and excess
   * - 10
     - worst-sample rejection, mask 1 captured by copy 1
   * - 11 to 14
     - coefficients of copy 1, fit 1 (g1)
   * - 15 to 17
     - residuals of fit 1, rejection, mask 2 captured by copy 2
   * - 18 to 21
     - coefficients of copy 2, fit 2 (g2)
   * - 22 to 32
     - squared norm, seed, Newton step, normal and albedo
   * - 33
     - output register

The samples ride along in a delay line to each residual stage and to the
fits. The path from the residual registers through the rejection to the
address pins of the next copy has one cycle, so the rejection compares all
pairs of candidates in parallel.

Configuration
-------------

A run bit in the control register starts and stops the engine, and a status
bit shows that it is drained. The table macros are read while lines stream,
so tables, light vectors, levels, thresholds and the nz floor are written,
and tables read back, only while the engine is stopped and drained and
memory BIST is off. Otherwise such a transfer completes with SLVERR and
changes nothing. A table write goes to the same row and word of all three
copies, and each copy is read back on its own.

Copies 1 and 2 are read for every valid pixel. Copy 0 is read for a valid
pixel only when its first mask differs from the row that the copy read last,
or when no row has been read since RUN was last set. A pixel that makes no
read uses the coefficients that the copy's pin-side registers still hold,
which are that row's. Every read made by a pixel, by the configuration port
or by memory BIST loads those registers, so the write that sets RUN from 0
to 1 forgets the last row, as does a core reset. The decision is taken at
edge 2 from the mask of the sample register's input, since the macro's
A_MEN needs about 1 ns more setup than its address. Nothing at the ports
changes: the output stream, latency and throughput are those of a copy
that is read for every pixel.

After memory BIST the tables and the gradient banks hold march data and
must be loaded again before RUN is set.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer in that domain. In scan mode
(``test_mode`` high) the port resets go round the synchronizers.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_core_n``
     - Clears RUN, the configuration registers, the counters, the line
       count and every valid and sol bit in flight, so ``na_valid``,
       ``na_sol``, ``ct_valid`` and ``ct_sol`` are 0. Datapath registers, and
       so ``na_data`` and ``ct_data``, are not reset and hold their values. Beats are ignored. Table and bank
       contents stay. An AXI4-Lite transfer that the core had accepted
       completes with SLVERR. A register write then has no effect, since
       the reset clears the register, but a table write may already have
       landed, as :doc:`interface` gives by core edge.
   * - ``rst_axi_n``
     - Clears the AXI4-Lite slave. A transfer not yet taken by the core is
       lost. One that the core took completes in the core, whole, and its
       response is not sent. Configuration and tables keep their contents,
       and streaming goes on.
   * - ``rst_fab_n``
     - Clears both pass-through stages, so ``pt_out`` is 0.

The cycles at which each port accepts its first transfer after its reset
ends are given in :doc:`interface`.

Registers that another domain samples are reset synchronously, from their
own domain's synchronized reset, so an asynchronous reset never changes a
signal between two edges of the other clock.

Memory BIST
-----------

Memory BIST runs at speed in the ``mbist`` mode. ``test_mbist_en`` is
synchronized into ``clk_core``. When it rises the controller clears RUN,
abandons any open line, discards the pixels in flight, stops every
functional access, and after one idle cycle sets ``A_BIST_EN`` of all 22
macros. After another idle cycle it runs a March C- test on all of them in
parallel:

.. code-block:: text

   up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)

with all-zero and all-one words, over 512 addresses. The 256x64 macros take
no access and no comparison while address bit 8 is set. Every read is
compared, one cycle later, in the same pin-side data register that the
function uses. A mismatch sets the macro's bit in the fail map.

Counting from the edge T0 at which the synchronized ``test_mbist_en`` is
first seen high (T0 is edge K + 2 when ``test_mbist_en`` rises before edge
K), BIST_ACTIVE and the flush take effect at T0, the last functional access
is at T1, ``A_BIST_EN`` is set at T2, and the first BIST access is at T4. An
open line is abandoned and counts as a short line. A beat at T0 is ignored,
so a line whose last beat falls at T0 counts as short, and a line whose last
beat falls at T0 - 2 or T0 - 1 is complete but not read out. The ``na`` and
``ct`` registers still load at T0, and no pixel is loaded after it.

``test_mbist_done`` rises at T0 + 5,127, four edges after the last read, and
``test_mbist_fail`` is the OR of the fail map. Both stay until
``test_mbist_en`` falls. The controller then leaves one idle cycle, clears
``A_BIST_EN``, and leaves another idle cycle before functional accesses
resume. With X0 the edge at which the synchronized ``test_mbist_en`` is
first seen low (X0 = K + 2 when it falls before edge K), ``test_mbist_done``
and ``test_mbist_fail`` fall at X0, ``A_BIST_EN`` clears at X0 + 1 and
BIST_ACTIVE at X0 + 2, so a configuration transfer taken at X0 + 2 is
refused and one taken from X0 + 3 is performed. When ``test_mbist_en`` falls
before ``test_mbist_done``, the march stops after the access in progress and
exits in the same way, the macros hold what the march wrote so far, and the
fail map holds what it found so far. A CTRL write that the core takes at T0
or later is refused. Other configuration taken exactly at T0 can be
performed or refused, and its response says which; from T1 on it is refused.
The fail map stays readable until the next BIST or core reset. The line
count is cleared at the end of BIST.

A core reset during BIST ends it at once, without the idle cycles. The BIST
port registers clear with the reset and ``A_BIST_EN`` at the first core
edge after it, so no access is made in the cycle before or after the macros
see it change. The macro contents are undefined, because the reset can cut
an access near an edge.

Pass-through
------------

The 144-bit inspection-result bus ``pt_in`` is registered twice on
``clk_fab`` and leaves on ``pt_out`` in the same bit order: ``pt_out``
after a rising edge equals ``pt_in`` at the edge before. When ``rst_fab_n``
rises before ``clk_fab`` edge F1, the first stage first loads at F3 (at F1
in scan mode, where the synchronizer is bypassed). Nothing else of
the block uses it.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - ``clk_core`` 7.843 ns, ``clk_axi`` 15.686 ns, ``clk_fab`` 10.0 ns
     - ``test_mode`` 0, ``test_se`` 0. ``test_mbist_en`` may rise at any
       time and is bounded by 4.0 ns from its port.
   * - ``shift``
     - every clock port at 40 ns
     - ``test_mode`` 1, ``test_se`` 1, ``test_mbist_en`` 0
   * - ``mbist``
     - as in ``func``
     - ``test_mode`` 0, ``test_se`` 0, ``test_mbist_en`` 1

Every flop is a scan flop, and 16 chains are stitched by location after
placement: 14 on ``clk_core``, one on ``clk_axi`` and one on ``clk_fab``.
Clock gates pass the clock while ``test_se`` is high.

Refit count
-----------

The refit count ``R`` is a parameter of the top, 2 or 1. With ``R = 1``
table copy 2, fit 2 and the second residual stage are left out, and the
latency of the odd pixel is 27 cycles. The count is fixed at 2 for this
block; the trial synthesis that decided it is recorded in the run table.

.. ==============================================================================
.. specification.rst
.. Specification of the nefyn_apd position decoder
.. ==============================================================================

===========================================
nefyn_apd absolute-position decoder
===========================================

1. Design
=========

nefyn_apd is the absolute-position decoder of a planar-encoder readhead chip.
The sensor-interface hub streams 256 x 256 frames of 10-bit pixels into it, two
pixels a cycle, and the block returns one 96-bit position record per frame.
The scale carries a horizontal and a vertical line grid, and the widths of the
lines carry an order-9 binary de Bruijn sequence. The record gives the X and Y
position of the image centre in grid periods, the pitch of the lines in
pixels and a status word.

The block is one level, nefyn_apd, hardened flat on IHP SG13G2. It runs on one
clock, clk, at 120 MHz (8.333 ns), which is the sensor's 240 Mpixel/s readout
divided by two. A frame lasts exactly 32,768 cycles at full rate, so the block
delivers 3,662 positions per second.

The block contains five units:

==================  ==============================  =====================================================
Unit                Modules                         Function
==================  ==============================  =====================================================
Front end           apd_front_end                   capture, black-level subtract, row and column sums
Correlator          apd_correlator, apd_bin,        profile sequencer, mean removal, BINS complex bins
                    apd_nco
Phase unit          apd_phase, apd_cordic           bin pick, CORDIC, pitch refinement, centre phase
Slicer and decoder  apd_decoder, apd_record         line areas, window lookups, record stream
Configuration       apd_config                      packets, registers, responses, inverse-table port
==================  ==============================  =====================================================

The SRAMs, the clock gates and the reset synchronizer sit behind the wrappers
apd_sram_2p_256x32, apd_sram_1p_256x32, apd_sram_1p_512x16, apd_clock_gate and
apd_reset_sync. The number of bins is the package parameter apd_pkg::BINS.

The ports, registers, packet formats and record layout are given in the
interface definition. This document gives the processing that a record
results from, exactly enough to be reproduced bit for bit by the reference
model, and the implementation plan.

2. Processing
=============

Every quantity below is an integer. The operator ``>>`` is an arithmetic
shift right (floor division by a power of two), ``wrap_n(v)`` maps ``v`` into
the signed range ``[-2^(n-1), 2^(n-1))`` modulo ``2^n``, and ``mod`` gives a
result in ``[0, m)``.

2.1 Profiles
------------

A frame is 256 rows of 128 pixel pairs, in raster order. Pair ``j`` of row
``y`` holds column ``2j`` in ``pix_data[9:0]`` and column ``2j+1`` in
``pix_data[19:10]``. With the frame's black level ``BL``, every pixel ``v``
becomes

.. code-block:: none

   v' = v - BL    if v >= BL
   v' = 0         otherwise

The column profile ``PX[x]`` is the sum of ``v'`` over the 256 rows of column
``x``, and the row profile ``PY[y]`` the sum over the 256 columns of row
``y``. Both are 18-bit unsigned (at most 256 x 1023). The frame total is the
sum of all ``v'`` (26 bits) and the profile mean is

.. code-block:: none

   M = total >> 8

which is the mean of either profile, rounded down, in 18 bits.

2.2 Correlation
---------------

Each axis is processed the same way, with ``P = PX`` for X and ``P = PY`` for
Y. The sample of index ``n`` (0 to 255) is

.. code-block:: none

   s[n] = P[n] - M          19-bit signed

The sixteen candidate pitches are ``p_k = 12 + 2k/3`` pixels (``k`` = 0 to 15).
Candidate ``k`` has the phase increment ``INC_k = round(2^20 / p_k)`` in units
of 2^-20 turn, rounded half up:

=====  ======  =====  ======  =====  ======  =====  ======
k      INC_k   k      INC_k   k      INC_k   k      INC_k
=====  ======  =====  ======  =====  ======  =====  ======
0      87381   4      71494   8      60495   12     52429
1      82782   5      68385   9      58254   13     50738
2      78643   6      65536   10     56174   14     49152
3      74898   7      62915   11     54237   15     47663
=====  ======  =====  ======  =====  ======  =====  ======

A bin's oscillator angle at sample ``n`` is ``a[n] = (n * INC) mod 2^20``. Its
top eight bits ``i = a[n] >> 12`` index the cosine and sine tables

.. code-block:: none

   C(i) = T(i)            for i in   0 ..  64
   C(i) = -T(128 - i)     for i in  65 .. 128
   C(i) = -T(i - 128)     for i in 129 .. 192
   C(i) = T(256 - i)      for i in 193 .. 255
   S(i) = C((i - 64) mod 256)

where the quarter-wave table ``T(j) = floor(2047 cos(2 pi j / 256) + 0.5)``
holds, for ``j`` = 0 to 64:

.. code-block:: none

   2047 2046 2045 2041 2037 2032 2025 2017 2008 1997 1986 1973 1959
   1944 1927 1910 1891 1871 1850 1828 1805 1781 1756 1729 1702 1674
   1644 1614 1582 1550 1517 1483 1447 1411 1375 1337 1299 1259 1219
   1179 1137 1095 1052 1009  965  920  875  830  783  737  690  642
    594  546  497  449  399  350  300  251  201  151  100   50    0

A correlation over a set of samples ``N`` gives

.. code-block:: none

   I = sum over n in N of s[n] * C(a[n] >> 12)      40-bit signed
   Q = sum over n in N of s[n] * S(a[n] >> 12)      40-bit signed

Each product is 31-bit signed and no sum can overflow 40 bits.

2.3 Sweep and bin pick
----------------------

The sweep correlates every candidate ``k`` over all 256 samples of the axis.
The magnitude of a result is ``|I| + |Q|`` (41 bits). For each axis the
candidate with the largest magnitude is chosen, and a tie goes to the lower
``k``. The chosen candidate is ``K`` and its results ``IK`` and ``QK``.

2.4 CORDIC
----------

The phase of a result ``(I, Q)`` is taken by a vectoring CORDIC of 16
iterations on 42-bit signed ``x`` and ``y`` and a 20-bit angle ``z`` in units
of 2^-20 turn:

.. code-block:: none

   if I < 0:   x = -I,  y = -Q,  z = 2^19
   else:       x = I,   y = Q,   z = 0
   for i in 0 .. 15:
       if y >= 0:  x, y, z = x + (y >> i), y - (x >> i), z + A(i)
       else:       x, y, z = x - (y >> i), y + (x >> i), z - A(i)
   phase = wrap_16(z >> 4)

with ``z`` kept modulo 2^20 and ``A(i) = floor(2^20 atan(2^-i) / (2 pi) + 0.5)``:

.. code-block:: none

   131072 77376 40884 20753 10417 5213 2607 1304 652 326 163 81 41 20 10 5

The phase is a 16-bit signed fraction of a turn, truncated. For a profile
``s[n] = A cos(2 pi (a[n] / 2^20 - phi))`` it gives ``phi``, so phase 0 is a
bright line centre at sample 0.

The sweep phase of an axis is ``PS = phase(IK, QK)``.

2.5 Refinement
--------------

The refinement pass correlates each axis again at its own chosen increment
``INC = INC_K``, over the first half (``n`` = 0 to 127) and over the second
half (``n`` = 128 to 255) separately, with the angle ``a[n] = n * INC``
counted from sample 0 in both halves. Their phases are ``P0`` and ``P1``.

A pitch error shows as a phase step between the halves, whose centres lie 128
samples apart. The refined frequency, in units of 2^-20 turn a sample, is

.. code-block:: none

   D = wrap_16(P0 - P1)
   F = INC + (D >> 3)

and the pitch, in pixels as unsigned 5.11 fixed point, is

.. code-block:: none

   PITCH = floor(2^31 / F)

``F`` lies between 43,567 and 91,476 for every input, so ``PITCH`` fits 16
bits (11.46 to 24.07 pixels).

The image centre lies halfway between samples 127 and 128. The phase of the
line pattern there, in units of 2^-21 turn, is

.. code-block:: none

   CR = wrap_21(255 * INC + 16 * D - 32 * P0)

``CR`` is the distance from the nearest bright line centre to the image
centre, in periods, positive when the centre lies beyond the line in the
direction of rising sample index.

2.6 Slicer
----------

During the refinement pass the slicer sorts the samples of each axis into the
11 lines nearest the image centre. It uses the sweep's increment and phase, so
the line windows are known before the pass starts. In units of 2^-21 turn,

.. code-block:: none

   u[n] = 2 * n * INC - 32 * PS
   L[n] = (u[n] + 2^20) >> 21              line of sample n
   UC   = 255 * INC - 32 * PS
   C    = (UC + 2^20) >> 21                line at the image centre
   CS   = UC - C * 2^21                    sweep centre phase, in [-2^20, 2^20)

Sample ``n`` belongs to window ``w = L[n] - C + 5`` when ``0 <= w <= 10``, and
to no window otherwise. Each axis is sliced with its own threshold, ``TH =
THX`` on X and ``TH = THY`` on Y (18-bit unsigned, in profile units). Each
window's area is

.. code-block:: none

   area[w] = sum over the samples n of window w of (P[n] - TH)

in 24-bit signed arithmetic, and its bit is ``b[w] = 1`` when ``area[w] > 0``.
A window with no sample has bit 0. The raw profile ``P[n]``, not the sample
``s[n]``, is summed, so a line's bit does not depend on the code around it
(the mean of the profile moves with the code). Each threshold should be set
halfway between the mean profile of a narrow and of a wide line period of its
own axis. A write of THRESHOLD sets both thresholds, so with equal thresholds
every record is that of release 1.0, in which one threshold serves both axes.

A line crossing is as bright as a line, so the gap level of one axis rises
with the line fill of the other. When the lines in view on each axis are half
wide and half narrow, the halfway levels of the two axes are equal, because
both profiles have the frame's mean. They part when the lines in view on one
axis are mostly wide or mostly narrow. One threshold must then lie where the
ranges of both axes overlap, which narrows the margin of both, and uneven
illumination narrows it further. Where the X and Y grids differ in line fill
or contrast, the axis with the smaller line step in its profile (narrow lines
over the other grid's wide ones, or the dimmer grid) has the smaller margin,
and a threshold of its own does not widen it.

The model experiment ``model/axis_experiment.py`` decodes 200 random frames
for each case below (pitch 12.2 to 21.8 pixels, background 60 to 140 and
contrast 300 to 500 counts, noise of 8 counts a pixel, and an illumination
slope in a random direction), once with one threshold for both axes and once
with a threshold for each axis. The table gives the wrong or flagged decodes
as one / two. The fill is the mean line width as a fraction of the period on
X and on Y, and the contrast is that of the Y grid relative to the X grid.

==================================  =======  =========  =========
Grids                               Flat     5% slope   10% slope
==================================  =======  =========  =========
matched                             0 / 0    0 / 0      15 / 1
fill 0.60 / 0.40                    0 / 0    1 / 1      38 / 34
fill 0.70 / 0.30                    1 / 0    35 / 34    123 / 117
contrast 0.50                       0 / 0    1 / 1      38 / 36
contrast 0.25                       0 / 0    24 / 24    121 / 121
fill 0.70 / 0.30, contrast 0.50     0 / 0    106 / 106  162 / 160
==================================  =======  =========  =========

With matched grids, a threshold for each axis cut the bad decodes at a 10%
slope from 15 to 1. With uneven grids it removed only those of the axis with
the larger margin, and the dimmer or thinner grid failed about as often as
with one threshold. No frame that decoded with one threshold failed with two.
The readhead's illumination must be flat to within about 5%, and the grids
must match to within a fill of 0.60 / 0.40 or a contrast ratio of 0.5, which
gave at most 1 bad decode in 200 at that slope.

Wide lines carry 1 and narrow lines 0. The three windows are

.. code-block:: none

   W0 = b[1] b[2] ... b[9]        lines -4 .. +4
   WM = b[0] b[1] ... b[8]        lines -5 .. +3
   WP = b[2] b[3] ... b[10]       lines -3 .. +5

each written with its lowest line as the most significant bit.

2.7 Decoding
------------

The inverse table maps a 9-bit window to a 16-bit entry, whose bit 15 marks it
valid and bits 8:0 give the absolute index of the window's centre line. For a
de Bruijn sequence ``d[0..511]``, the window that starts at line ``m`` has the
value ``d[m] d[m+1] ... d[m+8]`` (indices mod 512), and its entry is
``0x8000 | ((m + 4) mod 512)``. Bits 14:9 of an entry are ignored.

The decoder reads the entries ``E0``, ``EM`` and ``EP`` of ``W0``, ``WM`` and
``WP``. The axis's line index is ``IDX = E0[8:0]``. Its flags are

.. code-block:: none

   invalid   = not E0[15]
   mismatch  = not (EM[15] and EP[15]
                    and EM[8:0] == (IDX - 1) mod 512
                    and EP[8:0] == (IDX + 1) mod 512)

The centre line was chosen from the sweep phase, and the refined phase can
place the image centre on the other side of the midpoint between two lines.
The index is corrected by one line where the two centre phases differ by more
than half a period:

.. code-block:: none

   DC = CR - CS
   ADJ = +1    if DC < -2^20
   ADJ = -1    if DC >  2^20
   ADJ =  0    otherwise

The position of the axis, in grid periods as unsigned 9.16 fixed point, is

.. code-block:: none

   POS = ((IDX + ADJ) * 2^16 + (CR >> 5)) mod 2^25

and its ``adjusted`` flag is set when ``ADJ`` is not zero.

When the table-loaded bit is clear at the frame's lookup, no table read is
made. ``IDX`` and ``ADJ`` are then taken as 0, and ``invalid`` and
``mismatch`` are both set.

2.8 Record
----------

The record of a frame holds both positions, both pitches and the status word.
Its layout is given in the interface definition.

3. Frame handling
=================

3.1 Banks
---------

The profiles of a frame are accumulated in one of two banks, each made of one
even-column, one odd-column and one row SRAM. A bank is free, filling, full
(waiting for the correlator) or held (being processed, until the frame's
record has entered the output register).

A frame starts at a pair with ``pix_valid`` and ``pix_sof`` both high. It
takes the bank after the one of the last frame that received its last pair,
if that bank is free. If
it is not, the frame is dropped: its pairs are ignored, and the dropped flag
is raised. A frame completes when its 32,768th pair has been accumulated and
its last row sum and column sums have been written. Pairs beyond the 32,768th
and pairs outside a frame are ignored.

A pair with ``pix_sof`` high that arrives before the running frame has
received its last pair abandons that frame. Its bank is free again, the truncated flag is
raised, and the new frame starts in the same bank.

The dropped and truncated flags are copied into a frame's status when its
last pair arrives, and are then cleared. Each record therefore reports the
frames lost since the last pair of the previous completed frame.

3.2 Settings
------------

The black level and the two thresholds are latched when a frame starts, and
travel with its bank to the slicer. Every record is therefore computed from one pair
of settings, whatever the frame rate. The timing of a register write against
the start of a frame is given in the interface definition.

3.3 Processing order
--------------------

The correlator takes a full bank when the previous frame's record has entered
the output register. Frames are processed in the order in which they
completed. The next record can be finished before the previous one has left
the output register. It then waits in the decoder and holds its bank, so a
third frame can still fill the other bank, and a fourth that starts before a
bank is free is dropped.

4. Implementation
=================

4.1 Front end
-------------

A pixel pair is registered at the port. The black level is subtracted from
each pixel with saturation at zero. The row sum accumulates over the 128 pairs
of a row and is written to the row SRAM of the frame's bank at the end of the
row, at the row's address. The column sums use two lanes. The even lane owns
columns 0, 2 ... 254 at addresses 0 to 127 of its SRAM, and the odd lane the
odd columns. Each lane reads the column word on port A, registers the read
data one cycle later, then adds the pixel and writes the sum on port B in the
cycle after. A column address recurs only every 128 pairs, so a write always
lands long before the next read of that address. In row 0 the adder takes zero
in place of the read data.

4.2 Correlator
--------------

The correlator makes ``ceil(16 / BINS)`` sweep passes and one refinement pass.
Each pass lasts 512 cycles, 256 X samples (the column profile, alternately from
the even and the odd SRAM) and then 256 Y samples (the row profile). The
sequencer subtracts the mean and broadcasts the sample through a register.
Each bin registers its own copy. In sweep pass ``p`` bin ``i`` correlates
candidate ``k = p * BINS + i``, and a bin whose candidate is beyond 15 is off,
with its operand registers held. In the refinement pass bin 0 correlates the
first half of each profile and bin 1 the second half, and the other bins are
off.

Each bin contains an oscillator (a 20-bit phase accumulator and two
quarter-wave tables), two 19 x 12 signed multipliers with product registers
and two 40-bit accumulators. The accumulators clear at the start of each axis
segment, and their results are copied out at its end.

4.3 Phase unit
--------------

The bin pick compares each result's magnitude with the best so far as the
results leave the correlator, bin by bin and pass by pass, so candidates are
seen in rising order. One iterative CORDIC serves all six requests of a frame
(two sweep phases and four half phases), at one iteration a cycle. The pitch
division is a 16-step restoring divider.

4.4 Slicer and decoder
----------------------

The slicer taps the refinement pass's raw profile stream and keeps the 11 line
areas of the current axis. In release 1.1 a mux ahead of the subtractor picks
the frame's X or Y threshold by the axis of the sample (``tap_axis``). The
decoder then makes its three table reads for each axis, checks them and
assembles the record, which waits in one output register for ``res_ready``.


5. Cycle budget
===============

The record of a frame must be valid on ``res_valid`` within
512 x (ceil(16/BINS) + 1) + 640 cycles of the edge at which the frame's last
pair is sampled (interface definition, section 2). The first term is the
correlator, which makes ceil(16/BINS) sweep passes and one refinement pass of
512 cycles each. The second is a fixed allowance for the work before the first
pass and after the last. The bound applies with ``res_ready`` high, as in the
testbench's workload run.

The planned schedule at BINS = 4 is given below, in cycles after the last
pair.

======================================================  =====  =====  ======
Step                                                    From   To     Cycles
======================================================  =====  =====  ======
front-end drain, frame total, mean, bank hand-over      0      10     10
sweep passes, 4 x 512                                   10     2,058  2,048
refinement pass                                         2,058  2,570  512
pipeline drain, Y half results copied out               2,570  2,580  10
CORDIC of the Y halves, refined pitch and centre phase  2,580  2,650  70
Y lookups, checks, record in the output register        2,650  2,680  30
======================================================  =====  =====  ======

The work on the X axis is hidden behind the Y segments. The X sweep phase is
taken while the last sweep pass reads the Y profile, and the X half phases and
X lookups while the refinement pass does. Each CORDIC request takes 16
iterations and 2 cycles to load and unload. The two Y half phases take 36
cycles, the 16-step pitch division 18 and the centre phase 4, which is 58 of
the 70 allowed. The slicer needs the sweep phase of an axis before the
refinement pass reaches that axis (section 2.6). The X phase is ready about
290 cycles into the last sweep pass, ahead of the refinement pass's X segment
at 512, and the Y phase about 40 cycles into the refinement pass, ahead of its
Y segment at 256.

The fixed work therefore takes 10 + 10 + 70 + 30 = 120 cycles, and the record
leaves 512 x (ceil(16/BINS) + 1) + 120 cycles after the last pair. That is 520
cycles inside the bound for every value of BINS, as listed below.

=====  ======  =============  =====  ======
BINS   Passes  Record (plan)  Bound  Margin
=====  ======  =============  =====  ======
3      7       3,704          4,224  520
4      5       2,680          3,200  520
5      5       2,680          3,200  520
6      4       2,168          2,688  520
=====  ======  =============  =====  ======

Processing ends long before the next frame completes 32,768 cycles later, so
at full rate with ``res_ready`` high the correlator always releases its bank in
time and no frame is dropped.

6. Number formats
=================

Every quantity of section 2 is held in the format listed below. The last
column gives the largest value that the processing can produce and shows that
it fits the format, so no step overflows or needs saturation. The only
saturation in the block is the black-level subtraction.

=================  ===============  ==============================  ============================  ==============================================
Quantity           Symbols          Format                          Range                         Bound
=================  ===============  ==============================  ============================  ==============================================
Pixel              v, v'            unsigned, 10 bits               0 to 1,023                    port width, the subtraction only lowers it
Profile            PX, PY           unsigned, 18 bits               0 to 261,888                  256 x 1,023 < 2^18
Frame total        total            unsigned, 26 bits               0 to 67,043,328               65,536 x 1,023 < 2^26
Mean               M                unsigned, 18 bits               0 to 261,888                  total / 256 is at most the largest profile
Threshold          TH               unsigned, 18 bits               0 to 262,143                  register width
Sample             s                signed, 19 bits                 -261,888 to 261,888           difference of two 18-bit values
Oscillator angle   a                unsigned, 20 bits, 2^-20 turn   0 to 2^20 - 1                 kept modulo 2^20, one turn
Increment          INC              unsigned, 20 bits, 2^-20 turn   47,663 to 87,381              constants of section 2.2
Table values       T, C, S          signed, 12 bits                 -2,047 to 2,047               table of section 2.2
Product            s x C, s x S     signed, 31 bits                 -536,084,736 to 536,084,736   261,888 x 2,047 < 2^29
Accumulator        I, Q             signed, 40 bits                 -2^37 to 2^37                 256 x 536,084,736 < 2^37
Magnitude          abs(I)+abs(Q)    unsigned, 41 bits               below 2^38                    sum of two values below 2^37
CORDIC x, y        x, y             signed, 42 bits                 below 2^39                    start below 2^37.5, gain 1.647
CORDIC angle       z                unsigned, 20 bits, 2^-20 turn   0 to 2^20 - 1                 kept modulo 2^20
Phase              PS, P0, P1       signed, 16 bits, 2^-16 turn     -32,768 to 32,767             wrap_16, one turn
Phase step         D                signed, 16 bits, 2^-16 turn     -32,768 to 32,767             wrap_16, one turn
Refined frequency  F                unsigned, 17 bits, 2^-20 turn   43,567 to 91,476              INC plus D >> 3, which is -4,096 to 4,095
Pitch              PITCH            unsigned 5.11, pixels           23,475 to 49,291              2^31 / F, 11.46 to 24.07 pixels
Slicer phase       u[n], UC         signed, 27 bits, 2^-21 turn     below 2^26                    2 x 255 x 87,381 + 32 x 32,768 < 2^26
Centre phase       CR, CS           signed, 21 bits, 2^-21 turn     -2^20 to 2^20 - 1             CR wraps a 26-bit sum, CS a rounding remainder
Line area          area             signed, 24 bits                 -6,029,289 to 6,029,289       23 samples of at most 262,143
Position           POS              unsigned 9.16, grid periods     0 to 2^25 - 1                 modulo 2^25, the 512-line code repeats
=================  ===============  ==============================  ============================  ==============================================

The increment and the refined frequency use at most 17 bits, and the
remaining bits of their registers are zero. The sum that gives ``CR`` is at
most 255 x 87,381 + 16 x 32,767 + 32 x 32,768, below 2^25, so it is formed in
26 bits before it is wrapped. A line window holds the samples of one period of
the sweep pitch, which is at most 22 pixels, so it never holds more than 23
samples.

7. Memories
===========

7.1 Macros
----------

The seven SRAMs are the kit's macros behind the wrappers of section 1. Their
sizes, taken from the macros' LEFs, and their use are listed below.

===========  ===============================  ===============  ====================  ==========  ============
Instance     Macro                            Size (um)        Use                   Words used  Bits written
===========  ===============================  ===============  ====================  ==========  ============
u_col_even0  RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97  even columns, bank 0  0 to 127    17:0
u_col_odd0   RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97  odd columns, bank 0   0 to 127    17:0
u_col_even1  RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97  even columns, bank 1  0 to 127    17:0
u_col_odd1   RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97  odd columns, bank 1   0 to 127    17:0
u_row0       RM_IHPSG13_1P_256x32_c2_bm_bist  416.64 x 118.78  row profile, bank 0   0 to 255    17:0
u_row1       RM_IHPSG13_1P_256x32_c2_bm_bist  416.64 x 118.78  row profile, bank 1   0 to 255    17:0
u_table      RM_IHPSG13_1P_512x16_c2_bm_bist  236.80 x 191.34  inverse table         0 to 511    15:0
===========  ===============================  ===============  ====================  ==========  ============

The macros take 4 x 96,266.6 + 2 x 49,488.5 + 45,309.3 = 529,352.8 um2. The
column SRAMs are read on port A and written on port B, and their address bit 7
is tied low. The bit mask is high on the bits written and low on the others,
so the unused bits are never written and their read data is ignored. The
wrappers tie ``A_DLY`` and ``B_DLY`` high, as the macro datasheet requires,
and hold ``A_BIST_EN`` and ``B_BIST_EN`` low. With ``scan_mode`` high the
wrappers hold every memory enable low, so that scan patterns can't write the
macros.

7.2 Read timing
---------------

The read data of every macro is captured by a flip-flop beside its pins, with
no logic before it. The clock-to-read-data delays at the slow corner (1.08 V,
125 C), taken from the macros' Liberty for clock slews of 0.03 to 0.19 ns and
loads of 5 to 34 fF, are listed below, with the extremes of the whole table in
parentheses.

===============================  =================================  ===========
Macro                            Clock to read data, slow (ns)      Margin (ns)
===============================  =================================  ===========
RM_IHPSG13_2P_256x32_c2_bm_bist  5.17 to 5.40 (5.15 to 5.57)        2.34
RM_IHPSG13_1P_256x32_c2_bm_bist  5.04 to 5.27 (5.02 to 5.44)        2.48
RM_IHPSG13_1P_512x16_c2_bm_bist  6.16 to 6.38 (6.14 to 6.56)        1.30
===============================  =================================  ===========

The macro clock pins are driven 0.6 ns or more ahead of the register tree
(section 8.1). The read path therefore has 8.333 + 0.6 - 0.25 (uncertainty) -
0.5 (setup of sg13g2_sdfrbpq_1) = 8.18 ns, and the margin in the table is
that time less 1.05 times the largest delay of the table. The inverse table
has the least margin, and its read data goes to nothing but its capture
register.

7.3 Input timing
----------------

The macro inputs need long hold times at the slow corner. The hold
requirements from the macros' Liberty, for clock and data slews of 0.03 to
0.19 ns, are listed below, with the whole table's extremes in parentheses.

==========================  =================================  ===============================
Inputs                      Macros                             Hold at the slow corner (ns)
==========================  =================================  ===============================
ADDR                        all                                0.54 to 1.00 (up to 1.38)
DIN, BM                     RM_IHPSG13_2P_256x32_c2_bm_bist    0.80 to 1.07 (up to 1.20)
DIN, BM                     RM_IHPSG13_1P_256x32_c2_bm_bist    0.68 to 0.94 (up to 1.08)
DIN, BM                     RM_IHPSG13_1P_512x16_c2_bm_bist    0.51 to 0.77 (up to 0.90)
MEN, WEN, REN               all                                0.22 to 0.56 (up to 0.94)
==========================  =================================  ===============================

The early macro clock helps the read path but works against these holds. An
input driven straight from a register launches 0.6 ns after the macro clock,
and arrives 0.32 ns later still (clock to Q of sg13g2_sdfrbpq_1 at the slow
corner), so its hold slack is 0.6 + 0.32 - 1.07 - 0.05 = -0.20 ns on the worst
data pin. At the fast corner the early offset shrinks to about 0.3 ns and the
holds to 0.2 to 0.42 ns, which still leaves the worst pins a few tens of
picoseconds short. The early clock therefore reduces the hold repair but
doesn't remove it (the design review, finding R8). Every direct macro input
that is not tied gets a delay cell of about 0.3 ns at the slow corner
(sg13g2_dlygate4sd2_1), inserted by the hold repair after the clock tree. The
inputs concerned are counted below.

=====================  ========  =========================================  ======
Macros                 Count     Inputs per macro                           Total
=====================  ========  =========================================  ======
column SRAMs           4         A_ADDR[6:0], A_MEN, A_REN, B_ADDR[6:0],    144
                                 B_DIN[17:0], B_MEN, B_WEN
row SRAMs              2         A_ADDR[7:0], A_DIN[17:0], A_MEN, A_WEN,    58
                                 A_REN
inverse table          1         A_ADDR[8:0], A_DIN[15:0], A_MEN, A_WEN,    28
                                 A_REN
=====================  ========  =========================================  ======

The 230 cells (about 3,300 um2) are placed in the channel between the column
banks and in the 20 um halos, which the floorplan keeps partly free for them.
The added delay costs the input setup paths nothing that matters, because
they have more than 5 ns to spare.

7.4 Accesses per frame
----------------------

A frame is accumulated and processed in the three SRAMs of its bank, and its
lookups read the inverse table. The accesses that one frame makes from its
first pair to its record are listed below at BINS = 4, for each SRAM on its
own.

===========================  ======  ======  ===========================================================
SRAM                         Writes  Reads   Origin
===========================  ======  ======  ===========================================================
u_col_even0/1, u_col_odd0/1  32,768  33,280  a write for every pair, a read for every pair from row 1 on
                                             (32,640) and 128 reads in each of the five correlator passes
u_row0/1                     256     1,280   a write at the end of every row and 256 reads in each pass
u_table                      0       6       three lookups for each axis (W0, WM and WP)
===========================  ======  ======  ===========================================================

The correlator makes P = ceil(16/BINS) + 1 passes, so for another number of
bins a column SRAM is read 32,640 + 128 P times and a row SRAM 256 P times.
The other bank sees none of these accesses. No lookup is made while the
table-loaded bit is clear (section 2.7), and each data word of a
``TABLE_DATA`` packet adds one table read or write. A dropped frame makes no
access, a truncated frame leaves those of the pairs that it received, and
nothing is read or written while ``scan_mode`` is high (section 7.1).

8. Clocking, reset and clock gating
===================================

8.1 Clock and modes
-------------------

The block has one clock, ``clk``, and two timing modes, which are listed
below.

=====  ==========  =========  ===========  ==================================
Mode   clk period  scan_en    scan_mode    Use
=====  ==========  =========  ===========  ==================================
func   8.333 ns    0          0            operation
shift  40.0 ns     1          1            scan shift at 25 MHz
=====  ==========  =========  ===========  ==================================

Both modes carry a clock uncertainty of 0.25 ns for setup and 0.05 ns for
hold, and a 5% on-chip variation derate, and both are checked at the slow
(1.08 V, 125 C) and fast (1.32 V, -40 C) corners. The macros' fast models,
characterized at -55 C, are used at the fast corner. Scan capture runs with
``scan_mode`` high, where the reset bypass and the memory-enable hold act,
and is not timed at speed.

The clock tree feeds the fifteen root gates of section 8.3 and the ungated
flip-flops from the root, and each gated branch below its gate. The SRAM
gates are clocked from the point of the ungated tree that puts their macro
clock pins 0.6 to 0.8 ns ahead of the mean register arrival at the slow
corner (section 7). The tree is described in section 8.4.

8.2 Reset
---------

``rst_n`` asserts asynchronously at every flip-flop that has a reset and is
released through apd_reset_sync, a two-stage synchronizer whose flip-flops are
left out of the scan chains. The minimum low time is 4 cycles of a running
``clk`` (interface definition, section 7). The assertion itself needs no
clock. The cycles are needed by the clock gates, whose latches take their
reset enables in a low phase of ``clk``, and by the registers without a reset,
which are datapath registers qualified by a valid bit that is reset. Four
cycles cover both with margin, and equal twice the synchronizer depth.

With ``scan_mode`` high the synchronizer is bypassed and ``rst_n`` drives the
internal reset directly, so that the reset is controllable during test.

8.3 Clock gating
----------------

Gating has two levels. Fifteen root gates sit near the clock root: six unit
gates (front end, correlator, phase unit, decoder, configuration and record),
two port gates (the pixel pair and the configuration word) and one gate for
the clock pin of each SRAM. Register-group gates sit below
the unit gates, one for each bin's operand, product, accumulator and result
registers, each column lane, the row accumulator, each configuration register
and the record register. The RTL has 77 gates in all, and release 1.1 adds
one for the Y threshold register (78). Every gate is an
apd_clock_gate wrapper around sg13g2_slgcp_1, whose test enable is
``scan_en``. At idle every root gate is closed, the SRAM gates included.
During reset every gate is held open, the two port gates included, so that
every flip-flop sees a clock edge while its reset is asserted, whatever state
its gate enable powered up in. The test enable of every gate is
``gate_test_enable``, set by ``scan_en`` or by the internal reset that the
synchronizer releases.

Every gate enable is registered one cycle ahead of the cycle that it opens,
except those of the two port gates. A gate is clocked earlier than the
flip-flops below it by the insertion delay of its branch, and its setup time
at the slow corner is 0.13 to 0.37 ns, so an enable computed late in the
cycle would miss it. The port gates take ``pix_valid`` and ``cfg_valid``
straight from their pins, because the pair and the word must be captured in
the cycle in which they are offered. Their enables have no logic and
arrive within the input budgets of section 12, which leave about 4.6 ns at the
slow corner, less the gate's earlier clock. Below each port gate the capture
registers also keep the valid input as their load enable, the register-group
idiom of the RTL, so that a gate held open in test loads nothing new.

Flip-flops left ungated must be clocked at idle, and each costs about 36 fJ a
cycle with its share of the tree (section 9). They are therefore limited to
those that must see an event before any gate can open. The ungated
flip-flops of the RTL are listed below.

=====================================================  =====
Ungated flip-flops                                     Count
=====================================================  =====
port capture of pix_valid and pix_sof                  2
port capture of cfg_valid                              1
cfg_ready                                              1
reset synchronizer                                     2
enable registers of the six unit gates                 6
frame hand-over to the correlator (frame_take)         1
total                                                  13
=====================================================  =====

The pixel pair (20 flip-flops) and the configuration word (32) were ungated
port-capture registers until the routed power of the release run of commit
7231453 missed the idle and half-rate targets (section 9.1): they drew
0.27 mW of the 0.87 mW at idle. They are now behind the two port gates, which
open in the cycles in which ``pix_valid`` or ``cfg_valid`` is set.

The enable registers of the front-end and configuration gates take
``pix_valid``, ``pix_sof`` and ``cfg_valid`` from the port, so they are the
frame-start and packet-start detection. The total must stay at about 100 or
below, because the idle target allows about 105 (section 9). The synthesized
netlist has 2,835 flip-flops, so 99.5% of them are gated, against the 85%
required. Release 1.1 adds 73 flip-flops, every one behind a gate, so 13 of
2,908 are ungated (99.6% gated).

8.4 Clock tree
--------------

The part of the tree ahead of the root gates toggles in every cycle, at idle
too, so it is built for low power and the rest of the tree for skew. The
tree builder makes a tree of sg13g2_buf_8 over every sink, with sinks in
groups of at most eight (the kit's fanout limit), and balances each gated
branch against the others with chains of sg13g2_buf_4. The flow then changes
the ungated part in four steps, listed below.

#.  The ungated flip-flops are taken off the builder's own branch. They are
    clocked through a chain of sg13g2_dlygate4sd3_1 delay cells, one
    sg13g2_buf_8 splitter for every eight groups and one sg13g2_buf_4 for
    every group of up to eight flip-flops within 250 um of each other. The
    chain is made as long as it must be for their mean arrival to lie within
    0.15 ns of the mean register arrival at the slow corner.
#.  Each SRAM gate is moved to the tap of the ungated tree whose arrival gives
    its macro clock pins the lead of section 7, counting 0.02 ns for each
    100 um of new wire.
#.  Each other gate fed by a delay chain of its own is moved to the head of
    the chain, and the chain is placed behind the gate, at its location. The
    gate's loads keep their insertion delay, and the chain stops with the
    gate.
#.  Every driver of a clock pin whose slew at the slow corner is over
    0.16 ns is sized up one step, which keeps the clock slew under the
    sign-off limit of 0.15 ns at the typical corner.

A delay cell gives about 0.6 ns at the slow corner for a small part of the
energy of a buffer chain of the same delay. The power of the ungated part at
idle is given in section 9.

8.5 Release 1.2 clock tree
--------------------------

Release 1.2 places the fifteen root gates together at a clock hub, on the
corridor's centre line 10 um below the row SRAMs (892.1, 561.0 um), as
section 8.3 plans them. They are moved there after global placement,
legalized with the rest and then held firm, because the tree builder would
otherwise move each gate towards its sinks. The ungated trunk then runs from
the pin to the hub, and each gate's wire to its registers or its SRAM
toggles only while the gate is open.

The tree behind the gates has leaves of sg13g2_buf_4 with up to eight sinks
within 100 um, and no dummy loads. After the tree, and after the four steps
of section 8.4, every buffer of the tree is taken one size down, as far as
sg13g2_buf_2, while every pin that it drives keeps a slew of 0.16 ns at the
slow corner, the SRAM pin buffers included. The ungated flip-flops' old
branch is removed with its nets in name order, so that a rebuild gives the
same database.

The port gates' branches are short, so at the hub their port registers
would be clocked well before the mean register arrival. The repair stage on
the routed database puts sg13g2_buf_2 cells after the output of each root
gate with port registers, one at a time, until the earliest of them is
within 0.30 ns of the mean at the slow corner, and adds none while the
gate's latest port register is more than 0.12 ns after the mean. A port
register is one that a data input reaches, or that reaches an output,
through logic alone. The cells are behind the gates and draw nothing at
idle.

Release 1.2 also adds three register-group gates in an RTL patch of its own
(``flow/v1_2/power_gating.patch``), applied after the release 1.1 patch. The
front end's event gate, below its unit gate, clocks the 47 front-end
flip-flops that change only at a row turn, at a frame start or end, or at a
bank hand-over: the upper bits of the pair count, the row stage, the row
address and lane flags, and the frame, bank and count flags. It opens with
``pixel_start``, with the row-turn flag (columns 127 and 0 of a running
frame), with ``stage3_last``, ``frame_take`` and ``frame_release``, and in
the cycle after any of them (``event_follow``), so its enable is an OR of
registers with no other logic, as the Y threshold gate's is. A read-capture
gate below each row SRAM gate clocks that SRAM's 18 capture flip-flops only
in the cycle after a read (``read_pending``). The patch adds two gated
flip-flops (``row_turn`` and ``event_follow``), so 81 gates clock 2,910
flip-flops, 13 of them ungated. At full load the event gate is open in 2.4%
of cycles, and the gates remove 64 of the 297 flip-flop clock edges of an
average cycle in the workload's RTL simulation. Each changed module is
proved equal to its release 1.1 form, register by register, with the gates
taken as load enables (``make power-patch-equiv``).

9. Power estimate
=================

The power of the block is estimated by unit from the typical Liberty (1.20 V,
25 C) before the RTL is written, so that the gating plan of section 8.3 can
be sized against the targets (the design review, finding R1). The figures
rest on planned sizes and assumed activity and are estimates. The trial
netlist checks them, and the routed design's figures, from the testbench's
workload, idle and half_rate runs, replace them.

The estimate is built from the following energies, each read from the kit's
typical Liberty by cell name:

* A flip-flop is sg13g2_sdfrbpq_1. Its clock costs the CLK pin's internal
  energy with D equal to Q at a 0.1 ns slew (21.4 fJ a cycle), the charge of
  its clock pin and of 20 um of clock wire at the platform's clock wire
  capacitance, and a fifteenth of a sg13g2_buf_8 of the tree, 35.6 fJ a cycle
  in all. A data toggle adds the D and Q internal energy and a 6 fF load.
* A logic output toggle costs the mean internal energy of thirteen common
  cells at a 6 fF load, plus the charge of that load.
* Each of the nine root gates (sg13g2_slgcp_1) is clocked every cycle, with
  500 um of root wire and two sg13g2_buf_8. A register-group gate costs its
  clock pin and its output while its unit gate is open.
* A macro read or write costs the CLK pin's internal energy of the access
  (26.0 pJ and 33.4 pJ for the 256 x 32 macros, 19.6 pJ and 23.5 pJ for the
  512 x 16), and each cycle of an open SRAM gate charges the macro clock pins.
* Leakage is the Liberty's cell leakage, which is small at 25 C.

The cells of each unit are the planned sizes at BINS = 4 (29,700 in all with
500 shared cells). The flip-flops are a register inventory of the formats of
section 6, 3,624 in all. That is fewer than the 4,500 that the floorplan
allows for (section 10), and the smaller count is used here because it gives
the higher idle ratio. The front end runs in every cycle of a frame, and the
correlator, phase unit and decoder for about 2,700 of its 32,768 cycles. While
a unit gate is open, the register-group gates run part of the unit: all of the
front end and configuration, 90% of the correlator (18 of 20 bin passes), 30%
of the phase unit and 50% of the slicer and decoder. In a running group,
flip-flops and logic toggle 0.15 times a cycle. Half rate is every other
frame, and at idle neither pixels nor packets arrive.

The figures below are generated by scripts/power_estimate.py, which reads the
standard-cell and macro Liberty files from the kit. Running it with
``--check doc/specification.rst`` fails if this section no longer holds its
output.

.. Generated by scripts/power_estimate.py from the typical Liberty

=========================  ==========  ======  ===========  =========  =========  =========
Part                       Flip-flops  Cells   Open cycles  Full (uW)  Idle (uW)  Half (uW)
=========================  ==========  ======  ===========  =========  =========  =========
Clock root and root gates                                   57         57         57
Ungated flip-flops         74                  32,768       348        316        332
Front end                  330         2,500   32,768       1,930      0          965
Correlator                 1,450       18,200  2,700        714        0          357
Phase unit                 800         3,000   2,700        104        0          52
Slicer and decoder         770         3,000   2,700        167        0          84
Configuration              200         2,500   16           1          0          0
Leakage, every cell                    29,700               6          6          6
Standard cells                                              3,328      379        1,853
SRAM macros                                                 14,525     1          7,263
=========================  ==========  ======  ===========  =========  =========  =========

The ratios derived from the table are listed below.

========================================  ========  ============
Figure                                    Estimate  Target
========================================  ========  ============
Idle / full load, standard cells          11.4%     at most 15%
Half rate / full load, standard cells     55.7%     at most 60%
Gated flip-flops                          98.0%     at least 85%
Ungated flip-flops within the idle limit  105       74 planned
Clock energy of a flip-flop and its tree  35.6 fJ
Added energy of a flip-flop data toggle   24.3 fJ
Energy of a logic output toggle           9.1 fJ
========================================  ========  ============

The targets apply to standard-cell power, so the SRAM macros are listed apart
and left out of the ratios. Their access energy (14.5 mW at full load) is
larger than that of all the standard cells together, and it follows the frame
rate, because a macro is clocked only while its SRAM gate is open.

Idle comes to 11.4% of full load, inside the 15% target, and half rate to
55.7%, inside 60%. Half rate follows from idle, since it is close to
0.5 + 0.5 x (idle / full). The margins are small. Idle is mostly the 74
ungated flip-flops (316 of 379 uW), and each further ungated flip-flop adds
4.3 uW, so the idle target is reached at about 105 of them. With the 10%
ungated share that was first planned (about 450 flip-flops), idle would be
39% of full load. Full load is mostly the front end's clock (1.9 of 3.3 mW).
If data switching were left out altogether (``--activity 0``), full load would
fall to 2.5 mW and idle would rise to 15.2%, just over the target. The
ungated list of section 8.3 must therefore not grow, and the trial netlist's
figures are compared with these before the floorplan is frozen.

9.1 Routed power
----------------

The routed figures take their activity from a zero-delay simulation of the
routed netlist (``make power-routed``), at the typical corner with the
extracted parasitics, so glitch power is not counted. The release run of
commit 423f1b4 (a clean build) gave the figures below, in mW.

==========  ======  =====  =====  =====  =====  =====  =====
Run         Total   Cells  Seq    Comb   Clock  Trunk  Macro
==========  ======  =====  =====  =====  =====  =====  =====
full load   10.675  5.224  1.996  1.579  1.649  0.362  5.451
idle        0.467   0.466  0.073  0.004  0.389  0.362  0.001
half rate   3.711   3.010  1.123  0.862  1.025  0.362  0.701
==========  ======  =====  =====  =====  =====  =====  =====

Idle is 8.9% of full load and half rate 57.6%, against 15% and 60%. The
release run of commit 7231453, before the port gates of section 8.3, gave
16.1% and 60.9%: the 65 ungated flip-flops then drew 0.34 mW at idle, and
the 13 left now draw 0.07 mW. The estimate above put idle at 0.38 mW and did
not count the ungated part of the clock tree, which the routed block shows
at 0.36 mW (section 8.4): it is now most of idle, mostly the long wires from
the root to the SRAM gates in the north band. Half rate is 0.17 mW above
the mean of idle and full load. Full load is 5.2 mW in standard cells, more than the
3.3 mW estimated.

The release 1.1 ECO layout of the release run of commit aef2253 draws
10.682 mW at full load (5.231 mW in standard cells), 0.470 mW at idle (9.0%)
and 3.015 mW at half rate (57.6%), on gate-level activity of the ECO netlist.
Its 73 new flip-flops sit behind closed gates at idle, so idle moved by
0.001 mW against the release 1.0 layout of the same run.

The release 1.2 layout of the release run of commit 5b8b6e8 gave the figures
below, in mW, on gate-level activity of its own routed netlist. The trunk is
the ungated part from the pin to the clock hub of section 8.5.

==========  ======  =====  =====  =====  =====  =====  =====
Run         Total   Cells  Seq    Comb   Clock  Trunk  Macro
==========  ======  =====  =====  =====  =====  =====  =====
full load   9.784   4.333  1.756  1.544  1.034  0.200  5.451
idle        0.306   0.305  0.074  0.004  0.227  0.200  0.001
half rate   3.187   2.486  1.004  0.845  0.637  0.200  0.701
==========  ======  =====  =====  =====  =====  =====  =====

Idle is 7.0% of full load and half rate 57.4%. Against release 1.1, the
trunk falls from 0.365 to 0.200 mW, the clock network behind the gates from
1.29 to 0.83 mW at full load, and the standard cells from 5.231 to
4.333 mW. Sign-off gives 9.803 mW over the same window.

10. Floorplan
=============

10.1 Outline
------------

The outline is a 1.6:1 rectangle with its long edge south, sized for a 52%
starting utilization of cells and macros, with every flip-flop counted at its
scan size. Its derivation from the planned count at BINS = 4 is given below.
The figures are estimates until the trial synthesis, and the outline is fixed
at RTL freeze by the same steps from the trial's cell area.

==========================================================  ===================
Item                                                        Figure
==========================================================  ===================
flip-flops, 4,500 x 63.5 um2 (sg13g2_sdfrbpq_1)             285,768 um2
logic cells, 25,200 x 9.5 um2                               239,400 um2
standard cells, rounded up                                  530,000 um2
macros (section 7.1)                                        529,353 um2
core area at 52%, (530,000 + 529,353) / 0.52                2,037,217 um2
core width, square root of 2,037,217 x 1.6                  1,806 um
core height, 1,806 / 1.6                                    1,129 um
==========================================================  ===================

The trial synthesis at BINS = 4 gave 34,395 logic cells, and the outline
derived from its cell area was fixed at RTL freeze. The frozen outline is
listed below. It is a fixed input of the floorplan, which stops when the
cells and macros of a netlist fill more than 53% of the core.

==========================================================  ===================
Item                                                        Figure
==========================================================  ===================
die, width x height                                         1,784.16 x 1,115.10 um
die area                                                    1,989,517 um2
core, width x height                                        1,747.68 x 1,092.42 um
==========================================================  ===================

The RTL is frozen at commit 1e37f56, the last change to ``rtl/``. The first
full sign-off run found no fault that needs an RTL change. After the freeze,
an RTL change needs a reason from a report, a review or a failing test,
given in its commit and its run record.

10.2 Macros
-----------

The column SRAMs form a band of two rows along the north edge, which face
each other across a 120 um channel. The top row is placed R0 with its pins
south, and the bottom row MX with its pins north. Each column lane's
read-modify-write logic sits in the channel between its two banks, whose pins
face the same stretch of channel. The gap between the two bottom-row macros,
1,806 - 2 x 702.83 = 400 um, is the corridor from the channel and the table
to the logic below, and soft blockages keep cells out of its mouth. The row
SRAMs sit under the bottom row at its west and east ends, R0 with their pins
facing south into the logic. Every macro is placed R0 or MX, so that its
vertical Metal4 supply pins cross the horizontal Metal5 straps (the design
review, finding R2). Macros sit flush with the core edge, with a 20 um halo
on their other sides. The placements are listed below.

===========  ===========  ====================================  ==========
Instance     Orientation  Place                                 Pins face
===========  ===========  ====================================  ==========
u_col_even0  R0           top row, west end                     south
u_table      R0           top row, centre                       south
u_col_odd0   R0           top row, east end                     south
u_col_even1  MX           bottom row, west end                  north
u_col_odd1   MX           bottom row, east end                  north
u_row0       R0           under u_col_even1, west end           south
u_row1       R0           under u_col_odd1, east end            south
===========  ===========  ====================================  ==========

The top row needs 702.83 + 236.80 + 702.83 = 1,642.5 um of macros and two
40 um gaps (two halos each), 1,722.5 um in all, which leaves 83.5 um in the
1,806 um core. The floorplan script checks that width against the core and
stops if the row does not fit (the design review, finding R7). The macro band
reaches 136.97 + 120 + 136.97 + 20 + 118.78 = 533 um down from the north
edge, which leaves the south 596 um of the core and the corridor to the logic.
The table is 191.34 um tall and reaches 54 um into the channel, over the
mouth of the corridor, where it takes no channel space from the lanes.

The arrangement is sketched below, not to scale.

.. code-block:: none

    north
   +---------------------------------------------------------------------+
   | u_col_even0 R0       |   | u_table R0 |   |       u_col_odd0 R0     |
   |           pins south |   | pins south |   | pins south              |
   |   even lane                channel 120 um               odd lane    |
   |           pins north |                    | pins north              |
   | u_col_even1 MX       |      corridor      |       u_col_odd1 MX     |
   |  u_row0 R0           |       400 um       |           u_row1 R0     |
   |   pins south                                          pins south    |
   |             correlator bins, west to east                           |
   |        phase unit         slicer and decoder       configuration    |
   |             port registers and front end near the pins              |
   +---------------[ pix_* | clk rst_n scan_* | cfg_* rsp_* res_* ]------+
    south, 208 pins centred

10.3 Pins
---------

Every pin sits on the south edge on Metal4, in the hub's order from west to
east (interface definition, section 8). The 208 pins are placed at a
3.36 um pitch (seven placement sites) and span 695.52 um centred on the
edge, from x = 544.32 um to 1,239.84 um. The
span lines up with the corridor, so the buses run straight north from the
port registers to the channel and the table.

10.4 Power grid
---------------

The grid is listed below by layer. The supply pins of the block are its
TopMetal1 straps, and TopMetal2 is left to the chip.

=========  ==========  =======================================  =======  ================
Layer      Direction   Use                                      Width    Pitch, each net
=========  ==========  =======================================  =======  ================
Metal1     horizontal  cell rails, along the rows               0.44 um  7.56 um
Metal5     horizontal  straps over the macros and their halos   2.0 um   20 um
TopMetal1  vertical    straps over the whole core, block pins   3.2 um   50.4 um
=========  ==========  =======================================  =======  ================

The Metal1 rails connect to the TopMetal1 straps through via stacks where
they cross. The Metal5 straps connect the macros' Metal4 supply pins
(``VDD!``, ``VDDARRAY!`` and ``VSS!``) to the TopMetal1 straps. Their 20 um
pitch is set by the shortest supply pin, the 38.8 um ``VDD!`` segment of the
single-port macros: a 2 um strap at a 20 um pitch always lands wholly on it,
whatever the macro's position. Keeping Metal5 straps out of the logic area
leaves Metal5 free for signals there. Signals route on Metal2 to Metal5. The
static IR drop and the chip's feed points are given in the integration
notes.

10.5 Spare cells
----------------

Release 1.2 carries 300 spare cells, about 1% of the logic cells, so that a
later functional fix can be made in metal. They lie on a grid of 30 by 10
points over the logic area south of the SRAM band, added after global
placement and legalized with the rest, and are named ``spare_*``. Every
input is tied to the spare's own tie cells beside it, and every output is
open. The logic spares are dont_touch. The flip-flops are scan flip-flops
outside the chains, with their clocks tied low, and a fix that uses one
joins it to a chain by metal. The spares are listed below.

===================  =====  ===============================
Cell                 Count  Inputs tied
===================  =====  ===============================
sg13g2_sdfrbpq_1     42     RESET_B high, every other low
sg13g2_nand2_2       70     low
sg13g2_nor2_2        60     low
sg13g2_inv_2         50     low
sg13g2_mux2_1        40     low
sg13g2_buf_2         38     low
total                300
===================  =====  ===============================

10.6 Antenna diodes
-------------------

The router's antenna check does not see the metal and the gates inside an
SRAM, whose own wire counts toward the kit's cumulative ratio at each input
pin. Release 1.2 therefore gives every SRAM input an
sg13g2_antennanp diode just outside the macro edge that holds the pin, and
every gate that an SRAM output drives a diode beside it, since the output's
driver joins the net only through the SRAM's own metal. The diodes are added
after the route repair (``flow/v1_2/hooks/sram_diodes.tcl``) and named after
their pins (``sram_diode_*`` and ``sram_load_diode_*``). The repair stage
runs the same step again after its own netlist changes, so that a diode that
a new buffer left on another net returns to its pin's net, and a new load
gets a diode of its own. The counts of the release 1.2 layout of the
release run of commit 5b8b6e8 are listed below.

===========================================  =====  ==========================
Diodes                                       Count  Place
===========================================  =====  ==========================
at SRAM inputs, data, address, control,      1,632  20 to 38 um from the pin,
BIST and clock pins                                 the first row outside the
                                                    halo
at gates that an SRAM output drives          126    within 20 um of the gate
added by the router's antenna repair         102    on the nets it found
===========================================  =====  ==========================

The layout is judged by the project check ``final-antenna-1_2``, which runs
the kit's antenna deck on the final GDS, SRAM layouts included, with a
diode or driver counted on each layer only where the layers up to that one
join it to the gate (sign-off description, section 3.4).

11. Scan
========

Full scan replaces every flip-flop except the two of the reset synchronizer
by sg13g2_sdfrbpq_1 and stitches them into eight chains of about equal
length, 354 or 355 flip-flops each for the 2,833 flip-flops of the netlist.
The chains are stitched by location after placement and shifted at 25 MHz
(the shift mode of section 8.1). The release 1.1 ECO puts its 73 flip-flops
into the chains by location too, so that they hold 363 or 364 each. Chain ``i``
runs from ``scan_in[i]`` to ``scan_out[i]``. The scan ports are declared in
the RTL, with the outputs tied low until insertion.

``scan_en`` selects the scan input of every flip-flop and forces every clock
gate open, so that every chain shifts on every cycle. ``scan_mode`` bypasses
the reset synchronizer (section 8.2) and holds every macro's memory enable
low (section 7.1). A shift simulation of the final netlist passes a pattern
through every chain and exercises the reset bypass and the enable hold (the
design review, finding R10).

The scan port budgets of the shift mode are listed below. They are counted
from the clock at the chain's registers, with minimum delays of 0 ns.

==============  ===========  ============
Ports           Input delay  Output delay
==============  ===========  ============
scan_in[7:0]    12.0 ns
scan_en         12.0 ns
scan_out[7:0]                12.0 ns
==============  ===========  ============

A budget of 12 ns at each end gives the chip 30% of the 40 ns period for its
pads and chain multiplexers, before and after the block. That leaves the block
40 - 12 - 0.25 = 27.75 ns for each of its own scan port paths. The
longest of these crosses the core height to reach a chain's first or last
flip-flop, which takes about 2 ns with buffering at the slow corner, so the
budget holds with a wide margin whichever flip-flops the stitching puts at
the ends. ``scan_en`` falls and rises between the loads and the capture
cycles, so it is timed in the shift mode as an input from the same test pads.
Its buffer tree reaches the 2,833 scan enables and the 77 clock gates, about
1,100 um from the pin at the far corner, which takes about 2 ns at the slow
corner against the same 27.75 ns. ``scan_mode`` is constant in each mode and
carries no budget. In the functional mode the scan ports take the configuration
side's 3.75 ns, so that the shared test pins meet the same budget as the
buses beside them.

12. Timing plan
===============

The paths that set the pipeline are listed below with their plan. Times are
at the slow corner in the func mode, where 8.333 - 0.25 = 8.08 ns is left for
a register-to-register path.

==============================  ===================================================  =======================================
Path                            Plan                                                 Budget
==============================  ===================================================  =======================================
SRAM read data to register      capture flip-flop at the pins, macro clocked early   1.30 ns margin or more (section 7.2)
column add to SRAM write        one 18-bit add from the capture register to B_DIN    one cycle, less the 0.8 ns early clock
19 x 12 multiply                operand registers to product register, Booth         one cycle
                                recoding
40-bit accumulate               parallel-prefix adder                                one cycle
clock-gate enables              registered a cycle ahead                             one cycle, less the gate's branch delay
port-gate enables               pix_valid and cfg_valid from the pin (section 8.3)   the input's budget, less the gate's branch delay
pixel inputs                    registered at the pins                               8.333 - 3.3 - 0.25 = 4.78 ns
configuration and ready inputs  registered at the pins or output-register enables    8.333 - 3.75 - 0.25 = 4.33 ns
outputs                         driven from registers at the pins                    8.333 - 3.75 - 0.25 = 4.33 ns
sample broadcast                one register, then a register in each bin            one cycle across the correlator
==============================  ===================================================  =======================================

No combinational path runs from an input port to an output port. At the
trial netlist, placed timing at the slow corner, with scan flip-flops, clock
gates, on-chip variation and uncertainty in, must come within 5% of the
period (a worst negative slack no worse than -0.42 ns).

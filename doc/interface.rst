.. ==============================================================================
.. interface.rst
.. Ports, registers and record of nefyn_apd
.. ==============================================================================

=============================
nefyn_apd interface
=============================

This definition is that of release 1.1, which adds a Y slicer threshold.
Release 1.0 differs only where section 4 says so.

1. Ports
========

Every port is synchronous to ``clk`` except ``rst_n``. Every port sits on the
south edge of the block, in the order of section 8. The ports are listed
below.

==============  =====  =========  ===================================================
Port            Width  Direction  Description
==============  =====  =========  ===================================================
clk             1      input      clock, 120 MHz in operation, 25 MHz in scan shift
rst_n           1      input      asynchronous reset, active low
pix_valid       1      input      pixel pair valid
pix_sof         1      input      first pair of a frame, qualified by pix_valid
pix_data        20     input      pixel pair, [9:0] even column, [19:10] odd column
cfg_valid       1      input      configuration word valid
cfg_ready       1      output     configuration word accepted
cfg_data        32     input      configuration word
rsp_valid       1      output     response word valid
rsp_ready       1      input      response word accepted
rsp_data        32     output     response word
res_valid       1      output     record valid
res_ready       1      input      record accepted
res_data        96     output     record
scan_en         1      input      scan shift enable, 0 in operation
scan_mode       1      input      scan test mode, 0 in operation
scan_in         8      input      scan chain inputs
scan_out        8      output     scan chain outputs
==============  =====  =========  ===================================================

The configuration, response and record ports are valid/ready streams. A word
moves at a rising edge of ``clk`` where both valid and ready are high. Once
valid is high it stays high, and the data stays unchanged, until the word has
moved. Ready may rise and fall at any time. The pixel and configuration
inputs are sampled by flip-flops at the port, and the two ready inputs drive
only the enables of their output registers. No combinational path runs from an input
port to an output port.

2. Pixels
=========

The hub sends pixels in raster order, row 0 first, 128 pairs a row, and can't
be stalled. ``pix_valid`` can be low between any two pairs, so the block
counts pairs and never assumes a fixed cycle. A frame is 32,768 pairs, and at
full rate the hub sends one pair every cycle.

The pair with ``pix_sof`` high starts a frame. A pair with ``pix_sof`` high
that arrives before the running frame has received all its pairs abandons that
frame (a truncated frame) and starts a new one. A dropped frame is not
running, so a ``pix_sof`` during its pairs starts a new frame and truncates
nothing. Pairs that arrive after a frame's last pair, or before the first
``pix_sof`` after a reset, are ignored. ``pix_sof`` is ignored while
``pix_valid`` is low.

A frame that starts while no bank is free is dropped (section 3 of the
specification gives the rule). With the stream's full rate and ``res_ready``
high, no frame is dropped.

The latency of a frame is counted from the edge at which its last pair is
sampled to the first edge at which ``res_valid`` is high with its record.
With ``res_ready`` high, it is at most 512 x (ceil(16/BINS) + 1) + 640
cycles, which is 3,200 at BINS = 4.

3. Configuration packets
========================

A packet is a header word followed by its data words. The header is laid out
as below.

=======  ===========  =================================================
Bits     Field        Description
=======  ===========  =================================================
31:24    opcode       0x01 read, 0x02 write
23:16    address      register address (section 4)
15:0     count        number of data words, 0 to 65,535
=======  ===========  =================================================

Every word of a packet addresses the same register. A write packet carries
``count`` data words, and each is written to the register in turn. A read
packet carries no data word, and its response returns ``count`` words, each
read from the register in turn. Repeated words serve the table port, whose
address steps after every access.

Every packet gets one response, which is a header word followed, for a
successful read, by ``count`` data words. The response header is laid out as
below.

=======  ===========  =================================================
Bits     Field        Description
=======  ===========  =================================================
31:24    status       0x00 done, 0x01 bad opcode, 0x02 bad address,
                      0x03 read-only register
23:16    address      address of the request
15:0     count        count of the request
=======  ===========  =================================================

A packet whose opcode is neither read nor write is taken to be its header
alone. Its response has status 0x01. A write to an address that doesn't
exist, or to a read-only register, consumes its ``count`` data words and
discards them, and its response has status 0x02 or 0x03. A read of an address
that doesn't exist gets a response header with status 0x02 and no data word.

The response of a write follows its last data word. The block accepts the
header of the next packet only once the last word of the previous response
has moved. The port takes at most one word every three cycles, and data
words can be stalled by ``cfg_ready`` while the table port is busy
(section 6).

4. Registers
============

The registers are listed below. Bits that are not listed read as 0 and ignore
writes.

=======  ===========  ======  ==========  =============================================================
Address  Name         Access  Reset       Description
=======  ===========  ======  ==========  =============================================================
0x00     ID           RO      0x41504401  block identification
0x01     CONTROL      RW      0x0         [0] table loaded
0x02     BLACK_LEVEL  RW      0x0         [9:0] black level, subtracted from every pixel
0x03     THRESHOLD    RW      0x0         [17:0] X slicer threshold, in profile units. A write also sets THRESHOLD_Y
0x04     STATUS       RO      0x0         [0] table loaded, [1] a record waits in the output register (``res_valid``), [2] a completed frame's record has not yet entered the output register (clears one cycle after it enters)
0x05     FRAMES       RO      0x0         [15:0] completed frames, wraps
0x06     DROPPED      RO      0x0         [15:0] dropped frames, wraps
0x07     TRUNCATED    RO      0x0         [15:0] truncated frames, wraps
0x08     TABLE_ADDR   RW      0x0         [8:0] inverse-table address
0x09     TABLE_DATA   RW      none        [15:0] inverse-table entry at TABLE_ADDR
0x0A     THRESHOLD_Y  RW      0x0         [17:0] Y slicer threshold, in profile units
=======  ===========  ======  ==========  =============================================================

A write of TABLE_DATA stores the entry at TABLE_ADDR, and a read returns the
entry there. Either access then steps TABLE_ADDR by one, modulo 512. The
table's contents are undefined after a reset.

The host loads the table, then sets CONTROL[0]. A reset clears CONTROL[0],
because it can cut a table write in flight, so the table must be loaded again
after every reset. Until CONTROL[0] is set, every record reports the table as
not loaded.

BLACK_LEVEL, THRESHOLD and THRESHOLD_Y are latched when a frame starts. A
value written by a data word that moves at edge ``t`` applies to every frame
whose first pair is sampled at edge ``t + 4`` or later, and to no frame whose
first pair is sampled at edge ``t`` or earlier. For a first pair in between,
the order is free. A frame that takes a write takes every earlier write to
these registers. CONTROL[0] is read once for a frame, at its first lookup,
and serves both axes.

FRAMES steps within 8 cycles of the last pair of a completed frame, and
DROPPED and TRUNCATED within 8 cycles of the first pair of a dropped frame or
of a frame that truncates another.

The X pass of a frame slices with the X threshold and the Y pass with the Y
threshold. A write of THRESHOLD sets both to the value written, and a write
of THRESHOLD_Y sets the Y threshold alone, so writes to 0x03 and then 0x0A
leave the two thresholds apart, and writes in the other order leave both at
the value written to 0x03. A read of THRESHOLD returns the X threshold.
Software that writes only THRESHOLD therefore slices both axes with one
value, and every record is then that of release 1.0.

Release 1.0 has no THRESHOLD_Y. There, address 0x0A is a bad address (status
0x02), and THRESHOLD serves both axes.

5. Records
==========

Each completed frame yields one record, laid out as below.

=======  ===========  =================================================
Bits     Field        Description
=======  ===========  =================================================
95:71    x_position   X position in grid periods, unsigned 9.16
70:46    y_position   Y position in grid periods, unsigned 9.16
45:30    x_pitch      X line pitch in pixels, unsigned 5.11
29:14    y_pitch      Y line pitch in pixels, unsigned 5.11
13:0     status       see below
=======  ===========  =================================================

The status field is laid out as below.

=====  ================  ===========================================================
Bit    Name              Set when
=====  ================  ===========================================================
0      table_missing     CONTROL[0] was clear at the frame's table lookup
1      x_invalid         the X centre window has no valid table entry
2      x_mismatch        the X side windows don't give the centre index -1 and +1
3      x_adjusted        the X line index was corrected by one line
4      y_invalid         the Y centre window has no valid table entry
5      y_mismatch        the Y side windows don't give the centre index -1 and +1
6      y_adjusted        the Y line index was corrected by one line
7      dropped           a frame was dropped since the previous completed frame
8      truncated         a frame was truncated since the previous completed frame
13:9   sequence          record number modulo 32, 0 for the first after a reset
=====  ================  ===========================================================

A clean status does not prove the position: a misread line whose windows
form another run of the sequence passes both checks.

Records leave in the order of their frames. One record waits in the output
register until ``res_ready`` takes it. A later record that is ready before the
waiting one has left is held in the decoder, which keeps its bank meanwhile.
No record is lost or overwritten, and a frame that then finds no free bank is
dropped and reported in the next record. A bank is freed as its record enters
the output register. A frame whose first pair is sampled at the first edge at
which ``res_valid`` is high with that record, or later, can take the bank,
and one whose first pair is sampled an edge earlier is dropped.

6. Shared resources
===================

The inverse table is one single-port SRAM, read by the decoder (six reads a
frame) and by the host through TABLE_DATA. The decoder has priority. Before
its first lookup of a frame it requests the table port, and the port is
granted once no host access is in flight. From the request to the end of the
frame's last lookup, host accesses wait: a TABLE_DATA write holds
``cfg_ready`` low, and a TABLE_DATA read holds back its response word. Every
host access is carried out once the lookups have ended, so no host word is
lost and no lookup is disturbed. A host write that moves before the request
is seen by the frame's lookups. One that waits is seen by the next frame. The
port is requested for every frame, also while CONTROL[0] is clear.

The profile SRAMs of a bank are written only by the front end while the bank
fills, and read only by the correlator while the bank is held, so no request
meets another on them. The column SRAMs are also read by the front end's
read-modify-write while the bank fills.

7. Reset
========

``rst_n`` asserts asynchronously and is released through a two-stage
synchronizer. It must stay low for at least 4 cycles of a running ``clk``. In
reset, ``cfg_ready``, ``rsp_valid`` and ``res_valid`` are low, the pixel
stream is ignored, and every register and counter of section 4 returns to
its reset value. A reset also clears the dropped and truncated flags that
wait for the next record. A record, response or packet in flight is lost.
After release, ``cfg_ready`` rises within 4 cycles, and the front end waits
for the next ``pix_sof``. Pairs sampled in the first 4 cycles after release
may be ignored, so the first frame must start at the fifth rising edge of
``clk`` or later.

With ``scan_mode`` high the synchronizer is bypassed, so that ``rst_n``
drives the reset directly, and ``cfg_ready`` rises at the first rising edge
of ``clk`` after ``rst_n`` rises. ``scan_mode`` also holds the memory enable
of every SRAM low, so no SRAM is read or written, and the read data register
of each SRAM keeps the last word read. A TABLE_DATA write is then lost, a
TABLE_DATA read returns the last table entry read, and TABLE_ADDR steps as
usual. A frame whose pairs arrive with ``scan_mode`` high leaves the
profiles of its bank unchanged, and its settings are latched at its start
as usual. A frame processed with ``scan_mode`` high
takes every X sample from the last word read from the column SRAM of its
parity, every Y sample from the last word read from its row SRAM and every
table entry from the last entry read, and its record is computed from these
with the frame's own mean and thresholds, the X threshold for the X samples
and the Y threshold for the Y samples. ``scan_mode`` must not change while
a pair, a packet or the processing of a frame is in flight.

8. Pin order
============

Every pin sits on the south edge. The hub's pin order is listed below from
west to east. Within a bus, bit 0 is the westmost pin.

=====  =====  ==============  =========  ===============
First  Last   Pins            Direction  Interface
=====  =====  ==============  =========  ===============
0      0      pix_valid       input      Pixels
1      1      pix_sof         input      Pixels
2      21     pix_data[0:19]  input      Pixels
22     22     clk             input      Clock and reset
23     23     rst_n           input      Clock and reset
24     24     scan_en         input      Scan
25     25     scan_mode       input      Scan
26     33     scan_in[0:7]    input      Scan
34     41     scan_out[0:7]   output     Scan
42     42     cfg_valid       input      Configuration
43     43     cfg_ready       output     Configuration
44     75     cfg_data[0:31]  input      Configuration
76     76     rsp_valid       output     Responses
77     77     rsp_ready       input      Responses
78     109    rsp_data[0:31]  output     Responses
110    110    res_valid       output     Records
111    111    res_ready       input      Records
112    207    res_data[0:95]  output     Records
=====  =====  ==============  =========  ===============


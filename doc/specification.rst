Adonara-SC specification
========================

Adonara-SC converts two SD video channels between 625/50 and 525/59.94. Each
channel takes a 10-bit BT.656 stream, writes its active samples to an
external field store over a 128-bit AXI4 manager port, reads lines of its four
newest complete fields back into four 1024x64 line-buffer macros, and forms
every output sample as a blend of an 8-tap vertical-temporal sum and a 3-tap
vertical-only sum, weighted per pixel by a recursive 4-bit motion value. Two
output formatters clip the result to the coding range, insert the timing
reference codes and drive 10-bit BT.656 outputs. One interpolator, shared by
both channels at one sample per core cycle, does all arithmetic. Registers on
a 32-bit AXI4-Lite port set the raster, so that lines and fields of any
length up to the full standard can be converted.

The block is implemented flat as one level, ``adonara_sc``, in IHP SG13G2 at
a 100 MHz core clock. Ports and registers are specified in the interface
document (:doc:`interface`), and what chip integration must provide in the
integration notes (:doc:`integration`). Coding ranges and 4:2:2 sampling follow
Video Demystified, 2nd edition, Chapter 3 (YCbCr Color Space and 4:2:2 YCbCr
Format).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - reset
     - relation
   * - core_clk
     - 100 MHz
     - chip clock generator, shared with the field-store controller
     - core_rst_n
     - main clock
   * - cfg_clk
     - 50 MHz
     - core_clk divided by two upstream
     - cfg_rst_n
     - synchronous to core_clk, generated clock in the SDC
   * - vin0_clk, vin1_clk
     - 27 MHz
     - each channel's source
     - vin0_rst_n, vin1_rst_n
     - asynchronous
   * - vout_clk
     - 27 MHz
     - station reference, serves both outputs
     - vout_rst_n
     - asynchronous

Every reset port is active low. A reset is asserted asynchronously and
released through an ``asc_reset_sync`` in its own domain (two flops). Two
groups of flops use the same reset with both edges synchronized (one more
flop, used as a synchronous reset), so that an asynchronous assertion never
changes them in the middle of a cycle:

* flops whose outputs are read by another running domain, including every
  cfg register that core reads and every core register that cfg reads;
* flops that drive the A_MEN and A_WEN pins of a macro, and the coefficient
  commit sequencer with its address and data registers.

In scan shift (``test_mode`` = 1) every reset synchronizer is bypassed and
each reset port drives its flops directly. Data synchronizers stay in their
scan chains.

There are two modes. ``func`` runs the clocks above. ``shift`` is scan shift
at 25 MHz: every clock port carries the tester clock, ``test_mode`` and
``scan_en`` are 1. Scan chains never cross a clock domain, so shift needs no
lockup latches.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what the rest of the block sees
   * - core_rst_n
     - field history, line schedule, passes, fill and motion engines, the
       field-store port, credits, core sides of all four FIFOs, core shadow
       registers, pending core events
     - The field-store controller is reset with it (the AXI4 interface has one
       reset). Coefficient memories keep their contents, and a commit already
       writing finishes its four words first. Register commands that arrive
       while core is in reset complete with SLVERR and have no effect. After
       the reset ends, core loads its shadows from the committed registers at
       each channel's next output field start, and needs four new complete
       fields before it interpolates again. Until then it sends black lines.
       OVERFLOW may be set for input that arrives as core reset begins or
       ends.
   * - cfg_rst_n
     - every register, interrupt status and counter, and the committed
       copy of each channel that core holds disabled
     - Core runs on with its shadows, its coefficient memories and its
       channel enables, which it keeps until the host writes CTRL again.
       The committed copy of a running channel is kept, so its formatter's
       raster and its next shadow load are unchanged. The command
       toggles do not produce a command (see `Commands from cfg to core`_).
       The AXI4-Lite port accepts nothing while cfg is in reset.
   * - vinN_rst_n
     - parser state, the write side of the input FIFO
     - Core flushes its side of that FIFO, marks the input field in progress
       incomplete, and takes the next start of field as the next input field.
   * - vout_rst_n
     - both formatters, the read sides of both output FIFOs
     - Core flushes its sides of both output FIFOs, abandons the output field
       in progress on both channels and waits for the next output field start.
       The formatters start again at the first line of a field with F = 0.
       Their outputs are 0 during the reset, and the EAV of line 0 begins at
       the third vout_clk rising edge after the release.

Each ``asc_async_fifo`` takes the resets of both of its domains. A reset on
either side is carried into the other through a reset synchronizer, and that
side then flushes (its pointers return to zero) and ignores the far pointer
until both sides are out of reset. No entry crosses while either side is in
reset.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
   * - vinN_clk
     - core_clk
     - ``asc_async_fifo`` of 16 entries of 24 bits, Gray pointers
   * - core_clk
     - vout_clk
     - ``asc_async_fifo`` of 32 entries of 12 bits per channel, Gray pointers
   * - vout_clk
     - core_clk
     - output field start: a toggle per channel through ``asc_sync``, with the
       field's F bit held in a register for the whole field and also passed
       through ``asc_sync``
   * - vout_clk, vinN_clk
     - cfg_clk
     - event toggles (underflow, protection error, input overflow) through
       ``asc_sync``, counted in cfg
   * - core_clk
     - vinN_clk, vout_clk
     - channel enables, held in core, through ``asc_sync``
   * - cfg_clk
     - vout_clk
     - output raster registers, static (changed only while the channel is
       disabled)
   * - cfg_clk
     - core_clk
     - synchronous (cfg_clk is core_clk divided by two): command toggles with
       held data, and committed registers read directly
   * - core_clk
     - cfg_clk
     - synchronous: sticky events held until cfg acknowledges them, status
       read directly

Video formats
-------------

A sample is 10 bits. An active line of N pixels carries 2N samples in the
order Cb0 Y0 Cr0 Y1 Cb2 Y2 ... (4:2:2). The block handles a pixel as a pair of
one luma and one chroma sample: pixel p pairs Y_p with Cb_p (p even) or
Cr_(p-1) (p odd). A pair is 20 bits, luma in bits 19:10 and chroma in bits
9:0. Every vertical filter runs on pairs at the same horizontal position, so
Cb is only ever combined with Cb and Cr with Cr.

The line length N (``LINE_PIXELS``) is a multiple of 48 from 48 to 720. An
input field has ``IN_LINES`` active lines (1 to 288) and an output field
``OUT_LINES`` (1 to 288). For the broadcast standards: 625 lines, 288 active
lines a field; 525 lines, 243 active lines a field (the block produces the
243 active lines; lines 244 and 21 of some conventions are blanked).

Timing reference codes
~~~~~~~~~~~~~~~~~~~~~~

A timing reference code is 3FF 000 000 XY. XY has bit 9 = 1, bit 8 = F, bit 7 =
V, bit 6 = H, bits 5 to 2 = P3 P2 P1 P0 and bits 1 and 0 = 0, where P3 = V xor H,
P2 = F xor H, P1 = F xor V and P0 = F xor V xor H. H = 0 in SAV and 1 in EAV.
V = 1 marks vertical blanking. F = 0 marks field 1 and F = 1 field 2.

Field parity
~~~~~~~~~~~~

Each field has a parity p, its position in the frame: lines of a field of
parity 0 lie at frame lines 0, 2, 4 ... and of parity 1 at 1, 3, 5 ...
Parity is F xor ``FIELD_ORDER.IN_F1_TOP`` for input fields and F xor
``FIELD_ORDER.OUT_F1_TOP`` for output fields, so that either field can be the
upper one in either standard.

Field store layout
~~~~~~~~~~~~~~~~~~

Each channel has eight field slots and one motion field.

.. list-table::
   :header-rows: 1

   * - item
     - byte address
   * - beat b of line l of slot s
     - FS_BASE + s * 2^20 + l * 2^11 + b * 16
   * - motion beat b of output line l
     - MO_BASE + l * 2^9 + b * 16

A pixel beat holds six pairs, pair k in bits 20k+19 to 20k, and bits 127 to 120
are zero. A line of N pixels is N/6 beats. A motion beat holds 32 4-bit motion
values, value k in bits 4k+3 to 4k. A motion line is ceil(N/32) beats; the
values beyond N in its last beat are zero. Every burst is INCR, 16 bytes a
beat, all byte strobes set. No burst crosses a 2 KiB boundary.

.. list-table::
   :header-rows: 1

   * - transfer
     - burst
     - per line of N pixels
   * - input line write
     - 4 beats (24 pixels)
     - N/24 bursts
   * - line fill read
     - 8 beats (48 pixels)
     - N/48 bursts
   * - motion read
     - ceil(N/32) beats
     - 1 burst
   * - motion write
     - 1 beat
     - ceil(N/32) bursts

Conversion
----------

Input fields
~~~~~~~~~~~~

The parser (``asc_vin``) finds timing reference codes, checks their
protection bits and packs the active samples of each line (V = 0, between
SAV and EAV) into pairs. A code whose protection bits do not match is
ignored and counted as a protection error. The first pair after an SAV with
V = 0 starts a line. The first line after a code with V = 1, or after a
change of F, starts a field. The first EAV with V = 1 after an active line
ends the field. After an input reset, the first field starts after a code
with V = 1 or after a change of F between two codes. After a channel enable,
the first field starts after a code with V = 1, or with an F other than the
code before it, that arrives while the channel is enabled.

Core writes the pairs of field k of a channel to the next slot in
round-robin order that is not used by the channel's current field set. The
search starts one after the last slot written, and the first field after a
channel enable or a core reset goes to slot 0. A slot is taken at the
field's start, so the field it held stops being a candidate at that moment.
The set chosen at the latest output field start stays protected until
core's search for the set of the next start has found all four fields of
that set. The fields that the search has found so far are protected as well.
An invalid set protects nothing.
Lines are counted from 0 at the start of the field. A field is complete when
its end has arrived, every beat of it has been written and acknowledged with
OKAY, and it had no error. A field that had any of these is incomplete and is
never used as one of the four fields:

* a protection error between its start and its end;
* an overflow of the input FIFO;
* a line of other than 2 x ``LINE_PIXELS`` samples;
* other than ``IN_LINES`` lines;
* an error response on one of its writes.

An overflow drops samples up to the next SAV. A line longer than
``LINE_PIXELS`` pixels is cut at ``LINE_PIXELS``, and lines beyond
``IN_LINES`` are dropped, so that a bad field never writes outside its slot.

Core stamps the moment a field's end is seen, with all its writes
acknowledged, with a free-running 24-bit count of core cycles, ``T_end``.
Incomplete fields are stamped the same way, because the field period P
below counts every field. A field cut by an input reset is stamped when the
next field starts. Fields carry an 8-bit sequence number
per channel, counted from 0 at the first field that core stores after the
channel is enabled or core is reset, complete or not.

The four fields
~~~~~~~~~~~~~~~

At each output field start core selects the channel's field set:

* F0 is the newest complete field. Its parity is p.
* F1 is the newest complete field older than F0 with parity not p.
* F2 is the newest complete field older than F1 with parity p.
* F3 is the newest complete field older than F2 with parity not p.

Only complete fields whose slot still holds them are candidates. A field
whose end is stamped after the output field start is not a candidate for
that start, even when core looks at the slots later. The set
therefore always alternates in parity. A field lost to an error is
replaced by the previous complete field of the same parity, never by a field
of the other parity. If no such set exists among the slots, the set is not
valid and the channel sends black for the whole output field.

The field phase is the position of the output field start between input
fields, in eighths. With P = T_end(F0) - T_end(previous input field of the
channel, complete or not) and E = (the cycle count at the output field start)
- T_end(F0), both modulo 2^24, the field phase is the number of k in 1 to 7
for which 8E >= kP. It is 7 when E >= P.

Vertical position
~~~~~~~~~~~~~~~~~

``VSTEP`` is the height of an output frame line in input frame lines, an
unsigned number with 12 fraction bits below 2.0 (0x1301 = 1.1875 for 625 to
525, 0x0D80 = 0.84375 for 525 to 625; the host may round differently). Output
line L of an output field of parity q lies at input frame position
Y = (2L + q) x VSTEP, kept with 12 fraction bits. For an input field of
parity p the same position in its own lines, with 13 fraction bits, is
y = Y - p x 2^12 (a signed number). The window of that field for line L
starts at line t = floor(y / 2^13) - 1 and holds lines t, t+1 and t+2. A
line index below 0 reads line 0, and one above ``IN_LINES`` - 1 reads the
last line.

The line phase is bits 12 to 9 of y for F0, so the fraction of F0's position
in sixteenths. Because the set alternates in parity, the fraction of F1's and
F3's position is always the line phase plus 8, modulo 16, whichever parity F0
has, and one coefficient set per line phase serves both parities.

From one output line to the next, a window moves down by n = t(L) - t(L-1)
lines, taken from the unclamped t, which is 0, 1 or 2 for any VSTEP below
2.0. Line 0 has n = 0, because the priming pass has already filled its
windows. The line phase for a negative y is taken from the two's-complement
bits (y = -4096 gives t = -2 and line phase 8). F0 and F2 always share one
window position and so do F1 and F3.

Interpolation
~~~~~~~~~~~~~

For each sample of pixel p of output line L, with s[i][j] the sample of the
same component at pixel p of window line j of field Fi, and c[0] to c[14]
the taps of the phase set of that component (luma or chroma) at index
field phase x 16 + line phase:

* VT = sum over i = 0..3 and j = 1..2 of c[3i + j] x s[i][j]
* V = sum over j = 0..2 of c[12 + j] x s[0][j]
* w = m + (m >> 3), for the pixel's motion value m (0 to 15, so w is 0 to 16)
* B = VT x (16 - w) + V x w
* out = (B + 2^13) >> 14, arithmetic, then limited to 0 .. 1023

Taps are signed 12-bit numbers with unity at 1024. The sums are exact.

The vertical-temporal sum takes two taps a field (top-level parameter
``VTAPS`` = 2). Window lines 1 and 2 lie either side of the output position
in every field, because that position lies between lines t + 1 and t + 2 of
the field. The coefficient layout still holds three taps a field, and c[3i],
the tap of window line 0, is stored but ignored. The vertical-only sum keeps
its three taps on F0. With ``VTAPS`` = 3 the vertical-temporal sum also
takes j = 0 with c[3i], and the interpolator has 15 multipliers instead of
11.

A channel that sends black sends luma 64 and chroma 512 for every pixel of
the field, and neither reads nor writes its motion field.

Motion
~~~~~~

For pixel p of output line L, with Y[i] the luma of the middle window line
(j = 1) of field Fi:

* d = max(abs(Y[0] - Y[2]), abs(Y[1] - Y[3]))
* q(p) = min(15, d >> 2)
* s(p) = max(q(p-1), q(p), q(p+1)), where q(-1) = q(0) and q(N) = q(N-1)
* m(p) = max(s(p), m_prev(p) - 1), where m_prev(p) - 1 stops at 0

m_prev is the value that the previous output field of the channel wrote to
line L of the motion field. It is 0 when that field was black or did not
reach line L, and for the first field after a channel enable or a core
reset. A field has reached line L when the last pixel of line L has passed
the multipliers before the next output field start. A line that core skips
after a stall (see Underflow and realignment) is not reached, and neither
is the line whose pass the skip cuts. Core keeps the reached lines as a
count and one range of skipped lines, so when it skips twice in one field,
the lines between the two ranges are taken as not reached as well. m(p) is
written to line L of the motion field and weights both samples of pixel p.

Output fields
~~~~~~~~~~~~~

Each formatter (``asc_vout``) runs its own raster from the output raster
registers. A line is EAV, ``OUT_HBLANK`` blanking samples (0x200 and 0x040
alternately, chroma first), SAV, then 2 x ``LINE_PIXELS`` active samples.
A field is ``OUT_VBLANK0`` (F = 0) or ``OUT_VBLANK1`` (F = 1) lines of vertical
blanking (V = 1, blanking samples in the active part), then ``OUT_LINES``
active lines. Fields alternate F, and the first after a vout reset has F = 0.

At the first EAV of each field the formatter toggles its output field start
to core, and holds the field's F for the field. An output field start that
arrives while core is still producing the previous field ends that field:
its remaining lines are never produced, and the formatter blanks them. A
further start that arrives before core has taken the one before it is counted
as taken, and the field of the earlier start is abandoned without a line. Core
then selects the field set and phase, primes the line buffers and produces the
field's lines into the output FIFO. Each FIFO entry is one sample with a
start-of-line flag and a start-of-field flag (set on the first sample of
line 0). A start-of-field entry carries the F of its field in place of the
start-of-line flag, and core writes line 0 without the start-of-field flag
once it has seen the next output field start.

In active lines the formatter clips luma to 64 .. 940 and chroma to 64 .. 960.

Underflow and realignment
~~~~~~~~~~~~~~~~~~~~~~~~~

The formatter counts the lines of the field it displays (k, from 0) and the
lines of the FIFO's head entry (j, 0 at a start-of-field entry, one more at
each start-of-line entry). It discards head entries whose line is before the
next line to display. A start-of-field entry that reaches the head after the
SAV of the field's first active line is discarded as well, and the lines
behind it keep their places. A start-of-field entry whose F is not that of the
displayed field is discarded together with every entry behind it up to the
next start-of-field entry, so that a late line 0 never appears in the next
field. At the SAV of line k it shows the line if the
head entry is the start of line k, and otherwise sends blanking for the whole
line. If the FIFO is empty when a sample of a shown line is due, the
formatter sends blanking to the end of the line. Each line with blanking where it should have
shown samples counts one underflow event.

Every start-of-line entry that the formatter discards, and every shown line
that finds the FIFO empty, toggles the formatter's late-line signal to core.
Core then writes no further sample of its current line into the FIFO. The
line's pass waits for its fill data but not for credits, and its motion
values are still written.

The formatter also toggles a line signal at the SAV of every active line,
and core counts these from the output field start. From the count, the
time since the last SAV and the time between the last two SAVs, core knows
when the SAV of each later line comes. The priming time is ``LINE_PIXELS`` x
0.15 us + 8 us (see ``OUT_VBLANK1``), and core works with the priming time
less 2 us, which leaves room for the reads still in flight when the port
returns data.

A read stall is a time of more than 2.56 us (256 core cycles) in which a read
burst waits for data while the port could take a beat, and it ends with the
next beat that the port takes. Core skips the late lines instead of passing
them once the SAV of its next line to pass has gone by, before it has passed
line 0 of the field or within the priming time less 2 us after the end of a
read stall, and otherwise once the SAV of the line after its next line to
pass has gone by.

It cuts the running pass with a black last column, drops the pending line
and every fill burst not yet issued for the channel, and empties the
channel's fill rings when the bursts already issued have returned. When
the port returns data again, core moves the line plan to the first line
whose SAV comes at least the priming time less 2 us after the end of the
read stall, or after this moment where no read stall ended within the
priming time less 2 us before it. It primes the windows for that line as
at a field start and goes on from there. It does not skip again before the
pass of that line has started. This priming pass is not counted in
``ADVANCE_COUNT``.

For the lines it skips, core writes a skip entry, a start-of-line entry
whose value (1 to 63) is the number of lines skipped, and more entries for
more than 63 lines. If the skip takes line 0, the first skip entry is a
start-of-field entry and counts from line 0. The formatter moves its line
count on by that number and discards the entry without showing it. A real
line start below 64 is written as 64, which changes no output because the
formatter clips chroma to 64.

A long stall therefore costs only the lines that it covers and the lines
whose SAV comes within the priming time after it, and every later line
appears in its own place.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - domain
     - function
   * - adonara_sc
     - all
     - top level: reset synchronizers, crossings, units, scan ports
   * - asc_vin (x2)
     - vin
     - BT.656 parser, protection check, pair packing, overflow drop
   * - asc_async_fifo (x4)
     - two
     - Gray-pointer FIFO with both resets
   * - asc_csr
     - cfg, core
     - AXI4-Lite registers, committed copies, command toggles and their core
       side, sticky events, counters, interrupt
   * - asc_field_ctrl
     - core
     - field slots and history, field set and phase, output line schedule,
       window positions, pass and fill requests, coefficient fetch requests
   * - asc_fs_port
     - core
     - AXI4 manager: input line writes, fill reads, motion reads and writes,
       in-order return steering with a tag FIFO, error capture
   * - asc_line_store
     - core
     - eight ``asc_lb_port``, one per line-buffer macro, and the two channels'
       pass sequencers
   * - asc_coef_store
     - core
     - two coefficient macros, staging register, atomic commit, fetch into
       each channel's coefficient registers
   * - asc_interp
     - core
     - column registers, 11 multipliers, sums, blend, rounding, credits,
       output FIFO writes
   * - asc_motion
     - core
     - motion values and recursion
   * - asc_vout (x2)
     - vout
     - raster, clipping, timing codes, realignment, underflow events
   * - asc_sram_1024x64, asc_sram_512x64
     - core
     - macro wrappers (BM pins high, BIST pins low, A_DLY high)
   * - asc_clock_gate, asc_sync, asc_reset_sync
     - any
     - clock gate (sg13g2_slgcp_1), two-flop synchronizer, reset synchronizer

Line store
~~~~~~~~~~

Macro ``u_lb_cC_fI`` holds the window of field Fi of channel C. Its words:

.. list-table::
   :header-rows: 1

   * - words
     - content
   * - 0 to 719
     - pixel word p: bits 20j+19 to 20j hold the pair of window line j
       (j = 0 top), bits 63 to 60 zero
   * - 720 to 975
     - fill ring of 256 words, three pairs a word (pair k in bits 20k+19 to
       20k)
   * - 976 to 1023 (f0 and f1)
     - previous motion line, sixteen 4-bit values a word, value k in bits
       4k+3 to 4k

Each output line of a channel is one pass over its four macros. For every
pixel the pass reads one pixel word from each macro in the same cycle, drops
the n oldest lines of that macro's window, appends n new pairs taken from
its fill ring, sends the result to the interpolator and, when n is not 0,
writes it back to the same word in the next slot. The four macros of a
channel advance in lockstep and stall on one combined condition (credits
and the fill data of all four). At each output field start a priming pass
with n = 3 writes the first window of every field and sends nothing on.

Fill data for a pass are read in chunks of 48 pixels. For chunk k the fill
reads pixels 48k to 48k+47 of each new line of the macro in window order, one
8-beat burst a line, so that the ring holds the chunks in the order in which
the pass needs them. A chunk of one line is 16 ring words. A burst is issued
only when its ring has room for 16 words, and that room is reserved, so a
returned beat never waits for a pass or for the other channel. Each 128-bit
beat becomes two ring writes. A return buffer of a few beats absorbs the
difference between the port's rate and the macros' ring-write slots, and
``fs_rready`` falls only while it is full.

A macro has one port and serves four requests: pass read, write-back, ring
write and ring read (the motion line too in f0 and f1). Accesses to the pixel
words, the ring and the motion words never touch the same word, so their
order is free. The pass read and write-back of a channel have fixed slots in a
four-cycle frame (channel 0 issues a pixel on frame cycle 0, channel 1 on
cycle 2), ring writes take any free slot and have priority over ring reads
when the return buffer is more than half full.

Successive previous motion lines of a channel alternate between f0 and f1.
The next one is read while the current pass still runs, so that a pass does
not wait for a field-store round trip at its start.

The column bus carries, for each channel, the four 60-bit windows of the
pixel (240 bits, 480 in all), the pixel's previous motion value, and flags
for first pixel, last pixel, start of field and black.

Interpolator and credits
~~~~~~~~~~~~~~~~~~~~~~~~

The interpolator takes one sample a cycle, chroma then luma of one pixel of
channel 0, then of channel 1. The products are kept in carry-save form and
each carry-propagate addition has a stage of its own. A channel issues a
pixel only while it holds at least two credits: the free entries of its
output FIFO seen through the Gray synchronizer, less the samples in flight
from issue to the FIFO write. A sample that has been issued is never lost,
because its window has already been written back.

The motion detector holds pixel p until pixel p+1 of the same line has
arrived, or until p is the last pixel, and then releases both samples of p
to the blend.

Coefficient store
~~~~~~~~~~~~~~~~~

``u_coef_y`` holds the luma phase sets and ``u_coef_c`` the chroma sets,
128 sets of four words each, set i at words 4i to 4i+3. Tap k lies in bits
12k+11 to 12k of the set's 256 bits (word w holds bits 64w+63 to 64w). Bits
255 to 180 are stored as staged and are not used, and COEF_STAGE5 to
COEF_STAGE7 read back as written.

The host writes a whole set into the 256-bit staging register and commits it
with its index and macro. The commit writes the four words back to back. A
fetch reads the four words of a channel's luma and chroma sets into that
channel's coefficient registers, and is one access: a commit never starts
while a fetch runs, and a waiting commit goes before the next fetch. A line
therefore uses the old set or the new set, never a mix. A channel's
coefficient registers are reloaded only after its last pixel of a line has
passed the multipliers, and the fetch ends before the next pass starts, so
the interpolator's operand register takes the taps together with the sample.

Commands from cfg to core
~~~~~~~~~~~~~~~~~~~~~~~~~

A register write that core must act on (staging word, coefficient commit,
register commit) becomes a command: cfg holds the command's kind, address
and data in registers and toggles the command toggle. Core acts once on each
change of the toggle and returns the toggle's value on its acknowledge. cfg
completes the AXI4-Lite write (BVALID) only after the acknowledge, so one
command is in flight at a time and a write to the staging register can
never overtake a commit.

While either domain is in reset, and in the cycle after, core's copy of the
toggle is loaded from the toggle without acting on it. A reset of either
domain therefore never makes a command, whatever number of commands came
before it. A command write while core is in reset is answered with SLVERR.

A register commit for a channel copies that channel's raster and base
registers into its committed copy (in cfg). Core takes the committed copy into
its shadow registers at the channel's next output field start. After a core
reset or a channel enable it takes it at the first output field start that
core takes, and input fields that arrive before that are not stored.

Channel enables are held in core. Core takes them from CTRL in every cycle in
which cfg is out of reset and CTRL has been written since the last cfg reset,
and keeps them otherwise. CTRL reads back the enables that core holds. A cfg
reset therefore never stops a channel, and a core reset (which clears core's
copy) is followed by the enables that CTRL holds. A second commit before that field start replaces the first: the
field start takes the newest committed copy. A committed copy is changed
only by a commit, so a write after a commit is never taken without its own
commit.

Core events that cfg must see (input field incomplete, field-store error
response, line length error) stay set in core until cfg acknowledges them.

Pipelines and margins
---------------------

The 1024x64 macro gives read data 7.3 ns after its clock at the slow corner
(512x64: 6.4 ns). Read data is registered with no logic ahead of the
register. Two paths are one cycle by construction:

* the read-data register through the line-insert multiplexer to the same
  macro's data pins (write-back);
* the arbiter's grant state and ring fill level to the macro's enable and
  address.

The core_clk tree is built with a schedule, given with its derivation in
the physical design document (:doc:`physical`).

Throughput
~~~~~~~~~~

Both channels need 27 Msamples/s each during active lines, 54% of the
interpolator's rate. A pass at full rate takes 4 cycles a pixel, 2,880
cycles for 720 pixels, of a line period of about 6,350 cycles. Per output
line each line-buffer macro makes at most about 2,400 accesses (720 reads,
720 write-backs, 480 ring writes and 480 ring reads at n = 2), 83% of the
slots during a pass. Field-store traffic for 625 to 525 on both channels is
about 22% of the port's 100 M beats/s.

The fill ring of 256 words holds 16 chunks, over 380 pixels of fill at
n = 2. The output FIFO holds 16 pixels, the input FIFO 16 pixels and the
input write buffer two bursts of 24 pixels. The WREADY and RVALID stalls
that these ride through during an active line are derived in the
integration notes (:doc:`integration`).

Adonara-SC interface
====================

Every output that is not a constant field is driven by a flip-flop, and no
combinational path joins an input to an output. Every reset is active low and may be asserted at any
time. While a domain is in reset, no port of that domain accepts a transfer:
its ready and valid outputs are 0.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - core_clk
     - in
     - 1
     -
     - south
     - core clock, 100 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - south
     - core reset, also the reset of the controller's side of the ``fs_`` port
   * - fs_awaddr
     - out
     - 32
     - core_clk
     - south
     - write address, 16-byte aligned
   * - fs_awlen
     - out
     - 8
     - core_clk
     - south
     - beats - 1
   * - fs_awsize, fs_arsize
     - out
     - 3
     - core_clk
     - south
     - always 4 (16 bytes)
   * - fs_awburst, fs_arburst
     - out
     - 2
     - core_clk
     - south
     - always 1 (INCR)
   * - fs_awvalid / fs_awready
     - out / in
     - 1
     - core_clk
     - south
     - write address handshake
   * - fs_wdata
     - out
     - 128
     - core_clk
     - south
     - write data
   * - fs_wstrb
     - out
     - 16
     - core_clk
     - south
     - always all ones
   * - fs_wlast, fs_wvalid / fs_wready
     - out, out / in
     - 1
     - core_clk
     - south
     - write data handshake
   * - fs_bresp, fs_bvalid / fs_bready
     - in, in / out
     - 2, 1
     - core_clk
     - south
     - write response
   * - fs_araddr, fs_arlen, fs_arvalid / fs_arready
     - out, out, out / in
     - 32, 8, 1
     - core_clk
     - south
     - read address
   * - fs_rdata, fs_rresp, fs_rlast, fs_rvalid / fs_rready
     - in, in, in, in / out
     - 128, 2, 1, 1
     - core_clk
     - south
     - read data
   * - cfg_clk
     - in
     - 1
     -
     - north
     - register clock, core_clk divided by two upstream (phase in the
       integration notes)
   * - cfg_rst_n
     - in
     - 1
     - async
     - north
     - register reset
   * - csr_awaddr, csr_araddr
     - in
     - 12
     - cfg_clk
     - north
     - register byte address
   * - csr_awvalid / csr_awready, csr_arvalid / csr_arready
     - in / out
     - 1
     - cfg_clk
     - north
     - address handshakes
   * - csr_wdata, csr_wstrb, csr_wvalid / csr_wready
     - in, in, in / out
     - 32, 4, 1
     - cfg_clk
     - north
     - write data (byte strobes are honoured only as all or none: a write
       with any strobe clear is ignored and answered OKAY)
   * - csr_bresp, csr_bvalid / csr_bready
     - out, out / in
     - 2, 1
     - cfg_clk
     - north
     - write response
   * - csr_rdata, csr_rresp, csr_rvalid / csr_rready
     - out, out, out / in
     - 32, 2, 1
     - cfg_clk
     - north
     - read data
   * - csr_irq
     - out
     - 1
     - cfg_clk
     - north
     - level interrupt, IRQ_STATUS and IRQ_ENABLE not zero
   * - vin0_clk, vin1_clk
     - in
     - 1
     -
     - west
     - input sample clocks, 27 MHz
   * - vin0_rst_n, vin1_rst_n
     - in
     - 1
     - async
     - west
     - input resets
   * - vin0_data, vin1_data
     - in
     - 10
     - vinN_clk
     - west
     - BT.656 input
   * - vout_clk
     - in
     - 1
     -
     - east
     - output sample clock, 27 MHz
   * - vout_rst_n
     - in
     - 1
     - async
     - east
     - output reset
   * - vout0_data, vout1_data
     - out
     - 10
     - vout_clk
     - east
     - BT.656 outputs
   * - test_mode
     - in
     - 1
     -
     - north
     - scan test mode; bypasses reset synchronizers, 0 in operation
   * - scan_en
     - in
     - 1
     -
     - north
     - scan shift enable, 0 in operation
   * - scan_in
     - in
     - 12
     - each domain's clock
     - north
     - chain inputs: 0 to 7 core_clk, 8 cfg_clk, 9 vin0_clk, 10 vin1_clk,
       11 vout_clk
   * - scan_out
     - out
     - 12
     - each domain's clock
     - north
     - chain outputs, in the same order; tied to 0 in the RTL and stitched
       after placement

Field-store port
~~~~~~~~~~~~~~~~

The port is an AXI4 manager without ID signals, so every response returns in
order. Write data never leads its address: a burst's first W beat is sent no
earlier than its AW, and W beats follow AW order. Every burst is INCR of
16-byte beats with all strobes set, and never crosses a 2 KiB boundary. The
manager keeps ``fs_bready`` at 1. ``fs_rready`` falls only while the return
buffer is full, and never waits on a pass or on the other channel: every
read is issued against reserved room in its line-buffer ring, and ring
writes take priority in the macros while the line store's staging buffer
fills, so the return buffer always drains within a few cycles. An error response (SLVERR or DECERR) is
captured as described under IRQ_STATUS and FS_ERR_ADDR; the data of an
errored read beat is used as returned.

Register port
~~~~~~~~~~~~~

The port serves one transaction at a time. A write is taken when both
``csr_awvalid`` and ``csr_wvalid`` are 1, in one cycle. When a read and a
write are both waiting, the write goes first. Unmapped addresses read as 0 and
ignore writes, both with OKAY. A write to a read-only register is ignored
and answered with OKAY. A command write (COMMIT, COEF_STAGE,
COEF_COMMIT) is answered only when core has acted on it, and with SLVERR,
without effect, while core is in reset. A read of COEF_STAGE, FIELD_STATUS,
PHASE_STATUS, ADVANCE_COUNT or FS_ERR_ADDR while core is in reset returns 0
with SLVERR.

Registers
---------

Global registers. Reset values apply at cfg reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ID
     - RO
     - 0x41534301
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - 0: CH0_EN, 1: CH1_EN. Not committed. Reads return the enables that
       core holds, which follow the written value while cfg is out of reset
       and are kept through a cfg reset until CTRL is written again. Core
       stops a channel at the end of its current output line and then
       ignores its input and output field starts and forgets its field
       history. The channel's last field-store transfer ends within 100 us
       of the CTRL write that disables it, at a read latency of up to 1.0 us:
       the output line in progress (at most 1,440 samples, which the disabled
       formatter drains at 27 MHz in 53.3 us), then the fill reads already
       planned for the next line (up to 120 bursts, four in flight), which
       core drains, and the last motion and input writes. The input field in
       progress at a disable is incomplete and sets INCOMPLETE, not
       LINE_ERROR. While a channel is disabled its
       parser drops input without counting protection errors or overflows,
       and the formatter sends blanking without counting underflows. A
       disable clears no count of PHASE_STATUS or ADVANCE_COUNT. After an
       enable, the active lines before the first output field start that
       core takes count as underflow events.
   * - 0x008
     - COMMIT
     - WO, command
     -
     - 0: commit channel 0, 1: commit channel 1. Copies the channel's
       registers (0x100 block) into its committed copy. Reads as 0.
   * - 0x00C
     - STATUS
     - RO
     - 0
     - 0: COMMAND_BUSY, 1: CORE_IN_RESET
   * - 0x010
     - IRQ_STATUS
     - RW1C
     - 0
     - 0, 1: INCOMPLETE (an input field of channel 0, 1 was incomplete);
       2, 3: UNDERFLOW; 4: FS_READ_ERROR; 5: FS_WRITE_ERROR; 6, 7: PROT_ERROR;
       8, 9: OVERFLOW (input FIFO); 10, 11: LINE_ERROR (a line
       of wrong length or a field of wrong line count)
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 0
     - same bits as IRQ_STATUS
   * - 0x018
     - FS_ERR_ADDR
     - RO
     - 0
     - address of the first burst with an error response since core reset or
       the last rearm. The capture is rearmed by the write to IRQ_STATUS that
       leaves bits 4 and 5 both clear, and by a cfg reset, which keeps the
       address.
   * - 0x020, 0x024
     - UNDERFLOW_COUNT0, 1
     - RO, write clears
     - 0
     - 15:0: underflow events, stops at 0xFFFF
   * - 0x028, 0x02C
     - PROT_COUNT0, 1
     - RO, write clears
     - 0
     - 15:0: protection errors, stops at 0xFFFF
   * - 0x040 to 0x05C
     - COEF_STAGE0 to 7
     - RW, command
     - 0 (at core reset)
     - staging register bits 32i+31 to 32i
   * - 0x060
     - COEF_COMMIT
     - WO, command
     -
     - 6:0: set index, 8: 1 for the chroma macro. Writes the staging register
       to the set. Reads as 0.

Channel registers, channel C at 0x100 + 0x40 x C. The registers at offsets
0x00 to 0x24 are taken by the channel only through COMMIT: core at its next
output field start, the formatter at once (change them only while the channel
is disabled). The output field in progress when the formatter takes a new
raster may be cut short or irregular.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - bits
   * - 0x00
     - LINE_PIXELS
     - RW
     - 720
     - 9:0: pixels a line, a multiple of 48, 48 to 720
   * - 0x04
     - IN_LINES
     - RW
     - 288
     - 8:0: active lines of an input field, 1 to 288
   * - 0x08
     - OUT_LINES
     - RW
     - 243
     - 8:0: active lines of an output field, 1 to 288
   * - 0x0C
     - VSTEP
     - RW
     - 0x1301
     - 12:0: output frame line height in input frame lines, 12 fraction bits,
       below 2.0
   * - 0x10
     - FIELD_ORDER
     - RW
     - 0
     - 0: IN_F1_TOP, 1: OUT_F1_TOP
   * - 0x14
     - FS_BASE
     - RW
     - 0
     - 31:23: base of the eight field slots; bits 22:0 read 0
   * - 0x18
     - MO_BASE
     - RW
     - 0
     - 31:18: base of the motion field; bits 17:0 read 0
   * - 0x1C
     - OUT_HBLANK
     - RW
     - 268
     - 10:0: blanking samples between EAV and SAV, even, 4 to 2047
   * - 0x20
     - OUT_VBLANK0
     - RW
     - 19
     - 7:0: vertical blanking lines of a field with F = 0, 1 to 255. See
       OUT_VBLANK1 for the blanking that priming needs.
   * - 0x24
     - OUT_VBLANK1
     - RW
     - 20
     - 7:0: vertical blanking lines of a field with F = 1, 1 to 255. The
       time from a field's first EAV to the SAV of its line 0 must cover
       priming, which reads LINE_PIXELS / 4 fill bursts for the channel with
       at most four reads in flight on the port. At a read latency of 1.0 us
       that is LINE_PIXELS / 8 rounds of 1.08 us with both channels priming
       together, and with the motion read, the coefficient fetch and the
       start of the line-0 pass the host must allow LINE_PIXELS x 0.15 us +
       8 us, 116 us at 720 pixels (two lines of the 625 or 525 raster).
   * - 0x28
     - FIELD_STATUS
     - RO
     - 0 (at core reset)
     - sequence numbers of F0 (7:0), F1 (15:8), F2 (23:16), F3 (31:24) of the
       current output field
   * - 0x2C
     - PHASE_STATUS
     - RO
     - 0 (at core reset)
     - 2:0: field phase; 4: set valid; 15:8: output field starts that core
       has taken, modulo 256, black fields included; 23:16: input fields that
       core stores, complete or not, modulo 256. Core takes an output field
       start once it has finished or abandoned the previous field, and
       FIELD_STATUS, bit 4 and bits 2:0 follow once it has chosen the set and
       phase. Every output field start is counted, including one that arrives
       before core has taken the start before it, whose field then produces
       no line. FIELD_STATUS and bits 2:0 are undefined while bit 4 is 0.
   * - 0x30
     - ADVANCE_COUNT
     - RO
     - 0 (at core reset)
     - 15:0: passes in which the F0 or the F1 window moved by two lines,
       counted once a pass; 31:16: priming passes (fields with a valid set
       only); both wrap

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ring write and pass read or write-back on one line-buffer macro
     - different words; order free
   * - coefficient commit and a channel's fetch
     - a fetch in progress finishes first; a waiting commit goes before a
       waiting fetch. A line uses the old or the new set, never a mix.
   * - both channels' fetches
     - channel 0 first when both wait; order free
   * - staging write after a commit
     - not accepted (no BVALID for the commit) until the commit has written
       its fourth word
   * - second register commit before the field start
     - the newest committed copy is taken
   * - register write after a commit, before the field start
     - not taken until its own commit
   * - register read and write in the same cycle
     - write first
   * - host access while core is in reset
     - command writes and core-side reads return SLVERR with no effect;
       other registers behave as usual
   * - host access while cfg is in reset
     - not accepted (ready outputs 0)
   * - field-store transfer while core is in reset
     - none issued, none accepted

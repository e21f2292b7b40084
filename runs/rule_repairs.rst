Repairs of rule breaks at the ports
===================================

Runs at the block's ports on ``2933575`` (release 1.0's RTL) found legal
inputs whose results broke rules of the specification, the interface
document or the integration notes. Each cause was mended in the RTL and each
case became a test of the bench. The sign-off command allows the bench twelve
runs, so every test is a phase of an existing run, called after that run's own
scenario. The failing lines below are from the bench built with the RTL
before the mend and the testbench of the mend's commit. The RTL of all
mends together is that of ``19c95c0``, which the layout of this round was
built from.

.. list-table::
   :header-rows: 1

   * - break
     - cause
     - mend
     - test (run)
   * - a WREADY stall of 2.06 us, shorter than the 2.8 us W stall limit,
       set OVERFLOW and lost the rest of a line
     - ``asc_fs_port`` popped the input FIFO for every pair and dropped a
       pair whose burst still waited for W, so only the write buffer covered
       a stall
     - the FIFO head is popped only when its pair can be stored. The port's
       own overflow drop and its two event bits are gone, and OVERFLOW comes
       from the parser's input FIFO alone
     - ``stall_writes_in_line`` (conv525): 2.70 us stalls on both channels
   * - after a 65 us RVALID stall over a field start, every later field
       showed the previous field's line 0 and blanked the rest
     - ``asc_vout`` never discarded a start-of-field entry, so a late line 0
       waited for the next field while core's pass of it waited for credits
       behind it, and core took the next field start late
     - a start-of-field entry that reaches the head after the SAV of the
       field's first active line is discarded
     - ``stall_field_start`` (stalls)
   * - lines lost with no stall at 720 pixels (0.08 to 0.37 us latency), and
       under R stalls within the limit
     - ``asc_line_store`` gave up a pass's issue slots to ring writes for as
       long as the staging buffer was over half full, with no bound
     - the stall is out of the issue condition, and ring writes still take
       every free macro slot
     - ``line_rate`` (stalls)
   * - a line start waited a field-store round trip for its previous-motion
       line (144 pixels, ``OUT_HBLANK`` 34, 0.86 us)
     - ``asc_field_ctrl`` issued that read only after the previous pass had
       ended, into the one motion line of f0
     - motion lines alternate between f0 and f1, and the next one is read
       while the current pass runs
     - ``line_start`` (disable)
   * - after a disable, new registers and an enable, an input field was
       written to the old ``FS_BASE`` region with the old ``LINE_PIXELS``
     - ``loaded`` stayed set across a disable
     - a stop clears it, so core reloads its shadows at the first output
       field start that it takes, and stores no input field before that
     - ``reenable`` (disable)
   * - an input field that ended between the output field start and the
       slot scan became F0 with phase 7
     - the start was stamped at the toggle, the slots scanned later
     - a field ending after the stamp is no candidate for that start
     - ``late_field_end`` (reset_vout)
   * - an invalid set protected the slots it had found
     - ``found_mask`` stayed in the locked slots
     - an invalid set clears it
     - ``incomplete_parity`` (disable)
   * - a line of 2 x ``LINE_PIXELS`` + 1 samples passed as good
     - the parser dropped a chroma sample without luma at EAV unflagged
     - the parser marks the field's end entry, and the port sets LINE_ERROR
       and makes the field incomplete
     - ``odd_line_lengths`` (errors)
   * - the first field after a re-enable did not go to slot 0
     - a stop cleared the slot table but not the round-robin pointer
     - a stop resets it
     - ``reenable`` (disable)

Lines printed by each test before and after its mend:

::

   stall_writes_in_line  before  R9 error: IRQ_STATUS 00000100 shows OVERFLOW or INCOMPLETE after a WREADY stall of 2.70 us
                         after   BENCH PASS, 60 of 60 lines equal on each channel
   stall_field_start     before  R9 error: channel 1 output fields 8 and 9 show 0 of their 24 lines in place and 24 wrong after the read stall
                         after   all 24 (channel 1) and 20 (channel 0) lines in place
   line_rate             before  R4 error: channel 0 field 18 line 3 (bench reference) ends in blanking after 96 of 1440 samples
                                 R4 error: channel 0 field 19 line 3 (bench reference) ends in blanking after 638 of 1440 samples
                         after   R4 72 lines compared after the raster change
   line_start            before  R9 error: channel 1 field 30 line 3 (bench reference) is blank where samples were due
                         after   R4 187 lines compared after the raster change
   reenable              before  S7 error: the first input field after the enable of channel 0 went to slot 6, not slot 0
                                 S7 error: channel 0 wrote 15 bursts to its old FS_BASE region after the enable, the first at 00700000
                         after   slot 0, nothing written to the old region
   late_field_end        before  R9 error: channel 0 output field 7: FIELD_STATUS 01020304, phase 7, set valid 1; F0 is input field 4,
                                 which ended 1.13 us after the field start, where field 3 is the newest one ended by then
                         after   F0 is input field 3, ended 101.10 us before the field start, phase 7
   incomplete_parity     before  R9 error: channel 0 input field 22 went to slot 5 after slot 2, while the set of output field 26 was invalid
                         after   9 fields in slots 0 to 7 and then 0 again
   odd_line_lengths      before  R9 error: IRQ_STATUS 00000806 misses LINE_ERROR or INCOMPLETE after lines of 97 and 95 samples
                         after   R9 lines of 97 and 95 samples in input fields 8 and 10 flagged, IRQ_STATUS 00000c07

The line_rate and line_start phases change the rasters as a host does
(disable, registers, COMMIT, enable) after their run's own scenario. Their
"before" lines come from main's RTL with the mends' RTL reversed: both mends
for line_rate (case A at 0.28 us, then case B, RVALID held low for 10 us and
9 us at 1.0 us), and the motion-read mend alone for line_start (144 pixels,
``OUT_HBLANK`` 24, 1.0 us), since the commits before the other repairs fail
those runs earlier, in their own scenarios.

The reenable test first failed on the mended RTL as well, with PHASE_STATUS
counting one input field fewer than the bench. The cause was the bench's
prediction, which kept one disabled window per channel and closed it at the
CTRL write; the documents say that core stores nothing until the first
output field start that it takes after the enable. The prediction now keeps
every window and closes it there.

A probe of the same bench with 144-pixel lines, ``OUT_HBLANK`` 4 and a read
latency of 1.0 us on both channels lost lines 0 to 3 of one field. Priming
took 23.9 us there, because the port holds four reads in flight, and the
field had 22.5 us from its first EAV to the SAV of line 0. The interface
document now states the vertical blanking that priming needs. A first form of
the rule, LINE_PIXELS x 0.14 us + 4 us (24.2 us at 144 pixels), was too
tight: a draft of the line_start phase (144 pixels, ``OUT_HBLANK`` 24,
1.0 us, two blanking lines, 24.9 us to line 0's SAV) lost a line 0 of
channel 0. The rule now asks for LINE_PIXELS x 0.15 us + 8 us (29.6 us at
144 pixels); the phase runs with three blanking lines (35.5 us) and loses
nothing. The rule is derived from the four read tags and these two probes,
not proved.

The phases lengthen the stalls and disable runs. Sign-off's bench check on
``175a665`` (``signoff run --only lock,design,bench,coverage -j 3``) gave
``rtl_simulation_s`` 34.5 s for all twelve runs, under its 40 s, and
coverage of 98.7% of lines and 98.0% of branches. On a loaded machine the
same runs had taken 44.8 s of wall time (stalls 14.5 s, disable 8.4 s).
Smaller 720-pixel rasters did not show cases A and B, so the line_rate
phase keeps full lines.

Left open:

* with channel 0 at 720 pixels and 5 output lines, the bench read a motion
  value of 0 where 15 was due at line 4 of a field's motion line, at the
  next field start; whether the last motion write of a field comes late or
  the bench reads too early was not found, and the line_rate phase uses 6
  output lines;
* a line-0 pass that starts within about a pass latency of the next
  field's start can still place its start-of-field entry after that
  boundary, and the formatter would then show it as the next field's line 0
  once. No test reaches it. (Mended with the second set below.)

Layout of the repaired RTL
--------------------------

``make signoff`` at 12 threads of the RTL of ``19c95c0``, from a fresh
clone with an empty ``build/``. The stages up to and including the clock
trim ran with the flow of ``7d6d773``. The build was kept, and ``make
signoff`` in a clone of ``a97233a`` went on from it at the data round, since
every earlier stage has the same fingerprint under both flows; it was
stopped once the slew ECO had ended and started again in the same build at
``3f1c4ee``, which adds the route-fix stage after the slew ECO and changes
no earlier fingerprint. Times are those of each stage's stamp:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 63,992 cells (10:01)
   * - clock tree
     - stamp at 10:30
   * - global route
     - 0 overflow; on its estimate after repair, setup +0.217 ns and hold
       +0.080 ns (10:43)
   * - shift-mode hold
     - -0.071 ns before repair, 241 endpoints, 160 hold buffers (10:54)
   * - detailed route
     - 0 violations; antenna rounds found 90, 7 and 1 nets (11:53)
   * - clock trim
     - first extraction -0.518 ns setup, -0.026 ns hold (func, slow and
       fast); 29 clock buffers sized up; incremental route to 0 violations,
       antenna rounds 5 and 0 nets (12:27)
   * - data round
     - 1,179 cells added (1,009 hold cells), 4,389 nets rerouted; one
       Metal5 short left (18:15, see below)
   * - slew ECO
     - 4 cells, 8 nets rerouted; 0 violations, no antenna net (18:37)
   * - route fix
     - no violation in the slew ECO's report; database passed on (18:37)
   * - final, views
     - 18:49, 19:00

The data round on the flow of ``7d6d773`` (run of the session before, on
the same RTL) added 1,177 cells, 1,007 of them hold buffers, and rerouted
4,415 nets. Its incremental global route overflowed (186 there), which the
round keeps for the detailed router (``-allow_congestion``); the detailed
router reached 0 violations after about 64 iterations, and the first
antenna round found 147 nets. The repair's own reroute then marked the
guides across the overflow congested, and the detailed router refused them
with DRT-0352, so the stage stopped.

Two probes on this run's clock-trim database ran the data round's repairs
and its incremental global route with lower route reserves on Metal2,
Metal3 and Metal4-5 (the global route keeps 0.5, 0.3 and 0.05), then
stopped. Both added 1,179 cells and rerouted 4,389 nets:

.. list-table::
   :header-rows: 1

   * - reserves
     - overflow (Metal2 / Metal3 / Metal4 / Metal5)
     - largest overflow of an edge
   * - 0.4, 0.15, 0.0
     - 56 in all
     - 6 horizontal, 1 vertical
   * - 0.2, 0.05, 0.0
     - 50 (3 / 17 / 11 / 19)
     - 5 horizontal, 1 vertical

The reserves hardly move the overflow, so they stay as they are. The
incremental route itself marks no guide congested (0 of 783,019 guides on
the second probe's database). ``2fdfc1c`` therefore makes each detailed
route of the data round and of the slew ECO write such guides again
unmarked first, and leaves the wires to the router's and sign-off's rule
checks. Its data round started at 14:02. Its repairs took 9 minutes; its
detailed route went from 15,700 violations in the first iteration to 5 by
the 40th and ended at 15:13 with 1, a short between VDD and net23729 on
Metal5 at (1674.88, 960.66) um, in the mouth of the c1_f2 channel where the
first global route of this RTL had overflowed by 283. The round has no
step that removes a short that its detailed routes leave, so unless a later
route clears it, this layout fails sign-off's rule checks. Its first antenna
round found 123 nets; the antenna repair marked 2,531 guides congested,
the rewrite unmarked them, and the detailed router accepted them and
ended at 15:20 with the same short still in place (``route_drc_antenna_1``).
The second antenna round found 7 nets, and 197 guides were rewritten. That
run was stopped there, before the round wrote its database.

.. image:: repaired_rtl_clock_trim.png

The picture is the clock trim's database of that run, written as DEF by
``flow/write_def.tcl`` and drawn by ``flow/picture.py`` (the generators of
``make routed-picture``), with Metal5 in green and Metal4 in orange. The
short's point, (1674.88, 960.66) um, lies over the c1_f2 macro
(1,644 to 2,428 by 953 to 1,289 um in that database), 8 um above its
bottom edge, where its pins are, and 31 um in from its west edge: at the
mouth of the fourth channel from the top on the east side, which that
macro's pins face, where it meets the centre band.

The short and the 283 of the first global route lie at the mouth of the
c1_f2 channel; where the data round's own overflow lies was not read. The
round's hold buffers were counted in 200 um bins on the second probe's
database and are spread over the core (at most 167 of 3,555 hold cells in
one bin), so which changed nets crowd that mouth was not found.

Data round, slew ECO and route fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The data round was run again from the kept clock-trim database with the flow
of ``a97233a``, whose data round differs from that of ``2fdfc1c`` only in
where the route wrappers live, and repeated it exactly: 1,164 weak drivers
sized, 1,009 hold cells, 1,179 cells added, 4,389 nets rerouted, the same
violation count in every one of the detailed router's iterations, and the
same short after the detailed route and after both antenna rounds (123 and
7 nets; the third found none). Its three detailed routes ran 58, 47 and 45
iterations, the antenna rounds' routes mostly on that one short, and the
round took 1 h 31 min beside other work. Its last report (``route_drc_antenna_2``)::

   violation type: Short
   	srcs: net:VDD net:net23729
   	bbox = (1674.8800, 960.6600) - (1675.0800, 962.8600) on Layer Metal5

The route-fix stage of ``3f1c4ee`` takes the wires off the nets that such a
violation names and off the signal nets whose route guides cross a window
of 10 um around it (20 and 30 um in later rounds), lets the incremental
global route give them new guides, and routes them again with the rest in
place. Two trials at 3 threads, outside the build:

.. list-table::
   :header-rows: 1

   * - database and report
     - nets rerouted
     - router's violations by iteration
     - result
   * - clock trim's, with a report naming the short's box
     - 9
     - 51, 2, 0
     - 0 violations, no antenna net
   * - the data round's, with its own last report
     - 16
     - 245, 20, 22, 12, 12, 9, 9, 9, 9, 0
     - 0 violations, no antenna net

In the run itself the slew ECO came first. It buffered ``test_mode`` at its
pin (2.574 ns of slew), moved 5 flops on 3 clock nets behind a buffer, and
rerouted 8 nets; its detailed route read 181, 11, 1 and 0 violations, and
its antenna round found no net. Each detailed route checks the whole
layout, and this one no longer reported the short, so the route-fix stage
found no violation in the slew ECO's report and wrote the database on
unchanged (24 s). Which of the slew ECO's changes let the router clear the
short was not read. Sign-off's rule checks judge the final layout below.

Final database and checks
~~~~~~~~~~~~~~~~~~~~~~~~~

The final stage's report reads functional setup +0.573 ns (core_clk, slow
corner) and hold +0.037 ns (core_clk, fast corner). OpenSTA there counts
antenna diodes as fanout and lists 16 drivers over 8 pins (up to 24, 18 of
them diodes); sign-off counts diodes as capacitance and its ``electrical``
passes.

``make own-checks`` on that database: the chain flush (12 chains, 3,530
shift cycles), the three four-state runs, the hold-buffer share (3,555 cells,
58,052 um2, 3.37% of 1,722,198 um2) and the timing models pass, and every
self-test fails its damaged copy. Two checks fail::

   FAIL utilization 52.6%, more than 0.5 points from 52.0%
   FAIL core_clk insertion with the late derate over 3.0 ns: 21 of 13870 sinks, latest u_line_store.u_lbp_c0_f0.last_pairs[0]$_DFF_P_/CLK at 3.191 ns
   FAIL core_clk skew 0.667 ns among unscheduled sinks, over 0.6

The port registers read 2.534 to 2.947 ns with the early and late derates,
so the 2.5 ns floor that the skew schedule now judges with the early derate
is met (release 1.0 read about 2.45 ns so derated). The utilization grew
from release 1.0's 52.2% with the repaired RTL (63,992 cells after synthesis
against 63,076) in the core frozen at RTL freeze. The 21 late sinks sit
behind the slew ECO's slow-sink buffers (4), the leaves of the c0_f0
line-buffer port's gated trees (12), and the clock trim's pad and far-sink
buffers (5); the latest unscheduled sink, a c1_f2 port flop at 2.963 ns, alone
takes the skew over 0.6 ns. No clock ECO was tried on this database. Both
misses stand in ``signoff/pending``.

The full sign-off run on that database (``signoff run -j 8 --record``, whose
figures are in ``runs/signoff.csv``) ended::

   PASS  drc          3 of 3 items passed, 8345 s
   figures: ... setup_slack_ns=0.57335 hold_slack_ns=0.039335 ...
   SIGNOFF FAIL adonara_sc (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record

Timing, electrical, clocks, routing, antenna, DRC, LVS and IR drop passed,
so the layout itself meets sign-off's checks; the failed check is the
bench's mutant score (record of the mutant survivors).

.. image:: repaired_rtl_routed.png

The picture is the final DEF of this run, drawn by ``flow/picture.py``
(``make routed-picture``).

Second set of repairs
---------------------

Runs at the block's ports on the RTL of ``19c95c0`` found four more rule
breaks. Each mend is in the RTL that the next layout is built from, and each
test is again a phase of an existing run. The "before" lines come from the
bench of the mend's commit built with the RTL of ``19c95c0``.

.. list-table::
   :header-rows: 1

   * - break
     - cause
     - mend
     - test (run)
   * - a late line 0 was shown in the next field, and two output field
       starts under one R stall became one, with m_prev taken from the field
       two before
     - ``asc_vout`` took a start-of-field entry as stale only while
       ``next_line`` was not 0, which is true again after the next field's
       first EAV; ``asc_field_ctrl`` kept one pending start and took it only
       when idle, so a second start landed on the first and ``reach`` of the
       field before was kept
     - a start-of-field entry carries the F of its field in the start-of-line
       bit, and the formatter discards it unless F is the displayed field's;
       line 0 goes out without the start-of-field flag once core has seen a
       newer start; a start that lands on a pending one is counted in
       PHASE_STATUS and clears ``reach``. No flop is added
     - ``late_field_start`` (reset_cfg)
   * - an input field that started during the slot scan took a slot of the
       set that the scan then chose
     - during ``SEQ_SCAN`` the locked slots were only those found so far
     - the set of the last start stays locked until the scan has chosen the
       next one
     - ``slot_scan_race`` in ``field_start_races`` (conv625)
   * - a motion read went out before the previous field's write of that line
       had its response, and returned the old beat
     - ``asc_fs_port`` issued motion reads without regard to the channel's
       queued or unanswered motion writes
     - a motion read waits while a motion write of its channel to the same
       line is queued or has no response (one flop a channel); a monitor
       checks every motion read of every run
     - ``motion_read_order`` in ``field_start_races`` (conv625)
   * - after a long R stall, lines after the stall were lost while core
       produced the late lines
     - the formatter discards late entries one sample per ``vout_clk``
       cycle, and core's passes waited for the credits of those entries, so
       core produced late lines at the display rate
     - every start-of-line entry that the formatter discards, and every
       shown line that finds the FIFO empty, toggles a late-line signal to
       core (``u_sync_late``), and core writes no further sample of its
       current line. The pass still runs and writes its motion, but waits
       for no credit
     - ``stall_catch_up`` (disable)

Lines printed by each test before and after its mend:

::

   late_field_start   before  R9 error: channel 1 output field 14: PHASE_STATUS 000e0d15 counts 13 output field starts taken 6.0 us after the start, 14 are due
                              R2 error: channel 1 motion of field 14 line 0 pixel 0 is 14, expected 0
                              R9 error: channel 0 output field 24 shows 0 of its 4 lines after the read stall
                              BENCH FAIL (16 errors)
                      after   R9 channel 0 output field 24 shows all 4 lines after the read stall
   slot_scan_race     before  R9 error: channel 1 input field 22, first pair -125 ns from an output field start, went to slot 0 of the set in slots 0 1 4 5
                      after   R9 channel 1 input field 22, first pair -125 ns from an output field start, went to slot 2 past the set in slots 0 1 4 5
   motion_read_order  before  R2 error: channel 0 motion read of line 0 at 957.43 us went out while the write at 01000000, AW at 954.50 us, waited for its response
                      after   R2 the read of motion line 0 went out 0.04 us after the response of the write it follows
   stall_catch_up     before  R9 error: channel 0 output field 39: 1 of the lines from line 5 are not in place after the read stall, although core had time to pass the late lines before them
                      after   R9 channel 0 output field 39: 2 late lines lost after the read stall, every line from line 5 in place

The late_field_start phase reaches case (a) only for stall ends within about
0.1 us of 4.2 us before the next field start, found by a sweep from 6.5 to
3.6 us in 0.1 us steps on the RTL of ``19c95c0``. The phase uses three ends
80 ns apart, and a change of core's timing can move that window away from
them, so that the phase passes without reaching the case. The slot_scan_race
phase likewise depends on a scan window of about -160 to -90 ns from the
input field's first pair. The motion_read_order case showed no wrong output
line on the old RTL, because the old and new motion values coincided; only
the port monitor caught it. The first form of its mend compared two bits of
the line and failed the stalls run's S2 check, since reads were held on
writes four lines away; the mend compares all nine bits.

The stall_catch_up phase first required every line whose SAV came later
than LINE_PIXELS x 60 ns + 1 us per late line after the stall, and still
failed with the mend (one line lost). A monitor in a copy of the bench
showed that the late passes waited only for fill data, never for credits,
and that the port kept four reads in flight, 18 of 40 of them for channel 1.
The 60 ns per pixel was the ring's drain rate, not the port's delivery rate.
The phase now derives its allowance from the port's figures in the
integration notes (four reads every 1.08 us at 1.0 us latency, two to each
channel while both read, one motion read and one fill burst per new window
line and 48-pixel chunk), and the specification and integration notes now
say that a long stall also costs the lines whose SAV comes before core has
passed the late lines ahead of them. A mend that skipped late lines
altogether would lose fewer lines, but it would leave holes in the motion
that the next field reads, and it was not tried. The stalls run's S2 check
accepts the line after the cut line either lost or in place, since core now
drops the rest of the cut line.

Mutant 24 of the last full sign-off run (``late_mask`` of channel 0 never
reset) is equivalent to the RTL (``runs/mutant_survivors.rst``). The
reset_core run now checks the rule that it would touch, and that check
passes on the mutant as on the RTL.

The bench's twelve runs took 97 to 101 s of wall time in all on the shared
machine with these phases, against 40 s; they were not timed alone.

Left open from the first set: the motion value of 0 at 720 pixels and 5
output lines is not explained, though a motion read that overtook its write
(the third break above) would give it; it was not run again.

Layout of the second set
------------------------

``make signoff`` at 12 threads of the code of ``83307b3`` (the RTL of the
first two sets of repairs, the larger core, the Metal3 reserve of 0.25 and
the late clock step), from a fresh clone with an empty ``build/``, started at
02:13 and ran to the views at 06:49. The own checks and the full sign-off
run followed in the next session on the same build (stamps are
content-hashed, so no stage was redone). Times are those of each stage's
stamp:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 64,046 cells, 1,187,748 um2 (02:14)
   * - placement, repair, clock tree
     - 02:27, 02:30, 02:53
   * - global route
     - 0 overflow; after the route repair (503 hold buffers) setup
       +0.046 ns and hold +0.080 ns on its estimate; 1,695,863 um2 of
       standard cells (03:04)
   * - shift-mode hold
     - -0.065 ns before repair, 125 hold buffers (03:17)
   * - detailed route
     - 0 violations; antenna rounds found 91, 2 and 0 nets (04:15)
   * - clock trim
     - first extraction -0.030 ns setup, -0.055 ns hold (func, slow and
       fast); 34 clock buffers sized up, 61 delay buffers bypassed, 84 pads
       on 77 nets, 18 sinks still outside their windows, core mean
       2.502 ns; 8 far flops behind a buffer; incremental route to 0
       violations, antenna rounds 4 and 0 nets (04:48)
   * - data round
     - 937 hold cells, 1,132 cells added in all, 4,490 nets rerouted;
       detailed route 0 violations after the antenna rounds (05:40)
   * - slew ECO
     - ``test_mode`` buffered at its pin (2.450 ns of slew before), no slow
       clock sink; 2 nets rerouted, 0 violations (06:01)
   * - route fix
     - late clock step: 0 core_clk sinks over their limit, nothing changed;
       0 violations in the last report, nothing to reroute (06:21)
   * - final, views
     - setup +0.235 ns, hold +0.067 ns (func); 1,731,435 um2 of standard
       cells (06:36, 06:49)

The full sign-off run (``signoff run -j 8 --record``) on that database:

::

   PASS  slack        36 of 36 items passed, 1113 s
   PASS  mutants      2 of 2 items passed, 4225 s
   PASS  drc          3 of 3 items passed, 7677 s
   SIGNOFF PASS adonara_sc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.235 / +2.780 / +3.904 ns (func, slow, typical and
fast), +1.515 / +5.036 / +6.958 ns (shift); hold +0.280 / +0.148 /
+0.064 ns (func), +0.246 / +0.134 / +0.064 ns (shift); clock-pin slew
133.8 ps at the typical corner; IR drop 0.077% on VSS, 0.060% on VDD; DRC 0
violations; mutants 26 of 30 (survivors 0, 11, 24, 27) and 19 of 20 in
control logic (survivor 95); coverage 99.0% of lines and 98.1% of branches;
power 43.6 mW on the workload. ``runs/signoff.csv`` holds the figures that
the run recorded.

The own checks on the same database (``make own-checks``) failed the
floorplan check alone:

::

   core 2426.88 x 2426.76 um, aspect 1.000, cells 1731435 um2, macros with halos 2594341 um2, utilization 52.5%
   FAIL utilization 52.5%, more than 0.5 points from 52.0%
   core_clk insertion with the late derate, every sink  at most 3.0 ns   2.962 ns               met
   skew among unscheduled sinks, core_clk               at most 0.6 ns   0.514 ns               met
   hold buffers: 3347 cells, 54655 um2, 3.16% of 1731435 um2 of standard cells (limit 8%)
   FLUSH PASS 12 chains, 3532 shift cycles

The model check, the four-state runs and every self-test passed.
``runs/wider_die.rst`` follows the utilization miss. The picture
``runs/second_set_routed.png`` is the final DEF of this run.

Third set of repairs
--------------------

Runs at the block's ports on the RTL of ``83307b3`` found two more rule
breaks. Both mends are in the RTL of the next layout, and each test is a
phase of an existing run. The "before" lines come from the bench of the
mend's commit built with the RTL of ``83307b3``.

.. list-table::
   :header-rows: 1

   * - break
     - cause
     - mend
     - test (run)
   * - after a long R stall, lines whose SAV came well after the stall were
       still lost while core passed the late lines (channel 0 lost lines 3
       to 8 at 720 pixels after a stall of two line periods)
     - field control passed every late line in order, and each late line
       read its new window lines of every macro before the next line could
       start
     - the formatter toggles a line signal at every active SAV
       (``u_sync_line``, a declared crossing), and field control counts the
       lines due and measures the line period. Once the line after core's
       next line is due, core drops the pending line and its unissued
       bursts, cuts the running pass, and when data flows again primes the
       first line whose SAV is at least the priming time less 2 us away. A
       skip entry in the output FIFO moves the formatter's line count on.
       Skipped lines and the cut line count as unreached (one range a
       field), so they read m_prev 0 in the next field. 305 flops once
       made cheaper (``runs/wider_die.rst``)
     - ``stall_catch_up`` (disable), now judging the rule itself: every
       line whose SAV comes the priming time or more after a stall is in
       place; a second stall of 3.5 line periods at 144 pixels
   * - with four or more input fields between two output field starts, an
       input field that started during the slot scan overwrote the newest
       complete field
     - the last set stayed locked through ``SEQ_SCAN`` and ``SEQ_SETUP``,
       so all eight slots were locked when the new set shared none of the
       last set's slots, and the search fell back to the newest field's
       slot
     - the last set is released once the scan has found the four fields of
       the new set
     - ``found_set_races`` (conv625)

Lines printed by each test before and after its mend:

::

   stall_catch_up     before  R9 error: channel 0 output field 40: 3 of the 3 lines from line 7 are not in place, although their SAV came 29.6 us or more after the read stall
                              R9 error: channel 1 output field 34: 3 of the 3 lines from line 3 are not in place, although their SAV came 29.6 us or more after the read stall
                      after   R9 channel 0 output field 40: 5 late lines lost after the read stall, all 3 lines from line 7 in place
                              R9 channel 1 output field 34: 3 late lines lost after the read stall, all 3 lines from line 3 in place
   found_set_races    before  R9 error: channel 0 input field 58, first pair -97 ns from an output field start, went to slot 3 over field 57, F0 of the set in slots 3 2 1 4
                              R9 error: channel 0 output field 36: FIELD_STATUS 11141516, phase 7, set valid 1; F0 is input field 56, which ended 25.80 us before the field start, where field 57 is the newest one ended by then and the phase is 0 to 0
                      after   R9 channel 0 input field 58, first pair -97 ns from an output field start, went to slot 5 past the set in slots 3 2 1 4, field 53 at -134 ns to slot 3 of its set
                              R9 channel 0 output field 36: F0 is input field 57, ended 6.25 us before the field start, phase 2

The specification and the integration notes again say that a long stall
costs only the lines that it covers, with those whose SAV comes within the
priming time after it, and that every later line appears in its place. The
bench's motion model takes lines that were neither shown nor given a motion
beat, with a partly written line just before them, as one unreached range;
the stalls run's stall of 34.1 us at a field start of channel 1 makes core
skip lines 0 to 3 there, and the next field is compared in full, motion
included.

The found_set_races phase shifts one input field a field later by one input
sample at a time, from about 200 ns before an output field start, and fails
unless it sees a field land after the fourth find (a field outside the new
set right after one that went into it) within eight tries. It reaches the
case because the part of the scan after the fourth find (about 50 ns) is
longer than one input sample (37 ns). It sets a write latency of 2 core
cycles, since its judge of the chosen set assumes a field's end stamp
within 1 us of its last sample.

Left open:

- A second skip in one field widens the unreached range over the lines
  between the two skips, and those lines read m_prev 0 in the next field
  although they were reached. The specification's Motion section states it.
- Core aims at the priming time less 2 us, from when data flows again. With
  a read latency above the integration notes' 1.0 us, priming can outlast
  that, and core may skip again after each line that it skips to. Not run.
- Case A of the report (720 pixels) is not one of the bench's runs. The
  phase runs the case at 144 pixels, and ``make catch-up-study`` runs case
  A (below).
- The crossing of ``u_sync_line`` is judged by sign-off's crossings check on
  the layout, which had not run on this RTL when this record was written.

With both phases the disable run ends at 4,345.9 us (154.1 us later) and
conv625 at 1,882.5 us (679 us later). The twelve runs took 104 to 106 s of
wall time in all on the shared machine, against 40 s.

Case A at the full raster
~~~~~~~~~~~~~~~~~~~~~~~~~

Case A is the 720-pixel case in which channel 0 of ``83307b3`` lost lines 3
to 8 after a stall of two line periods. ``make catch-up-study`` runs it on
the RTL of ``5b9287c``. The target builds the bench with the sign-off
command's Verilator options, the kit's SRAM models and a functional model of
the kit's clock gate, runs the bench's ``catch_up_full`` arm, which is not
one of the sign-off command's twelve runs, and fails unless the run ends
with BENCH PASS. ``STUDY_RTL`` gives other RTL files.

The arm starts as the disable run does (case ``bars_moving``, every
coefficient set loaded) and changes both rasters to those of case A:
``LINE_PIXELS`` 720, ``OUT_LINES`` 20 and ``OUT_VBLANK0`` and
``OUT_VBLANK1`` 2 on both channels, ``VSTEP`` 0x1301 and 0x0D80,
``OUT_HBLANK`` 268 and 280, 26 and 19 input lines. The read latency is 93
core cycles, so that the last beat of an 8-beat fill burst comes 1.0 us
after its AR, as the integration notes count it. The stall_catch_up phase
keeps 100 cycles, where the first beat comes at 1.0 us. Once both channels
show a valid field set, RVALID is held low once in each of four
consecutive output fields of channel 0, and each stall is judged by the
judge of stall_catch_up: in the field in which the stall ends, every line of
either channel whose SAV comes the priming time (116 us at 720 pixels) or
more after the stall must be in place.

.. list-table::
   :header-rows: 1

   * - stall (channel 0)
     - channel 1 at its start
     - ``5b9287c`` (main)
     - ``83307b3``
   * - 127.1 us (2.0 line periods) from 26.7 us after the SAV of line 2
     - line 6
     - channel 0 cuts line 3, loses lines 4 to 6 and shows lines 7 to 19;
       channel 1 loses 3 lines and shows lines 11 to 19
     - channel 0 also loses line 7
   * - 101.7 us (1.6) from 10.0 us after the SAV of line 6
     - line 10
     - channel 0 loses 3 lines and shows lines 10 to 19; channel 1 loses 2
       and shows lines 14 to 19
     - channel 0 also loses line 10
   * - 114.4 us (1.8) from 40.0 us after the SAV of line 10
     - line 14
     - channel 0 loses 4 lines and shows lines 15 to 19; channel 1 loses 2
       and shows lines 18 and 19
     - as on main
   * - 139.8 us (2.2) from 5.0 us after the SAV of line 3
     - line 6
     - channel 0 loses 4 lines and shows lines 8 to 19; channel 1 loses 4
       and shows lines 11 to 19
     - channel 0 also loses line 8

Lines printed by the two runs, among them:

::

   5b9287c   R9 channel 0 output field 11: 4 late lines lost after the read stall, all 13 lines from line 7 in place
             R9 channel 1 output field 10: 3 late lines lost after the read stall, all 9 lines from line 11 in place
             R9 channel 0 output field 12: 3 late lines lost after the read stall, all 10 lines from line 10 in place
             R9 channel 0 output field 13: 4 late lines lost after the read stall, all 5 lines from line 15 in place
             R9 channel 0 output field 14: 4 late lines lost after the read stall, all 12 lines from line 8 in place
             R2 error: channel 0 motion of field 11 line 3 pixel 512 is 0, expected 15
             R2 error: channel 0 motion of field 12 line 6 pixel 608 is 0, expected 15
             BENCH FAIL (6 errors)
   83307b3   R9 error: channel 0 output field 11: 1 of the 13 lines from line 7 are not in place, although their SAV came 116.0 us or more after the read stall
             R9 error: channel 0 output field 12: 1 of the 10 lines from line 10 are not in place, although their SAV came 116.0 us or more after the read stall
             R9 error: channel 0 output field 14: 1 of the 12 lines from line 8 are not in place, although their SAV came 116.0 us or more after the read stall
             BENCH FAIL (3 errors)

On main every stall meets the rule on both channels. The target still
fails on main, because the bench's motion check fails on the lines whose
passes the skips cut (line 3 of field 11 and line 6 of field 12, each with
two more pixels reported). A copy of the bench that prints every motion
line showed that a cut pass writes only the motion beats that closed before
the cut (16, 19, 19 and 13 of 23 beats in the four stall fields) and leaves
the rest of the line as the field before wrote it. The check compares every
line whose first beat was written in the field, so it fails wherever those
old beats differ from the new motion (208 and 112 pixels). In field 13 the
old beats agreed, and the motion of field 14 is not checked before the run
ends. The specification (Motion) takes a cut line as not reached, so the
next field reads m_prev 0 for it, and the bench's m_prev prediction already
takes a line not written in full ahead of skipped lines as not reached.
Every line that the next fields showed was equal to the bench's. The
specification does not say what a cut pass writes to the motion field, and
neither the check nor the documents were changed, so this stays open. The
stall_catch_up phase did not show it. The disable run ends before the motion
of its second stall field is checked, and why its first stall passes the
check was not read.

On ``83307b3`` three of the four stalls leave one line of channel 0 out of
place after the priming time, and channel 1 meets the rule. The copy of the
bench that prints every judged line names them: line 7 of field 11, line 10
of field 12 and line 8 of field 14, whose SAVs came 164.0, 142.5 and
173.0 us after their stalls. The case as first seen lost lines 7 and 8,
164 and 228 us after the stall. The study shows line 8 of field 11 in
place, and the cause of that difference was not read.

Both runs end at 15,272.3 us of simulated time (1,527,231 core cycles).
About 10 ms of it goes to the case's start, the raster change and the four
input fields that each channel needs for a valid set, and the four stall
fields take about 5.3 ms. The runs took 47.0 and 53.7 s (main, twice) and
48.7 s (``83307b3``) of wall time on one core beside other work, and each
Verilator build about 8 min at 4 jobs.

Not covered: the judge takes only the field in which a stall ends, so the
first lines of the next field are not judged, and the third stall judges
only 2 lines of channel 1. The stalls are placed by channel 0's lines, and
channel 1's lines follow from the two rasters' phase. The motion reads of
23 beats end about 1.15 us after their AR. Each stall ran once, with one
seed.

Fourth set of repairs
---------------------

Runs at the block's ports on the RTL of ``5b9287c`` found lines lost after a
long R stall although their SAV came later than the priming time after it.
The mend is in the RTL of ``eb94128``, and a fault of the motion write queue
that the mend made reachable in the bench is mended in ``6839003``. Both are
in the RTL of the next layout. The test is a phase of the stalls run
(``d7df3bc``, ``cc73d35``).

.. list-table::
   :header-rows: 1

   * - break
     - cause
     - mend
     - test (run)
   * - case A: core one line behind after a stall of 1.8 line periods at 720
       pixels never skipped, passed each late line after its SAV and blanked
       channel 0's line 8, whose SAV came 128.4 us after the stall. Case B: a
       stall over a field start at 48 pixels ended 5.9 us before line 0's
       SAV; core skipped at that SAV and aimed at the priming time after the
       skip, so it blanked line 1, whose SAV came 18.3 us after the stall
     - field control decided a skip only once the line after its next line
       was due (or line 0 before line 0 was passed), and counted the skip's
       target from the end of the drain, not from the end of the stall
     - the field-store port marks the end of a read stall, a time of more
       than 256 core cycles in which a burst waits for data while the port
       could take a beat. Within the priming time less 2 us after it, core
       skips as soon as its next line's SAV has gone by, and each skip in
       that window aims at the priming time less 2 us after the stall's end
     - ``stall_skip`` (stalls): case B as reported, case B at 48 pixels on
       both channels (``OUT_HBLANK`` 52, 7 lines), and case A at 720 pixels
       with a 93-cycle read latency, each judged on both channels
   * - with the stall_skip phase after line_rate, channel 0 showed only blank
       lines for the rest of the run after the stall over its field start,
       and a motion beat of the 720-pixel raster (line 0, beat 22) was
       written 0.8 ms after the change to 48 pixels
     - a motion beat that closed while both entries of the channel's beat
       queue waited overwrote the entry at the write pointer and moved the
       pointer on, so the two pointers lost step and an entry waited unseen.
       The stalls run's 30 us W stall filled the queue 15 times. A waiting
       entry holds every motion read of its line, so core waited for good
       on the motion read of a line that the stray entry named
     - a beat that closes while the queue is full is dropped, and the
       pointers stay in step; the integration notes already allow a W stall
       far beyond the limit to lose a motion write
     - stalls: the stall_skip phase with the queue's old behaviour fails on
       "motion write burst at 01002560 addresses line 18 of 6" and on motion
       values of reached lines; the same change was mutant 20 of a sign-off
       mutants run on ``6839003`` with the bench before the phase, and
       survived there

The bench needed two changes for the phase. The motion check compared the
line whose pass a skip cut, which the cut pass writes only up to the cut
and the specification takes as not reached, so such a line (motion written
in part, not shown in full, and the next line without a motion beat and not
shown in full) now reads m_prev 0 in the next field and is left out of the
check. A copy of the RTL that flips one bit of a reached line's motion beat
still fails with "R2 error: channel 0 motion of field 69 line 12 pixel 192 is
14, expected 15". The field set of a field whose start came under a stall is
read once PHASE_STATUS counts that start, since core takes it only after its
held pass ends. The S2 phase's 14.2 us stall inside a fill burst now makes
channel 0 skip, which the bars_moving case does not model, so that phase
leaves channel 0's case at the stall (5 lines lost there where 7 were).

Lines printed by the phase with the RTL before the mends (``86a65e3``) and
after them:

::

   before  R9 error: channel 0 output field 30: 1 of the 2 lines from line 1 are not in place, although their SAV came 15.2 us or more after the read stall
           R9 error: channel 1 output field 27: 1 of the 1 lines from line 1 are not in place, although their SAV came 22.4 us or more after the read stall
           R9 error: channel 0 output field 60: 1 of the 5 lines from line 2 are not in place, although their SAV came 15.2 us or more after the read stall
           R9 error: channel 0 output field 69: 1 of the 11 lines from line 8 are not in place, although their SAV came 116.0 us or more after the read stall
   after   R9 channel 0 output field 30: 1 late lines lost after the read stall, all 2 lines from line 1 in place
           R9 channel 1 output field 27: 1 late lines lost after the read stall, all 1 lines from line 1 in place
           R9 channel 0 output field 69: 3 late lines lost after the read stall, all 11 lines from line 8 in place
           R9 channel 1 output field 65: 3 late lines lost after the read stall, all 10 lines from line 11 in place

In field 69 channel 0 skipped at 13,715.93 us, 1.2 us after the stall ended
(next line 6, 7 lines due), and channel 1 at 13,719.08 us. ``make
catch-up-study`` now ends with BENCH PASS: its four stalls meet the rule on
both channels, and the lines that its skips cut are no longer compared.

The stalls run took 28.9 to 33.7 s of wall time alone on the study build,
against 7.9 s before the phase; about 25 s of it is the 720-pixel case, which
waits 8.3 ms of simulated time for valid sets. Sign-off's bench check on the
commit of the phase read 79 s for the twelve runs.

Left open:

- A skip in the window after a stall is decided when the next line's SAV
  has gone by. Where that happens late in the window, the target line can be
  less than the priming time away, and core can lose it and the line after.
  No run has shown it.
- The bench's case B variant with ``OUT_HBLANK`` 58, 4 lines and vertical
  blanking of 6 lines did not fail on the old RTL when run alone, and is not
  in the phase.
- The phase uses input lines of about 40 us (``in_hblank`` 976 and 880) so
  that no input field starts between a channel enable and the first output
  field start that core takes. Core stores such a field and counts it, where
  the specification says that it is not stored; this difference was not
  mended.
- The new wait for PHASE_STATUS to count a start has not been seen to fail
  on a bad input.
- Each stall ran once, with one seed.

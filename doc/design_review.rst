Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Each row below
is a case that the plan as first written got wrong, the fix that the plan and
the specification now carry, the testbench run or flow run that shows it
fixed, and that run's result.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 15 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - In 625 to 525 each output line lies 1.19 input lines below the last,
       so about 45 of 243 output lines must move a window down by two lines,
       and every field start needs three new lines. A one-line insert falls
       further behind with every such line.
     - serious
     - The line-insert multiplexer drops and appends n lines, n = 0, 1 or 2
       in a pass. A priming pass with n = 3 fills every window during
       vertical blanking.
     - conv625, conv525 (two-line advances and priming passes counted)
     - passes (two-line advances and priming passes printed)
   * - R2
     - In 525 to 625 the f0 window stays in place on 44 of 288 output lines.
       Motion history kept in the pixel words was then never rewritten, and
       line L used the history of line L-1.
     - serious
     - The previous motion line is staged in spare words of f0 or f1, in
       turn, and read by every pass. Pixel words carry no motion.
     - motion, reset_vout (a field of 260 lines, so that motion line
       addresses pass 255)
     - passes
   * - R3
     - With one read ID, a full fill buffer of one macro held back the data
       of another macro that the same pass needed, and a channel waiting on
       its full output held back the other channel's returns until its
       output underflowed.
     - serious
     - Fill data is staged in the spare words of each line-buffer macro. A
       read burst is issued only against room reserved in its ring, so every
       beat is accepted as it arrives. The four macros of a channel advance
       in lockstep.
     - workload at the longest read latency of the integration notes,
       disable
     - passes (conv525 at 1.0 us read latency)
   * - R4
     - Issuing while the output FIFO is not full sends up to ten samples
       against one free entry. Their words are already written back, so they
       cannot be computed again, and one lost chroma sample swaps C and Y for
       the rest of the line.
     - serious
     - A channel issues a pixel only while it holds two credits, counted as
       the free entries seen through the Gray synchronizer less the samples
       in flight.
     - workload, with the assertion that credits never go negative
     - passes
   * - R5
     - New taps could be loaded while the last pixels of a line were still
       ahead of the multipliers. The three-pixel motion spread waited for a
       pixel p+1 that never comes at the end of a line.
     - minor
     - Coefficient registers are reloaded only after the last pixel has
       passed the multipliers. The motion detector releases p when p+1
       arrives or p is the last pixel, and repeats the edge pixels.
     - conv625, conv525
     - passes
   * - R6
     - A core reset with a write burst half sent and reads outstanding left
       the controller waiting for W beats, and old R beats met an empty tag
       FIFO, so every later transfer was offset.
     - serious
     - core_rst_n is also the reset of the controller's side of the port.
     - reset_core, with the field-store model reset with the block
     - passes
   * - R7
     - A phase set written over eight register writes could be fetched with
       some words old and some new.
     - serious
     - The host fills a staging register with a whole set. The commit
       writes its four words back to back and counts as one access against
       the fetch.
     - coef_race
     - passes
   * - R8
     - A cfg reset just before a core edge cleared strobe, address and data
       inside the capture window and wrote a wrong set. A one-cycle core
       event could be missed in cfg, and a one-cycle cfg strobe acted twice
       in core.
     - serious
     - Flops read by another domain and flops driving A_MEN and A_WEN take
       their reset with both edges synchronized. Commands cross as toggles
       acted on once, events stay set until acknowledged, and shadows are
       taken only at a field start after a commit.
     - reset_cfg (several phases of core_clk, one during a commit), errors
       (a single SLVERR beat reported)
     - passes
   * - R9
     - RVALID held low for 2 us underflowed the output, and every later
       sample came out late, with Y and C swapped after an odd count. A
       WREADY stall overflowed the input FIFO and shortened a line.
     - serious
     - FIFO entries carry start-of-line and start-of-field flags. The
       formatter blanks to the line end and realigns, the parser drops to the
       next SAV and marks the field incomplete. The integration notes give
       the stall limits.
     - stalls
     - passes
   * - R10
     - A crossing bounded by the destination period let a core-side Gray
       pointer, which can step every 10 ns, skew by up to 37 ns, so the
       27 MHz side could capture a code that is none of the pointer's
       values.
     - serious
     - Pointer buses and the FIFO data behind them are bounded by the
       shorter of the two periods (10 ns wherever core_clk is at one end),
       each bound with its reason.
     - sign-off timing (sdc and constrained checks), bounded paths in the
       timing report
     - passes on release 1.0 (release run of afd332d): sign-off sdc (24 of
       24), constrained (19 of 19), exceptions (3 of 3) and slack (36 of 36,
       worst setup +0.084 ns, hold +0.053 ns). Earlier: passes on flow
       1872d95 (39 of 39); on the clean run of flow 50d9b21 the bounded
       paths passed while slack failed on a cfg_clk to core_clk staging
       path (hold -0.220 ns, shift), and on flow 0072965 on two paths that
       are not bounded crossings
   * - R11
     - A mean insertion of 2.75 ns with 0.6 ns of skew allowed a sink at
       3.05 ns, over the 3.0 ns cap even before the late derate.
     - serious
     - The cap is held with the 5% late derate, so no sink exceeds 2.85 ns
       without it. The windows are given in the physical design document
       (Clock tree).
     - clock-tree latency and skew script, skew schedule report
     - passes on release 1.0 (release run of afd332d): 2.914 ns with the
       late derate at the latest core_clk sink, unscheduled sinks 2.344 to
       2.775 ns, skew schedule report on the routed, extracted database.
       Earlier: 2.989 ns on flow 1872d95; failed on the clean runs of flows
       50d9b21 (3.474 ns), 0072965 (3.500 ns) and 8f8c38e (3.530 ns), where
       the latest branch's long wires extracted at three to six times the
       tree stage's model, and by less on 21bfb2f (3.029 ns, 8 sinks); the
       tree stage now draws every branch to the tower channels, and the
       clock trim after detailed routing brought the latest sink under
       3.0 ns
   * - R12
     - The 52% utilization rested on an unstated halo, sign-off's own figure
       counts the macros (76% here), and the centre band was to hold 16,000
       to 21,000 cells at up to 70% local density where the column bus
       converges.
     - minor
     - Utilization is defined in the physical design document and measured
       by the project's script. Halos are 10 um, channels 90 um with a
       partial blockage, field control and the return buffer sit in the
       south band, and csr and the coefficient store at the north end. The
       first trial routes overflowed at the towers' inner edges, so the core
       is now square with an 827 um centre band.
     - floorplan check in CI, placement and trial global route
     - passes on release 1.0 (release run of afd332d): 52.2% routed
       (1,707,280 um2 of cells) on the core of 2,423.04 x 2,419.20 um,
       floorplan check; no global-route overflow. Earlier: 51.6% on flow
       50d9b21, 52.0% on 0072965, 52.3% on 8f8c38e, 52.2% on 21bfb2f; the
       routed design of flow 1872d95 read 53.1% on the old outline
   * - R13
     - The macro access count per line left out two-line inserts and the
       staging ring.
     - minor
     - Restated as about 2,400 accesses in 6,350 cycles a line, 83% of the
       slots during a pass at full rate.
     - conv625, conv525, workload
     - passes

Findings on the specification
-----------------------------

A second reading of the plan, case by case against the specification, found
the following. The fixes are stated in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 15 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - Skipping one incomplete field shifted the older fields by one, so the
       four-field set no longer alternated in parity and the line phase of
       F1 and F3 no longer matched the coefficient set.
     - serious
     - The set alternates in parity. A lost field is replaced by the
       previous complete field of the same parity.
     - errors
     - passes
   * - S2
     - An underflow that lasted past the end of a line moved every later
       line of the field down, and nothing brought the picture back.
     - serious
     - The formatter counts lines at the FIFO head and discards lines that
       are already late. A start-of-field entry that comes after the
       field's first active line is discarded too.
     - stalls
     - passes, with the first lost line blank rather than cut mid-line:
       the bench could not make the FIFO run dry within a line
   * - S3
     - A reset of cfg or core alone, after an odd number of commands, left
       the two copies of the command toggle unequal, which core took as a
       new command.
     - serious
     - Core's copy follows the toggle during either reset and in the cycle
       after, without acting on it.
     - reset_cfg and reset_core, each after an odd number of commands
     - passes
   * - S4
     - Register writes made after a commit and before the field start were
       taken at that field start without a commit of their own.
     - serious
     - A commit copies the registers into a committed copy in cfg, and core
       takes that copy at the field start.
     - errors (a commit, then writes before the field start)
     - passes
   * - S5
     - The next staging write could change the staging register while the
       commit of the previous set still waited behind a fetch, so the macro
       received a mixed set.
     - serious
     - Core returns the toggle as an acknowledge, and cfg answers BVALID for
       the commit only after its fourth word is written.
     - coef_race
     - passes
   * - S6
     - A core reset during a commit stopped it part way, leaving a torn set,
       and could clear the address in the middle of a write.
     - serious
     - The commit sequencer and its address and data registers take the
       synchronized reset and finish a started commit first.
     - reset_core (core reset nine cycles into a commit)
     - passes (the reset falls inside the commit before the channels run; the mid-traffic core reset is R6)

Bench survivors of the mutant check
===================================

Sign-off's ``mutants`` check passed on the clean run of 21bfb2f with five
survivors, and ``signoff run --only mutants`` on de00cf7 gave the same five.
Each was studied at the ports, on a bench built around Yosys's mutated netlist
with ``+signoff_mutant=N`` as the check's own command files do, and one test
was added. Four stay as survivors, for the reasons below.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - result
   * - 92
     - ``reach[1]`` of channel 1 inverted in ``reach + 10'd1``
     - caught by ``test=reset_vout``
   * - 0
     - ``seq_state == SEQ_RUN`` stuck at 1 in channel 0's ``cf_loaded`` logic
       (``asc_field_ctrl.v`` line 1047)
     - survives, no output changes
   * - 12
     - ``held_valid[1]`` inverted at the flop's output (``asc_motion``)
     - survives, no output changes
   * - 26
     - ``last_end[21]`` stuck at 0 in the period of slot 2 of channel 0
     - survives, needs 2^21 core cycles after a core reset
   * - 95
     - ``over_half`` stuck at 0 in ``write_first`` of port c0_f3
     - survives, changes only RREADY timing within the documented bound

Reach of a whole field
----------------------

Mutant 92 makes the count of lines that a field reached wrong only when the
count is odd (k + 2 for k = 1 modulo 4, k - 2 for k = 3 modulo 4). Every case
has 10 or 12 output lines and the tall raster of the ``reset_vout`` run had
260, so no run ever ended a field on an odd count. The run now gives channel
1 a tall field of 259 lines and follows the field after it to its end, where
the motion of lines 257 and 258 must decay from the whole tall field
(the specification, section Motion, takes m_prev from what the previous
field wrote to line L). With the mutant, those two lines read m_prev = 0::

   2639798.2 ns  R5 error: channel 1 field 7 line 257 (bench reference) samples from 2 are 1b1 113 271 11d, expected 1b0 112 270 11c
   2643816.8 ns  R2 error: channel 1 motion of field 7 line 257 pixel 1 is 7, expected 14

On the RTL the run prints
``R2 channel 1 output field 7: all 259 motion lines as predicted from the whole field before``.

Survivors
---------

Mutant 0 removes a term that is implied by the others. ``pend_valid`` is set
only by the line plan, which leaves its idle state only while the field
sequencer runs, and the sequencer leaves its run state only when the plan is
idle and ``pend_valid`` is 0. So ``pend_valid`` is never 1 outside the run
state, and the condition of line 1047 is the same with or without the term.

Mutant 12 inverts the flop's output, which its own hold multiplexer feeds
back, so between two steps of channel 1 the flop toggles every cycle. Every
reader of ``held_valid[1]`` is gated by a step, and the steps of a channel
come in its own slot of the four-cycle frame, which the same core reset
starts. Between two steps there are 4k - 1 cycles, an odd number of toggles,
so each step reads the value that the last step wrote.

Mutant 26 acts only when bit 21 of a field's end stamp is set, 2^21 core
cycles (21 ms) after a core reset. A run of a copy of the bench in which
only core comes out of reset and then waits 21 ms took 39 s of one core
(18.7 us per core cycle with the design idle), more than all runs together
may take.

Mutant 95 lets a ring read of port c0_f3 go ahead of a ring write when the
staging buffer is more than half full. Ring reads of a port are bounded by
its open fill group, at most three words, and the pass yields its slots in
that state, so the return buffer still drains. A copy of the bench that
counts RREADY holds and adds periodic RVALID stalls (300 to 1,500 cycles)
was run on ``conv625`` and ``conv525`` with and without the mutant. The
longest hold was two cycles in every run with either netlist, and only the
number of two-cycle holds grew (5 to 14 in ``conv625``, 0 to 6 in
``conv525`` under 600-cycle stalls). The interface and the integration notes
bound a hold only as a few cycles, so no check on the ports tells the two
netlists apart.

Bench time
----------

The 12 runs one after another, on the same four cores at ``nice -n 19``:
17.2 s before and 19.4 s after. ``reset_vout`` went from 160,101 to 264,482
core cycles (3.0 s to 5.0 s of processor time).

Sign-off
--------

``signoff run --only design,bench,coverage,mutants -j 4`` on the new bench
(SIGNOFF PARTIAL, as four checks were asked for):

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - design
     -
     - pass, 14 of 14
   * - bench
     -
     - pass, 19 of 19, ``rtl_simulation_s`` 22.4
   * - coverage
     -
     - pass, 98.7% of lines, 97.8% of branches
   * - mutants, all modules
     - 27 of 30 (90%)
     - 27 of 30 (90%), survivors 0, 12 and 26
   * - mutants, control logic
     - 18 of 20 (90%)
     - 19 of 20 (95%), survivor 95

The run before the change was ``--only mutants`` alone.

After the rule repairs
----------------------

The repairs of the rule breaks (record of those repairs) changed the RTL, and
with it the draw. ``signoff run --only mutants -j 3`` on ``0a65d80`` (RTL of
``19c95c0``, bench with the repair tests of the disable, stalls, reset_vout
and errors runs) passed: 26 of 30 over all modules (86.7%, 2 others proved
equivalent, 1 set aside) and 19 of 20 in control logic (95%). The survivors
are mutants 0, 12 and 95 as above (0 now at line 1061), mutant 27, which is
the former 26 (``last_end[21]`` of slot 2, channel 0), and one new one:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - result
   * - 3
     - ``st_motion`` of ``asc_fs_port`` never reset
     - survives, no output changes

``st_motion`` marks a staged word as motion. Its only readers take it
together with ``st_valid``, which is reset, and the clock gate of the
staging register opens on the same load that first sets ``st_valid``, so the
flop holds a loaded value before any reader uses it.

Mutant 95's argument above rests on the pass yielding its slots while the
staging buffer is more than half full. The repair took that yield out, so the
argument no longer holds as written; with the mutant, ring reads of port
c0_f3 can go ahead of ring writes for longer, and RREADY may be held low
longer than the three cycles seen in the bench's runs. That was not measured
after the repair.

On the repaired-RTL layout
--------------------------

The full sign-off run on the repaired-RTL run's database (bench of
``dbc7304``, RTL of ``19c95c0``) failed the check over all modules:

::

   FAIL  mutants      1 of 2 items passed, 5744 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
           note: survivor 24 (all): rtl/asc_field_ctrl.v:665: u_field_ctrl.chan[0].late_mask is never reset

The survivors are 0, 3, 12, 27 and 95 as above, and mutant 24, which leaves
``late_mask`` of channel 0's slot table without its reset (see `Mutant 24`_
below). On ``0a65d80`` it was not among the survivors;
since then the bench has folded its line_rate and line_start runs into
phases of other runs (``c4810be``, ``dbc7304``). Whether a run that was folded
caught it, or it was the mutant set aside there, was not read. CI's dry run of ``3f1c4ee`` (``--only
coverage,mutants``, same RTL and bench) passed the same check, with the note
"set aside by rule, without proof, and redrawn: 24", so the two runs treat
that mutant differently. A pending row fails a run in which nothing fails
under it, so the failure is listed in the README's open items and not in
``signoff/pending``.

Mutant 24
---------

No input sequence shows mutant 24 at the ports. ``late_mask`` is read only
by the slot scan, and either of two facts keeps a bit left from before a core
reset away from every scan:

* The scan runs only after an output field start that core takes. The field
  start that begins the first scan after a core reset clears the whole mask
  in the same cycle. During the reset no field end sets a bit, because ``on``
  and ``in_open`` are held at 0.
* The reset empties every slot, and the write side starts an input field
  only while the channel is active, which is from the first output field
  start that core takes after the reset (the specification, section Commands
  from cfg to core). The first scan after a core reset therefore finds no
  complete field whatever the mask holds, and its set is not valid.

The mutant is therefore equivalent to the RTL, and only a proof that reaches
past a core reset could set it aside.

The ``reset_core`` run now ends with ``interpolation_after_core_reset``,
which checks the rule that a stale mask bit would break. After the core reset
each channel must store input fields from its first output field start on,
send black until four of them have ended, and take a valid set at the first
output field start after that (the specification, sections Reset of one
domain alone and Commands from cfg to core). The phase takes the number of
fields stored from PHASE_STATUS and the black and valid fields from the
status reads that the run already makes, so it adds 0.16 us (16 core cycles)
to the run. On the RTL it prints::

   962390.0 ns  R6 channel 0: input fields 4 to 7 stored since the core reset, 5 black output fields, valid again from field 10, 25.76 us after field 7 ended
   962470.0 ns  R6 channel 1: input fields 6 to 9 stored since the core reset, 4 black output fields, valid again from field 9, 63.09 us after field 9 ended

On the bench built around the mutated netlist with ``+signoff_mutant=24``
(all flops start at 1, as in the check's own command files), the run prints
the same two lines and ends in BENCH PASS, so the phase does not catch the
mutant. All twelve runs pass with it. Because the flops start at 1 there,
the mutant's mask also holds all ones from power-up to the first field start
of every run, and no run fails on that either.

Note that the run's core reset falls where, by the bench's record, no input
field of channel 0 had ended since the last output field start, so the mask
already held 0 at the reset and the mutant's flop held the same value as the
RTL's.

``signoff run --only lock,design,bench,mutants -j 4`` with the new phase
(RTL of ``19c95c0``) passed the bench, 19 of 19, and the mutant check. In
that run mutant 24 was again set aside by rule, without proof, and redrawn,
as in CI's dry run, so the figure does not rest on the new phase:

.. list-table::
   :header-rows: 1

   * - draw
     - full sign-off run
     - with the new phase
   * - all modules
     - 25 of 30 (83.3%), survivors 0, 3, 12, 24 and 27
     - 26 of 30 (86.7%), survivors 0, 3, 12 and 27, mutant 24 set aside
   * - control logic
     - passed, survivor 95
     - 19 of 20 (95%), survivor 95

The bench's twelve runs took 98 s of processor time in that run, against the
40 s that the check allows, on a machine loaded by other jobs. The new phase
adds almost none of it, and ``stalls`` (28.8 s) and ``disable`` (19.6 s) take
most.

Mutant 29
---------

Mutant 29 drops the term ``seq_state != SEQ_IDLE`` from ``start_merged`` of
channel 1 (``asc_field_ctrl.v`` line 537). It acts only when an output field
start arrives in the cycle in which core, idle again, takes a pending start.
The RTL keeps the new start pending and counts it once when it is taken. The
mutant counts it a second time in that cycle, so PHASE_STATUS counts one
output field start more than there were (the interface, PHASE_STATUS). No run
made a start arrive in that cycle.

The ``reset_cfg`` run's late_field_start phase now holds RVALID low twice from
line 2 of an output field of channel 1 until shortly before its next but one
field start, and then checks the start count and the lines of the field after.
Core leaves the stalled pass only on a four-cycle cadence, so the stall end
must be calibrated for the field in question. The first stall (3.00 us before
the start) cannot meet the take cycle, and the second meets it for offsets of
5.66 to 5.68 us. The offsets were measured with a private monitor of the
sequencer, and they must be measured again when the pass timing changes.

On the bench built around the mutated netlist, with ``+signoff_mutant=29``::

   1267330.0 ns  R9 error: channel 1 output field 20: PHASE_STATUS 00151511 counts 21 output field starts taken 6.0 us after the start, 20 are due

and on the RTL::

   1267330.0 ns  R9 channel 1 output field 20: PHASE_STATUS counts every output field start, 20

.. list-table::
   :header-rows: 1

   * - ``reset_cfg``
     - before
     - after
   * - core cycles
     - 136,719
     - 163,216
   * - simulated time
     - 1.367 ms
     - 1.632 ms
   * - wall time, one core
     - 7.85 s
     - 7.93 s
   * - mutant 29
     - survives
     - caught

The wall times were taken one after the other on the same loaded machine and
vary by more than the change. ``signoff run --only lock,design,bench`` with the
new phase passed the bench, 19 of 19. The mutant check itself was not run
again, so the figure over all modules with the new phase is not measured.

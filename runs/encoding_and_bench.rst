Assertion fix, state encoding, register check and CI
====================================================

Commit 2ba1451 changed the interpolator's operand-tap assertion to compare
only on passes that are not black, and added ``-nofsm`` to the generic
synthesis so that Yosys keeps the RTL's state encoding. The runs below check
what that did to the netlist, extend the four-state simulation to every
register of the design, and rearrange CI so that the bench's timed runs do
not share cores with the flow. Unless a row names another, the runs used the
working tree on a886269, whose RTL and synthesis script equal 2ba1451's.

Synthesis with the assertion fix
--------------------------------

Both runs used ``flow/synth.tcl`` of 2ba1451, with the environment of the
Makefile's synthesis rule (empty ``DESIGN_INCLUDES`` and ``VTAPS``). The first
read ``rtl/asc_interp.v`` of e856a67 from a file list in its own build folder,
the second the design's own files::

   git show e856a67:rtl/asc_interp.v > old/rtl/asc_interp.v
   STAGE_DIR=old DESIGN_FILES="<design.json files, old/rtl/asc_interp.v>" DESIGN_INCLUDES= VTAPS= \
       yosys -c flow/synth.tcl
   STAGE_DIR=new DESIGN_FILES="<design.json files>" DESIGN_INCLUDES= VTAPS= yosys -c flow/synth.tcl
   cmp old/adonara_sc.v new/adonara_sc.v
   old/adonara_sc.v new/adonara_sc.v differ: byte 728884, line 45469

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - flops
     - area (um2)
   * - assertion of e856a67
     - 63,851
     - 15,381
     - 1,177,729.4
   * - assertion of 2ba1451
     - 63,086
     - 15,381
     - 1,172,888.2

The netlists are not byte for byte equal, and the logic mapping differs by
765 cells. ``read_slang --ignore-assertions`` drops the assertion, but the
added ``!op_black`` term still shifts the numbering of Yosys's internal nets.
The logic handed to ABC is the same: ``stat`` before ``abc`` gives the same
count for every cell type, and the two netlists written there are equal line
for line once the internal net numbers are masked and the lines sorted. ABC's
result depends on the order in which it receives that logic. Three control
runs confirm this. A second synthesis of 2ba1451 repeats its netlist byte for
byte, the comment line alone (with the old condition) repeats the old
netlist, and the new condition alone gives the new netlist. The 15,381 flops,
332 clock gates and 10 macros have the same instance names, cells, clock nets
and Q nets in both. No formal equivalence check between the two netlists was
run.

State encoding
--------------

The three registers that Yosys had recoded one-hot were found in the netlists
by name::

   grep -E "sg13g2_\w+ \\\\(u_csr\.state|u_csr\.cmd_kind|u_field_ctrl\.chan\[[01]\]\.job_state)" adonara_sc.v

.. list-table::
   :header-rows: 1

   * - register
     - RTL
     - previous synthesis (e856a67)
     - 2ba1451
   * - ``u_csr.state``
     - 3 bits, 7 codes, asynchronous reset to ST_IDLE
     - one-hot, 7 flops: ``state[0,1,2,3,5,6]`` and ``u_csr.write_take``
     - ``state[2:0]``
   * - ``u_csr.cmd_kind``
     - 2 bits, 3 codes, reset by ``cfg_srst_n``
     - one-hot, ``cmd_kind[2:0]``
     - ``cmd_kind[1:0]``
   * - ``u_field_ctrl.chan[c].job_state``
     - 2 bits, 4 codes
     - one-hot, 4 flops each: ``job_state[0]``, ``job_state[3]``,
       ``job_issue`` and ``u_calc_gate.enable``
     - ``job_state[1:0]``

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - flops
     - area (um2)
   * - e856a67, with FSM recoding (``build/adonara_sc/synth``)
     - 63,735
     - 15,390
     - 1,176,824.9
   * - RTL of e856a67, ``-nofsm``
     - 63,851
     - 15,381
     - 1,177,729.4
   * - 2ba1451
     - 63,086
     - 15,381
     - 1,172,888.2

The nine flops fewer are the one-hot bits. The recoded logic had no
transition out of a code with no bit or two bits set. The RTL's own
encodings recover as follows. ``u_csr.state`` has a default branch that
returns the unused code 7 to ST_IDLE at the next ``cfg_clk`` edge.
``u_csr.cmd_kind`` is loaded with a legal code by every command. The unused
code 3 matches no kind, so a command carrying it is acknowledged without a
staging write, commit or register commit, and the next command loads a legal
code. ``job_state`` uses all four codes, with JOB_OFFER as the default
branch.

Four-state register check
-------------------------

Icarus takes an unknown condition as false, so a register that feeds only
conditions never shows at an output. The four-state bench now checks every
register by name. ``tests/four_state_registers.tcl`` reads the RTL with
``read_slang``, flattens it and maps the register arrays to flops, then folds
the reset multiplexers into the flops with ``opt_dff``.
``tests/four_state_registers.py`` names every flop after its register and
writes the two check tasks that the bench includes. A synchronous reset
counts only when its net is named as a reset, because ``opt_dff`` also folds
data multiplexers that select a constant. The bench samples 1 ns before the
resets are released and 500 ns after, which is before the first CTRL write
sets ``ctrl_written``.

.. list-table::
   :header-rows: 1

   * - register
     - 1 ns before the release
     - 500 ns after the release
   * - with reset
     - known
     - known, unless the datapath list names it in full
   * - without reset
     - known, unless a datapath pattern covers it
     - known, unless a datapath pattern covers it

The datapath list, ``tests/cases/four_state_datapath.txt``, has 63 entries,
each with the reset state that keeps the register unused until it is loaded.
An entry that covers no register stops the run, as do a flop without a
register name, a cell type the script does not know and a name that Icarus
cannot resolve. The target passes only on the bench's summary line with no
unknown register.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make four-state``
     - PASS; 1,469 registers, 978 with reset; 1,021 checked before the
       release and 1,020 after it, 449 on the datapath list, 0 unknown
   * - ``make four-state-selftest`` (no reset on ``csr_bvalid``)
     - fails as before, and the register check names
       ``u_csr.csr_bvalid`` at 399 ns
   * - ``make four-state-register-selftest`` (no reset on ``ctrl_written``)
     - fails with ``FAIL register u_csr.ctrl_written unknown at 399.000 ns,
       it has no reset`` and again at 900 ns, while every output stays known
   * - a copy without the reset of ``u_csr.state``, run by hand
     - fails with ``FAIL register u_csr.state unknown at 399.000 ns, it has
       no reset``; the outputs stay known, because the case default returns
       the unknown state to ST_IDLE at the first edge

One register with reset becomes unknown after the release.
``u_coef_store.address_q`` takes the fetch index of an idle channel in every
cycle, and the fetch indices have no reset. The coefficient macros are enabled
only by a commit or a fetch, so the list names it, and it is still checked
before the release.

Four-state channel run
----------------------

``make four-state-channel`` passes with the fixed assertion: 480 interpolated
luma samples by 247,165 ns and 89,321 clock edges without an unknown output,
where the frozen RTL gave 26,400 ERROR lines. It took 19 s on a quiet machine
and 35 s beside two flow runs. Its self-test waited out the 600 us deadline
(42 s), so the deadline is now 400 us, against the 188 us that the passing
run needs after the phase sets are loaded. The five four-state runs take 49 s
together with ``make -j 5`` and are now part of ``make ci``.

CI
--

``signoff help function`` gives no time bar for coverage or mutants. Only the
bench's runs are held to 40 s together. Their tools have time-outs (scaled by
the configuration's patience), and a mutant whose run hangs counts as caught.
``make ci`` now runs the model test, the five four-state runs, and then three
branches side by side:

* ``ci-bench``: ``signoff run --only lock,design,bench -j 4`` under
  ``taskset -c 0-3`` at normal priority;
* ``ci-signoff``: ``signoff run --only coverage,mutants -j 8`` at
  ``nice -n 19``;
* ``ci-flow``: the flow through placement, the floorplan check and its
  self-test, and ``signoff run --early``, at ``nice -n 19``.

Coverage, mutants and the flow may use the bench's four cores only while the
bench leaves them idle.

The dry run used a clone of the working tree on a886269 with its uncommitted
files copied over it, an empty ``build/``, an empty HOME and ``env -i`` with
only PATH, PDK_ROOT, FLOW_HOME, PYTHON_EXE, TMPDIR and HOME, and ran
``.ci/run`` under ``/usr/bin/time``: exit code 0 after 959.6 s (16 min 0 s).
Another flow run with two OpenROAD jobs at normal priority shared the machine
throughout (load average up to 16), so these times are not those of an idle
machine.

.. list-table::
   :header-rows: 1

   * - branch
     - from, to (min:s)
     - result
   * - model test, four-state runs
     - 0:00, 0:43
     - 32 model tests pass, five four-state runs pass
   * - ``ci-bench``
     - 0:43, 7:00
     - lock, design, bench pass; compile 5 min 51 s on four cores, runs 8 s;
       ``rtl_simulation_s`` 31.5 (36.4 in the previous CI run, with all
       checks and the flow sharing the machine)
   * - ``ci-signoff``
     - 0:43, 12:38
     - coverage 447 s (98.7% of lines, 97.8% of branches), mutants 716 s
       (90% of all, 90% in control logic)
   * - ``ci-flow``
     - 0:43, 16:00
     - 63,086 cells after synthesis, global placement 10 min, floorplan
       check and self-test pass; early run: lock, sdc 24 of 24, constrained
       19 of 19, exceptions 3 of 3

The flow is now the longest branch. The previous CI run took about 20 min.

Not checked
-----------

* No formal equivalence check between the netlists with the old and the new
  assertion; the next full run's ``equiv`` and ``rtl`` checks compare the
  netlist of 2ba1451 with its RTL.
* The register check samples only at the two times above, with all five
  resets released together. A register that becomes unknown later, or after
  a reset of one domain alone, is not seen.
* A synchronous reset whose net is not named as a reset counts as no reset,
  so its register is held to the rule for registers without reset. Registers
  that ``opt_dff`` finds constant are not checked (none in this design).
* ``taskset`` and ``nice`` separate cores and priority, not caches or memory
  bandwidth, and the dry run did not have the machine to itself.

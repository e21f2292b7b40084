# Adonara-SC

Adonara-SC is the two-channel 625/50 and 525/59.94 motion-adaptive standards
conversion engine of an SD converter ASIC, implemented as one flat block,
`adonara_sc`, in IHP SG13G2 at a 100 MHz core clock. Each channel parses a
10-bit BT.656 input, stores its fields in an external field store over a
128-bit AXI4 port, reads lines of its four newest complete fields into four
1024x64 line-buffer macros, and forms every output sample from an 8-tap
vertical-temporal sum and a 3-tap vertical-only sum blended by a recursive
motion value. Two formatters drive the 10-bit BT.656 outputs, and an
AXI4-Lite port sets the raster and the coefficient sets.

![routed layout](runs/routed.png)

The picture is the routed design of the fifth pass (frozen RTL of commit
`95e056c`, flow of commit `0893c1f`), drawn by `make routed-picture`: the
two macro towers with Metal5 (green) along the line-buffer channels, the
centre band with its Metal4 (orange), and the field-store port and video
front ends in the south band.

**The block is not signed off yet.** The RTL is frozen (commit `95e056c`).
The fifth pass (flow of `0893c1f`, record `runs/fifth_pass.rst`) adds a
clock round after the ECO stages of the fourth pass: flops that the tree
builder hung on branch nets far from their buffer join or move beside a
nearer net of their gated tree. Its full sign-off run
(`signoff run -j 8 --record`, checkout of `71910e8`) was cut off during
DRC, the last check still running, when the machine it ran on was lost;
its log, read while it ran, showed every other check passed, but the log
and its report went with the machine, so none of its figures is recorded
and `runs/signoff.csv` still holds the third pass's. An earlier run on the
same database, stopped after its timing checks because two pending rows no
longer failed, is the record for the fifth pass's timing: electrical passed
all its limits, slack 39 of 39, no register clock pin over 0.12 ns at the
typical corner; structure, equiv, placement, antenna, bench, parasitics,
corners, crossings and grid passed. The project's own checks on the fifth
pass: the skew schedule misses its 2.85 ns cap by 27 ps (derated 3.021 ns
against 3.0 ns) and 3 flops that drive the macros are 12 to 17 ps past
their window; utilization reads 53.1% against 52%.

The rebuild from the committed files on the new machine (record
`runs/rebuild.rst`) is not the fifth pass's database: two builds from the
same files routed differently from the first router iteration. From
`754c171` on, the flow differs from the fifth pass's in two ways: the ECO
rounds route at 12 threads (`aa5234c`; the rebuild's rounds ran so), and
the clock round takes up the skew schedule's tail: it moves the column
clock gate of channel 1 beside its root buffer in place of the 0.16 ns gate
buffer, and hangs macro-driving flops clocked over 0.23 ns after the core
mean on an earlier net of their tree. The rebuild ran that clock round as
first written, and its final database missed the schedule by 0.97 ns
(column flops at 3.817 ns): the rule also moved the gate's clock input to a
net behind two pad buffers, 1.25 ns later. The clock input now stays on its
own net; that version has run only in a scratch session, not as a stage,
so no routed database of the current flow exists. A rebuild took 5 h 7 min
to the final stage here, and a full sign-off run takes about 2 h 15 min
more, longer than a working session leaves. The figures below name the run and commit that made them.

## Targets

Figures at the slow corner (1.08 V, 125 C) unless stated, each with the run
that made it. Runs are described in `runs/`. "Stopped run" is the first
full sign-off run (`signoff run -j 8 --record`) on the fifth pass, flow of
`0893c1f`, stopped after its timing checks (stale pending rows); the second
full run on that database was cut off with the machine and left no
figures; "own checks" is `make own-checks` on the fifth pass; "third pass"
is the last full run that ended (flow of `034ed9b`, figures in
`runs/signoff.csv`); "CI run" is `make ci` on a clean clone with an empty HOME.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup and hold, extracted, both modes, every corner | met | met: sign-off `slack` passes 39 of 39 items (stopped run); the flow's own report (func mode) reads setup +0.219 ns, hold +0.197 ns slow and +0.051 ns fast (core_clk), +0.057 ns fast (cfg_clk) | stopped run, 0893c1f |
| sign-off | SIGNOFF PASS | not reached: the full run on the fifth pass was cut off during DRC with the machine, and nothing of it is recorded; the stopped run failed only on the two stale pending rows. Third pass: SIGNOFF OPEN, 26 passed | stopped run, 0893c1f |
| electrical: slew, load, fanout | Liberty limits | 19 of 20 items pass, the twentieth the stale pending row (stopped run: every limit met; the flow's own STA also counts antenna diodes as fanout and lists two nets at 10 and 11 pins, which sign-off does not count) | stopped run, 0893c1f |
| clock-pin slew | 150 ps at the typical corner | not reported by the stopped run; its typical-corner table lists no register clock pin over 0.12 ns (fourth pass: 6 pins up to 236.6 ps) | stopped run, 0893c1f |
| port budgets: field store 4.0 ns, AXI4-Lite 10 ns, BT.656 15/3 ns in, 17 ns out | in the SDC as the limits give them | sign-off `sdc`, `constrained`, `exceptions` passed on the fourth pass (same constraints) | fourth pass, 80db23a |
| core_clk insertion at most 3.0 ns with derate, port registers 2.5 to 3.0 ns | met | missed by 21 ps: unscheduled sinks 2.300 to 2.877 ns (target 2.30 to 2.85), 3.021 ns derated; port registers 2.50 to 2.85 ns met | own checks, 0893c1f |
| skew 0.6 ns, scheduled offsets at most 0.8 ns | met | skew 0.577 ns met; macros 10 of 10 met; 3 of 2,181 flops that drive the macros 12 to 17 ps past their window | own checks, 0893c1f |
| hold buffers | under 8% of standard-cell area | 2.60% (43,747 um2) | own checks, 0893c1f |
| utilization by the plan's formula | 52% | missed: 53.1% (1,684,288 um2 of cells); the floorplan check allows one point | own checks, 0893c1f |
| outline | rectangular, aspect at most 1.5 | die 2,420.64 x 2,422.98 um, core 2,400.48 x 2,400.30 um, aspect 1.000 | frozen at f095b2b |
| pin sides | field store south, video in west, out east, AXI4-Lite north | floorplan check passes | CI run, 56d876f |
| layers | Metal1 to Metal5 signals, TopMetal1 grid | set in the flow; floorplan check and sign-off `routing` pass | CI run, 56d876f; fourth pass, 80db23a |
| DRC, LVS | kit's decks, no waiver | not yet run on the fifth pass; DRC and LVS passed on the third pass, LVS 11 of 11 on the fourth pass | third pass, 034ed9b; fourth pass, 80db23a |
| static IR drop | under 3% per rail, fed at the chip's TopMetal2 crossings | not yet run on the fifth pass; 0.144% VDD, 0.082% VSS at 43.66 mW on the fourth pass | fourth pass, 80db23a |
| global route, detailed route | no overflow, no violation | 0 overflow; detailed route 0 violations after each ECO round; sign-off `antenna` passes (stopped run) | fifth pass, 0893c1f |
| chain flush on the final netlist | every chain shifts | 12 chains pass, 3,486 shift cycles | own checks, 0893c1f |
| throughput | 54 Msamples/s or more | 54.000 on the third pass | third pass, 034ed9b |
| testbench | every run passes, all runs under 40 s | 19 of 19 pass, "the runs took 40 s in all" (stopped run) | stopped run, 0893c1f |
| gate-level simulation | every run on both netlists | not yet run on the fifth pass; 24 of 24 on the fourth pass | fourth pass, 80db23a |
| coverage | 90% of lines and branches | 98.7% of lines, 97.8% of branches on the third pass (same RTL) | third pass, 034ed9b |
| mutants | 85% of 30 over all modules, 70% of 20 in control logic | 90% (27 of 30), 90% (18 of 20) on the third pass and in CI | third pass, 034ed9b |
| size | about 32,000 cells, at most 64,000 | 63,725 cells after synthesis | third pass (`size` check), RTL of 95e056c |

## Status

Closed:

* specification, interface, physical plan, integration notes, pin order,
  releases and the review table in `doc/`; RTL freeze at `95e056c`;
* the reference model and its cases; the whole RTL at full size, VTAPS 2;
* the testbench: every run passes, coverage and mutants pass;
* the four-state Icarus simulation and the chain flush, each with a
  self-test that makes it fail;
* constraints for both modes, with cfg_clk's divider as source latency;
* scan: twelve chains stitched by placement, none crossing a domain or
  ending on a synchronizer's first stage;
* the full flow to GDS with ECO stages on the routed design (functional,
  shift, closing and clock rounds) and the views;
* on the fifth pass: setup and hold in both modes at every corner, every
  electrical limit and the clock-pin slew (stopped run), antennas, skew
  (0.577 ns) and the hold-buffer share. 

Open (the items with their figures in `signoff/pending`):

* the full sign-off run: the fifth pass's was cut off during DRC with the
  machine and nothing of it is recorded; the rebuild (`runs/rebuild.rst`)
  has not been signed off;
* a rebuild from the committed files (5 h 7 min to the final stage) and its
  full sign-off run (about 2 h 15 min) take more than a working session;
* the clock round's schedule-tail step with its fix (`a443a79`) has
  run only in a scratch session, not as a stage on a routed result; its
  first version made the column tree 0.9 ns later (`runs/rebuild.rst`);
* skew schedule: the latest unscheduled sinks at 2.877 ns (cap 2.85 ns,
  3.021 ns derated against 3.0 ns), u_interp.column[440..479] below the
  column clock gate of channel 1, whose gated tree has an 811 um root net
  and three more levels of 350 to 680 um; and 3 flops that drive the macros
  12 to 17 ps past their window. Sizing up that tree's buffers was tried on
  the fifth pass and made it later (record of the fifth pass);
* utilization 53.1% against 52% (one point allowed), from the ECO rounds'
  buffers and resizes;
* the clock round's fanout step counts antenna diodes as fanout, as the
  flow's STA does, while sign-off does not; it split three nets that
  sign-off would have passed;
* the shift mode leaves the reset ports free, so the shift round repairs
  core_rst_n paths through the bypassed synchronizers that the tester never
  exercises; holding the resets inactive in the shift constraints rebuilds
  from global placement and was not done;
* the bench's runs take 40 s or more under load, at the 40 s the bench is
  held to;
* the design is twice the planned size (see `runs/first_synthesis.rst`);
* the field-store port's motion writes can lose a value under a WREADY stall
  far beyond the buffers' limit, and the output raster registers are read
  without a synchronizer while the output runs (they may change only while
  the channel is disabled);
* synthesis re-encodes some state registers one-hot (u_csr.state,
  u_csr.cmd_kind, the field control's job state), and the recoded logic has
  no path back from an illegal code;
* the four-state simulation's channel run (`make four-state-channel`: channel
  0 through a short raster, BT.656 in and the field store answered by the
  bench) keeps every output known, but fails on the interpolator's
  operand-tap assertion: during the black fields after enable, the
  coefficient registers have not yet been fetched (fetches are made only
  for lines that are not black), so both sides of the comparison are
  unknown (26,400 ERROR lines, 36 to 185 us). The frozen RTL keeps it; the
  fix (compare only on passes that are not black) rebuilds from synthesis;
* the four-state simulation does not see a missing reset on a register that
  only feeds conditions (csr state and ctrl_written, also with the channel
  running), because Icarus takes an unknown condition as false and an
  unknown case selector as the default branch.

## Use

The test command, which CI runs, is

    make ci

It runs the reference model's tests, the four-state simulation and its
self-test, `signoff run signoff/adonara_sc.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with scan
stitching, the floorplan check and its self-test on a damaged copy (which
must fail), and `signoff run --early` on the placed database. Other targets:

| target | does |
|---|---|
| `make synth` ... `make place` | one flow stage and every stage before it that changed |
| `make repair`, `make cts`, `make global_route`, `make detail_route` | placement repair, clock tree with the schedule, routing |
| `make eco`, `make eco_shift`, `make eco_close`, `make eco_clock` | repair on the extracted routed design: clock drivers, the clock schedule, electrical, setup and hold in the functional mode, then electrical, setup and hold in the shift mode, then the functional mode once more, then flops far from their clock buffer and late clock paths, with the functional mode repaired again |
| `make final` | fill, the final database with its SPEF and GDS |
| `make views` | LEF abstract, netlists, Liberty per corner, SPEF, SDC and the port clock latency tables |
| `make skew-schedule` | the skew schedule report (`PARASITICS=` a SPEF for the routed design) |
| `make scan-flush`, `make four-state` | chain flush on a netlist, four-state simulation of the RTL |
| `make own-checks` | the project's own checks on the routed design, with their self-tests |
| `make signoff` | every stage from a clean checkout, the own checks and the full sign-off run |
| `make pin-order`, `make power-sources` | regenerate `doc/pin_order.rst` and `signoff/adonara_sc.power.toml` |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |

A stage is redone only when the content of its inputs changes. Results go
to `build/adonara_sc/<stage>/`.

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys
with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3, the IHP SG13G2 PDK in `$PDK_ROOT` with its SRAM macros, and the
ihp-sg13g2 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, whose files and
stream script are used in place. `jq` and, where the image lacks it,
`iverilog` come from Debian's packages; `.ci/run` installs them.

## Contents

| folder | holds |
|---|---|
| `doc/` | specification, interface, physical design, integration notes, design review |
| `rtl/` | Verilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test inputs and expected outputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records, layout picture |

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

The picture is the routed design of the rebuild with the shift-hold round
(frozen RTL of commit `95e056c`, flow of commit `1872d95`), drawn by `make
routed-picture`: the two macro towers with Metal5 (green) along the
line-buffer channels, the centre band with its Metal4 (orange), and the
field-store port and video front ends in the south band.

**Sign-off: SIGNOFF PASS.** The full sign-off run (`signoff run
signoff/adonara_sc.toml -j 8 --record`, checkout `1872d95`, 2 h 0 min) on
the database that `make views` builds from commit `1872d95` passed all 29
checks, DRC and LVS among them, in both modes at every corner; its figures
are in `runs/signoff.csv`. The block is still not signed off in full,
because three of the project's own checks miss on that database: the skew
schedule's late window (36 of 2,181 macro-driving flops, up to 11 ps past
+0.25 ns or 58 ps before the mean), utilization (53.1% against 52%), and
the four-state channel run, which fails on an RTL assertion (each in
`signoff/pending` and under Open below).

The database is the rebuild from the committed files on a new machine
(record `runs/rebuild.rst`), whose stages up to the closing round are those
of the fifth pass but route differently. Its clock round moves the column
clock gate of channel 1 beside its root buffer (the column flops came from
2.877 to 2.837 ns, inside the 2.85 ns cap) and hangs late macro-driving
flops on earlier nets. The first full sign-off run on it (checkout
`fcbac95`) passed everything but one shift-mode hold path, 17 ps short at
the fast corner, from cfg_clk to core_clk. The shift-hold round (`eco_hold`,
`1872d95`) added 5 hold buffers, and the second full run (checkout
`1872d95`) is the one the figures below come from unless a row names
another.

## Targets

Figures at the slow corner (1.08 V, 125 C) unless stated, each with the run
that made it. Runs are described in `runs/`. "Full run 2" is the second
full sign-off run (`signoff run -j 8 --record`) on the rebuild, checkout
`1872d95`, with the shift-hold round; "full run 1" is the first, checkout
`fcbac95`, before that round; "own checks" is `make own-checks` on the
database of full run 2; "CI run" is `make ci` on a clean clone with an
empty HOME.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup and hold, extracted, both modes, every corner | met | met: sign-off `slack` passes 39 of 39 items; worst setup +0.018 ns (func, slow), worst hold +0.040 ns (func and shift, fast); shift setup +0.260 ns. Full run 1 missed shift hold by 17 ps on one cfg to core path | full run 2, 1872d95 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed; not applicable: frozen, rebuilt, levels, faults, record. Full run 1: SIGNOFF FAIL, 28 passed, failed: slack (one shift-mode hold path, -0.017 ns) | full run 2, 1872d95 |
| electrical: slew, load, fanout | Liberty limits | sign-off `electrical` 19 of 19 items pass | full run 2, 1872d95 |
| clock-pin slew | 150 ps at the typical corner | sign-off `clocks` 34 of 34 items pass | full run 2, 1872d95 |
| port budgets: field store 4.0 ns, AXI4-Lite 10 ns, BT.656 15/3 ns in, 17 ns out | in the SDC as the limits give them | sign-off `sdc` 24 of 24, `constrained` 19 of 19, `exceptions` 3 of 3 pass | full run 2, 1872d95 |
| core_clk insertion at most 3.0 ns with derate, port registers 2.5 to 3.0 ns | met | met: unscheduled sinks 2.307 to 2.837 ns (target 2.30 to 2.85), 2.989 ns derated; port registers 2.50 to 2.85 ns met (445 of 445) | own checks, 1872d95 |
| skew 0.6 ns, scheduled offsets at most 0.8 ns | met | skew 0.530 ns met; macros 10 of 10 met; cfg_clk mean +0.032 ns from core_clk's (limit 0.15); 36 of 2,181 flops that drive the macros outside their window of 0 to +0.25 ns: 28 up to 11 ps past it, 8 up to 58 ps before the mean | own checks, 1872d95 |
| hold buffers | under 8% of standard-cell area | 2.70% (45,494 um2) | own checks, 1872d95 |
| utilization by the plan's formula | 52% | missed: 53.1% (1,686,022 um2 of cells); the floorplan check allows one point | own checks, 1872d95 |
| outline | rectangular, aspect at most 1.5 | die 2,420.64 x 2,422.98 um, core 2,400.48 x 2,400.30 um, aspect 1.000 | frozen at f095b2b |
| pin sides | field store south, video in west, out east, AXI4-Lite north | floorplan check passes | own checks, 1872d95; CI run, 5675a12 |
| layers | Metal1 to Metal5 signals, TopMetal1 grid | set in the flow; floorplan check and sign-off `routing` (6 of 6) pass | full run 2, 1872d95 |
| DRC, LVS | kit's decks, no waiver | DRC 3 of 3 (the SRAM macros are the kit's black boxes); LVS 11 of 11 | full run 2, 1872d95 |
| static IR drop | under 3% per rail, fed at the chip's TopMetal2 crossings | 0.14% VDD, 0.08% VSS at the 384 feed points of `signoff/adonara_sc.power.toml` | full run 2, 1872d95 |
| global route, detailed route | no overflow, no violation | 0 overflow; detailed route 0 violations after each ECO round; sign-off `antenna` passes | full run 2, 1872d95 |
| chain flush on the final netlist | every chain shifts | 12 chains pass, 3,486 shift cycles | own checks, 1872d95 |
| four-state simulation | no control output unknown after reset | met after reset; the channel run fails on an RTL assertion (see Open) | own checks, 1872d95 |
| throughput | 54 Msamples/s or more | 54 | full run 2, 1872d95 |
| testbench | every run passes, all runs under 40 s | sign-off `bench` 19 of 19 | full run 2, 1872d95 |
| gate-level simulation | every run on both netlists | sign-off `gatesim` 24 of 24 | full run 2, 1872d95 |
| coverage | 90% of lines and branches | sign-off `coverage` 3 of 3 | full run 2, 1872d95 |
| mutants | 85% of 30 over all modules, 70% of 20 in control logic | sign-off `mutants` 2 of 2 | full run 2, 1872d95 |
| size | about 32,000 cells, at most 64,000 | 63,725 cells after synthesis | full run 2, 1872d95 |

## Status

Closed:

* specification, interface, physical plan, integration notes, pin order,
  releases and the review table in `doc/`; RTL freeze at `95e056c`;
* the reference model and its cases; the whole RTL at full size, VTAPS 2;
* the testbench: every run passes, coverage and mutants pass;
* the four-state Icarus simulation after reset and the chain flush, each
  with a self-test that makes it fail;
* constraints for both modes, with cfg_clk's divider as source latency;
* scan: twelve chains stitched by placement, none crossing a domain or
  ending on a synchronizer's first stage;
* the full flow to GDS with ECO stages on the routed design (functional,
  shift, closing, clock and shift-hold rounds) and the views;
* on the rebuild with the shift-hold round (full run 2): SIGNOFF PASS,
  with setup and hold in both modes at every corner, every electrical limit
  and the clock-pin slew, DRC, LVS, IR drop and antennas; and from the own
  checks the core_clk cap, skew, macro and port-register offsets, the
  hold-buffer share and the chain flush.

Open (the items with their figures in `signoff/pending`):

* skew schedule, late window: 28 macro-driving flops up to 11 ps past
  +0.25 ns (below the last-pair and hold gates of line-buffer port c0_f1,
  and the address flops of c1_f1 and c1_f2) and 8 up to 58 ps before the
  mean (hold flops of c1_f1 and c1_f2). Tried: sizing up the tree's
  buffers (fifth pass), the clock round's late-sink step and gate move
  (this database), and in a scratch session moving the hold gates' clock
  inputs to other core_clk nets (41 late sinks fell to 39 by its estimate;
  not put into the flow). These three attempts on the schedule's tail have
  missed the late window, so it stays pending with this figure; what limits
  it is that those gated trees hang below late core leaves with no earlier
  net within reach;
* utilization 53.1% against 52% (one point allowed), from the ECO rounds'
  buffers and resizes; about 4,000 um2 of cell area is over the allowance,
  a scratch `repair_timing -recover_power` on the final database changed
  nothing (the library has one threshold voltage) and stopped with signal
  11 (`runs/rebuild.rst`);
* the four-state simulation's channel run (`make four-state-channel`: channel
  0 through a short raster, BT.656 in and the field store answered by the
  bench) keeps every output known, but fails on the interpolator's
  operand-tap assertion: during the black fields after enable, the
  coefficient registers have not yet been fetched (fetches are made only
  for lines that are not black), so both sides of the comparison are
  unknown (26,400 ERROR lines, 36 to 185 us). The frozen RTL keeps it; the
  fix (compare only on passes that are not black) rebuilds from synthesis;
* a rebuild from the committed files takes about 5 h 30 min to the views,
  and a full sign-off run about 2 h 20 min, more than a working session
  together; two builds from the same files routed differently;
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
| `make eco`, `make eco_shift`, `make eco_close`, `make eco_clock`, `make eco_hold` | repair on the extracted routed design: clock drivers, the clock schedule, electrical, setup and hold in the functional mode, then electrical, setup and hold in the shift mode, then the functional mode once more, then flops far from their clock buffer and late clock paths, with the functional mode repaired again, then hold in the shift mode |
| `make final` | fill, the final database with its SPEF and GDS |
| `make views` | LEF abstract, netlists, Liberty per corner, SPEF, SDC and the port clock latency tables |
| `make skew-schedule` | the skew schedule report (`PARASITICS=` a SPEF for the routed design) |
| `make scan-flush`, `make four-state`, `make four-state-channel` | chain flush on a netlist, four-state simulation of the RTL after reset, and with channel 0 running |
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

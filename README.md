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

**Sign-off: SIGNOFF PASS on the database of flow `1872d95`, not yet on the
current flow.** The full sign-off run (`signoff run
signoff/adonara_sc.toml -j 8 --record`, checkout `1872d95`, 2 h 0 min) on
the database that `make views` builds from commit `1872d95` passed all 29
checks, DRC and LVS among them, in both modes at every corner. That database
is the reference of this README until a database of the current flow passes.
It is not signed off in full, because the project's floorplan check fails
its utilization (53.1% against 52%).

The current flow's clean run (commit `50d9b21`, record `runs/closure.rst`,
section "Clean run of 50d9b21") ran `make signoff` from an empty `build/` in
5 h 4 min, within the 5 h 30 min target, and gave **SIGNOFF FAIL** (26
passed; failed: slack, clocks, electrical). Its ECO round trimmed the clock
and repaired the data paths in one session and did not extract its reroute
again. Commit `0072965` splits that round: the clock trim, an extraction of
the trimmed design, then the data round on those wires. Its full sign-off run
(`make signoff` on a build of this flow from an empty `build/` to detailed
routing, section "The ECO stage in two sessions") gave **SIGNOFF FAIL, 27
passed**; failed: slack (setup -0.125 ns on one line-buffer data input, hold
-0.023 ns on one scan input) and electrical (one wire buffer at 343 fF
against 300). Clocks, DRC, LVS, IR drop and antennas pass; utilization is
52.0%. Commit `8f8c38e` sizes the weak drivers that caused those misses and
keeps the changed nets' wire estimates in the data round; run by hand on the
same route, its data round passed sign-off's timing groups (`--only timing`:
slack 36 of 36, electrical 19 of 19, clocks 34 of 34; setup +0.261 ns, hold
+0.035 ns). A full sign-off run of `8f8c38e` is not recorded here. The skew
schedule check still fails (insertion 3.500 ns with derate, skew 1.047 ns),
which needs a change in the tree stage. The block is not signed off on the
current flow; the database of `1872d95` stays the reference.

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
| setup and hold, current flow | met | missed on 0072965: setup -0.125 ns (func, slow, 2 endpoints), hold -0.023 ns (func and shift, fast, 2 endpoints), 3 of 36 slack items fail (clean run of 50d9b21: hold -0.220 ns, 5 fail). Data round of 8f8c38e run by hand on the same route: slack 36 of 36, setup +0.261 ns, hold +0.035 ns | full sign-off run of 0072965; `--only timing` on the hand-run data round of 8f8c38e |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed; not applicable: frozen, rebuilt, levels, faults, record. Full run 1: SIGNOFF FAIL, 28 passed, failed: slack (one shift-mode hold path, -0.017 ns). Current flow: SIGNOFF FAIL, 27 passed; failed: slack, electrical (0072965; 26 passed on the clean run of 50d9b21) | full run 2, 1872d95; full sign-off run of 0072965 |
| electrical: slew, load, fanout | Liberty limits | sign-off `electrical` 19 of 19 items pass. Current flow: 15 of 19 on 0072965, one wire buffer over its load (342.8 fF, limit 300); 19 of 19 on 8f8c38e's hand-run data round | full run 2, 1872d95; full sign-off run of 0072965; `--only timing`, 8f8c38e's data round |
| clock-pin slew | 150 ps at the typical corner | sign-off `clocks` 34 of 34 items pass. Current flow: 34 of 34 on 0072965 (one pin at 227 ps on the clean run of 50d9b21) | full run 2, 1872d95; full sign-off run of 0072965 |
| port budgets: field store 4.0 ns, AXI4-Lite 10 ns, BT.656 15/3 ns in, 17 ns out | in the SDC as the limits give them | sign-off `sdc` 24 of 24, `constrained` 19 of 19, `exceptions` 3 of 3 pass | full run 2, 1872d95 |
| core_clk insertion at most 3.0 ns with derate, port registers 2.5 to 3.0 ns | met | met: unscheduled sinks 2.307 to 2.837 ns (target 2.30 to 2.85), 2.989 ns derated; port registers 2.50 to 2.85 ns met (445 of 445). Current flow: missed, 3.500 ns derated, 635 of 13,690 sinks over 3.0 ns (3.474 ns on the clean run) | own checks, 1872d95; own checks of 0072965 |
| skew 0.6 ns per domain, scheduled offsets at most 0.8 ns | met | met: skew 0.530 ns (core_clk), 0.172 ns (cfg_clk), under 0.13 ns (video clocks); largest offset -0.686 ns (macros). Tree targets, listed not failed: 36 of 2,181 macro-driving flops outside 0 to +0.25 ns (28 up to 11 ps late, 8 up to 58 ps early, setup through them at least 2.056 ns, hold at least 0.081 ns); cfg_clk sinks 0.42 ns before the core mean against the balance that the physical design asks for (the earlier +0.032 ns counted the divider twice). Current flow: missed, core_clk skew 1.047 ns among unscheduled sinks (1.027 ns on the clean run) | skew schedule report (`make skew-schedule`, `runs/skew_schedule.rst`), 1872d95; own checks of 0072965 |
| hold buffers | under 8% of standard-cell area | 2.70% (2,786 cells, 45,494 um2); current flow 4.01% (4,184 cells, 68,323 um2) on 0072965, 3.16% on the clean run of 50d9b21 | `make hold-share`, 1872d95; own checks of 0072965 |
| utilization by the plan's formula | 52% (51.5 to 52.5) | met on the current flow: 52.0% (1,703,324 um2 of cells) on 0072965, 51.6% on the clean run of 50d9b21; 53.1% on the signed-off database of 1872d95 (old outline) | own checks of 0072965 and of the clean run; own checks, 1872d95 |
| outline | rectangular, aspect at most 1.5; die at most 5,935,000 um2 | die 2,434.56 x 2,434.32 um (5,926,437 um2), core 2,423.04 x 2,419.20 um, aspect 1.002 (core 2,414.40 x 2,411.64 um at 294ba80; die 2,420.64 x 2,422.98 um at f095b2b) | core revised again at closure (doc/releases.rst) |
| pin sides | field store south, video in west, out east, AXI4-Lite north | floorplan check passes | own checks, 1872d95; CI run, 5675a12 |
| layers | Metal1 to Metal5 signals, TopMetal1 grid | set in the flow; floorplan check and sign-off `routing` (6 of 6) pass | full run 2, 1872d95 |
| DRC, LVS | kit's decks, no waiver | DRC 3 of 3 (the SRAM macros are the kit's black boxes); LVS 11 of 11 | full run 2, 1872d95 |
| static IR drop | under 3% per rail, fed at the chip's TopMetal2 crossings | 0.14% VDD, 0.08% VSS at the 384 feed points of `signoff/adonara_sc.power.toml` | full run 2, 1872d95 |
| global route, detailed route | no overflow, no violation | 0 overflow; detailed route 0 violations after each ECO round; sign-off `antenna` passes | full run 2, 1872d95 |
| chain flush on the final netlist | every chain shifts | 12 chains pass, 3,486 shift cycles | own checks, 1872d95 |
| four-state simulation | no control output unknown after reset | met: every output and 1,469 registers known after reset (63 datapath registers listed with reasons), channel 0 run passes; self-tests fail on a removed csr_bvalid reset, a removed ctrl_written reset and a disabled channel | `make ci` dry run, f6e2078 |
| throughput | 54 Msamples/s or more | 54 | full run 2, 1872d95 |
| testbench | every run passes, all runs under 40 s | sign-off `bench` 19 of 19 | full run 2, 1872d95 |
| gate-level simulation | every run on both netlists | sign-off `gatesim` 24 of 24 | full run 2, 1872d95 |
| coverage | 90% of lines and branches | sign-off `coverage` 3 of 3 | full run 2, 1872d95 |
| mutants | 85% of 30 over all modules, 70% of 20 in control logic | sign-off `mutants` 2 of 2 | full run 2, 1872d95 |
| size | about 32,000 cells, at most 64,000 | 63,086 cells after synthesis with the RTL's state encoding (63,725 at 1872d95) | synthesis of 294ba80's run |

## Status

Closed:

* specification, interface, physical plan, integration notes, pin order,
  releases and the review table in `doc/`; RTL freeze at `95e056c`, with
  the operand-tap assertion fixed in `2ba1451` (simulation only);
* the reference model and its cases; the whole RTL at full size, VTAPS 2;
* the testbench: every run passes, coverage and mutants pass; CI runs the
  bench on cores of its own, away from the flow (dry run on `f6e2078`:
  15 min 44 s, rc 0);
* the four-state Icarus simulation after reset, now of every register by
  name, and with channel 0 running; the chain flush; each with a self-test
  that makes it fail;
* synthesis keeps the RTL's state encoding (`-nofsm`), and sign-off's
  `equiv` passed on that netlist (first run of `294ba80`'s flow, stopped
  after equiv);
* constraints for both modes, with cfg_clk's divider as source latency and
  the reset ports held inactive in the shift mode;
* scan: twelve chains stitched by placement, none crossing a domain or
  ending on a synchronizer's first stage;
* the flow to GDS runs from an empty `build/` with the repairs before
  detailed routing and one ECO round, at one pinned thread count (2 h
  53 min to the final stage on the clean run of `50d9b21`; the ECO stage is
  now a clock trim and a data round, each a make stage of its own); two builds gave the same DEF and route guides
  at global route (`runs/closure.rst`). Its database does not yet close
  (see Open);
* the hand-off views (stand-alone SDC per mode, LEF checked against the
  database, one Liberty model per corner checked against the block's own
  timing), the skew schedule report held to the specification's figures,
  and the hold-buffer share, each with a self-test, shown on the database
  of `1872d95`;
* on the rebuild of `1872d95` (full run 2): SIGNOFF PASS, with setup and
  hold in both modes at every corner, every electrical limit and the
  clock-pin slew, DRC, LVS, IR drop and antennas; and the specification's
  clock figures and the hold-buffer share.

Open (the items with their figures in `signoff/pending`):

* the current flow does not yet sign off: the full run of `0072965` fails
  slack (setup -0.125 ns, hold -0.023 ns) and electrical (one wire buffer at
  343 fF); `8f8c38e`'s data round passed sign-off's timing groups when run
  by hand on the same route, but no full sign-off run of `8f8c38e`, and no
  clean `make signoff` of it, is recorded (`runs/closure.rst`);
* the skew schedule check fails on the current flow (insertion 3.500 ns with
  derate, skew 1.047 ns): the latest branch's long wires are extracted at
  three to six times the tree stage's modelled delay, which the ECO trim
  cannot undo; the tree stage needs a change;
* the data round still judges new and changed nets by half-perimeter
  estimates and is not extracted again before the final stage; its margins
  (0.10 ns of setup and hold, 0.15 ns of setup kept by the hold repair) cover
  what its fifth trial showed, not a bound;
* `make signoff` from a clean checkout ran in one piece in 5 h 4 min
  (`50d9b21`); the split ECO stage took 35 min on a machine that runs the
  flow about twice as fast, against 17 min for the single round there, so
  its time on the clean run's machine is not known;
* the cfg_clk tree sits 0.42 ns before the core mean (counted from the pin
  with the nominal 0.30 ns divider), because the tree stage measured its
  target on latencies that already carry the 0.45 ns late source latency.
  Sign-off times the cfg to core paths with the whole divider window and
  passed; the tree target is not met on that database. The current flow's
  targets carry the source latency (`a864c1b`; after the tree stage of the
  clean run, cfg_clk mean 2.660 ns against core_clk 2.513 ns); not read on
  its routed database;
* 36 macro-driving flops outside their window on the signed-off database
  (tree targets, not the specification's figures, which are met);
* the design is twice the planned size (see `runs/first_synthesis.rst`);
* the field-store port's motion writes can lose a value under a WREADY stall
  far beyond the buffers' limit, and the output raster registers are read
  without a synchronizer while the output runs (they may change only while
  the channel is disabled);
* the four-state register check reads every register 500 ns after reset,
  not later, and not after one domain's reset alone.

## Use

The test command, which CI runs, is

    make ci

It runs the reference model's tests, the five four-state runs with their
self-tests, `signoff run signoff/adonara_sc.toml --only lock,design,bench`
on four cores of its own, and beside it, at the lowest priority, `--only
coverage,mutants` and the flow through placement with scan stitching, the
floorplan check and its self-test on a damaged copy (which must fail), and
`signoff run --early` on the placed database. Other targets:

| target | does |
|---|---|
| `make synth` ... `make place` | one flow stage and every stage before it that changed |
| `make repair`, `make cts` | placement repair; clock gates at the centre of their sinks, the clock tree with the schedule, and setup and hold repair on the placement |
| `make global_route` | global route, the clock schedule and clock drivers on its estimate, then electrical, setup and hold repair on that estimate read as SPEF |
| `make shift_hold` | shift-mode hold repair on a fresh global route's estimate, the route for the router, antennas, DEF and guides |
| `make detail_route` | detailed route with antenna rounds |
| `make eco_clock` | on the extracted route: clock drivers, far clock sinks behind a buffer, the schedule's bypasses and pads, incremental route, and the extraction of the result |
| `make eco` | the data round on the trimmed tree's extracted wires: weak drivers sized, electrical, setup and hold in both modes, incremental route |
| `make final` | fill, the final database with its SPEF and GDS, and a shift-mode timing report |
| `make views` | GDS, LEF abstract, netlist, Liberty per corner, SPEF, stand-alone SDC per mode and the port clock latency tables |
| `make skew-schedule`, `make hold-share`, `make model-check` | skew schedule report (`PARASITICS=` a SPEF for the routed design), hold-buffer share, timing models against the block |
| `make scan-flush`, `make four-state`, `make four-state-channel` | chain flush on a netlist, four-state simulation of the RTL after reset, and with channel 0 running |
| `make own-checks` | the project's own checks on the routed design, with their self-tests |
| `make signoff` | every stage from a clean checkout, the own checks and the full sign-off run |
| `make pin-order`, `make power-sources` | regenerate `doc/pin_order.rst` and `signoff/adonara_sc.power.toml` |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |

Every OpenROAD stage runs at the Makefile's `THREADS` (12). A stage is
redone only when the content of its inputs changes. Results go
to `build/adonara_sc/<stage>/`.

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys
with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3, the IHP SG13G2 PDK in `$PDK_ROOT` with its SRAM macros, and the
ihp-sg13g2 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, whose files and
stream script are used in place. `jq` and, where the image lacks them,
`iverilog` and `taskset` (util-linux) come from Debian's packages; `.ci/run`
installs them.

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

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

![routed layout](runs/split_eco_routed.png)

The picture is the signed-off routed design of the current flow (flow of
commit `8f8c38e`, `make signoff` from `24b2fa4`), drawn by `make
routed-picture` from its final DEF: the two macro towers with Metal5 (green)
along the line-buffer channels, the centre band with its Metal4 (orange),
and the field-store port and video front ends in the south band. The
picture of the `1872d95` rebuild is `runs/routed.png`.

**Sign-off: SIGNOFF PASS on the current flow (`8f8c38e`).** The full
sign-off run (`signoff run signoff/adonara_sc.toml -j 8 --record`, inside
`make signoff` started at `24b2fa4`; the commits after it touch records
only) passed all 29 checks, DRC and LVS among them, in both modes at every
corner: worst setup +0.261 ns, worst hold +0.035 ns (record
`runs/closure.rst`, section "The ECO stage in two sessions"). Utilization is
52.3%, within the 52% target. This database is not signed off in full:
the project's skew schedule check fails (core_clk insertion 3.530 ns with
the late derate against 3.0 ns, skew 1.078 ns against 0.6 ns), and it was
built in several `make` calls on one build (the stages to detailed routing
in one call from an empty `build/`, the ECO stages and the rest after the
data round had changed), not by one clean `make signoff`.

The database of flow `1872d95` (full run 2, 2 h 0 min) also passed all 29
checks and met the skew schedule, but missed utilization (53.1%); it stays
the reference for the clock figures. The current flow's one clean
`make signoff` (`50d9b21`) ran in 5 h 4 min, within the 5 h 30 min target,
and failed (26 passed); the ECO stage has since been split into a clock trim
and a data round on the trim's extracted wires (`0072965`, 27 passed) and
the data round made to size weak drivers and keep the changed nets' wire
estimates (`8f8c38e`, 29 passed).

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
| setup and hold, current flow | met | met: slack 36 of 36; setup func +0.261 / +2.481 / +3.755 ns (slow, typical, fast), shift +2.252 / +5.465 / +7.162; hold func +0.206 / +0.143 / +0.035, shift +0.206 / +0.137 / +0.035. 0072965 missed (setup -0.125, hold -0.023) | full sign-off run of 8f8c38e's flow (make signoff from 24b2fa4); full sign-off run of 0072965 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed; not applicable: frozen, rebuilt, levels, faults, record. Full run 1: SIGNOFF FAIL, 28 passed, failed: slack (one shift-mode hold path, -0.017 ns). Current flow: SIGNOFF PASS, 29 passed, same not applicable (8f8c38e); 27 passed on 0072965, 26 on the clean run of 50d9b21 | full run 2, 1872d95; full sign-off run of 8f8c38e's flow |
| electrical: slew, load, fanout | Liberty limits | sign-off `electrical` 19 of 19 items pass. Current flow: 19 of 19 (8f8c38e); 15 of 19 on 0072965 (one wire buffer at 342.8 fF, limit 300) | full run 2, 1872d95; full sign-off run of 8f8c38e's flow |
| clock-pin slew | 150 ps at the typical corner | sign-off `clocks` 34 of 34 items pass. Current flow: 34 of 34, worst pin 122.7 ps (8f8c38e; one pin at 227 ps on the clean run of 50d9b21) | full run 2, 1872d95; full sign-off run of 8f8c38e's flow |
| port budgets: field store 4.0 ns, AXI4-Lite 10 ns, BT.656 15/3 ns in, 17 ns out | in the SDC as the limits give them | sign-off `sdc` 24 of 24, `constrained` 19 of 19, `exceptions` 3 of 3 pass | full run 2, 1872d95 |
| core_clk insertion at most 3.0 ns with derate, port registers 2.5 to 3.0 ns | met | met: unscheduled sinks 2.307 to 2.837 ns (target 2.30 to 2.85), 2.989 ns derated; port registers 2.50 to 2.85 ns met (445 of 445). Current flow: missed, 3.530 ns derated, 699 of 13,690 sinks over 3.0 ns; port registers 2.553 to 2.777 ns met | own checks, 1872d95; own checks of 8f8c38e's flow |
| skew 0.6 ns per domain, scheduled offsets at most 0.8 ns | met | met: skew 0.530 ns (core_clk), 0.172 ns (cfg_clk), under 0.13 ns (video clocks); largest offset -0.686 ns (macros). Tree targets, listed not failed: 36 of 2,181 macro-driving flops outside 0 to +0.25 ns (28 up to 11 ps late, 8 up to 58 ps early, setup through them at least 2.056 ns, hold at least 0.081 ns); cfg_clk sinks 0.42 ns before the core mean against the balance that the physical design asks for (the earlier +0.032 ns counted the divider twice). Current flow: missed, core_clk skew 1.078 ns among unscheduled sinks; largest scheduled offset -0.772 ns met | skew schedule report (`make skew-schedule`, `runs/skew_schedule.rst`), 1872d95; own checks of 8f8c38e's flow |
| hold buffers | under 8% of standard-cell area | 2.70% (2,786 cells, 45,494 um2); current flow 4.03% (4,230 cells, 69,074 um2) | `make hold-share`, 1872d95; own checks of 8f8c38e's flow |
| utilization by the plan's formula | 52% (51.5 to 52.5) | met on the current flow: 52.3% (1,712,425 um2 of cells); 53.1% on the signed-off database of 1872d95 (old outline) | own checks of 8f8c38e's flow; own checks, 1872d95 |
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
  clock figures and the hold-buffer share;
* on the current flow (`8f8c38e`, `make signoff` from `24b2fa4`): SIGNOFF
  PASS, 29 passed, with setup and hold in both modes at every corner, every
  electrical limit, the clock-pin slew, DRC, LVS, IR drop and antennas, and
  utilization at 52.3%.

Open (the items with their figures in `signoff/pending`):

* the current flow's SIGNOFF PASS (`8f8c38e`) comes from several `make`
  calls on one build; no single clean `make signoff` of it is recorded, so
  item 3's repeatable one-session run of that flow is still to be shown;
* the skew schedule check fails on the current flow (insertion 3.530 ns with
  derate, skew 1.078 ns): the latest branch's long wires are extracted at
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

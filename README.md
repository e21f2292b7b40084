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

![routed layout](runs/repaired_rtl_routed.png)

The picture is main's routed design, the final DEF of the repaired RTL's
run, drawn by `make routed-picture`: the two macro towers with Metal5
(green) along the line-buffer channels, the centre band with its Metal4
(orange), and the field-store port and video front ends in the south band.

**Sign-off: main is not signed off.** Since release 1.0 the RTL has been
repaired for nine rule breaks found at the ports (RTL of `19c95c0`), the
skew schedule judges the port registers' 2.5 ns floor with the early
derate, the global route keeps a smaller reserve on Metal4 and Metal5, the
data round and slew ECO keep their incremental route's overflow for the
detailed router, and a route-fix stage after the slew ECO reroutes the nets
around any violation that the last detailed route leaves (`3f1c4ee`). The
layout of that RTL was built by `make signoff` at 12 threads: the stages to
the clock trim from an empty `build/` with the flow of `7d6d773`, the rest
in the same build at `a97233a` and `3f1c4ee`, which leave every earlier
stage's fingerprint unchanged (record `runs/rule_repairs.rst`, section
"Layout of the repaired RTL"; "repaired-RTL run" below). The full sign-off
run on its database (`signoff run -j 8 --record`) gave SIGNOFF FAIL, 28
passed, among them timing in both modes at every corner (setup +0.573 ns,
hold +0.039 ns), electrical, clocks, port budgets, placement, routing,
antenna, grid, IR drop, DRC (0 violations) and LVS, equivalence, crossings,
bench, gate-level simulation and coverage. The one failed check is
`mutants`: 25 of 30 caught over all modules (83.3% against 85%), the new
survivor being mutant 24 (`runs/mutant_survivors.rst`). Two of the project's
own checks fail on it as well: utilization 52.6% against
52.0% within 0.5 points, and the skew schedule (core_clk insertion 3.191 ns
with the late derate against 3.0 ns, skew 0.667 ns against 0.6 ns). These
failures stand in `signoff/pending`. The table's figures are release 1.0's
unless a row names the repaired-RTL run, whose code is main at `3f1c4ee`;
later commits change records and documents only.

Release 1.0 (`afd332d`, RTL before the repairs) is signed off: its release
run, a clean `make signoff` of 3 h 9 min 7 s, gave SIGNOFF PASS, 29 passed,
with every own check passing, and `signoff run --release` gave SIGNOFF
PASS, 30 passed (record `runs/closure.rst`, section "Release run of
afd332d"; `doc/releases.rst`).

## Targets

Figures at the slow corner (1.08 V, 125 C) unless stated. "Release run" is
the clean `make signoff` of `afd332d` and the full sign-off run inside it
(`signoff run -j 8 --record`); "own checks" is the `make own-checks` part of
that run; "release bars" is `signoff run --release` on its database. Earlier
runs are in `runs/runs.csv` and `runs/closure.rst`.

| target | specification | measured | run |
|---|---|---|---|
| setup, extracted, both modes, every corner | met | met, slack 36 of 36: func +0.084 / +2.348 / +3.651 ns (slow, typical, fast), shift +2.105 / +5.380 / +7.112 ns; worst path `fs_arready` to the field-store port's fill buffer | release run |
| hold, extracted, both modes, every corner | met | met: func +0.246 / +0.150 / +0.080 ns, shift +0.235 / +0.131 / +0.053 ns | release run |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed; not applicable: frozen, rebuilt, levels, faults, record; release bars: SIGNOFF PASS, 30 passed, release bars applied; repaired-RTL run: SIGNOFF FAIL, 28 passed, `mutants` failed (DRC 0 violations, setup +0.573 ns, hold +0.039 ns) | release run, release bars, repaired-RTL run |
| electrical: slew, load, fanout | Liberty limits | `electrical` 19 of 19 (`test_mode` buffered at its pin by the slew ECO) | release run |
| clock-pin slew | 150 ps at the typical corner | `clocks` 34 of 34, worst pin 133.0 ps | release run |
| port budgets: field store 4.0 ns, AXI4-Lite 10 ns, BT.656 15/3 ns in, 17 ns out | in the SDC as the limits give them | `sdc` 24 of 24, `constrained` 19 of 19, `exceptions` 3 of 3 | release run |
| core_clk insertion at most 3.0 ns with the 5% late derate; port registers 2.5 to 3.0 ns | met | met: latest sink 2.914 ns derated; port registers 2.582 to 2.754 ns (445 sinks); repaired-RTL run: missed, latest sink 3.191 ns derated (21 of 13,870 over 3.0 ns), port registers 2.534 to 2.947 ns with the early and late derates | own checks (skew schedule), repaired-RTL run |
| skew at most 0.6 ns per domain among unscheduled sinks; scheduled offsets at most 0.8 ns | met | met: core_clk 0.431 ns, cfg_clk 0.217 ns, video clocks 0.081 to 0.113 ns; largest offset -0.784 ns (macros); cfg_clk mean -0.068 ns from the core mean (window 0.15 ns). Tree targets, listed not failed: 10 sinks outside their class windows (3 coefficient-store and 7 c1_f1 macro-driving flops, at most 2.900 ns derated); repaired-RTL run: core_clk 0.667 ns, missed; cfg_clk 0.219 ns, video clocks 0.068 to 0.149 ns; offset -0.776 ns; 72 sinks outside their class windows | own checks (`make skew-schedule`, `runs/skew_schedule.rst`), repaired-RTL run |
| hold buffers | under 8% of standard-cell area | 3.07%: 3,207 cells, 52,369 um2 of 1,707,280 um2; repaired-RTL run: 3.37%, 3,555 cells, 58,052 um2 of 1,722,198 um2 | own checks (`make hold-share`), repaired-RTL run |
| utilization by the physical design's formula | 52% (51.5 to 52.5) | 52.2%: 1,707,280 um2 of cells; repaired-RTL run: 52.6%, missed | own checks (floorplan check), repaired-RTL run |
| outline | rectangular, aspect at most 1.5; die at most 5,935,000 um2 | die 2,434.56 x 2,434.32 um (5,926,498 um2), core 2,423.04 x 2,419.20 um, aspect 1.002 | release run; outline revised at closure (`doc/releases.rst`) |
| pin sides | field store south, video in west, out east, AXI4-Lite north | floorplan check passes | own checks |
| layers | Metal1 to Metal5 signals, TopMetal1 grid | `routing` 6 of 6; wire on Metal2 to Metal5 only | release run |
| DRC, LVS | kit's decks, no waiver | `drc` 3 of 3 (0 violations; the SRAM macros are the kit's black boxes), `lvs` 11 of 11 | release run |
| static IR drop | under 3% per rail, fed at the chip's TopMetal2 crossings | 0.066% on VDD (0.79 mV), 0.060% on VSS (0.73 mV) at the 384 feed points of `signoff/adonara_sc.power.toml` | release run |
| global route, detailed route | no overflow, no violation | 0 overflow; 0 router violations after every ECO round; `antenna` passes | release run |
| scan chains on the final netlist | every chain shifts | 12 chains, 15,381 of 15,381 flops, flush passes in 3,484 shift cycles; repaired-RTL run: 12 chains, 15,563 flops, flush passes in 3,530 shift cycles | own checks, repaired-RTL run |
| four-state simulation | no control output unknown after reset | passes after reset and with channel 0 running (7 input fields, 480 luma samples); the self-tests fail on a removed csr_bvalid reset, a removed ctrl_written reset and a disabled channel, as they must | own checks |
| timing models against the block | views agree with the block | slow and fast models agree at every field-store and register port; the check fails on a damaged model | own checks (`make model-check`) |
| throughput | 54 Msamples/s or more | 54 | release run (`bench`) |
| testbench | every run passes, all runs under 40 s | `bench` 19 of 19, RTL simulation 26.6 s; repaired-RTL run: 19 of 19, 104 s in all beside the rest of the full sign-off run (34.5 s alone on `175a665`) | release run, repaired-RTL run |
| gate-level simulation | every run on both netlists | `gatesim` 24 of 24 | release run |
| coverage | 90% of lines and branches | `coverage` 3 of 3: 98.7% of lines, 97.8% of branches | release run |
| mutants | 85% of 30 over all modules, 70% of 20 in control logic | `mutants` 2 of 2: 90% of 30, 95% of 20; four survivors listed in `runs/mutant_survivors.rst`; repaired-RTL run: failed, 83.3% of 30 (survivor 24 added), 95% of 20 | release run, repaired-RTL run |
| size | about 32,000 cells, at most 64,000 | 63,076 cells after synthesis (twice the plan, `runs/first_synthesis.rst`); repaired-RTL run: 63,992 cells after synthesis | release run, repaired-RTL run |
| power (not a limit) | | 42.9 mW on the bench's workload, 22.9 mW of it in the clock | release run |
| `make signoff` from a clean checkout | within 5 h 30 min on this machine | 3 h 9 min 7 s | release run |
| CI | `.ci/run` passes on a clean checkout with an empty HOME, near 20 min | passed, 11 min 0 s; dry run of `3f1c4ee` passed in 30 min 53 s beside a layout run | dry run of `91480ad`; 10 min 13 s on `b849d33`, 13 min 30 s on `4749022`; on main, dry run of `4da912a` passed in 39 min 27 s beside a layout run's detailed routing at 12 threads, and of `028f78d` in 27 min 11 s |

## Status

Closed:

* specification, interface, physical plan, integration notes, pin order,
  releases and the review table in `doc/`; RTL freeze at `95e056c`, with
  the operand-tap assertion fixed in `2ba1451` (simulation only);
* the reference model and its cases; the whole RTL at full size, VTAPS 2;
* the testbench: every run passes, coverage and mutants pass; CI runs the
  bench on cores of its own, away from the flow;
* the four-state Icarus simulation after reset, of every register by name,
  and with channel 0 running; the chain flush; each with a self-test that
  makes it fail;
* synthesis keeps the RTL's state encoding (`-nofsm`), and sign-off's
  `equiv` passes on that netlist;
* constraints for both modes, with cfg_clk's divider as source latency and
  the reset ports held inactive in the shift mode;
* scan: twelve chains stitched by placement, none crossing a domain or
  ending on a synchronizer's first stage;
* the flow to GDS from an empty `build/` at one pinned thread count, with
  the repairs before detailed routing, a clock trim, one data round and a
  slew ECO on extracted wires; `make signoff` of `afd332d` ran in
  3 h 9 min 7 s. Its DEF and route guides after global route and
  the shift-mode hold stage, and its extracted wires after the clock trim, equal those of the clean run of `de00cf7`
  byte for byte, and its final DEF equals that of the earlier build of the
  same flow continued from that run's data round (`runs/closure.rst`);
* release 1.0: the hand-off views by `make views` (GDS, LEF abstract,
  netlist, Liberty per corner each in a session of its own, SPEF per corner,
  stand-alone SDC per mode, port clock latency tables), the skew schedule
  report and the hold-buffer share, on the signed-off database
  (`doc/releases.rst`, `doc/integration.rst`).

Open (the utilization and skew schedule items stand in `signoff/pending`):

* sign-off's `mutants` failed over all modules in the repaired-RTL run's
  full sign-off: 25 of 30 caught (83.3% against 85%), with mutant 24
  (`late_mask` of channel 0's slot table never reset) a survivor. In CI's
  dry run of `3f1c4ee` (`--only coverage,mutants`, same RTL and bench) the
  same check passed, because it set mutant 24 aside by rule and redrew it.
  The two runs treat that mutant differently, and a pending row with
  nothing failing under it fails CI's run, so the item is listed here and
  not in `signoff/pending`; mutant 24 has no test yet
  (`runs/mutant_survivors.rst`);
* utilization 52.6% (1,722,198 um2 of standard cells) against 52.0% within
  0.5 points, on the repaired-RTL run: the repairs grew synthesis from
  63,076 to 63,992 cells in the core that was frozen at RTL freeze, and the
  data round adds 1,179 cells; neither a smaller netlist nor a reopened
  outline was tried;
* the skew schedule on the repaired-RTL run: core_clk insertion 3.191 ns
  with the late derate against 3.0 ns (21 of 13,870 sinks over), behind the
  slew ECO's slow-sink buffers, the c0_f0 line-buffer port's gated leaves
  and the clock trim's pad and far-sink buffers; skew 0.667 ns among
  unscheduled core_clk sinks against 0.6 ns, from one c1_f2 port flop at
  2.963 ns; 72 sinks lie outside their class windows (release 1.0: 10). No
  clock ECO was tried on this database. The port registers' 2.5 ns floor
  with the early derate is met (2.534 ns);
* the data round's incremental global route of the repaired RTL overflows
  by 50 to 56 whatever the route reserves, and its detailed route leaves one
  Metal5 short against VDD at the mouth of the c1_f2 channel, which its
  antenna rounds keep (58, 47 and 45 router iterations). In the
  repaired-RTL run the slew ECO's detailed route cleared it, for a reason
  not read, so the route-fix stage had nothing to do there; that stage
  removed the same short in a trial on the data round's database (16 nets
  rerouted, 0 violations). Which changed nets crowd that mouth was not
  found;
* repaired-RTL items left open in `runs/rule_repairs.rst`: at 720 pixels and
  5 output lines the bench read a motion value of 0 where 15 was due (late
  motion write or early bench read, not found); a line-0 pass that starts
  within about a pass latency of the next field's start can place its
  start-of-field entry after the boundary (no test reaches it); the
  vertical blanking that priming needs is derived from the read tags and
  two probes, not proved;
* mutant survivors after the repairs: mutant 3 (a motion state never reset)
  is argued only, and the argument for mutant 95 no longer holds and was not
  measured again (`runs/mutant_survivors.rst`);
* three scripted rounds follow detailed routing (clock trim, data round,
  slew ECO), each with an incremental route, and a route-fix stage after
  them, where a flow that closes before routing needs at most one; on release 1.0 the first extraction
  after detailed routing read -0.510 ns setup and -0.088 ns hold, so the
  repairs before routing do not close on the routed wires: 2 setup and 14
  hold misses, all from `csr_*` inputs, and 49 nets over a slew, capacitance
  or fanout limit, from antenna diodes and weak repeaters on long nets
  (`make first-extraction`, `runs/first_extraction.rst`); on the repaired
  RTL's clean run it read -0.518 ns and -0.026 ns (not broken down);
* release 1.0's worst setup slack is +0.084 ns (func, slow, `fs_arready`
  to the field-store port's fill buffer), a thin margin; the repaired-RTL
  run's final stage reads +0.573 ns setup and +0.037 ns hold (fast);
* the data round judges new and changed nets by half-perimeter estimates
  (its result is extracted again before the slew ECO); its margins
  (0.10 ns of setup and hold, 0.15 ns of setup kept by the hold repair)
  cover what its trials showed, not a bound;
* the run time was measured on this machine only; a clean run of an
  earlier flow took 5 h 4 min on a slower machine; the repaired-RTL run was
  built in three invocations of `make signoff` in one build, so its total
  time was not measured (to the clock trim 2 h 29 min, data round 1 h 31 min
  beside other work, slew ECO to views 45 min);
* the bench's runs took 104 s in all in the repaired-RTL run's sign-off,
  beside its other checks, against 40 s (34.5 s alone on `175a665`); not
  measured alone on that run;
* on release 1.0 four mutants survive the bench, though sign-off's `mutants` passes: two
  argued output-equivalent by reasoning only, one needs 21 ms after a core
  reset, one changes only RREADY timing within the documented bound
  (`runs/mutant_survivors.rst`);
* the design is twice the planned size (`runs/first_synthesis.rst`);
* the field-store port's motion writes can lose a value under a WREADY stall
  far beyond the buffers' limit, and the output raster registers are read
  without a synchronizer while the output runs (they may change only while
  the channel is disabled; `doc/integration.rst`);
* the four-state register check reads every register 500 ns after reset,
  not later, and not after one domain's reset alone;
* flow code left as it is so that the release flow stays unchanged:
  `flow/eco_slew.tcl` keeps a counter that nothing reads, looks a port up
  twice and repeats the port-centre arithmetic of `flow/cts.tcl`, and its
  slow-clock-sink loop is a near twin of `flow/eco_clock.tcl`'s far-sink
  loop; the data round's `size_violating_drivers` sizes nothing on this design
  (its `size_weak_drivers` does size);
  the layer-adjustment procedure is repeated in four scripts, and in
  `flow/route_fix.tcl` as a fifth copy of `open_routed_design`'s three
  reserves; `flow/route_fix.tcl` also sources `flow/eco_route.tcl` without
  calling any of its procedures, and repeats the antenna loop of its
  `reroute_changes` (left so that the repaired-RTL run's route-fix
  fingerprint and figures stay those of `3f1c4ee`); the hand-off
  SDC's latencies were not compared line by line with the sink latencies
  that the tree scripts report; 28 clock buffers see more than 0.15 ns of slew at the slow corner
  after the data round (sign-off's 150 ps limit is at the typical corner,
  where the worst pin reads 133.0 ps).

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
| `make eco_slew` | on the data round's extraction: an input that case analysis holds and whose loads see over 1.25 ns of slew buffered at its pin, flops over 0.18 ns of clock slew moved behind a buffer, incremental route |
| `make route_fix` | on the slew ECO's database: the nets that each violation of its last detailed-route report names, and the signal nets whose guides cross a window around it, rerouted; up to three rounds with a growing window |
| `make final` | fill, the final database with its SPEF and GDS, and a shift-mode timing report |
| `make views` | GDS, LEF abstract, netlist, Liberty per corner, SPEF, stand-alone SDC per mode and the port clock latency tables |
| `make first-extraction` | a study of the first extraction after detailed routing: misses by endpoint and by net (`runs/first_extraction.rst`) |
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

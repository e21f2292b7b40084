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

The picture is the last routed design, the final DEF of the repaired RTL's
run (RTL of `19c95c0`, flow of `3f1c4ee`), drawn by `make routed-picture`: the two macro towers with Metal5
(green) along the line-buffer channels, the centre band with its Metal4
(orange), and the field-store port and video front ends in the south band.

**Sign-off: main is not signed off, and main's layout is not finished.**
Main's RTL takes a second set of repairs, for four more rule breaks found at
the ports (a late line 0 in the next field and merged field starts, a slot
scan race, a motion read that overtook its write, and the catch-up after a
long R stall; `runs/rule_repairs.rst`, section "Second set of repairs"). The
flow gives the core 2,426.88 x 2,426.76 um in the same die of 2,434.56 x
2,434.32 um, keeps the towers in their rows, keeps 0.25 of Metal3's tracks
in every global route, and moves late core_clk sinks forward in the
route-fix stage (`flow/late_clock.tcl`, `runs/late_clock_sinks.rst`). A
`make signoff` of this code at 12 threads from an empty `build/` had reached
the data round (global route 0 overflow, detailed route and clock trim 0
violations, first extraction -0.030 ns setup and -0.055 ns hold;
`runs/rule_repairs.rst`, section "Layout of the second set") when these
records were written; none of the table's figures come
from it.

The last finished layout is that of the first set of repairs (RTL of
`19c95c0`, flow of `3f1c4ee`, "repaired-RTL run" below), built by `make
signoff` at 12 threads in one build from three invocations (record
`runs/rule_repairs.rst`, section "Layout of the repaired RTL"). The full
sign-off run on its database (`signoff run -j 8 --record`) gave SIGNOFF
FAIL, 28 passed, among them timing in both modes at every corner (setup
+0.573 ns, hold +0.039 ns), electrical, clocks, port budgets, placement,
routing, antenna, grid, IR drop, DRC (0 violations) and LVS, equivalence,
crossings, bench, gate-level simulation and coverage. The one failed check
was `mutants`: 25 of 30 caught over all modules (83.3% against 85%), with
mutant 24 counted as a survivor, which is equivalent to the RTL by argument
(`runs/mutant_survivors.rst`). Two of the project's own checks failed on it
as well: utilization 52.6% against 52.0% within 0.5 points, and the skew
schedule (core_clk insertion 3.191 ns with the late derate against 3.0 ns,
skew 0.667 ns against 0.6 ns). These two stand in `signoff/pending` until
main's layout measures them. The table's figures are release 1.0's unless a
row names the repaired-RTL run or another run. The flow and RTL of main's layout are those of `83307b3`; later commits
change the bench, documents and records only.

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
| skew at most 0.6 ns per domain among unscheduled sinks; scheduled offsets at most 0.8 ns | met | met: core_clk 0.431 ns, cfg_clk 0.217 ns, video clocks 0.081 to 0.113 ns; largest offset -0.784 ns (macros); cfg_clk mean -0.068 ns from the core mean (window 0.15 ns). Tree targets, listed not failed: 10 sinks outside their class windows (3 coefficient-store and 7 c1_f1 macro-driving flops, at most 2.900 ns derated); repaired-RTL run: core_clk 0.667 ns, missed; cfg_clk 0.219 ns, video clocks 0.068 to 0.149 ns; offset -0.776 ns; 72 sinks outside their class windows; the late clock step on a copy of that run's route-fix database (no final stage): latest sink 2.995 ns derated, skew 0.517 ns, 25 sinks outside (`runs/late_clock_sinks.rst`) | own checks (`make skew-schedule`, `runs/skew_schedule.rst`), repaired-RTL run |
| hold buffers | under 8% of standard-cell area | 3.07%: 3,207 cells, 52,369 um2 of 1,707,280 um2; repaired-RTL run: 3.37%, 3,555 cells, 58,052 um2 of 1,722,198 um2 | own checks (`make hold-share`), repaired-RTL run |
| utilization by the physical design's formula | 52% (51.5 to 52.5) | 52.2%: 1,707,280 um2 of cells; repaired-RTL run: 52.6%, missed; main's core gives 52.2% for the repaired-RTL run's cells by arithmetic, not measured | own checks (floorplan check), repaired-RTL run |
| outline | rectangular, aspect at most 1.5; die at most 5,935,000 um2 | die 2,434.56 x 2,434.32 um (5,926,498 um2), core 2,423.04 x 2,419.20 um, aspect 1.002; main: same die, core 2,426.88 x 2,426.76 um, aspect 1.000 (placed on `19c95c0`'s RTL in a trial, floorplan check passes at 45.6%) | release run; outline revised at closure (`doc/releases.rst`); main not yet routed |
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
| CI | `.ci/run` passes on a clean checkout with an empty HOME, near 20 min | dry run of `9f0e1c4` (main's code and bench) passed in 36 min 56 s beside a layout run (a dry run of `7224c34`, before the mutant 29 test, failed `mutants` at 25 of 30); passed, 11 min 0 s; dry run of `3f1c4ee` passed in 30 min 53 s beside a layout run | dry run of `91480ad`; 10 min 13 s on `b849d33`, 13 min 30 s on `4749022`; on main, dry run of `4da912a` passed in 39 min 27 s beside a layout run's detailed routing at 12 threads, and of `028f78d` in 27 min 11 s |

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

* main's layout: the `make signoff` of main's code is not finished, so
  nothing of the second set of repairs, the larger core or the late clock
  step has been measured on a routed design, and no sign-off run has been
  made of main's RTL beyond the bench (`--only lock,design,bench` passes all
  twelve runs);
* sign-off's `mutants` failed over all modules in the repaired-RTL run's
  full sign-off: 25 of 30 caught (83.3% against 85%), with mutant 24
  (`late_mask` of channel 0's slot table never reset) a survivor. That
  mutant is equivalent to the RTL by argument, and the reset_core run now
  checks the rule that it would touch, which passes on it. In CI's dry run
  of `3f1c4ee` and in a `--only lock,design,bench,mutants` run with the new
  check, the same check set mutant 24 aside by rule and redrew it (26 of
  30, 86.7%); the two kinds of run treat it differently, which was not run
  down, so a full run may fail the check again. On main's RTL a CI dry run
  of `7224c34` drew survivors 0, 11, 24, 27 and 29 and failed the check (25
  of 30). Mutant 29 (a field start in the very cycle in which core takes a
  pending one) is now caught by the reset_cfg run's `start_at_take` phase,
  which hits that cycle with one calibrated stall end and can stop reaching
  it after any change of core's timing; CI's dry run of `9f0e1c4` passed it with 26 of 30 (survivors 0, 11, 24, 27; 95 in control logic). A pending row with
  nothing failing under it fails CI's run, so the item is listed here and
  not in `signoff/pending`;
* utilization 52.6% (1,722,198 um2 of standard cells) against 52.0% within
  0.5 points, on the repaired-RTL run: the repairs grew synthesis from
  63,076 to 63,992 cells in the core that was frozen at RTL freeze, and the
  data round adds 1,179 cells. Main's core is larger within the same die
  (margin of one row and 3.84 um); synthesis of main's RTL gives 64,046
  cells and 1,187,748 um2 before scan (1,189,770 um2 on `19c95c0`). Not yet
  measured on a routed design;
* the skew schedule on the repaired-RTL run: core_clk insertion 3.191 ns
  with the late derate against 3.0 ns (21 of 13,870 sinks over), behind the
  slew ECO's slow-sink buffers, the c0_f0 line-buffer port's gated leaves
  and the clock trim's pad and far-sink buffers; skew 0.667 ns among
  unscheduled core_clk sinks against 0.6 ns, from one c1_f2 port flop at
  2.963 ns; 72 sinks lie outside their class windows (release 1.0: 10). The
  port registers' 2.5 ns floor with the early derate is met (2.534 ns). The
  late clock step that main's route-fix stage runs met both figures on a
  copy of that database (2.995 ns, 0.517 ns) with 5 ps of margin, without
  the final stage and not in a `make` run; the step patches what the clock
  trim and the slew ECO cause, where their split buffers hang behind a full
  leaf;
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
  5 output lines the bench read a motion value of 0 where 15 was due (a
  motion read that overtook its write, now mended, would give it; not run
  again); the vertical blanking that priming needs is derived from the read
  tags and two probes, not proved, and a line-0 motion read may now wait for
  a W stall over a field start, which that rule does not count;
* second-set items: the late_field_start phase reaches its case only within
  about 0.1 us of stall ends, and slot_scan_race within a scan window of
  about 70 ns, so a change of core's timing can make either pass without
  reaching its case; the catch-up after a long R stall still loses the lines
  whose SAV comes before core has passed the late lines at the port's fill
  rate (the specification's rule for long stalls says so now, where it said
  that a stall costs only the lines that it covers), and skipping late lines
  altogether was not tried; with set and found slots locked through the scan,
  four or more input fields completed between two output field starts can
  lock all eight slots during the scan (not tested);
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
  beside its other checks, against 40 s (34.5 s alone on `175a665`), and 97
  to 101 s on main's bench on the shared machine, where sign-off notes that
  over 40 s makes gatesim and mutants slow; not measured alone;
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
  the layer-adjustment procedure is repeated in four scripts; the hand-off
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
| `make route_fix` | on the slew ECO's extracted database: late core_clk sinks moved forward (clock buffers above them sized up, then a move to an earlier buffer of their gated tree) and their nets rerouted; then the nets that each violation of its last detailed-route report names, and the signal nets whose guides cross a window around it, rerouted; up to three rounds with a growing window |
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

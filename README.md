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

![routed layout](runs/slew_eco_routed.png)

The picture is the routed design of the flow of `846b10b`, drawn by `make
routed-picture` from its final DEF: the two macro towers with Metal5 (green)
along the line-buffer channels, the centre band with its Metal4 (orange), and
the field-store port and video front ends in the south band.

**Sign-off: SIGNOFF PASS with every own check passing on the flow of
`846b10b`, but not from a clean checkout; not signed off in full, no
release run.** A clean `make signoff` of `de00cf7` (flow of `aa2f445`) ran
in 2 h 34 min from an empty `build/`; every own check passed (skew schedule
met: 2.914 ns derated, skew 0.431 ns), but sign-off failed two slew items:
`test_mode`'s unbuffered pin net at 2.518 ns against 2.507 ns, and four
read-data flops at 159 ps of clock slew against 150 ps. Commit `846b10b`
adds a slew ECO stage after the data round; `make signoff` continued on that
clean build from the data round with this flow gave SIGNOFF PASS, 29 passed,
worst setup +0.084 ns, worst hold +0.053 ns, utilization 52.2%, hold buffers
3.07%, and every own check passed. No clean run of `846b10b` or later has
been made, and `signoff run --release` has not been run (record
`runs/closure.rst`, section "Clean run of de00cf7 and the slew ECO";
`runs/signoff.csv` is from the continued run).

A clean `make signoff` of `1d0f88e` (flow of `8f8c38e`) ran in 2 h 49 min and
wrote the same final DEF, byte for byte, as the earlier build of that flow in
several `make` calls: SIGNOFF PASS, worst setup +0.261 ns, worst hold
+0.035 ns, utilization 52.3%, but the skew schedule missed by far (3.530 ns
derated, skew 1.078 ns). The database of flow `1872d95` (full run 2) also
passed all 29 checks and met the skew schedule, but missed utilization
(53.1%).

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
| setup and hold, current flow | met | met: slack 36 of 36; setup func +0.084 / +2.348 / +3.651 ns (slow, typical, fast), shift +2.105 / +5.380 / +7.112; hold func +0.246 / +0.150 / +0.080, shift +0.235 / +0.131 / +0.053 | `make signoff` with the flow of 846b10b, continued from the data round of the clean run of de00cf7 (not from an empty build/) |
| setup and hold, clean run | met | met: slack 36 of 36; setup func +0.066 / +2.339 / +3.646 ns (slow, typical, fast), shift +2.090 / +5.372 / +7.107; hold func +0.247 / +0.141 / +0.078, shift +0.233 / +0.131 / +0.053. Flow of 8f8c38e (clean run of 1d0f88e): setup func +0.261 / +2.481 / +3.755, shift +2.252 / +5.465 / +7.162; hold func +0.206 / +0.143 / +0.035, shift +0.206 / +0.137 / +0.035 | full sign-off run in the clean make signoff of 21bfb2f; the same of 1d0f88e |
| sign-off | SIGNOFF PASS | flow of 846b10b: SIGNOFF PASS, 29 passed (continued run); clean run of de00cf7: SIGNOFF FAIL, 27 of 29, electrical and clocks (slew). SIGNOFF PASS, 29 passed; not applicable: frozen, rebuilt, levels, faults, record. Full run 1: SIGNOFF FAIL, 28 passed, failed: slack (one shift-mode hold path, -0.017 ns). Clean runs: SIGNOFF PASS, 29 passed, same not applicable, on 21bfb2f and on 1d0f88e (flow of 8f8c38e); 27 passed on 0072965, 26 on the clean run of 50d9b21 | full run 2, 1872d95; clean make signoff of 21bfb2f and of 1d0f88e |
| electrical: slew, load, fanout | Liberty limits | flow of 846b10b: 19 of 19; clean run of de00cf7: 17 of 19, test_mode's loads at 2.518 ns (limit 2.507). Full run 2 of 1872d95: sign-off `electrical` 19 of 19 items pass. Clean runs: 19 of 19 (21bfb2f, 1d0f88e); 15 of 19 on 0072965 (one wire buffer at 342.8 fF, limit 300) | full run 2, 1872d95; clean make signoff of 21bfb2f and of 1d0f88e |
| clock-pin slew | 150 ps at the typical corner | flow of 846b10b: 34 of 34, worst 133.0 ps; clean run of de00cf7: 159.1 ps, 4 pins over. Full run 2 of 1872d95: sign-off `clocks` 34 of 34 items pass. Clean runs: 34 of 34, worst pin 114.3 ps (21bfb2f), 122.7 ps (1d0f88e); one pin at 227 ps on the clean run of 50d9b21 | full run 2, 1872d95; clean make signoff of 21bfb2f and of 1d0f88e |
| port budgets: field store 4.0 ns, AXI4-Lite 10 ns, BT.656 15/3 ns in, 17 ns out | in the SDC as the limits give them | sign-off `sdc` 24 of 24, `constrained` 19 of 19, `exceptions` 3 of 3 pass | full run 2, 1872d95 |
| core_clk insertion at most 3.0 ns with derate, port registers 2.5 to 3.0 ns | met | met on the clean run of de00cf7 (2.914 ns derated, port registers 2.582 to 2.752 ns) and on the flow of 846b10b (2.914 ns, 2.582 to 2.754 ns). Earlier, met: unscheduled sinks 2.307 to 2.837 ns (target 2.30 to 2.85), 2.989 ns derated; port registers 2.50 to 2.85 ns met (445 of 445). Clean run of 21bfb2f: missed, 3.029 ns derated, 8 of 13,690 sinks over 3.0 ns; port registers 2.582 to 2.757 ns met. Clean run of 1d0f88e: missed, 3.530 ns, 699 sinks over. Clock trim of aa2f445 by hand on 21bfb2f's detailed route: latest sink 2.935 ns derated (trim stage only) | own checks, 1872d95; own checks in the clean make signoff of 21bfb2f and of 1d0f88e; runs/closure.rst |
| skew 0.6 ns per domain, scheduled offsets at most 0.8 ns | met | met on the clean run of de00cf7 (core_clk 0.431 ns, offset -0.783 ns, 18 sinks outside their windows) and the flow of 846b10b (0.431 ns, -0.784 ns, 10 outside). Earlier, met: skew 0.530 ns (core_clk), 0.172 ns (cfg_clk), under 0.13 ns (video clocks); largest offset -0.686 ns (macros). Tree targets, listed not failed: 36 of 2,181 macro-driving flops outside 0 to +0.25 ns (28 up to 11 ps late, 8 up to 58 ps early, setup through them at least 2.056 ns, hold at least 0.081 ns); cfg_clk sinks 0.42 ns before the core mean against the balance that the physical design asks for (the earlier +0.032 ns counted the divider twice). Clean run of 21bfb2f: met, core_clk skew 0.542 ns among unscheduled sinks, cfg_clk 0.214 ns, video clocks under 0.12 ns; largest scheduled offset -0.783 ns. Clean run of 1d0f88e: missed, core_clk skew 1.078 ns | skew schedule report (`make skew-schedule`, `runs/skew_schedule.rst`), 1872d95; own checks in the clean make signoff of 21bfb2f and of 1d0f88e |
| hold buffers | under 8% of standard-cell area | 3.07% (3,207 cells, 52,369 um2) on the clean run of de00cf7 and the flow of 846b10b; 2.70% (2,786 cells, 45,494 um2); clean run of 21bfb2f 3.07% (3,207 cells, 52,369 um2); 1d0f88e 4.03% (4,230 cells, 69,074 um2) | `make hold-share`, 1872d95; own checks in the clean make signoff of 21bfb2f and of 1d0f88e |
| utilization by the plan's formula | 52% (51.5 to 52.5) | met: 52.2% on the clean run of de00cf7 (1,707,182 um2) and the flow of 846b10b (1,707,280 um2); 52.2% (1,707,624 um2 of cells) on the clean run of 21bfb2f, 52.3% on that of 1d0f88e; 53.1% on the signed-off database of 1872d95 (old outline) | own checks in the clean make signoff of 21bfb2f and of 1d0f88e; own checks, 1872d95 |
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
  detailed routing, a clock trim and one data round on extracted wires, at
  one pinned thread count: `make signoff` from a fresh clone ran in one
  piece in 3 h 22 min (`21bfb2f`) and 2 h 49 min (`1d0f88e`) on this machine,
  within 5 h 30 min; the run of `1d0f88e` wrote the same final DEF, byte for
  byte, as the earlier build of its flow, and two builds gave the same DEF and
  route guides at global route (`runs/closure.rst`);
* the hand-off views (stand-alone SDC per mode, LEF checked against the
  database, one Liberty model per corner checked against the block's own
  timing), the skew schedule report held to the specification's figures,
  and the hold-buffer share, each with a self-test, shown on the database
  of `1872d95`;
* on the rebuild of `1872d95` (full run 2): SIGNOFF PASS, with setup and
  hold in both modes at every corner, every electrical limit and the
  clock-pin slew, DRC, LVS, IR drop and antennas; and the specification's
  clock figures and the hold-buffer share;
* on the clean `make signoff` of `21bfb2f`: SIGNOFF PASS, 29 passed, with
  setup and hold in both modes at every corner, every electrical limit, the
  clock-pin slew, DRC, LVS, IR drop and antennas; utilization 52.2%, hold
  buffers 3.07%, and of the skew schedule the skew among unscheduled sinks
  (0.542 ns), the port registers, the offsets and the cfg_clk balance
  (-0.068 ns from the core mean, window 0.15 ns); every other own check
  passes. The clean run of `1d0f88e` (flow of `8f8c38e`) gave SIGNOFF PASS,
  29 passed, as well.

Open (`signoff/pending` is empty, since nothing fails on the database of the current flow; these items are open all the same):

* no `make signoff` of the current flow from an empty `build/` has
  finished: the clean run of `de00cf7` failed two sign-off slew items, and
  the slew ECO of `846b10b` that mends them was run only on that build,
  continued from its data round; the release run (`signoff run --release`)
  and release 1.0 are not made;
* the worst setup is +0.084 ns on the run of `846b10b`'s flow (+0.066 ns on
  the clean run of `21bfb2f`), func, slow, `fs_arready` to the field-store
  port's fill buffer, a thin margin;
* the data round still judges new and changed nets by half-perimeter
  estimates and is not extracted again before the final stage; its margins
  (0.10 ns of setup and hold, 0.15 ns of setup kept by the hold repair) cover
  what its fifth trial showed, not a bound;
* the run times above were measured on this machine, which ran the flow
  about twice as fast as the machine of the clean run of `50d9b21` (5 h
  4 min); how long `make signoff` takes on that slower machine is not known;
* 31 sinks outside their class windows on the clean run of `21bfb2f`: 30
  macro-driving flops (the latest at 2.875 ns without derate) and one
  unscheduled sink at 2.884 ns (tree targets, listed in the skew schedule
  report; the specification's figures are the items above); on `1872d95`,
  36;
* four mutants survive the bench, though sign-off's `mutants` passes (90%
  of 30, 95% of 20): a `seq_state == SEQ_RUN` term stuck at 1 in channel
  0's `cf_loaded` logic and `held_valid[1]` inverted (motion) change no
  output, bit 21 of `last_end` stuck at 0 in a slot period needs 21 ms after
  a core reset, and `over_half` stuck at 0 in a line-buffer port's
  `write_first` changes only RREADY timing within the documented bound; the
  fifth, bit 1 of `reach` inverted, is caught by `reset_vout` (see
  `runs/mutant_survivors.rst`);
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

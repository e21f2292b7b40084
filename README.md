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

![routed layout](runs/main_routed.png)

The picture is the final DEF of main's layout (below), drawn by `make
routed-picture`: the two macro towers with Metal5 (green) along the
line-buffer channels, the centre band with its Metal4 (orange), and the
field-store port and video front ends in the south band.

**Sign-off: main is not signed off.** Main's layout (the code of `00887fb`,
"main's layout" below) was built by `make views` at 12 threads from an
empty `build/`; the stages from the tree stage on, and again from the
setup-fix stage on, were run a second time after changes to their scripts.
Utilization is met (51.8%). The project's own skew schedule check fails
(core_clk insertion 3.224 ns with the late derate against 3.0 ns, on six
c1_f2 port flops). The full sign-off run on this layout was started and then
stopped before it finished, at the end of the working session. By then it
had passed 21 checks, among them `slack` 36 of 36, `lvs`, `routing`,
`crossings`, `equiv` and `antenna`, and failed `electrical` on the slew of
one net that case analysis holds constant and `clocks` on six c1_f2 port
flops (Open, below); the checks that it had completed are in the table. The last finished sign-off run is
that of main's previous layout (RTL of `5b9287c`, flow of `b16e7ca`):
SIGNOFF PASS, 29 passed, with the own floorplan check failing on
utilization (54.4%) (`runs/wider_die.rst`). The README's figures come from
the code of `00887fb`; the later commits change documents, records and
`signoff/pending` only.

Main's RTL takes four sets of repairs of rule breaks at the block's ports
(`runs/rule_repairs.rst`). In the fourth, core times the skip after a long R
stall from the stall's end: within the priming time after a read stall it
skips as soon as the SAV of its next line has gone by, and aims at the first
line whose SAV comes the priming time less 2 us after the stall. The
field-store port's motion write queue drops a beat that closes while the
queue is full, where it used to lose step and stall a channel's motion
reads. Synthesis maps with ABC's `&nf` and area recovery, and the tree
stage gives early leaves a smaller buffer (`runs/cell_area.rst`).

## Targets

Figures at the slow corner (1.08 V, 125 C) unless stated. "Main's layout"
is the layout of main's code (below); "flow report" is its final stage's
timing and electrical report (`build/adonara_sc/final/`, slow and fast
corners); "own checks" are the project's scripts on that database;
"partial sign-off" is the full sign-off run on that database
(`signoff run -j 8 --record`), stopped before it finished, with the checks
that it had completed; "CI dry run" is `.ci/run` on a clean checkout with an
empty HOME. A figure from an earlier layout names it. Runs are listed in
`runs/runs.csv`, and the records are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| setup, extracted, both modes, every corner | met | met, `slack` 36 of 36: func +0.148 / +2.398 / +3.644 ns (slow, typical, fast), shift +1.685 / +4.888 / +6.762 ns; worst path `sh_line_pixels0` to `pass_pixels0` through the skip decision | partial sign-off |
| hold, extracted, both modes, every corner | met | met: func and shift +0.246 / +0.160 / +0.064 ns (slow, typical, fast) | partial sign-off |
| sign-off | SIGNOFF PASS | not signed off: the full sign-off run on main's layout was stopped before it finished; it had passed 21 checks (lock, design, size, structure, equiv, antenna, crossings, parasitics, corners, slack, grid, bench, routing, exceptions, constrained, sdc, placement, lvs, macros, coverage, power) and failed electrical, clocks | partial sign-off |
| electrical: slew, load, fanout | Liberty limits | missed, `electrical` 15 of 19: slew on the 15 pins of one net, 4.675 ns at the slow corner and 2.782 ns at the typical one against 2.507 ns, in both modes (`_14840_`, a sg13g2_nand2_1 of the held `test_mode` with loads 1 mm apart and eight antenna diodes, constant under case analysis; pending). Sign-off counts antenna diodes as capacitance, not fanout, so the flow report's net with 9 loads (`place21685`, one a diode) is not a miss there | partial sign-off, flow report |
| clock-pin slew | 150 ps at the typical corner | missed, `clocks` 32 of 34: 465.91 ps on six c1_f2 port flops' clock pins (`rd_data[51]` to `rd_data[59]`), both modes (pending) | partial sign-off |
| port budgets: field store 4.0 ns, AXI4-Lite 10 ns, BT.656 15/3 ns in, 17 ns out | in the SDC as the limits give them | `sdc` 24 of 24 items passed, `constrained` 19 of 19 items passed, `exceptions` 3 of 3 items passed; the CI dry run's early run passes sdc 24 of 24, constrained 19 of 19, exceptions 3 of 3 | partial sign-off, CI dry run (early run) |
| core_clk insertion at most 3.0 ns with the 5% late derate; port registers 2.5 to 3.0 ns | met | missed: 3.224 ns with the late derate on six c1_f2 port flops (`rd_data[51]` to `rd_data[59]`, 3.070 ns at the slow corner); the other port registers 2.544 to 2.962 ns (pending) | own checks (skew schedule) |
| skew at most 0.6 ns per domain among unscheduled sinks; scheduled offsets at most 0.8 ns | met | met: core_clk 0.447 ns, cfg_clk 0.261 ns, video clocks 0.113 to 0.189 ns; largest offset -0.762 ns (macros); cfg_clk mean -0.067 ns from the core mean (window 0.15 ns); 18 sinks outside their class windows, listed not failed | own checks (`make skew-schedule`) |
| hold buffers | under 8% of standard-cell area | 3.45%: 3,610 cells, 58,950 um2 of 1,710,647 um2 | own checks (`make hold-share`) |
| utilization by the physical design's formula | 52% (51.5 to 52.5) | met: 51.8%, 1,710,647 um2 of cells; placed design 45.5% (the placed check asks 43.2% within 4 points and passes) | own checks (floorplan check), CI dry run |
| outline | rectangular, aspect at most 1.5; die at most 5,935,000 um2 | die 2,437.92 x 2,434.32 um (5,934,677 um2), core 2,430.24 x 2,426.76 um, aspect 1.001 | own checks (floorplan check) |
| pin sides | field store south, video in west, out east, AXI4-Lite north | floorplan check passes on pins, macros and the 12 chains (15,908 scan flops) | own checks |
| layers | Metal1 to Metal5 signals, TopMetal1 grid | `routing` 6 of 6 items passed | partial sign-off |
| DRC, LVS | kit's decks, no waiver | `drc` not reached before the run was stopped, `lvs` 11 of 11 items passed | partial sign-off |
| static IR drop | under 3% per rail, fed at the chip's TopMetal2 crossings | `ir` not reached before the run was stopped | partial sign-off |
| global route, detailed route | no overflow, no violation | 0 overflow (Metal4 and Metal5 without reserve); 0 router violations after detailed routing and after every ECO round | flow |
| scan chains on the final netlist | every chain shifts | 12 chains, 15,908 scan flops, flush passes in 3,616 shift cycles (the self-test on a damaged netlist was not run on this layout) | own checks |
| four-state simulation | no control output unknown after reset | passes after reset and with channel 0 running; the self-tests fail on a removed csr_bvalid reset, a removed ctrl_written reset and a disabled channel, as they must | CI dry run of `00887fb` |
| timing models against the block | views agree with the block | slow and fast models agree with the block at every field-store and register port (the self-test on a damaged model was not run on this layout) | own checks (`make model-check`) |
| testbench | every run passes, all runs under 40 s | `bench` 19 of 19; the twelve runs took 77 s in all in CI's bench check, missed against 40 s (pending) | CI dry run of `00887fb` |
| gate-level simulation | every run on both netlists | `gatesim` not reached before the run was stopped | partial sign-off |
| coverage | 90% of lines and branches | `coverage` 3 of 3 | CI dry run of `00887fb` |
| mutants | 85% of 30 over all modules, 70% of 20 in control logic | `mutants` 2 of 2: survivors 12, 24, 26 of 30 and 94 of 20 (`runs/mutant_survivors.rst`); the queue mutant 20, a survivor with the bench before the stall_skip phase, is killed | CI dry run of `00887fb` |
| size | about 32,000 cells planned, corrected to 64,000 at the first synthesis; sign-off's bar 96,000 | 50,178 cells and 1,185,585 um2 by `flow/synth.tcl`; `size` 2 of 2 | flow, partial sign-off |
| `make signoff` from a clean checkout | within 5 h 30 min on this machine | main's layout: synthesis to views in about 3 h 30 min at 12 threads beside other work, with the stages from the tree stage and from the setup-fix stage rerun after changes; not timed as one run; release 1.0: 3 h 9 min 7 s | main's layout, release run |
| CI | `.ci/run` passes on a clean checkout with an empty HOME, near 20 min | dry run of `00887fb` passed in 22 min 57 s beside the sign-off run and the views (bench, coverage and mutants; flow through placement, floorplan check and its self-test, early run) | CI dry run |

## Status

Closed:

* specification, interface, physical plan, integration notes, pin order,
  releases and the review table in `doc/`; RTL freeze at `95e056c`, with
  the operand-tap assertion fixed in `2ba1451` (simulation only);
* the reference model and its cases; the whole RTL at full size, VTAPS 2,
  with four sets of repairs of rule breaks at the ports
  (`runs/rule_repairs.rst`);
* the skip after a long R stall, timed from the stall's end: the stalls
  run's stall_skip phase (case B at 48 and 48/96 pixels, case A at 720
  pixels, both channels) meets the line rule on main's RTL and fails it on
  the RTL before the mend; `make catch-up-study` passes;
* the testbench: every run passes, coverage and mutants pass; CI runs the
  bench on cores of its own, away from the flow;
* the four-state Icarus simulation after reset, of every register by name,
  and with channel 0 running; the chain flush; each with a self-test that
  makes it fail;
* synthesis keeps the RTL's state encoding (`-nofsm`) and maps with ABC's
  `&nf` and area recovery;
* constraints for both modes, with cfg_clk's divider as source latency and
  the reset ports held inactive in the shift mode;
* scan: twelve chains stitched by placement, none crossing a domain or
  ending on a synchronizer's first stage;
* utilization: 51.8% on main's layout (52% within 0.5 points);
* release 1.0 (`afd332d`, RTL before the repairs) is signed off: its
  release run, a clean `make signoff` of 3 h 9 min 7 s, gave SIGNOFF PASS,
  29 passed, with every own check passing, and `signoff run --release`
  gave SIGNOFF PASS, 30 passed (`runs/closure.rst`, `doc/releases.rst`).

Open (the items of `signoff/pending` among them):

* sign-off of main's layout: the full sign-off run was stopped before it
  finished (partial sign-off above), so main's code is not signed off; it
  had failed `electrical` on the slew of one net (pending): a
  sg13g2_nand2_1 whose input is the held `test_mode` drives loads 1 mm
  apart with eight antenna diodes at 4.675 ns, and the electrical repair
  leaves nets that case analysis holds constant. It also failed `clocks`
  on six c1_f2 port flops (`rd_data[51]` to `rd_data[59]`, 465.91 ps of
  clock slew at the typical corner against 150 ps, pending), the same six
  that miss the own skew schedule check at 3.224 ns with the late derate
  (pending); their clock net was not traced. DRC, IR drop, gate-level
  simulation and mutants on this layout had not been reached;
* the flow needs four scripted rounds after detailed routing (clock trim,
  data round, slew ECO, route fix) and now a setup-fix stage: the data
  round's extraction read -0.171 ns of setup where its own estimate read
  +0.096 ns, on the paths from channel 0's shadow line width through the
  skip decision (35 cells), and the setup-fix stage closed them by sizing
  (+0.148 ns);
* thin margins: hold +0.072 ns at the fast corner (flow report);
* the bench's twelve runs take 77 s against 40 s (`signoff/pending`);
  the 720-pixel case of the stall_skip phase takes about 25 s of it;
* a skip in the window after a stall is decided when the next line's SAV
  has gone by; where that happens late in the window the target line can be
  less than the priming time away, and core can lose it and the line after
  (not run);
* core stores an input field that starts after a channel enable and before
  the first output field start that it takes, where the specification says
  that such a field is not stored; the stall_skip phase uses input lines of
  about 40 us to keep clear of it (not mended);
* a second skip in one field makes the lines between the two skips read
  m_prev 0 although they were reached (the specification says so);
* the bench's wait for PHASE_STATUS to count a start taken after a stall
  has not been seen to fail on a bad input; each stall of the phase ran
  once, with one seed; the case B variant with `OUT_HBLANK` 58 is not in the
  phase (it did not fail on the old RTL alone);
* calibrated tests: the late_field_start phase reaches its case only within
  about 0.1 us of stall ends, slot_scan_race within a scan window of about
  70 ns, found_set_races because the scan's last part is longer than one
  input sample, and mutant 29 is caught only by start_at_take; a change of
  core's timing can make one of them pass without reaching its case;
* `mutants`: survivors 12, 24 (the verdict on 24, `late_mask` never reset,
  varies between runs), 26 and 94, argued in `runs/mutant_survivors.rst`;
* the field-store port's motion writes drop a beat under a WREADY stall far
  beyond its limit (the integration notes say so), and the output raster
  registers are read without a synchronizer while the output runs (they
  may change only while the channel is disabled);
* the four-state register check reads every register 500 ns after reset,
  not later, and not after one domain's reset alone;
* the design is twice the planned size (`runs/first_synthesis.rst`);
* flow code left as it is: `flow/late_clock.tcl` repeats the candidate test
  and estimate of its move step in its late-branch feed, `flow/clock_slew.tcl`
  and `flow/setup_fix.tcl` repeat the data round's size table and small-cell
  list, and the layer-adjustment procedure is repeated in four scripts.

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
| `make route_fix` | on the slew ECO's extracted database: late core_clk sinks moved forward (clock buffers above them sized up, then a move to an earlier buffer of their gated tree, then a late branch fed from a buffer nearer its gate), macro data pins checked again, and their nets rerouted; then the nets that each violation of its last detailed-route report names, and the signal nets whose guides cross a window around it, rerouted; up to three rounds with a growing window |
| `make clock_slew` | on the route fix's extracted database: each clock buffer that drives a pin over 0.18 ns of slew at the slow corner sized up in place, and its nets rerouted |
| `make setup_fix` | on the clock-slew stage's extracted database: the far sinks of a clock net over its fanout limit moved to a buffer of their own, electrical repair, setup repair by sizing in place, hold repair, and the changed nets rerouted |
| `make final` | fill, the final database with its SPEF and GDS, and a shift-mode timing report |
| `make views` | GDS, LEF abstract, netlist, Liberty per corner, SPEF, stand-alone SDC per mode and the port clock latency tables |
| `make first-extraction` | a study of the first extraction after detailed routing: misses by endpoint and by net (`runs/first_extraction.rst`) |
| `make skew-schedule`, `make hold-share`, `make model-check` | skew schedule report (`PARASITICS=` a SPEF for the routed design), hold-buffer share, timing models against the block |
| `make scan-flush`, `make four-state`, `make four-state-channel` | chain flush on a netlist, four-state simulation of the RTL after reset, and with channel 0 running |
| `make catch-up-study` | case A of the third set of repairs at 720 pixels (four R stalls judged as in the stall_catch_up phase), a bench run that the sign-off command does not make; fails unless the run ends with BENCH PASS (record "Repairs of rule breaks at the ports", section "Case A at the full raster"); passes on main |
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

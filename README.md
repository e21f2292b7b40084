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

The picture is main's routed design, the final DEF of main's run (below),
drawn by `make routed-picture`: the two macro towers with Metal5 (green)
along the line-buffer channels, the centre band with its Metal4 (orange),
and the field-store port and video front ends in the south band.

**Sign-off: main is signed off.** Main's layout (RTL of `5b9287c`, flow of
`b16e7ca`; "main's run" below) gave SIGNOFF PASS, 29 passed (not
applicable: frozen, rebuilt, levels, faults, record) in the full sign-off
run (`signoff run -j 8 --record`). Of the project's own checks only the
floorplan check fails: utilization 54.4% against 52.0% within 0.5 points,
an item that stays pending (`signoff/pending`, and Open below). The README's
figures come from main's run on the code of `b16e7ca` unless a row says
otherwise; later commits change documents and records only.

Main's RTL takes three sets of repairs of rule breaks at the block's ports
(`runs/rule_repairs.rst`). The third adds the skip after a long R stall,
in which core skips the late lines and primes the first line that it can
still show, and releases the last field set once the slot scan has found
the new one (305 flops and 36,573 um2 at synthesis, 66,661 cells and
1,224,321 um2 by `flow/synth.tcl`). The flow gives the die 3.36 um more
across (2,437.92 x 2,434.32 um, core 2,430.24 x 2,426.76 um) and keeps 0.20
of Metal3's tracks in every global route (`runs/wider_die.rst`).

Main's run was built by `make` at 12 threads over one session: the stages
up to the slew ECO by a `make signoff` of `5b9287c` from an empty `build/`,
and the route fix, the `clock_slew` stage, the final stage and the views
again after two changes. The first sign-off run on the layout of `5b9287c`
failed `electrical` on one macro output (64.33 fF against 64 fF) and its own
checks missed the skew schedule (core_clk insertion 3.307 ns with the late
derate, skew 0.865 ns), so the route fix's late clock step now feeds a late
gated branch from a buffer nearer its gate and checks the macro pins again.
The second run on that layout failed `clocks` on three flops that the step
had moved (162.05 ps at the typical corner against 150 ps), so a new stage
after the route fix sizes up a clock buffer that drives such a pin
(`runs/wider_die.rst`, section "Late gated branches and a macro output").
The stages are content-stamped, so `make signoff` of this commit from an
empty `build/` makes the same stages, but that clean run was not made and
its total time was not measured.

Release 1.0 (`afd332d`, RTL before the repairs) is signed off: its release
run, a clean `make signoff` of 3 h 9 min 7 s, gave SIGNOFF PASS, 29 passed,
with every own check passing, and `signoff run --release` gave SIGNOFF
PASS, 30 passed (record `runs/closure.rst`, section "Release run of
afd332d"; `doc/releases.rst`). The layout of the second set of repairs
(`83307b3`) gave SIGNOFF PASS, 29 passed, with utilization 52.545%
(`runs/rule_repairs.rst`, section "Layout of the second set").

## Targets

Figures at the slow corner (1.08 V, 125 C) unless stated. "Main's run" is
the full sign-off run on main's layout and the own checks (`make
own-checks`) on the same database; "release run" is the clean `make
signoff` of release 1.0 (`afd332d`). Earlier runs are in `runs/runs.csv`,
`runs/closure.rst`, `runs/rule_repairs.rst` and `runs/wider_die.rst`.

| target | specification | measured | run |
|---|---|---|---|
| setup, extracted, both modes, every corner | met | met, `slack` 36 of 36: func +0.205 / +3.079 / +4.030 ns (slow, typical, fast), shift +1.710 / +5.132 / +6.950 ns; worst path `u_ififo0.rd_binary[2]` to the field-store port's `lines[2]` | main's run |
| hold, extracted, both modes, every corner | met | met: func and shift +0.201 / +0.071 / +0.008 ns, worst path `scan_in[1]` to a c1_f0 port flop's scan input; release run: func +0.246 / +0.150 / +0.080 ns | main's run, release run |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed; not applicable: frozen, rebuilt, levels, faults, record (the own floorplan check fails, see utilization); release 1.0: SIGNOFF PASS, 29 passed, and with the release bars 30 passed | main's run, release run |
| electrical: slew, load, fanout | Liberty limits | `electrical` 19 of 19 | main's run |
| clock-pin slew | 150 ps at the typical corner | `clocks` 34 of 34 | main's run |
| port budgets: field store 4.0 ns, AXI4-Lite 10 ns, BT.656 15/3 ns in, 17 ns out | in the SDC as the limits give them | `sdc` 24 of 24, `constrained` 19 of 19, `exceptions` 3 of 3 | main's run |
| core_clk insertion at most 3.0 ns with the 5% late derate; port registers 2.5 to 3.0 ns | met | met: latest sink 2.972 ns derated; port registers 2.520 to 2.933 ns (445 sinks) | own checks (skew schedule) |
| skew at most 0.6 ns per domain among unscheduled sinks; scheduled offsets at most 0.8 ns | met | met: core_clk 0.546 ns, cfg_clk 0.223 ns, video clocks 0.063 to 0.124 ns; largest offset -0.773 ns (macros); cfg_clk mean -0.126 ns from the core mean (window 0.15 ns). Tree targets, listed not failed: 85 sinks outside their class windows | own checks (`make skew-schedule`, `runs/skew_schedule.rst`) |
| hold buffers | under 8% of standard-cell area | 3.37%: 3,711 cells, 60,599 um2 of 1,798,234 um2 | own checks (`make hold-share`) |
| utilization by the physical design's formula | 52% (51.5 to 52.5) | 54.4%: 1,798,234 um2 of cells, missed (pending); placed design 46.9% (the placed check asks 43.2% within 4 points and passes); release 1.0: 52.2%; second-set run: 52.545% | own checks (floorplan check), CI dry run, release run, second-set run |
| outline | rectangular, aspect at most 1.5; die at most 5,935,000 um2 | die 2,437.92 x 2,434.32 um (5,934,677 um2), core 2,430.24 x 2,426.76 um, aspect 1.001 | main's run |
| pin sides | field store south, video in west, out east, AXI4-Lite north | floorplan check passes on pins and macros | own checks |
| layers | Metal1 to Metal5 signals, TopMetal1 grid | `routing` 6 of 6; wire on Metal2 to Metal5 only | main's run |
| DRC, LVS | kit's decks, no waiver | `drc` 3 of 3 (0 violations; the SRAM macros are the kit's black boxes), `lvs` 11 of 11 | main's run |
| static IR drop | under 3% per rail, fed at the chip's TopMetal2 crossings | 0.07% on VDD (0.89 mV), 0.11% on VSS (1.37 mV) at the 384 feed points of `signoff/adonara_sc.power.toml` | main's run |
| global route, detailed route | no overflow, no violation | 0 overflow; 0 router violations after every ECO round; `antenna` passes | main's run |
| scan chains on the final netlist | every chain shifts | 12 chains, 15,880 of 15,880 flops, flush passes in 3,608 shift cycles | own checks |
| four-state simulation | no control output unknown after reset | passes after reset and with channel 0 running; the self-tests fail on a removed csr_bvalid reset, a removed ctrl_written reset and a disabled channel, as they must | own checks |
| timing models against the block | views agree with the block | slow and fast models agree at every field-store and register port; the check fails on a damaged model | own checks (`make model-check`) |
| throughput | 54 Msamples/s or more | 54 | main's run (`bench`) |
| testbench | every run passes, all runs under 40 s | `bench` 19 of 19, 96 s in all beside the rest of the full sign-off run, missed against 40 s (release 1.0: 26.6 s) | main's run, release run |
| gate-level simulation | every run on both netlists | `gatesim` 24 of 24 | main's run |
| coverage | 90% of lines and branches | `coverage` 3 of 3: 99.0% of lines, 97.7% of branches | main's run |
| mutants | 85% of 30 over all modules, 70% of 20 in control logic | `mutants` 2 of 2: 90% of 30 (survivors 12, 23, 26), 95% of 20 (survivor 94); survivors argued in `runs/mutant_survivors.rst` | main's run |
| size | about 32,000 cells planned, corrected to 64,000 at the first synthesis; sign-off's bar 96,000 | 66,651 cells after synthesis by sign-off's count (66,661 by `flow/synth.tcl`; twice the plan, `runs/first_synthesis.rst`) | main's run |
| power (not a limit) | | 48.4 mW on the bench's workload | main's run |
| `make signoff` from a clean checkout | within 5 h 30 min on this machine | release 1.0: 3 h 9 min 7 s; main's layout was built in stages and not timed | release run |
| CI | `.ci/run` passes on a clean checkout with an empty HOME, near 20 min | dry run of `32b29a4` (main's RTL, bench and flow through placement) passed in 18 min 4 s beside layout stages at 12 threads | CI dry run |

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
* main's layout (RTL of `5b9287c`, flow of `b16e7ca`): SIGNOFF PASS, 29
  passed, with every own check passing but the floorplan check (utilization,
  below); the layout of the second set of repairs (`83307b3`) passed the
  same way;
* the 720-pixel case of the skip after a long R stall: in `make
  catch-up-study` every stall meets the line rule on both channels (the run
  as a whole fails on the motion check, below);
* release 1.0: the hand-off views by `make views` (GDS, LEF abstract,
  netlist, Liberty per corner each in a session of its own, SPEF per corner,
  stand-alone SDC per mode, port clock latency tables), the skew schedule
  report and the hold-buffer share, on the signed-off database
  (`doc/releases.rst`, `doc/integration.rst`).

Open (the utilization, catch-up-study and bench-time items stand in
`signoff/pending`):

* main's hold margin at the fast corner is 8 ps (`scan_in[1]` to a c1_f0
  port flop's scan input, in both modes), and the core_clk insertion's
  28 ps (2.972 ns against 3.0 ns with the late derate);
* `make catch-up-study` (case A at 720 pixels, outside the sign-off runs)
  fails on main: every stall meets the line rule on both channels, but the
  bench's motion check fails on the two lines whose passes the skips cut,
  since a cut pass writes its motion only up to the cut. The specification
  takes a cut line as not reached and does not say what a cut pass writes
  to the motion field (`runs/rule_repairs.rst`, section "Case A at the full
  raster");
* utilization: 54.4% on main's run (1,798,234 um2 of cells) and 52.545% on
  the second-set run, against 52.0% within 0.5 points. Three attempts have not brought it in: the larger core within
  the same die (measured, that run), the die 3.36 um wider, as wide as the
  outline's 5,935,000 um2 allows (52.4% for the second set's cells by
  arithmetic, not routed), and area recovery on the routed database (1,880
  cells downsized, 11,242 um2 less, but 134 slew misses; dropped;
  `runs/wider_die.rst`). Main's RTL adds the skip after a long R stall,
  36,573 um2 at synthesis; its placed design reads 46.9%. The outline is fixed and at its limit, so the
  target cannot be met with this RTL short of taking logic out; the item
  stays pending;
* main's first extraction after detailed routing reads -0.947 ns of setup,
  against -0.030 ns on the second-set run. A study of it (`make
  first-extraction`) lists 72 setup misses at the slow corner. The worst,
  -0.947 ns, which `report_checks` on the same database shows and the
  study's list leaves out for a reason not traced, runs from the c1_f1
  line-buffer port's `n` register through a chain of five
  `sg13g2_buf_1` placement repeaters (0.4 to 1.4 ns each) to the macro's
  `A_DIN[3]`, the weak-repeater pattern that the data round sizes; the next
  run from the core reset's last stage to the output raster registers (-0.614
  ns on `cm_hblank1[8]`) and from `scan_en` to the formatters' line
  registers (-0.542 ns; `scan_en` is timed as a core input in the flow
  only); the study then stopped on a port among the electrical misses
  (STA-0100), so its net section was not written. The data round that
  follows brought the extracted result to +0.142 ns setup and +0.057 ns
  hold, and the final stage reads +0.205 ns and +0.000 ns; the hold margin
  at the fast corner is nil (`scan_in[1]` to a c1_f0 port flop's scan
  input), though sign-off's `slack` passed 36 of 36 on that database;
* third-set items (`runs/rule_repairs.rst`, section "Third set of
  repairs"): a second skip in one field makes the lines between the two
  skips read m_prev 0 although they were reached (the specification says
  so); with a read latency above 1.0 us priming can outlast core's target,
  and core may then skip again after each line that it skips to (not run);
  the bench runs case A of the report at 144 pixels, and the 720-pixel run
  is the study above, outside the sign-off runs; the found_set_races phase
  reaches its case because the scan's last part (about 50 ns) is longer than
  one input sample (37 ns);
* `mutants`: the check's verdict on mutant 24 (`late_mask` of channel 0
  never reset; equivalent by argument, `runs/mutant_survivors.rst`) varies
  between runs, and the second-set run's full sign-off passed with it as a
  survivor (26 of 30); mutant 29 is caught only by the reset_cfg run's
  `start_at_take` phase, which hits its cycle with one calibrated stall end
  and whose first stall (3.00 us) cannot reach it;
* repaired-RTL items left open in `runs/rule_repairs.rst`: at 720 pixels and
  5 output lines the bench read a motion value of 0 where 15 was due (a
  motion read that overtook its write, since mended, would give it; not run
  again); the vertical blanking that priming needs is derived from the read
  tags and two probes, not proved, and a line-0 motion read may wait for
  a W stall over a field start, which that rule does not count;
* second-set items: the late_field_start phase reaches its case only within
  about 0.1 us of stall ends, and slot_scan_race within a scan window of
  about 70 ns, so a change of core's timing can make either pass without
  reaching its case;
* the data round's incremental global route overflowed by 50 to 56 on the
  repaired-RTL run and left a Metal5 short at the mouth of the c1_f2
  channel, which the route-fix stage removes; on the second-set run the
  data round's detailed route ended with 0 violations, and which changed
  nets crowd that mouth was not found;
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
  RTL's clean run it read -0.518 ns and -0.026 ns, and on the second-set
  run -0.030 ns and -0.055 ns after the clock trim (not broken down);
* release 1.0's worst setup slack is +0.084 ns (func, slow, `fs_arready`
  to the field-store port's fill buffer), a thin margin; the second-set
  run's is +0.235 ns (`u_fs_port.fill[3].busy` to its `line_index`);
* the data round judges new and changed nets by half-perimeter estimates
  (its result is extracted again before the slew ECO); its margins
  (0.10 ns of setup and hold, 0.15 ns of setup kept by the hold repair)
  cover what its trials showed, not a bound;
* the run time was measured on this machine only; a clean run of an
  earlier flow took 5 h 4 min on a slower machine; the second-set run took
  4 h 36 min from an empty `build/` to the views (synthesis to views at 12
  threads, beside other work), and its own checks and sign-off run were made
  in a later session, so the total of `make signoff` was not measured;
* the bench's runs took 95 s in all in the second-set run's sign-off,
  beside its other checks, and 118 s on main's bench in CI's dry run of `5b9287c`, against 40 s;
  sign-off notes that over 40 s makes gatesim and mutants slow; not
  measured alone;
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
| `make route_fix` | on the slew ECO's extracted database: late core_clk sinks moved forward (clock buffers above them sized up, then a move to an earlier buffer of their gated tree, then a late branch fed from a buffer nearer its gate), macro data pins checked again, and their nets rerouted; then the nets that each violation of its last detailed-route report names, and the signal nets whose guides cross a window around it, rerouted; up to three rounds with a growing window |
| `make clock_slew` | on the route fix's extracted database: each clock buffer that drives a pin over 0.18 ns of slew at the slow corner sized up in place, and its nets rerouted |
| `make final` | fill, the final database with its SPEF and GDS, and a shift-mode timing report |
| `make views` | GDS, LEF abstract, netlist, Liberty per corner, SPEF, stand-alone SDC per mode and the port clock latency tables |
| `make first-extraction` | a study of the first extraction after detailed routing: misses by endpoint and by net (`runs/first_extraction.rst`) |
| `make skew-schedule`, `make hold-share`, `make model-check` | skew schedule report (`PARASITICS=` a SPEF for the routed design), hold-buffer share, timing models against the block |
| `make scan-flush`, `make four-state`, `make four-state-channel` | chain flush on a netlist, four-state simulation of the RTL after reset, and with channel 0 running |
| `make catch-up-study` | case A of the third set of repairs at 720 pixels (four R stalls judged as in the stall_catch_up phase), a bench run that the sign-off command does not make; fails unless the run ends with BENCH PASS (record "Repairs of rule breaks at the ports", section "Case A at the full raster") |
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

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

The picture is the routed design of the fourth pass (frozen RTL of commit
`95e056c`, flow of commit `80db23a`), drawn by `make routed-picture`: the
two macro towers with Metal5 (green) along the line-buffer channels, the
centre band with its Metal4 (orange), and the field-store port and video
front ends in the south band.

**The block is not signed off.** The RTL is frozen (commit `95e056c`). The
last full sign-off run (`signoff run -j 6 --record`, figures in
`runs/signoff.csv`) was made on the third pass (flow of `034ed9b`, checkout
of `dbe9534`): SIGNOFF OPEN with 26 checks passed, DRC, LVS, IR drop, power,
slack, gatesim, bench, coverage and mutants among them, and electrical,
clocks and one antenna net open under `signoff/pending` (record
`runs/routed_repair.rst`). The fourth pass (flow of `80db23a`, record
`runs/fourth_pass.rst`) reran the ECO stages with clock-driver, macro-pin
and margin repairs, antenna rechecks and a closing functional round. On a
sign-off run of 23 checks it passes slack in both modes at every corner and
the antenna check, and leaves one load miss (electrical) and 6 clock pins
over 150 ps at the typical corner (clocks); the skew schedule misses its
2.85 ns cap by 27 ps and the derated 3.0 ns cap by 21 ps, and utilization
reads 53.1% against 52%. DRC was not rerun after the fourth pass's closing
round (it passed before it), and the RTL-only checks (bench, coverage,
mutants, rtl) last ran in the full run. The figures below name the run and
commit that made them.

## Targets

Figures at the slow corner (1.08 V, 125 C) unless stated, each with the run
that made it. Runs are described in `runs/`. "Full run" is the full sign-off
run (`signoff run -j 6 --record`, figures in `runs/signoff.csv`) on the
third pass; "fourth pass" is the same detailed route through the ECO stages
of `80db23a`, signed off by a run of 23 checks (DRC, bench, coverage,
mutants and rtl left out); "CI run" is `make ci` on a clean clone with an
empty HOME.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup and hold, extracted, both modes, every corner | met | met: sign-off `slack` passes 39 of 39 items on the fourth pass; the flow's own report (func mode) reads setup +0.220 ns, hold +0.189 ns slow and +0.051 ns fast (core_clk), +0.057 ns fast (cfg_clk). Full run on the third pass: setup +0.018 ns, hold +0.032 ns | fourth pass, 80db23a; full run, 034ed9b |
| sign-off | SIGNOFF PASS | not reached. Fourth pass, 23 checks: electrical (one pin at 336.4 fF against 300 fF) and clocks (6 pins up to 236.6 ps against 150 ps, typical corner) open under `signoff/pending`, the rest pass, LVS (11 of 11) and IR drop (0.144% VDD, 0.082% VSS at 43.66 mW) among them. Full run on the third pass: SIGNOFF OPEN, 26 passed, electrical, clocks and antenna open | fourth pass, 80db23a; full run, 034ed9b |
| port budgets: field store 4.0 ns, AXI4-Lite 10 ns, BT.656 15/3 ns in, 17 ns out | in the SDC as the limits give them | sign-off `sdc`, `constrained`, `exceptions` pass | fourth pass, 80db23a |
| core_clk insertion at most 3.0 ns with derate, port registers 2.5 to 3.0 ns | met | missed by 21 ps: unscheduled sinks 2.309 to 2.877 ns (target 2.30 to 2.85), 3.021 ns derated; port registers 2.50 to 2.85 ns met (third pass: 3.269 ns, 3.432 ns derated) | skew schedule, fourth pass, 80db23a |
| skew 0.6 ns, scheduled offsets at most 0.8 ns | met | skew 0.568 ns met (third pass 0.964 ns); macros 10 of 10 met; 3 of 2,181 flops that drive the macros 11 to 14 ps past their window (64 on the third pass) | skew schedule, fourth pass, 80db23a |
| hold buffers | under 8% of standard-cell area | 2.60% (43,747 um2) | fourth pass, 80db23a |
| utilization by the plan's formula | 52% | missed: 53.1% (52.8% on the third pass); the floorplan check allows one point | fourth pass, 80db23a |
| outline | rectangular, aspect at most 1.5 | die 2,420.64 x 2,422.98 um, core 2,400.48 x 2,400.30 um, aspect 1.000 | frozen at f095b2b |
| pin sides | field store south, video in west, out east, AXI4-Lite north | floorplan check passes | CI run, 80db23a |
| layers | Metal1 to Metal5 signals, TopMetal1 grid | set in the flow; floorplan check and sign-off `routing` pass | CI run, 80db23a; fourth pass, 80db23a |
| DRC, LVS | kit's decks, no waiver | LVS 11 of 11 pass on the fourth pass; DRC 3 of 3 passes on the fourth pass before its closing round (flow of 4e5d147) and, with LVS, on the third pass (862 KLayout rules); DRC not run after the closing round | fourth pass, 80db23a and 4e5d147; full run, 034ed9b |
| static IR drop | under 3% per rail, fed at the chip's TopMetal2 crossings | 0.144% VDD, 0.082% VSS at 43.66 mW (workload, typical corner); 0.140% and 0.080% at 43.34 mW on the third pass | fourth pass, 80db23a; full run, 034ed9b |
| global route, detailed route | no overflow, no violation | 0 overflow; detailed route 0 violations; no antenna violation (sign-off `antenna` finds no net) | fourth pass, 80db23a |
| chain flush on the final netlist | every chain shifts | 12 chains pass, 3,486 shift cycles | fourth pass, 80db23a |
| throughput | 54 Msamples/s or more | 54.000 (`FIGURE output_msps`, workload run) | full run, 034ed9b |
| testbench | every run passes, all runs under 40 s | 19 of 19 bench items pass; the runs took 46 s in earlier full and CI runs on a loaded machine (34.1 s at e4b4b04) | full run, 034ed9b; CI run, 034ed9b |
| gate-level simulation | every run on both netlists | 24 of 24 pass | fourth pass, 80db23a; full run, 034ed9b |
| coverage | 90% of lines and branches | 98.7% of lines, 97.8% of branches | full run, 034ed9b |
| mutants | 85% of 30 over all modules, 70% of 20 in control logic | 90% (27 of 30), 90% (18 of 20) | full run, 034ed9b |
| size | about 32,000 cells, at most 64,000 | 63,725 cells after synthesis | full run, RTL of 95e056c |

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
  shift and closing rounds), the views, and a full sign-off run on the
  third pass: DRC, LVS, IR drop, power, slack, routing, crossings,
  equivalence and the function checks pass;
* on the fourth pass: setup and hold in both modes at every corner, every
  slew limit, antennas, skew (0.568 ns) and the hold-buffer share.

Open (the sign-off items with their figures in `signoff/pending`):

* electrical: one pin over its load on the fourth pass (fanout48295/X,
  336.4 fF against 300 fF), a fanout buffer that a hold repair resized into
  sg13g2_dlygate4sd3_1; the ECO rounds check no loads after hold repair;
* clocks: 6 clock pins over 150 ps at the typical corner (worst 236.6 ps),
  on long branch nets of the core_clk tree that sg13g2_buf_16 already
  drives; no stage splits such nets yet;
* skew schedule: the latest unscheduled sink at 2.877 ns (cap 2.85 ns,
  3.021 ns derated against 3.0 ns) and 3 flops that drive the macros 11 to
  14 ps past their window;
* utilization 53.1% against 52% (one point allowed), from the ECO rounds'
  buffers and resizes;
* DRC has not been run after the fourth pass's closing round (48 nets
  rerouted, 20 cells added); it passed on the fourth pass before that round
  and on the third pass. The function checks (bench, coverage, mutants,
  rtl) last ran in the full run on the same RTL;
* the shift mode leaves the reset ports free, so the shift round repairs
  core_rst_n paths through the bypassed synchronizers that the tester never
  exercises; holding the resets inactive in the shift constraints rebuilds
  from global placement and was not done;
* the bench's runs take 46 s under load, over the 40 s the bench is held to;
* the design is twice the planned size (see `runs/first_synthesis.rst`);
* the field-store port's motion writes can lose a value under a WREADY stall
  far beyond the buffers' limit, and the output raster registers are read
  without a synchronizer while the output runs (they may change only while
  the channel is disabled);
* synthesis re-encodes some state registers one-hot (u_csr.state,
  u_csr.cmd_kind, the field control's job state), and the recoded logic has
  no path back from an illegal code;
* the four-state simulation does not see a missing reset on a register that
  only feeds conditions (csr state and ctrl_written were not caught), and it
  enables no channel.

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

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

The picture is the routed design of the third pass (frozen RTL of commit
`95e056c`, flow of commit `034ed9b`), drawn by `make routed-picture`: the
two macro towers with Metal5 (green) along the line-buffer channels, the
centre band with its Metal4 (orange), and the field-store port and video
front ends in the south band.

**The block is not signed off.** The RTL is frozen (commit `95e056c`). The
second full pass (flow of `519a481`) went to GDS and through the first full
sign-off run, which ended SIGNOFF FAIL with 25 checks passed, DRC, LVS, IR
drop and power among them, and slack, electrical, clocks and gatesim failed
(record `runs/second_full_pass.rst`). The ECO stages added since then
(`034ed9b`, record `runs/routed_repair.rst`) repair timing and trim the
clock schedule on the extracted wires; on the resulting third pass sign-off's
slack check passes in both modes at every corner, while electrical, clocks,
one antenna net and the skew schedule's late tail remain open. The figures
below name the run and commit that made them.

Commit `6878448` moved the ECO stages' shared code into one file, so `make`
on a later commit runs both ECO stages again; the functional round then gave
a byte-identical database.

## Targets

Figures at the slow corner (1.08 V, 125 C) unless stated, each with the run
that made it. Runs are described in `runs/`. "Full run" is the first full
sign-off run (`signoff run -j 6 --record`, figures in `runs/signoff.csv`) on
the second pass; "third pass" is the same routed design after the ECO
stages; "CI run" is `make ci` on a clean clone with an empty HOME.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup and hold, extracted, both modes, every corner | met | met on the third pass: sign-off `slack` passes 39 of 39 items; the flow's own report (func mode) reads setup +0.018 ns, hold +0.154 ns slow and +0.047 ns fast (core_clk), +0.015 ns fast (cfg_clk). Full run on the second pass: func setup -0.250 ns, hold -0.143 ns; shift setup -0.957 ns (core_rst_n through the bypassed synchronizers), shift hold -0.163 ns | third pass, 034ed9b; full run, 519a481 |
| sign-off of the third pass | SIGNOFF PASS | SIGNOFF FAIL on a run of 20 checks (DRC and the function checks left out): slack (39 of 39 items, both modes, every corner), LVS, IR drop (0.140% VDD, 0.080% VSS at 43.3 mW), equiv, structure, crossings, gatesim, routing, placement, grid, macros, power, sdc, constrained, exceptions, parasitics, corners pass; electrical, clocks and antenna fail | third pass, 034ed9b |
| port budgets: field store 4.0 ns, AXI4-Lite 10 ns, BT.656 15/3 ns in, 17 ns out | in the SDC as the limits give them | sign-off `sdc`, `constrained`, `exceptions` pass | full run, 519a481 |
| core_clk insertion at most 3.0 ns with derate, port registers 2.5 to 3.0 ns | met | missed: unscheduled sinks 2.305 to 3.269 ns, 3.432 ns derated; port registers 2.50 to 2.85 ns met | skew schedule, third pass, 034ed9b |
| skew 0.6 ns, scheduled offsets at most 0.8 ns | met | missed: skew 0.964 ns, the latest sinks behind the two interpolator column clock gates; macros 10 of 10 met, 64 of 2,181 flops that drive the macros missed (1,449 before the ECO) | skew schedule, third pass, 034ed9b |
| hold buffers | under 8% of standard-cell area | 2.67% (44,792 um2) | third pass, 034ed9b |
| utilization by the plan's formula | 52% | 52.8% | third pass, 034ed9b |
| outline | rectangular, aspect at most 1.5 | die 2,420.64 x 2,422.98 um, core 2,400.48 x 2,400.30 um, aspect 1.000 | frozen at f095b2b |
| pin sides | field store south, video in west, out east, AXI4-Lite north | floorplan check passes | CI run, 034ed9b |
| layers | Metal1 to Metal5 signals, TopMetal1 grid | set in the flow; floorplan check and sign-off `routing` pass | CI run, 034ed9b; full run, 519a481 |
| DRC, LVS | kit's decks, no waiver | pass (DRC 3 of 3, LVS 11 of 11) | full run, 519a481 |
| static IR drop | under 3% per rail, fed at the chip's TopMetal2 crossings | 0.139% VDD, 0.085% VSS at 43.9 mW (workload, typical corner) | full run, 519a481 |
| global route, detailed route | no overflow, no violation | 0 overflow; detailed route 0 violations; one net over the antenna ratio after the shift round (214.8 against 200) | third pass, 034ed9b |
| chain flush on the final netlist | every chain shifts | 12 chains pass, 3,486 shift cycles, on the final netlists of both passes | second pass, 519a481; third pass, 034ed9b |
| throughput | 54 Msamples/s or more | 54.000 (`FIGURE output_msps`, workload run) | full run, 519a481 |
| testbench | every run passes, all runs under 40 s | 19 of 19 bench items pass; the runs took 46 s in the full run and in the CI run, both on a loaded machine (34.1 s at e4b4b04) | full run, 519a481; CI run, 034ed9b |
| gate-level simulation | every run on both netlists | 24 of 24 pass on both netlists of the third pass; on the second pass reset_core and reset_vin had failed from every start, through two testbench faults fixed in 693e9da | third pass, 034ed9b and 693e9da; full run, 519a481 |
| coverage | 90% of lines and branches | 98.7% of lines, 97.8% of branches | full run, 519a481 |
| mutants | 85% of 30 over all modules, 70% of 20 in control logic | 90% (27 of 30), 90% (18 of 20) | full run, 519a481 |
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
* the full flow to GDS with ECO stages on the routed design, the views,
  and the first full sign-off run: DRC, LVS, IR drop, power, routing,
  crossings, equivalence and the function checks pass.

Open (each with its figure in `signoff/pending`):

* the clock tree's late tail: the interpolator's column clock gates
  (sg13g2_slgcp_1) drive a long wire to the root of their gated trees, so
  those registers sit 0.3 to 0.4 ns past the 2.85 ns cap; the next tree
  stage puts a strong buffer beside each gate's output;
* on the third pass: 46 slew and 28 capacitance misses at the slow corner
  and macro read-data outputs over their load at the fast corner
  (electrical), clock-pin slew over 150 ps at the typical corner on 5 pins
  (clocks), and one antenna net; DRC has not been run on the third pass;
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
| `make eco`, `make eco_shift`, `make eco_close` | repair on the extracted routed design: clock drivers, the clock schedule, electrical, setup and hold in the functional mode, then electrical, setup and hold in the shift mode, then the functional mode once more |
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

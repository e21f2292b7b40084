First synthesis and the choice of VTAPS
=======================================

The first synthesis of the whole RTL (commit d983ecc, with the later fix of
asc_motion's shared loop variable applied), with every unit and all ten macros at
their planned size, was run at both tap counts with flow/synth.tcl (Yosys
with read_slang, mapped to the slow 1.08 V library; macros as black boxes).
The counts include flip-flops, clock gates and the ten macros.

.. list-table::
   :header-rows: 1

   * - VTAPS
     - cells
     - flip-flops
     - standard-cell area (um2)
   * - 3
     - 92,467
     - 17,068
     - 1,485,483
   * - 2
     - 86,419
     - 16,606
     - 1,414,908

VTAPS 2 comes nearer the planned 32,000 cells, so the design takes 2. Both
counts are far above the plan. Most of the difference is storage: the kit
has no flip-flop with an enable, so every loaded register bit also cost a
multiplexer, and the field-store port held a 16-beat return buffer and
two-burst write buffers per channel in flip-flops.

The wide registers were then put behind clock gates and the return buffer
cut to four beats. The synthesis of commit 0c3263b at VTAPS 2 gave 63,675
cells with 15,258 flip-flops (run schedule). That is still twice the plan;
the flip-flops that the architecture fixes (line-buffer port registers, fill
pairs, write and return buffers, slot table, coefficient registers and the
FIFOs) account for most of it.

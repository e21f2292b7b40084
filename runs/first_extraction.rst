First extraction after detailed routing
=======================================

What the repairs before routing leave on the routed wires, on the release
database's detailed route (the clean ``make signoff`` of ``afd332d``) with
the clock-trim stage's extraction of it, in the functional mode. Written by
``make first-extraction`` (``flow/first_extraction.tcl``, 68 lines of
report); the excerpts below are copied from it. It is a study that passes or
fails nothing; the stages after detailed routing were not changed by it.

Timing
------

Every setup miss at the slow corner and every hold miss at the fast corner,
with its start point::

   setup misses at the slow corner: 2 endpoints
      -0.510  stage_data[14]$_SDFFE_PN0P_/D                      from csr_awaddr[2]
      -0.494  stage_data[16]$_SDFFE_PN0P_/D                      from csr_awaddr[2]
   hold misses at the fast corner: 14 endpoints
      -0.088  u_csr.hblank[19]$_DFFE_PN1P_/D                     from csr_wdata[8]
      -0.082  u_csr.vblank0[0]$_DFFE_PN1P_/D                     from csr_wdata[0]
      -0.078  u_csr.in_lines[17]$_DFFE_PN1P_/D                   from csr_wdata[8]
      -0.073  u_csr.hblank[8]$_DFFE_PN1P_/D                      from csr_wdata[8]
      -0.071  u_csr.vblank0[8]$_DFFE_PN1P_/D                     from csr_wdata[0]
      -0.071  u_csr.out_lines[9]$_DFFE_PN1P_/D                   from csr_wdata[0]
      -0.069  u_csr.in_lines[8]$_DFFE_PN1P_/D                    from csr_wdata[8]
      -0.063  u_csr.out_lines[0]$_DFFE_PN1P_/D                   from csr_wdata[0]
      -0.055  u_csr.vstep[21]$_DFFE_PN1P_/D                      from csr_wdata[8]
      -0.053  u_csr.vstep[8]$_DFFE_PN1P_/D                       from csr_wdata[8]
      -0.047  u_csr.vstep[0]$_DFFE_PN1P_/D                       from csr_wdata[0]
      -0.045  u_csr.vstep[13]$_DFFE_PN1P_/D                      from csr_wdata[0]
      -0.024  stage_word[1]$_SDFFE_PN0P_/D                       from csr_awaddr[3]
      -0.003  stage_word[2]$_SDFFE_PN0P_/D                       from csr_awaddr[4]

All 16 are paths from the AXI4-Lite inputs (``csr_*``, cfg_clk). The setup
misses run from ``csr_awaddr[2]`` through the address decode, whose input
buffer is an sg13g2_buf_1 driving 0.169 pF (0.867 ns of slew) and whose
decode gates are sg13g2_nor2_1 and sg13g2_nand2_1 driving 0.10 to 0.11 pF
(1.0 to 1.5 ns of slew), and end behind an sg13g2_dlygate4sd3_1 hold cell
(0.623 ns) at ``stage_data[14]``. The hold misses run from ``csr_wdata[0]``
and ``csr_wdata[8]`` through a wire buffer and one gate to registers clocked
0.4 ns after the cfg_clk reference register at the fast corner, with the
input's minimum delay of 0. The same paths were not read on the estimate
before routing. No other path misses, in either check.

Electrical
----------

nets with a slew, capacitance or fanout miss at the slow corner: 49. By cause:

* 20 nets have more than 8 loads, and 19 of them only because of the
  antenna diodes that detailed routing's antenna repair added (up to 16 on
  one net);
* 24 nets of 500 to 1,600 um with at most 8 loads are driven by weak cells:
  10 by sg13g2_buf_1 and 9 by sg13g2_buf_2 (the placement and global-route
  repairs' own buffers, ``place*`` and ``wire*``), and 5 by gates (two
  sg13g2_nand4_1, an sg13g2_o21ai_1, an sg13g2_inv_1 and an sg13g2_inv_4);
* 2 are nets of 23 to 32 um to a macro data input with a diode, and 3 are
  wire buffers' nets of 360 to 390 um with a diode.

Some of the rows::

     net48024                                      sg13g2_buf_1           loads   5  diodes  0  hpwl  1468.3 um
     _03601_                                       sg13g2_inv_1           loads  38  diodes 24  hpwl  1872.1 um
     u_line_store.u_lbp_c1_f2.g_macro.u_lb_c1_f2.din[58] sg13g2_o21ai_1         loads   2  diodes  1  hpwl    32.3 um
     _15234_                                       sg13g2_nand4_1         loads   1  diodes  0  hpwl   607.8 um
     net48020                                      sg13g2_buf_1           loads   2  diodes  1  hpwl   359.5 um
     net23426                                      sg13g2_buf_2           loads   3  diodes  0  hpwl  1293.7 um
     net23374                                      sg13g2_buf_2           loads   4  diodes  0  hpwl  1301.6 um
     net48007                                      sg13g2_buf_1           loads  22  diodes 16  hpwl   813.3 um
     net21251                                      sg13g2_buf_4           loads  17  diodes 10  hpwl   927.1 um
     _14380_                                       sg13g2_inv_2           loads  14  diodes 10  hpwl  1365.5 um

What it points at
-----------------

The data round repairs these with margins and adds 893 cells, most of them
hold buffers that the 0.10 ns margin asks for, not misses. A flow that
needs one round after routing would take up the three causes before
routing: the ``csr_*`` port paths (a larger input buffer and decode drivers,
and hold margin at the cfg_clk inputs), repeaters of at least sg13g2_buf_4
on nets over about 500 um, and fanout and slew room for the antenna diodes
(a fanout margin in the repair before routing, or the router's diodes
counted before the data round). None of this was tried here.

r03: predictor frame test registered
====================================

RTL 3ab7222, flow 2b093fa. 56,069 cells; die 2205.12 x 1470.84 um. The
predictor path of r02 is gone, and the worst paths now end in the
scheduler::

   setup slow func wns   -0.673 ns  tns    -30.807 ns
   Startpoint: u_linebuf.beat_count[5]$_SDFFE_PP0P_
   Endpoint: u_sched.g_entry[1].next_word[5]$_DFFE_PP_
     8    0.10    0.66    0.74    0.74 ^ u_linebuf.beat_count[5]$_SDFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
     8    0.07    0.22    0.48    1.22 ^ place30452/X (sg13g2_buf_2)
     6    0.06    0.20    0.35    1.56 ^ place30451/X (sg13g2_buf_2)
     6    0.04    0.24    0.33    1.89 ^ place30450/X (sg13g2_buf_1)
     ...
     1    0.01    0.08    0.08    7.63 ^ u_sched.c6305/Y (sg13g2_nand2_1)
                                 -0.67   slack (VIOLATED)

The line buffer's landing count fans out to the sixteen entries' landing
compares, which feed the readable flags, the sixteen-way read selection and
the increment of the selected entry's next word, all in one cycle. Each entry
now computes its landing flag a cycle ahead, for its next word and for the
word after it in case it is read, from the same cycle's landing state as its
row flags (a0795c7). A read can start one cycle later, so the uncontended
window latency went from 34 to 35 cycles.

   =========  =========  ==========  =========
   run        WNS (ns)   TNS (ns)    latency
   =========  =========  ==========  =========
   r02        -1.002     -14.03      34
   r03        -0.673     -30.81      34
   =========  =========  ==========  =========

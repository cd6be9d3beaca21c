=====================================
Hand-off views against the layout
=====================================

Run v1 is ``make check-views clock-figures`` on the final database of run
r4, with the views of ``make views pin-order`` from the same database. The
view check (``scripts/check_views.tcl``) compares the abstract with the
layout, and times each timing model in a chip-level context against the
block's own flat timing at the same corner, one corner a session.

Cause and fix
=============

The first version of the check, on the 9-cone views, failed 17 of 20 port
groups, by up to 274 ps. ``write_timing_model`` sets the SDC's derates aside,
so every setup and hold arc was nominal, and the chip never derates a check
arc. It also kept the SDC's 20 fF output load inside the clock-to-output
arcs, where the chip's own load then came on top, and the views were written
with the clock driven ideally. ``flow/views.tcl`` now reads the SDC without
output loads, gives each input its specified driver's slew without the
driver's delay, and measures every setup and hold arc again with the
derates before writing it into the model (768 arcs a corner).

Results
=======

The context drives the ports with the budgets of the specification, from
the flat run's clock arrivals, with the same drivers, loads and derates.
Differences are model slack less flat slack, for each group's worst port;
every single port must also agree within 20 ps.

::

   corner group                  check  ports   flat ns  model ns  diff ps  port ps  worst port           result
   slow   hit inputs             setup    133     3.227     3.240    +13.4    +13.6  hit_data[61]         pass
   slow   hit inputs             hold     133     0.242     0.227    -14.3    -15.0  hit_data[116]        pass
   slow   frame outputs          setup     49     3.293     3.281    -12.6    -15.0  frame_data[24]       pass
   slow   frame outputs          hold      49     0.432     0.445    +13.2    +13.6  frame_data[15]       pass
   slow   register-port inputs   setup     50     8.048     8.048     +0.2     +0.3  cfg_addr[11]         pass
   slow   register-port inputs   hold      50     0.239     0.238     -0.2     -0.3  cfg_addr[0]          pass
   slow   register-port outputs  setup     33    10.767    10.768     +0.3     +0.4  cfg_rdata[14]        pass
   slow   register-port outputs  hold      33     0.470     0.470     +0.3     +0.3  cfg_rdata[23]        pass
   slow   scan in/out            setup     16     4.895     4.906    +10.9    -14.8  scan_out[0]          pass
   slow   scan in/out            hold      16     0.409     0.394    -14.9    -14.9  scan_in[5]           pass
   fast   hit inputs             setup    133     4.148     4.159    +10.8    +10.9  hit_data[63]         pass
   fast   hit inputs             hold     133     0.058     0.046    -11.7    -12.0  hit_data[63]         pass
   fast   frame outputs          setup     49     3.927     3.916    -11.4    -11.8  frame_data[40]       pass
   fast   frame outputs          hold      49     0.152     0.163    +10.7    +10.8  frame_data[40]       pass
   fast   register-port inputs   setup     50    10.280    10.281     +0.3     +0.3  cfg_we               pass
   fast   register-port inputs   hold      50     0.065     0.065     -0.2     -0.3  cfg_wdata[22]        pass
   fast   register-port outputs  setup     33    11.382    11.383     +0.2     +0.3  cfg_rdata[13]        pass
   fast   register-port outputs  hold      33     0.158     0.158     -0.1     -0.3  cfg_rdata[13]        pass
   fast   scan in/out            setup     16     5.804     5.815    +10.5    -11.8  scan_out[5]          pass
   fast   scan in/out            hold      16     0.109     0.097    -12.0    -12.0  scan_in[5]           pass

The ``clk`` groups carry a steady offset of 10 to 15 ps, mostly because the
context lumps the clock port's load into one capacitance; the ``cfg_clk``
groups agree within 0.4 ps. The abstract check passed: 290 pins alike in
layer, side and place, 183 on the north edge and 105 on the south edge in
the layout's order, one obstruction over the core on each layer from Metal1
to TopMetal1, and none on TopMetal2.

Sign-off's fault check damages a copy of each view (``hit_data[0]`` moved 6
um east in the abstract, ``frame_valid``'s clock-to-output arc 100 ps later
in the slow model), and the check must fail on each. Both faults passed in
run s3b. On the 9-cone views the damaged copies gave::

   FAIL  pin shapes: 1 pins differ in layer, side or place
   FAIL  slow frame outputs setup ... frame_valid off the flat timing by -113.7 ps

Clock figures
=============

``scripts/clock_figures.tcl`` on the same database, in ns from the clock
port's edge, midway between early and late arrival:

::

   corner clock    sinks        pins gated     min    mean     max    skew
   slow   clk      registers    5120  3939   1.921   2.134   2.362   0.441
   slow   clk      SRAM A_CLK      4     0   2.082   2.115   2.146   0.064
   slow   cfg_clk  registers      94     0   2.167   2.181   2.190   0.022
   fast   clk      registers    5120  3939   0.837   0.931   1.020   0.183
   fast   clk      SRAM A_CLK      4     0   0.914   0.928   0.941   0.027
   fast   cfg_clk  registers      94     0   0.896   0.911   0.920   0.024

Not checked
===========

``rst_n``, ``cfg_rst_n``, ``scan_en`` and ``test_mode`` are not compared.
The resets are bounded with ``set_max_delay -ignore_clock_latency``, which a
model's arc cannot express, and the other two are held at 0 in functional
use. The typical model is written but not compared.

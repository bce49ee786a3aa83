Run T9 views: Liberty models against the block's own timing
=============================================================

We wrote the hand-off views from the routed and signed-off database of run T9 (``6_final.odb`` and ``6_final.spef``) with the views step of commit ``abb653b``, in a copy of the build whose results link to T9's, and compared their Liberty models with the block's own timing of the same port paths. ``make views`` writes a Liberty model at SS, FF and TT, each in a session of its own, from ``views.sdc``. That file is made in the views step by ``flow/scripts/view_sdc.py`` from ``constraints/hummock_atg_func.sdc`` with ``set_driving_cell`` and ``set_load`` left out, so the clocks and budgets still come from the one SDC. Repair still sees SS and FF only.

How the comparison was made
---------------------------

``make views-compare`` opens one OpenROAD session a corner on ``6_final.odb``, reads ``6_final.spef`` and then the committed functional SDC, as sign-off does, and reports the worst max and min path from each of 15 input ports or to each output port (``report_checks -format full_clock_expanded``). ``flow/scripts/views_compare.py`` turns each path into the value of the matching Liberty arc, referred to the arrival at the block's own clock port:

* setup = clock arrival at the clock port (capture) - arrival at the input port - slack
* hold = arrival at the input port - slack - clock arrival at the clock port (capture)
* clock to output = arrival at the output port - clock arrival at the clock port (launch)

The Liberty side is the worse of rise and fall of the ``setup_rising``, ``hold_rising`` or ``rising_edge`` arc, with the output tables read at the SDC's 10 fF. For ``m_axi_rdata[0]`` at SS the path gives 1122.45 - 681.69 - 181.07 = 259.7 ps:

::

    400.000  680.491 v input external delay
      1.202  681.693 v m_axi_rdata[0] (in)
   1118.647            data arrival time
     11.449 1122.449 ^ aclk (in)
    -33.300 1318.069   clock uncertainty
    -18.357 1299.712   library setup time
            181.065    slack (MET)

A positive difference (sign-off - Liberty) means the model is optimistic for that arc. For the minimum clock to output a negative difference is optimistic, because the output can change earlier than the model says.

Results
-------

SS (slow)
~~~~~~~~~

========== ================ =================== ======= ======== ========== =========== ======
interface  port             arc                 Liberty sign-off difference uncertainty slack
========== ================ =================== ======= ======== ========== =========== ======
AXI input  m_axi_awready    setup               61.9    118.5    +56.6      33.3        307.6
AXI input  m_axi_awready    hold                172.6   199.9    +27.2      8.0         42.0
AXI input  m_axi_rvalid     setup               309.1   375.4    +66.3      33.3        47.3
AXI input  m_axi_rvalid     hold                151.8   183.0    +31.2      8.0         62.0
AXI input  m_axi_rdata[0]   setup               194.9   259.7    +64.8      33.3        181.1
AXI input  m_axi_rdata[0]   hold                134.3   162.8    +28.5      8.0         65.3
AXI output m_axi_awvalid    clock to output max 434.4   476.5    +42.1                  468.1
AXI output m_axi_awvalid    clock to output min 432.2   409.4    -22.8                  171.4
AXI output m_axi_awaddr[39] clock to output max 353.9   427.5    +73.6                  516.4
AXI output m_axi_awaddr[39] clock to output min 347.5   357.7    +10.2                  120.3
AXI output m_axi_wdata[0]   clock to output max 484.6   516.3    +31.7                  427.6
AXI output m_axi_wdata[0]   clock to output min 469.8   436.4    -33.4                  199.0
link in    link_in[0]       setup               -124.2  -88.4    +35.7      33.3        271.7
link in    link_in[0]       hold                170.9   209.9    +39.0      8.0         56.3
link in    link_in[143]     setup               -119.8  -78.6    +41.3      33.3        276.8
link in    link_in[143]     hold                170.5   205.2    +34.8      8.0         49.3
link in    link_in[287]     setup               -110.4  -78.8    +31.6      33.3        268.0
link in    link_in[287]     hold                154.9   196.3    +41.3      8.0         65.9
link out   link_out[0]      clock to output max 382.2   410.1    +27.9                  434.4
link out   link_out[0]      clock to output min 378.0   349.5    -28.5                  111.6
link out   link_out[143]    clock to output max 383.3   410.2    +26.9                  434.4
link out   link_out[143]    clock to output min 378.9   349.7    -29.2                  111.8
link out   link_out[287]    clock to output max 367.1   396.0    +28.9                  448.6
link out   link_out[287]    clock to output min 362.7   338.7    -24.0                  100.8
ring port  ring_in_frame    setup               -11.8   310.1    +321.9     300.0       4554.2
ring port  ring_in_frame    hold                51.8    59.0     +7.2       8.0         49.4
ring port  ring_in_data[15] setup               2.5     324.7    +322.2     300.0       4539.7
ring port  ring_in_data[15] hold                39.8    47.4     +7.5       8.0         61.0
ring port  ring_out_frame   clock to output max 273.3   306.1    +32.9                  4523.8
ring port  ring_out_frame   clock to output min 268.5   256.4    -12.1                  137.3
========== ================ =================== ======= ======== ========== =========== ======

FF (fast)
~~~~~~~~~

========== ================ =================== ======= ======== ========== =========== ======
interface  port             arc                 Liberty sign-off difference uncertainty slack
========== ================ =================== ======= ======== ========== =========== ======
AXI input  m_axi_awready    setup               8.7     53.8     +45.0      33.3        487.7
AXI input  m_axi_awready    hold                110.3   129.9    +19.7      8.0         15.0
AXI input  m_axi_rvalid     setup               118.7   166.2    +47.6      33.3        372.4
AXI input  m_axi_rvalid     hold                93.5    116.8    +23.3      8.0         30.7
AXI input  m_axi_rdata[0]   setup               72.7    124.7    +52.1      33.3        425.6
AXI input  m_axi_rdata[0]   hold                98.7    116.0    +17.3      8.0         20.4
AXI output m_axi_awvalid    clock to output max 244.3   266.1    +21.8                  570.4
AXI output m_axi_awvalid    clock to output min 244.0   230.1    -13.9                  84.4
AXI output m_axi_awaddr[39] clock to output max 200.3   240.8    +40.5                  595.0
AXI output m_axi_awaddr[39] clock to output min 200.2   209.4    +9.2                   64.2
AXI output m_axi_wdata[0]   clock to output max 265.9   280.6    +14.7                  555.2
AXI output m_axi_wdata[0]   clock to output min 262.9   243.2    -19.8                  98.0
link in    link_in[0]       setup               -67.0   -42.1    +24.9      33.3        350.6
link in    link_in[0]       hold                90.5    125.2    +34.7      8.0         39.0
link in    link_in[143]     setup               -59.9   -28.5    +31.3      33.3        347.1
link in    link_in[143]     hold                85.9    115.7    +29.8      8.0         39.6
link in    link_in[287]     setup               -57.9   -34.4    +23.5      33.3        345.0
link in    link_in[287]     hold                80.1    116.2    +36.0      8.0         46.7
link out   link_out[0]      clock to output max 217.5   230.9    +13.4                  505.6
link out   link_out[0]      clock to output min 217.4   200.4    -17.1                  54.7
link out   link_out[143]    clock to output max 218.2   231.0    +12.8                  505.5
link out   link_out[143]    clock to output min 218.2   200.9    -17.3                  55.2
link out   link_out[287]    clock to output max 209.1   223.2    +14.1                  513.3
link out   link_out[287]    clock to output min 209.1   194.4    -14.8                  48.7
ring port  ring_in_frame    setup               -23.5   297.4    +320.9     300.0       4622.7
ring port  ring_in_frame    hold                45.8    44.7     -1.1       8.0         18.9
ring port  ring_in_data[15] setup               -17.3   303.8    +321.0     300.0       4616.4
ring port  ring_in_data[15] hold                39.5    38.5     -1.1       8.0         25.1
ring port  ring_out_frame   clock to output max 160.4   171.2    +10.8                  4604.8
ring port  ring_out_frame   clock to output min 160.1   148.7    -11.5                  75.0
========== ================ =================== ======= ======== ========== =========== ======

TT (typ)
~~~~~~~~

========== ================ =================== ======= ======== ========== =========== ======
interface  port             arc                 Liberty sign-off difference uncertainty slack
========== ================ =================== ======= ======== ========== =========== ======
AXI input  m_axi_awready    setup               24.1    73.1     +49.0      33.3        427.3
AXI input  m_axi_awready    hold                130.0   152.4    +22.4      8.0         28.0
AXI input  m_axi_rvalid     setup               185.2   239.4    +54.3      33.3        258.1
AXI input  m_axi_rvalid     hold                113.6   139.8    +26.2      8.0         43.3
AXI input  m_axi_rdata[0]   setup               113.4   169.8    +56.5      33.3        341.5
AXI input  m_axi_rdata[0]   hold                110.6   132.1    +21.5      8.0         37.8
AXI output m_axi_awvalid    clock to output max 313.6   343.1    +29.5                  531.8
AXI output m_axi_awvalid    clock to output min 313.3   295.2    -18.0                  115.8
AXI output m_axi_awaddr[39] clock to output max 255.7   307.4    +51.7                  566.9
AXI output m_axi_awaddr[39] clock to output min 253.6   262.8    +9.2                   83.8
AXI output m_axi_wdata[0]   clock to output max 342.4   363.0    +20.7                  511.2
AXI output m_axi_wdata[0]   clock to output min 340.9   315.7    -25.3                  136.7
link in    link_in[0]       setup               -87.1   -58.6    +28.5      33.3        322.9
link in    link_in[0]       hold                116.4   152.3    +35.9      8.0         48.8
link in    link_in[143]     setup               -79.8   -45.2    +34.5      33.3        321.3
link in    link_in[143]     hold                113.5   145.0    +31.5      8.0         46.3
link in    link_in[287]     setup               -76.1   -50.3    +25.8      33.3        317.8
link in    link_in[287]     hold                104.3   142.0    +37.7      8.0         56.9
link out   link_out[0]      clock to output max 277.0   295.6    +18.6                  479.3
link out   link_out[0]      clock to output min 275.8   254.8    -20.9                  75.4
link out   link_out[143]    clock to output max 277.8   295.6    +17.8                  479.3
link out   link_out[143]    clock to output min 276.6   255.1    -21.5                  75.7
link out   link_out[287]    clock to output max 266.6   285.9    +19.3                  489.0
link out   link_out[287]    clock to output min 265.3   247.2    -18.2                  67.7
ring port  ring_in_frame    setup               -20.6   300.9    +321.5     300.0       4599.2
ring port  ring_in_frame    hold                47.7    49.2     +1.5       8.0         31.0
ring port  ring_in_data[15] setup               -12.0   309.8    +321.8     300.0       4590.3
ring port  ring_in_data[15] hold                38.3    39.9     +1.7       8.0         40.1
ring port  ring_out_frame   clock to output max 201.5   219.2    +17.8                  4576.2
ring port  ring_out_frame   clock to output min 199.9   187.7    -12.2                  97.4
========== ================ =================== ======= ======== ========== =========== ======

The input arcs differ by the margins that sign-off adds and the model leaves out. OpenSTA writes the model with port delays, port loads and derates set aside, and a model carries no clock uncertainty. The setup differences on aclk inputs (24 to 66 ps) hold the 33.3 ps setup uncertainty and the 5 % derates, and on the ring inputs the 300 ps rclk setup uncertainty is nearly all of the 321 ps. The hold differences hold the 8 ps hold uncertainty and the derates.

To part the model's own error from these margins, we ran the same comparison once more at SS and FF by hand, on ``views.sdc`` with ``unset_timing_derate``, ``set_clock_uncertainty 0`` and the output tables read at 0 fF (a one-off script, not kept). All 36 input arcs then agreed with the Liberty to 0.1 ps. The outputs did not:

================ =================== ============== ==============
port             arc                 SS difference  FF difference
================ =================== ============== ==============
m_axi_awvalid    clock to output max +11.8          +6.1
m_axi_awvalid    clock to output min -6.7           -4.2
m_axi_awaddr[39] clock to output max +40.7          +18.0
m_axi_awaddr[39] clock to output min +17.8          +10.5
m_axi_wdata[0]   clock to output max +1.5           +0.7
m_axi_wdata[0]   clock to output min -15.7          -7.8
link_out[0]      clock to output max +1.6           +0.8
link_out[0]      clock to output min -16.2          -8.2
link_out[143]    clock to output max +0.8           +0.4
link_out[143]    clock to output min -16.9          -8.1
link_out[287]    clock to output max +2.6           +1.3
link_out[287]    clock to output min -12.7          -6.5
ring_out_frame   clock to output max +23.6          +10.4
ring_out_frame   clock to output min +7.4           +4.7
================ =================== ============== ==============

Two things show here. First, the model has a single clock-to-output arc for each output, written from the late paths, so the earliest change at the same corner is up to 17 ps (SS) sooner than the model says, and up to 33 ps with the sign-off margins. Hold at the top's receivers of these outputs is optimistic by that much unless the top derates the block early. Second, the outputs whose buffer stands far from the pin come out short in the model: ``m_axi_awaddr[39]`` by 40.7 ps and ``ring_out_frame`` by 23.6 ps at SS, with 15.6 and 10.8 ps of wire between buffer and pin. That fits OpenSTA's model writer, which evaluates the output driver on the table's load alone, without the port net's own capacitance.

Before and after
----------------

The old views were timed with the functional SDC itself, so the BUFx4 driver at every input, the clock ports included, was counted into each arc. We wrote them again from the same database for this table (slow and fast only, as before).

=========================================== ======== ======== =========
figure (SS)                                 before   after    sign-off
=========================================== ======== ======== =========
aclk insertion, max clock tree path (rise)  302.6    283.7
rclk insertion, max clock tree path (rise)  162.5    137.5
aclk insertion at FF                        184.8    176.5
rclk insertion at FF                        99.6     90.5
m_axi_rdata[0] setup                        182.6    194.9    259.7
m_axi_rdata[0] hold                         148.0    134.3    162.8
link_out[0] clock to output min             396.9    378.0    349.5
ring_in_frame hold                          71.9     51.8     59.0
=========================================== ======== ======== =========

The clock driver alone took 19 ps (aclk) and 25 ps (rclk) of insertion into the SS models. With it, the old models said the outputs change up to 52 ps later than sign-off's earliest change, and the ring's hold looked 13 ps worse than sign-off's.

Not done or not checked
-----------------------

* Only the functional mode was compared, on 15 ports, three for each interface. The shift mode's SDC is handed over but has no Liberty of its own.
* The flow extracts one SPEF, with OpenRCX on the derived ``rcx_patterns.rules`` (the kit's one rule set), and the same SPEF served all three corners here and serves them in the views.
* The Liberty models list VDD and VSS as plain input pins, not as ``pg_pin`` groups.
* The abstract LEF's obstructions cover the whole outline on M1 to M7, the pins and the M7 supply ports included. We did not try the LEF in a top-level router.

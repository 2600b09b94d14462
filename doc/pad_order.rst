Pad order
=========

The die keeps the pad order of the sky130 part. Every top-level port has a pad of its own, on the side where the board
routes it: samples on the west, symbol reports on the east, APB on the north, and the core clock, reset and test
controls on the south. Each side also carries its share of the core (``vdd``, ``vss``) and I/O (``iovdd``, ``iovss``)
supply pads.

The tables are generated from the pad table of the top-level flow (``flow/dar_top/pad_order.csv``) by
``flow/dar_top/pad_order_doc.py``, which also checks the table against the port list of ``dar_top``. The floorplan
places the pads from the same table. Edit the table, then regenerate this page.

Rules
-----

* Buses stay together, in bit order.
* Each clock pad sits within two positions of the middle of its side, with its data around it. ``pclk`` stands 1.5
  positions west of the middle, because the APB buses put 39 signals west of it and 42 east of it.
* Supply pads are spread evenly along each side, in the repeating order ``vdd``, ``vss``, ``iovdd``, ``iovss``.
* Positions count from west to east on the north and south sides, and from south to north on the east and west sides.

Signal pads are the ``dar_pad_in`` and ``dar_pad_out`` wrappers (``sg13g2_IOPadIn``, ``sg13g2_IOPadOut16mA``), named
``u_pad_<port>`` or ``u_pad_<port>_<bit>``. Supply pads are named ``u_sup_<side>_<type><n>``, with the side as its
initial.

The pads of one side are spread at a fixed pitch and centred on the side: 81 um on the north and west, 100 um on the
east and south, for 80 um cells. The gaps are filled with I/O filler cells, so every supply pad has a filler on both
sides, because some of the kit's supply pads break its rules where they abut another pad.

Summary
-------


=======  ===========  ===========  =====  ==================  ================
Side     Signal pads  Supply pads  Cells  Counted             Clock position
=======  ===========  ===========  =====  ==================  ================
north             82           12     94  west to east        46 (``pclk``)
east              18            8     26  south to north      13 (``sym_clk``)
south              4            8     12  west to east         6 (``clk``)
west              34            8     42  south to north      21 (``smp_clk``)
=======  ===========  ===========  =====  ==================  ================

North
-----

========  ======================  ====================  ======
Position  Pad instance            Port or supply        Dir
========  ======================  ====================  ======
       1  u_pad_prdata_31         ``prdata[31]``        out
       2  u_pad_prdata_30         ``prdata[30]``        out
       3  u_pad_prdata_29         ``prdata[29]``        out
       4  u_sup_n_vdd0            ``vdd``               supply
       5  u_pad_prdata_28         ``prdata[28]``        out
       6  u_pad_prdata_27         ``prdata[27]``        out
       7  u_pad_prdata_26         ``prdata[26]``        out
       8  u_pad_prdata_25         ``prdata[25]``        out
       9  u_pad_prdata_24         ``prdata[24]``        out
      10  u_pad_prdata_23         ``prdata[23]``        out
      11  u_pad_prdata_22         ``prdata[22]``        out
      12  u_sup_n_vss0            ``vss``               supply
      13  u_pad_prdata_21         ``prdata[21]``        out
      14  u_pad_prdata_20         ``prdata[20]``        out
      15  u_pad_prdata_19         ``prdata[19]``        out
      16  u_pad_prdata_18         ``prdata[18]``        out
      17  u_pad_prdata_17         ``prdata[17]``        out
      18  u_pad_prdata_16         ``prdata[16]``        out
      19  u_pad_prdata_15         ``prdata[15]``        out
      20  u_sup_n_iovdd0          ``iovdd``             supply
      21  u_pad_prdata_14         ``prdata[14]``        out
      22  u_pad_prdata_13         ``prdata[13]``        out
      23  u_pad_prdata_12         ``prdata[12]``        out
      24  u_pad_prdata_11         ``prdata[11]``        out
      25  u_pad_prdata_10         ``prdata[10]``        out
      26  u_pad_prdata_9          ``prdata[9]``         out
      27  u_sup_n_iovss0          ``iovss``             supply
      28  u_pad_prdata_8          ``prdata[8]``         out
      29  u_pad_prdata_7          ``prdata[7]``         out
      30  u_pad_prdata_6          ``prdata[6]``         out
      31  u_pad_prdata_5          ``prdata[5]``         out
      32  u_pad_prdata_4          ``prdata[4]``         out
      33  u_pad_prdata_3          ``prdata[3]``         out
      34  u_pad_prdata_2          ``prdata[2]``         out
      35  u_sup_n_vdd1            ``vdd``               supply
      36  u_pad_prdata_1          ``prdata[1]``         out
      37  u_pad_prdata_0          ``prdata[0]``         out
      38  u_pad_pready            ``pready``            out
      39  u_pad_pslverr           ``pslverr``           out
      40  u_pad_irq               ``irq``               out
      41  u_pad_presetn           ``presetn``           in
      42  u_pad_psel              ``psel``              in
      43  u_sup_n_vss1            ``vss``               supply
      44  u_pad_penable           ``penable``           in
      45  u_pad_pwrite            ``pwrite``            in
      46  u_pad_pclk              ``pclk``              in
      47  u_pad_paddr_2           ``paddr[2]``          in
      48  u_pad_paddr_3           ``paddr[3]``          in
      49  u_pad_paddr_4           ``paddr[4]``          in
      50  u_pad_paddr_5           ``paddr[5]``          in
      51  u_sup_n_iovdd1          ``iovdd``             supply
      52  u_pad_paddr_6           ``paddr[6]``          in
      53  u_pad_paddr_7           ``paddr[7]``          in
      54  u_pad_paddr_8           ``paddr[8]``          in
      55  u_pad_paddr_9           ``paddr[9]``          in
      56  u_pad_paddr_10          ``paddr[10]``         in
      57  u_pad_paddr_11          ``paddr[11]``         in
      58  u_pad_pwdata_0          ``pwdata[0]``         in
      59  u_sup_n_iovss1          ``iovss``             supply
      60  u_pad_pwdata_1          ``pwdata[1]``         in
      61  u_pad_pwdata_2          ``pwdata[2]``         in
      62  u_pad_pwdata_3          ``pwdata[3]``         in
      63  u_pad_pwdata_4          ``pwdata[4]``         in
      64  u_pad_pwdata_5          ``pwdata[5]``         in
      65  u_pad_pwdata_6          ``pwdata[6]``         in
      66  u_pad_pwdata_7          ``pwdata[7]``         in
      67  u_sup_n_vdd2            ``vdd``               supply
      68  u_pad_pwdata_8          ``pwdata[8]``         in
      69  u_pad_pwdata_9          ``pwdata[9]``         in
      70  u_pad_pwdata_10         ``pwdata[10]``        in
      71  u_pad_pwdata_11         ``pwdata[11]``        in
      72  u_pad_pwdata_12         ``pwdata[12]``        in
      73  u_pad_pwdata_13         ``pwdata[13]``        in
      74  u_sup_n_vss2            ``vss``               supply
      75  u_pad_pwdata_14         ``pwdata[14]``        in
      76  u_pad_pwdata_15         ``pwdata[15]``        in
      77  u_pad_pwdata_16         ``pwdata[16]``        in
      78  u_pad_pwdata_17         ``pwdata[17]``        in
      79  u_pad_pwdata_18         ``pwdata[18]``        in
      80  u_pad_pwdata_19         ``pwdata[19]``        in
      81  u_pad_pwdata_20         ``pwdata[20]``        in
      82  u_sup_n_iovdd2          ``iovdd``             supply
      83  u_pad_pwdata_21         ``pwdata[21]``        in
      84  u_pad_pwdata_22         ``pwdata[22]``        in
      85  u_pad_pwdata_23         ``pwdata[23]``        in
      86  u_pad_pwdata_24         ``pwdata[24]``        in
      87  u_pad_pwdata_25         ``pwdata[25]``        in
      88  u_pad_pwdata_26         ``pwdata[26]``        in
      89  u_pad_pwdata_27         ``pwdata[27]``        in
      90  u_sup_n_iovss2          ``iovss``             supply
      91  u_pad_pwdata_28         ``pwdata[28]``        in
      92  u_pad_pwdata_29         ``pwdata[29]``        in
      93  u_pad_pwdata_30         ``pwdata[30]``        in
      94  u_pad_pwdata_31         ``pwdata[31]``        in
========  ======================  ====================  ======

East
----

========  ======================  ====================  ======
Position  Pad instance            Port or supply        Dir
========  ======================  ====================  ======
       1  u_pad_sym_data_0        ``sym_data[0]``       out
       2  u_sup_e_vdd0            ``vdd``               supply
       3  u_pad_sym_data_1        ``sym_data[1]``       out
       4  u_pad_sym_data_2        ``sym_data[2]``       out
       5  u_sup_e_vss0            ``vss``               supply
       6  u_pad_sym_data_3        ``sym_data[3]``       out
       7  u_pad_sym_data_4        ``sym_data[4]``       out
       8  u_sup_e_iovdd0          ``iovdd``             supply
       9  u_pad_sym_data_5        ``sym_data[5]``       out
      10  u_pad_sym_data_6        ``sym_data[6]``       out
      11  u_sup_e_iovss0          ``iovss``             supply
      12  u_pad_sym_data_7        ``sym_data[7]``       out
      13  u_pad_sym_clk           ``sym_clk``           out
      14  u_pad_sym_valid         ``sym_valid``         out
      15  u_sup_e_vdd1            ``vdd``               supply
      16  u_pad_sym_data_8        ``sym_data[8]``       out
      17  u_pad_sym_data_9        ``sym_data[9]``       out
      18  u_sup_e_vss1            ``vss``               supply
      19  u_pad_sym_data_10       ``sym_data[10]``      out
      20  u_pad_sym_data_11       ``sym_data[11]``      out
      21  u_sup_e_iovdd1          ``iovdd``             supply
      22  u_pad_sym_data_12       ``sym_data[12]``      out
      23  u_pad_sym_data_13       ``sym_data[13]``      out
      24  u_sup_e_iovss1          ``iovss``             supply
      25  u_pad_sym_data_14       ``sym_data[14]``      out
      26  u_pad_sym_data_15       ``sym_data[15]``      out
========  ======================  ====================  ======

South
-----

========  ======================  ====================  ======
Position  Pad instance            Port or supply        Dir
========  ======================  ====================  ======
       1  u_sup_s_vdd0            ``vdd``               supply
       2  u_sup_s_vss0            ``vss``               supply
       3  u_pad_rst_n             ``rst_n``             in
       4  u_sup_s_iovdd0          ``iovdd``             supply
       5  u_sup_s_iovss0          ``iovss``             supply
       6  u_pad_clk               ``clk``               in
       7  u_sup_s_vdd1            ``vdd``               supply
       8  u_sup_s_vss1            ``vss``               supply
       9  u_pad_test_mode         ``test_mode``         in
      10  u_sup_s_iovdd1          ``iovdd``             supply
      11  u_sup_s_iovss1          ``iovss``             supply
      12  u_pad_scan_en           ``scan_en``           in
========  ======================  ====================  ======

West
----

========  ======================  ====================  ======
Position  Pad instance            Port or supply        Dir
========  ======================  ====================  ======
       1  u_pad_smp_data_0        ``smp_data[0]``       in
       2  u_pad_smp_data_1        ``smp_data[1]``       in
       3  u_sup_w_vdd0            ``vdd``               supply
       4  u_pad_smp_data_2        ``smp_data[2]``       in
       5  u_pad_smp_data_3        ``smp_data[3]``       in
       6  u_pad_smp_data_4        ``smp_data[4]``       in
       7  u_pad_smp_data_5        ``smp_data[5]``       in
       8  u_sup_w_vss0            ``vss``               supply
       9  u_pad_smp_data_6        ``smp_data[6]``       in
      10  u_pad_smp_data_7        ``smp_data[7]``       in
      11  u_pad_smp_data_8        ``smp_data[8]``       in
      12  u_pad_smp_data_9        ``smp_data[9]``       in
      13  u_sup_w_iovdd0          ``iovdd``             supply
      14  u_pad_smp_data_10       ``smp_data[10]``      in
      15  u_pad_smp_data_11       ``smp_data[11]``      in
      16  u_pad_smp_data_12       ``smp_data[12]``      in
      17  u_pad_smp_data_13       ``smp_data[13]``      in
      18  u_sup_w_iovss0          ``iovss``             supply
      19  u_pad_smp_data_14       ``smp_data[14]``      in
      20  u_pad_smp_data_15       ``smp_data[15]``      in
      21  u_pad_smp_clk           ``smp_clk``           in
      22  u_pad_smp_frame         ``smp_frame``         in
      23  u_pad_smp_data_16       ``smp_data[16]``      in
      24  u_sup_w_vdd1            ``vdd``               supply
      25  u_pad_smp_data_17       ``smp_data[17]``      in
      26  u_pad_smp_data_18       ``smp_data[18]``      in
      27  u_pad_smp_data_19       ``smp_data[19]``      in
      28  u_pad_smp_data_20       ``smp_data[20]``      in
      29  u_sup_w_vss1            ``vss``               supply
      30  u_pad_smp_data_21       ``smp_data[21]``      in
      31  u_pad_smp_data_22       ``smp_data[22]``      in
      32  u_pad_smp_data_23       ``smp_data[23]``      in
      33  u_pad_smp_data_24       ``smp_data[24]``      in
      34  u_sup_w_iovdd1          ``iovdd``             supply
      35  u_pad_smp_data_25       ``smp_data[25]``      in
      36  u_pad_smp_data_26       ``smp_data[26]``      in
      37  u_pad_smp_data_27       ``smp_data[27]``      in
      38  u_pad_smp_data_28       ``smp_data[28]``      in
      39  u_sup_w_iovss1          ``iovss``             supply
      40  u_pad_smp_data_29       ``smp_data[29]``      in
      41  u_pad_smp_data_30       ``smp_data[30]``      in
      42  u_pad_smp_data_31       ``smp_data[31]``      in
========  ======================  ====================  ======

Clock arrivals before and after a metal ECO
===========================================

Written by make clock-leaves (scripts/clock_leaves.py) from the clock check's sink arrivals, one session a corner on each layout; not edited by hand.

Corner ss
---------

Before final.def (build/eco2/checks/clock_leaves/before), after final.def (build/eco2/checks/clock_leaves/after). Late arrivals of the rising edge in ps.

Registers on spare flops:

::

  register                            spare  domain                    leaf  arrival
  u_ahb_regs.hold            spare_g72_dff1    hclk   clknet_leaf_12__2921_    165.4
  u_ahb_regs.config_bus[63]  spare_g56_dff1    hclk   clknet_leaf_12__2921_    165.5
  u_frame_seq.staged[63]     spare_g48_dff1  clk_d2   clknet_leaf_55__2922_    307.0
  u_frame_seq.hold           spare_g49_dff1  clk_d2  clknet_leaf_102__2922_    314.2

Leaf nets that feed a used spare flop. The crossing registers are those on the leaf after the ECO, the spare flops among them.

::

  leaf                    domain  sinks before  after  min before  max before  min after  max after  crossing registers
  clknet_leaf_12__2921_     hclk             1      3       147.9       147.9      162.0      165.5                   1
  clknet_leaf_55__2922_   clk_d2            28     29       303.8       304.7      305.5      307.0                   1
  clknet_leaf_102__2922_  clk_d2            29     30       306.3       308.2      310.1      314.2                   1

Insertion delay and skew of each domain:

::

  domain   max before  max after  limit  skew before  skew after  limit
  clk_adc       327.3      327.3    350         32.6        32.6     80
  clk_d2        332.7      332.7    420         29.2        29.2     80
  clk_d4        324.7      324.8    420         21.5        21.6     80
  hclk          159.4      165.5      -         11.5         8.0     80

Crossing registers, with the largest change of one register's arrival:

::

  crossing            side  before  after  min before  max before  min after  max after  change                                               register
  clk_adc->clk_d2   launch      76     76       301.8       326.9      301.8      326.9     0.0                                                      -
  clk_adc->clk_d2  capture    1188   1188       305.5       319.4      305.4      319.4     0.1             u_power_map.stored_power[1][4]$_DFF_P_/CLK
  clk_adc->clk_d4   launch       1      1       304.7       304.7      304.7      304.7     0.0                                                      -
  clk_adc->clk_d4  capture       1      1       317.2       317.2      317.2      317.2     0.0                                                      -
  clk_d2->clk_adc   launch     596    596       303.6       318.1      303.5      318.1     0.1                 u_power_map.write_valid[1]$_DFF_P_/CLK
  clk_d2->clk_adc  capture      82     82       301.8       327.1      301.8      327.1     0.0                                                      -
  clk_d2->clk_d4    launch     276    277       305.9       312.1      305.9      314.2     0.1              u_pair_search.sums_order[1]$_DFFE_PP_/CLK
  clk_d2->clk_d4   capture     154    411       311.2       316.2      310.8      318.6     0.1                            u_solver.update$_DFF_P_/CLK
  clk_d4->clk_adc   launch     257    257       310.8       318.6      310.8      318.6     0.1                            u_solver.update$_DFF_P_/CLK
  clk_d4->clk_adc  capture     257    257       300.4       310.4      300.4      310.4     0.1                 u_coef_out.coef_skew[70]$_DFFE_PP_/CLK
  clk_d4->clk_d2    launch     341    341       310.8       318.6      310.8      318.6     0.1                         u_solver.skew[9]$_DFFE_PP_/CLK
  clk_d4->clk_d2   capture     377    377       305.9       312.9      305.8      312.8     0.1               u_frame_seq.status_bus[96]$_DFFE_PP_/CLK
  hclk->clk_d2      launch     106    107       157.2       159.4      157.6      165.5     0.4  u_ahb_regs.u_status_receive.acknowledge$_DFFE_PP_/CLK
  hclk->clk_d2     capture     106    107       305.2       312.8      305.2      312.8     0.1              u_frame_seq.twiddle_data[5]$_DFFE_PP_/CLK

Corner tt
---------

Before final.def (build/eco2/checks/clock_leaves/before), after final.def (build/eco2/checks/clock_leaves/after). Late arrivals of the rising edge in ps.

Registers on spare flops:

::

  register                            spare  domain                    leaf  arrival
  u_ahb_regs.hold            spare_g72_dff1    hclk   clknet_leaf_12__2921_    122.2
  u_ahb_regs.config_bus[63]  spare_g56_dff1    hclk   clknet_leaf_12__2921_    122.4
  u_frame_seq.staged[63]     spare_g48_dff1  clk_d2   clknet_leaf_55__2922_    224.4
  u_frame_seq.hold           spare_g49_dff1  clk_d2  clknet_leaf_102__2922_    227.7

Leaf nets that feed a used spare flop. The crossing registers are those on the leaf after the ECO, the spare flops among them.

::

  leaf                    domain  sinks before  after  min before  max before  min after  max after  crossing registers
  clknet_leaf_12__2921_     hclk             1      3       109.8       109.8      118.9      122.4                   1
  clknet_leaf_55__2922_   clk_d2            28     29       221.7       222.6      222.8      224.4                   1
  clknet_leaf_102__2922_  clk_d2            29     30       221.2       223.2      223.6      227.7                   1

Insertion delay and skew of each domain:

::

  domain   max before  max after  limit  skew before  skew after  limit
  clk_adc       239.8      239.8    350         21.6        21.6     80
  clk_d2        244.8      244.8    420         25.5        25.5     80
  clk_d4        243.6      243.6    420         12.7        12.7     80
  hclk          118.5      122.4      -          8.7         5.9     80

Crossing registers, with the largest change of one register's arrival:

::

  crossing            side  before  after  min before  max before  min after  max after  change                                               register
  clk_adc->clk_d2   launch      76     76       223.0       239.1      223.0      239.1     0.0                                                      -
  clk_adc->clk_d2  capture    1188   1188       221.3       234.9      221.3      234.9     0.1            u_power_map.stored_power[1][23]$_DFF_P_/CLK
  clk_adc->clk_d4   launch       1      1       223.6       223.6      223.6      223.6     0.0                                                      -
  clk_adc->clk_d4  capture       1      1       242.2       242.2      242.2      242.2     0.0                                                      -
  clk_d2->clk_adc   launch     596    596       219.3       233.2      219.3      233.2     0.1               u_power_map.write_data[0][9]$_DFF_P_/CLK
  clk_d2->clk_adc  capture      82     82       223.0       239.3      223.0      239.3     0.0                                                      -
  clk_d2->clk_d4    launch     276    277       221.5       227.1      221.5      227.7     0.1             u_pair_search.sums_b1_re[34]$_DFFE_PP_/CLK
  clk_d2->clk_d4   capture     154    411       235.8       241.3      235.2      243.2     0.1                   u_solver.sum_operand[30]$_DFF_P_/CLK
  clk_d4->clk_adc   launch     257    257       235.2       243.1      235.2      243.2     0.1                         u_solver.skew[8]$_DFFE_PP_/CLK
  clk_d4->clk_adc  capture     257    257       221.6       228.8      221.6      228.8     0.1                 u_coef_out.coef_skew[15]$_DFFE_PP_/CLK
  clk_d4->clk_d2    launch     341    341       235.2       243.1      235.2      243.2     0.1                         u_solver.skew[8]$_DFFE_PP_/CLK
  clk_d4->clk_d2   capture     377    377       221.2       228.1      221.1      228.1     0.1               u_frame_seq.status_bus[77]$_DFFE_PP_/CLK
  hclk->clk_d2      launch     106    107       116.6       118.4      116.9      122.4     0.3  u_ahb_regs.u_status_receive.acknowledge$_DFFE_PP_/CLK
  hclk->clk_d2     capture     106    107       223.9       228.1      223.9      228.0     0.1                   u_frame_seq.staged[56]$_DFFE_PP_/CLK

Corner ff
---------

Before final.def (build/eco2/checks/clock_leaves/before), after final.def (build/eco2/checks/clock_leaves/after). Late arrivals of the rising edge in ps.

Registers on spare flops:

::

  register                            spare  domain                    leaf  arrival
  u_ahb_regs.hold            spare_g72_dff1    hclk   clknet_leaf_12__2921_     98.0
  u_ahb_regs.config_bus[63]  spare_g56_dff1    hclk   clknet_leaf_12__2921_     98.1
  u_frame_seq.staged[63]     spare_g48_dff1  clk_d2   clknet_leaf_55__2922_    177.8
  u_frame_seq.hold           spare_g49_dff1  clk_d2  clknet_leaf_102__2922_    178.7

Leaf nets that feed a used spare flop. The crossing registers are those on the leaf after the ECO, the spare flops among them.

::

  leaf                    domain  sinks before  after  min before  max before  min after  max after  crossing registers
  clknet_leaf_12__2921_     hclk             1      3        88.3        88.3       94.7       98.1                   1
  clknet_leaf_55__2922_   clk_d2            28     29       175.4       176.4      176.2      177.8                   1
  clknet_leaf_102__2922_  clk_d2            29     30       173.0       175.1      174.6      178.7                   1

Insertion delay and skew of each domain:

::

  domain   max before  max after  limit  skew before  skew after  limit
  clk_adc       189.6      189.6    350         14.7        14.7     80
  clk_d2        195.6      195.6    420         24.1        24.1     80
  clk_d4        199.5      199.5    420         10.1        10.1     80
  hclk           95.7       98.1      -          7.4         4.8     80

Crossing registers, with the largest change of one register's arrival:

::

  crossing            side  before  after  min before  max before  min after  max after  change                                     register
  clk_adc->clk_d2   launch      76     76       176.9       188.7      176.9      188.7     0.0                                            -
  clk_adc->clk_d2  capture    1188   1188       173.5       187.4      173.4      187.4     0.1  u_power_map.stored_power[1][27]$_DFF_P_/CLK
  clk_adc->clk_d4   launch       1      1       177.5       177.5      177.5      177.5     0.0                                            -
  clk_adc->clk_d4  capture       1      1       198.7       198.7      198.7      198.7     0.0                                            -
  clk_d2->clk_adc   launch     596    596       171.5       185.0      171.5      185.0     0.1    u_power_map.write_data[1][31]$_DFF_P_/CLK
  clk_d2->clk_adc  capture      82     82       176.9       188.9      176.9      188.9     0.0                                            -
  clk_d2->clk_d4    launch     276    277       173.4       179.0      173.4      179.0     0.1    u_pair_search.sums_count[3]$_DFFE_PP_/CLK
  clk_d2->clk_d4   capture     154    411       192.6       198.3      191.6      199.5     0.1          u_solver.toggle_taken$_DFFE_PP_/CLK
  clk_d4->clk_adc   launch     257    257       191.6       199.5      191.6      199.5     0.1              u_solver.skew[84]$_DFFE_PP_/CLK
  clk_d4->clk_adc  capture     257    257       176.7       182.4      176.7      182.5     0.1       u_coef_out.coef_gain[43]$_DFFE_PP_/CLK
  clk_d4->clk_d2    launch     341    341       191.6       199.5      191.6      199.5     0.1              u_solver.skew[84]$_DFFE_PP_/CLK
  clk_d4->clk_d2   capture     377    377       172.9       180.6      172.9      180.6     0.1     u_frame_seq.status_bus[94]$_DFFE_PP_/CLK
  hclk->clk_d2      launch     106    107        93.6        95.6       93.8       98.1     0.3      u_ahb_regs.config_bus[11]$_DFFE_PP_/CLK
  hclk->clk_d2     capture     106    107       177.4       181.2      177.3      181.2     0.1         u_frame_seq.staged[59]$_DFFE_PP_/CLK

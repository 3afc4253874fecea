Worst paths of the eighth route's sign-off run
==============================================

Written by ``make path-excerpt`` (flow/scripts/path_excerpt.py) from the
timing reports of the eighth route's sign-off run (times in ns, loads in fF).

func, SS, setup: 24.2 ps
------------------------

::

    Startpoint: u_arbiter/upd_select[5]$_SDFF_PN0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_updater/s4_diff_re[30]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   14.5027    0.0679    0.0275    0.0275 ^ clk (in)
         1    3.7690    0.0128    0.0224    0.0499 ^ delaybuf_40_clk/Y (BUFx12f_ASAP7_75t_SL)
         1    3.9206    0.0093    0.0171    0.0670 ^ delaybuf_41_clk/Y (BUFx12f_ASAP7_75t_SL)
         1    4.8223    0.0101    0.0167    0.0837 ^ delaybuf_42_clk/Y (BUFx12f_ASAP7_75t_SL)
         1    4.5793    0.0099    0.0174    0.1011 ^ delaybuf_43_clk/Y (BUFx12f_ASAP7_75t_SL)
         1    4.8635    0.0102    0.0171    0.1182 ^ delaybuf_44_clk/Y (BUFx12f_ASAP7_75t_SL)
         1    2.9719    0.0084    0.0169    0.1351 ^ clkbuf_regs_0_clk/Y (BUFx12f_ASAP7_75t_SL)
         2   14.3649    0.0196    0.0189    0.1540 ^ clkbuf_0_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
         2   11.0797    0.0158    0.0262    0.1801 ^ clkbuf_1_1_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
         2   13.4179    0.0176    0.0261    0.2063 ^ clkbuf_2_2_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
         9   38.6579    0.0433    0.0368    0.2431 ^ clkbuf_3_5__f_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
         9   16.8494    0.0208    0.0314    0.2745 ^ clkbuf_leaf_73_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
                        0.0212    0.0017    0.2761 ^ u_arbiter/upd_select[5]$_SDFF_PN0_/CLK (SDFHx3_ASAP7_75t_L)
        11   15.1925    0.0888    0.1074    0.3836 ^ u_arbiter/upd_select[5]$_SDFF_PN0_/QN (SDFHx3_ASAP7_75t_L)
        14   20.1566    0.0500    0.0559    0.4395 ^ u_arbiter/place15493/Y (BUFx6f_ASAP7_75t_L)
        13   19.0643    0.1220    0.0854    0.5249 ^ u_arbiter/place15491/Y (BUFx2_ASAP7_75t_L)
         1    0.6478    0.0395    0.0445    0.5694 v u_arbiter/_07402_/Y (OAI22x1_ASAP7_75t_R)
         2   10.8272    0.0956    0.0752    0.6447 v u_arbiter/_07403_/Y (OR4x1_ASAP7_75t_SL)
         4    3.3542    0.0233    0.0495    0.6942 v u_updater/_19524_/Y (AND2x2_ASAP7_75t_SL)
         4    3.4622    0.0616    0.0272    0.7214 ^ u_updater/_19525_/Y (NAND2x1_ASAP7_75t_SL)
         2    1.7794    0.0228    0.0480    0.7695 ^ u_updater/_19531_/Y (AND2x2_ASAP7_75t_R)
         1    0.9165    0.0173    0.0178    0.7872 ^ u_updater/_19532_/Y (AO21x1_ASAP7_75t_SL)
         1    0.5906    0.0464    0.0163    0.8035 v u_updater/_19533_/Y (AOI22x1_ASAP7_75t_R)
         2    1.5054    0.0186    0.0508    0.8543 v u_updater/_19538_/Y (OA21x2_ASAP7_75t_R)
         4    2.4237    0.0188    0.0334    0.8877 v u_updater/_19542_/Y (OR2x2_ASAP7_75t_L)
         1    0.6173    0.0115    0.0285    0.9161 v u_updater/_19864_/Y (OA21x2_ASAP7_75t_L)
         2    1.2262    0.0130    0.0178    0.9339 v u_updater/_19865_/Y (OA21x2_ASAP7_75t_SL)
         2    1.2244    0.0175    0.0395    0.9734 v u_updater/_19867_/Y (OA21x2_ASAP7_75t_R)
         2    2.5864    0.0311    0.0441    1.0175 v u_updater/_19875_/Y (OR4x1_ASAP7_75t_SL)
         3    3.1058    0.0503    0.0301    1.0477 ^ u_updater/_19887_/Y (OAI21x1_ASAP7_75t_L)
         1    0.5682    0.0403    0.0356    1.0832 v u_updater/_19892_/Y (AOI211x1_ASAP7_75t_R)
         3    3.1301    0.0262    0.0435    1.1268 v u_updater/_19895_/Y (OA211x2_ASAP7_75t_SL)
         1    0.8604    0.0120    0.0247    1.1515 v u_updater/_19918_/Y (OA21x2_ASAP7_75t_SL)
         1    0.5861    0.0107    0.0266    1.1781 ^ u_updater/_19919_/Y (XNOR2x2_ASAP7_75t_SL)
                        0.0107    0.0000    1.1781 ^ u_updater/s4_diff_re[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            1.1781   data arrival time

                                  1.0172    1.0172   clock clk (rise edge)
                                  0.0000    1.0172   clock source latency
         2   13.5091    0.0638    0.0316    1.0488 ^ clk (in)
         2   12.9085    0.0209    0.0237    1.0725 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
         2    8.0448    0.0130    0.0231    1.0956 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   11.9009    0.0161    0.0221    1.1177 ^ clkbuf_2_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         4   18.9414    0.0218    0.0265    1.1442 ^ clkbuf_3_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   10.6542    0.0153    0.0273    1.1715 ^ clkbuf_leaf_57_clk/Y (BUFx16f_ASAP7_75t_SL)
         3   11.3363    0.0166    0.0181    1.1896 ^ delaybuf_29_clk/Y (BUFx12f_ASAP7_75t_SL)
         1    2.0566    0.0287    0.0262    1.2158 ^ u_updater/u_pipe_gate/u_icg_copy13/GCLK (ICGx1_ASAP7_75t_L)
         8   19.8147    0.0253    0.0224    1.2382 ^ clkbuf_0_u_updater/pipe_clk_copy13/Y (BUFx12f_ASAP7_75t_SL)
         9    4.3788    0.0105    0.0186    1.2567 ^ clkbuf_3_0__f_u_updater/pipe_clk_copy13/Y (BUFx12f_ASAP7_75t_SL)
                        0.0107    0.0007    1.2574 ^ u_updater/s4_diff_re[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0300    1.2274   clock uncertainty
                                  0.0000    1.2274   clock reconvergence pessimism
                                 -0.0250    1.2024   library setup time
                                            1.2024   data required time
    -------------------------------------------------------------------------------------
                                            1.2024   data required time
                                           -1.1781   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0242   slack (MET)

func, SS, hold: 30.2 ps
-----------------------

::

    Startpoint: scan_in[3] (input port clocked by clk)
    Endpoint: u_arbiter/gen_bank[1].data[2]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   13.5091    0.0638    0.0316    0.0316 ^ clk (in)
         2   12.9085    0.0209    0.0237    0.0553 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
         2    8.0448    0.0130    0.0231    0.0784 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   11.9009    0.0161    0.0221    0.1005 ^ clkbuf_2_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         4   18.9414    0.0218    0.0265    0.1270 ^ clkbuf_3_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         3   21.0963    0.0272    0.0246    0.1517 ^ delaybuf_32_clk/Y (BUFx12f_ASAP7_75t_SL)
         4   14.2764    0.0185    0.0273    0.1790 ^ clkbuf_leaf_1_clk/Y (BUFx16f_ASAP7_75t_SL)
         1    2.0130    0.0282    0.0253    0.2043 ^ u_updater/u_pipe_gate/u_icg_copy8/GCLK (ICGx1_ASAP7_75t_L)
         8   16.7981    0.0221    0.0216    0.2259 ^ clkbuf_0_u_updater/pipe_clk_copy8/Y (BUFx12f_ASAP7_75t_SL)
         8    4.6533    0.0104    0.0181    0.2440 ^ clkbuf_3_3__f_u_updater/pipe_clk_copy8/Y (BUFx12f_ASAP7_75t_SL)
                        0.0104    0.0001    0.2441 ^ u_updater/s2_ii[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0000    0.2441 v input external delay
         1    0.4387    0.0145    0.0008    0.2450 v scan_in[3] (in)
         1    0.4363    0.0101    0.0264    0.2713 v hold26343/Y (BUFx2_ASAP7_75t_R)
         1   18.5131    0.0943    0.0421    0.3135 v scan_in_3_port_buffer/Y (BUFx2_ASAP7_75t_L)
                        0.1203    0.0250    0.3385 v u_arbiter/gen_bank[1].data[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                            0.3385   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   14.5027    0.0679    0.0372    0.0372 ^ clk (in)
         2   14.0953    0.0223    0.0270    0.0642 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
         2    9.2315    0.0141    0.0265    0.0907 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   13.4025    0.0174    0.0230    0.1137 ^ clkbuf_2_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   16.7255    0.0186    0.0288    0.1425 ^ clkbuf_3_3_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2    8.3847    0.0140    0.0214    0.1639 ^ delaybuf_22_clk/Y (BUFx12f_ASAP7_75t_SL)
         7   26.1533    0.0312    0.0235    0.1874 ^ delaybuf_21_clk/Y (BUFx12f_ASAP7_75t_SL)
         4   16.1599    0.0203    0.0288    0.2162 ^ clkbuf_leaf_5_clk/Y (BUFx16f_ASAP7_75t_SL)
         1    2.5842    0.0350    0.0315    0.2476 ^ u_arbiter/gen_bank[1].u_data_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
         8   22.6372    0.0279    0.0270    0.2746 ^ clkbuf_0_u_arbiter/gen_bank[1].data_clk/Y (BUFx12f_ASAP7_75t_SL)
        13    7.5204    0.0133    0.0225    0.2971 ^ clkbuf_3_7__f_u_arbiter/gen_bank[1].data_clk/Y (BUFx12f_ASAP7_75t_SL)
                        0.0134    0.0005    0.2976 ^ u_arbiter/gen_bank[1].data[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.3056   clock uncertainty
                                  0.0000    0.3056   clock reconvergence pessimism
                                  0.0026    0.3083   library hold time
                                            0.3083   data required time
    -------------------------------------------------------------------------------------
                                            0.3083   data required time
                                           -0.3385   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0302   slack (MET)

func, FF, setup: 240.2 ps
-------------------------

::

    Startpoint: weight_ready (input port clocked by clk)
    Endpoint: u_result/u_data_gate/u_icg_copy7
              (rising clock gating-check end-point clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   15.4952    0.0314    0.0220    0.0220 ^ clk (in)
         2   15.0773    0.0131    0.0152    0.0372 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
         2   10.2136    0.0086    0.0185    0.0557 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   14.0697    0.0098    0.0180    0.0738 ^ clkbuf_2_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         4   24.0704    0.0144    0.0219    0.0957 ^ clkbuf_3_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         3   24.2581    0.0168    0.0184    0.1141 ^ delaybuf_32_clk/Y (BUFx12f_ASAP7_75t_SL)
         4   18.4185    0.0133    0.0221    0.1362 ^ clkbuf_leaf_1_clk/Y (BUFx16f_ASAP7_75t_SL)
         1    3.0060    0.0187    0.0185    0.1547 ^ u_updater/u_pipe_gate/u_icg_copy8/GCLK (ICGx1_ASAP7_75t_L)
         8   24.7426    0.0171    0.0155    0.1701 ^ clkbuf_0_u_updater/pipe_clk_copy8/Y (BUFx12f_ASAP7_75t_SL)
         8    6.8318    0.0076    0.0149    0.1850 ^ clkbuf_3_3__f_u_updater/pipe_clk_copy8/Y (BUFx12f_ASAP7_75t_SL)
                        0.0077    0.0003    0.1854 ^ u_updater/s1_ii[40]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.5000    0.6854 v input external delay
         1    8.1906    0.0182    0.0119    0.6973 v weight_ready (in)
         2   15.3398    0.0429    0.0264    0.7237 v input7130/Y (BUFx2_ASAP7_75t_L)
        17   45.4495    0.1139    0.0602    0.7839 v u_result/_3117_/Y (AO21x2_ASAP7_75t_SL)
                        0.1457    0.0340    0.8178 v u_result/u_data_gate/u_icg_copy7/ENA (ICGx1_ASAP7_75t_L)
                                            0.8178   data arrival time

                                  1.0172    1.0172   clock clk (rise edge)
                                  0.0000    1.0172   clock source latency
         2   14.6070    0.0298    0.0189    1.0361 ^ clk (in)
         2   13.8896    0.0123    0.0135    1.0496 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
         2    6.8191    0.0078    0.0157    1.0653 ^ clkbuf_1_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         1    4.3434    0.0060    0.0111    1.0764 ^ delaybuf_18_clk/Y (BUFx12f_ASAP7_75t_SL)
         2   12.8271    0.0082    0.0119    1.0884 ^ clkbuf_2_2_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         6   32.0486    0.0189    0.0220    1.1104 ^ clkbuf_3_5_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         4   10.5108    0.0097    0.0173    1.1277 ^ clkbuf_leaf_49_clk/Y (BUFx16f_ASAP7_75t_SL)
                        0.0104    0.0013    1.1290 ^ u_result/u_data_gate/u_icg_copy7/CLK (ICGx1_ASAP7_75t_L)
                                 -0.0300    1.0990   clock uncertainty
                                  0.0000    1.0990   clock reconvergence pessimism
                                 -0.0409    1.0580   library setup time
                                            1.0580   data required time
    -------------------------------------------------------------------------------------
                                            1.0580   data required time
                                           -0.8178   data arrival time
    -------------------------------------------------------------------------------------
                                            0.2402   slack (MET)

func, FF, hold: 6.2 ps
----------------------

::

    Startpoint: u_updater/s0_info[20]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_updater/s1_info[20]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   14.6070    0.0298    0.0189    0.0189 ^ clk (in)
         2   13.8896    0.0123    0.0135    0.0324 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
         2    9.0259    0.0082    0.0161    0.0485 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   12.8821    0.0093    0.0156    0.0641 ^ clkbuf_2_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2    7.6340    0.0082    0.0176    0.0818 ^ clkbuf_3_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         4   13.3374    0.0104    0.0147    0.0965 ^ clkbuf_leaf_10_clk/Y (BUFx16f_ASAP7_75t_SL)
         1    2.5535    0.0162    0.0149    0.1114 ^ u_updater/u_pipe_gate/u_icg_copy5/GCLK (ICGx1_ASAP7_75t_L)
         8   26.1514    0.0177    0.0128    0.1242 ^ clkbuf_0_u_updater/pipe_clk_copy5/Y (BUFx12f_ASAP7_75t_SL)
         5   10.4205    0.0095    0.0151    0.1393 ^ clkbuf_3_1__f_u_updater/pipe_clk_copy5/Y (BUFx12f_ASAP7_75t_SL)
                        0.0097    0.0007    0.1400 ^ u_updater/s0_info[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         1    0.5306    0.0100    0.0277    0.1677 ^ u_updater/s0_info[20]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         2    1.2714    0.0071    0.0134    0.1811 ^ hold18730/Y (BUFx2_ASAP7_75t_R)
         4    9.5304    0.0546    0.0211    0.2022 v u_updater/_22834_/Y (INVx1_ASAP7_75t_R)
                        0.0566    0.0054    0.2076 v u_updater/s1_info[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            0.2076   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   15.4952    0.0314    0.0220    0.0220 ^ clk (in)
         2   15.0773    0.0131    0.0152    0.0372 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
         2   10.2136    0.0086    0.0185    0.0557 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   14.0697    0.0098    0.0180    0.0738 ^ clkbuf_2_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         4   24.0704    0.0144    0.0219    0.0957 ^ clkbuf_3_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         3   24.2581    0.0168    0.0184    0.1141 ^ delaybuf_32_clk/Y (BUFx12f_ASAP7_75t_SL)
         1    3.3850    0.0062    0.0146    0.1287 ^ delaybuf_31_clk/Y (BUFx12f_ASAP7_75t_SL)
         2    9.3004    0.0083    0.0127    0.1414 ^ clkbuf_leaf_4_clk/Y (BUFx16f_ASAP7_75t_SL)
         3   10.8484    0.0094    0.0122    0.1536 ^ delaybuf_30_clk/Y (BUFx12f_ASAP7_75t_SL)
         1    3.0125    0.0186    0.0159    0.1695 ^ u_updater/u_pipe_gate/u_icg_copy12/GCLK (ICGx1_ASAP7_75t_L)
         8   25.5179    0.0178    0.0145    0.1841 ^ clkbuf_0_u_updater/pipe_clk_copy12/Y (BUFx12f_ASAP7_75t_SL)
        10    6.7172    0.0078    0.0170    0.2011 ^ clkbuf_3_2__f_u_updater/pipe_clk_copy12/Y (BUFx12f_ASAP7_75t_SL)
                        0.0083    0.0010    0.2022 ^ u_updater/s1_info[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.2102   clock uncertainty
                                 -0.0096    0.2006   clock reconvergence pessimism
                                  0.0008    0.2013   library hold time
                                            0.2013   data required time
    -------------------------------------------------------------------------------------
                                            0.2013   data required time
                                           -0.2076   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0062   slack (MET)

shift, SS, setup: 7282.0 ps
---------------------------

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_input/gen_port[0].gen_entry[0].u_entry_gate/u_icg_copy1
              (rising clock gating-check end-point clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   14.5027    0.0679    0.0372    0.0372 ^ clk (in)
         2   14.0953    0.0223    0.0270    0.0642 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
         2    9.2315    0.0141    0.0265    0.0907 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   13.0877    0.0172    0.0256    0.1163 ^ clkbuf_2_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         4   21.7736    0.0242    0.0310    0.1473 ^ clkbuf_3_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         3   22.7798    0.0287    0.0286    0.1759 ^ delaybuf_32_clk/Y (BUFx12f_ASAP7_75t_SL)
         4   16.9741    0.0208    0.0319    0.2078 ^ clkbuf_leaf_1_clk/Y (BUFx16f_ASAP7_75t_SL)
         1    2.5098    0.0342    0.0315    0.2393 ^ u_updater/u_pipe_gate/u_icg_copy8/GCLK (ICGx1_ASAP7_75t_L)
         8   20.7727    0.0263    0.0262    0.2655 ^ clkbuf_0_u_updater/pipe_clk_copy8/Y (BUFx12f_ASAP7_75t_SL)
         8    5.9289    0.0118    0.0217    0.2872 ^ clkbuf_3_3__f_u_updater/pipe_clk_copy8/Y (BUFx12f_ASAP7_75t_SL)
                        0.0118    0.0002    0.2874 ^ u_updater/s2_ii[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  2.0000    2.2874 v input external delay
         1    1.4359    0.0168    0.0031    2.2904 v scan_en (in)
         2   19.5878    0.0356    0.0468    2.3372 v input6601/Y (BUFx12_ASAP7_75t_R)
         4   35.9997    0.0369    0.0516    2.3889 v wire16026/Y (BUFx16f_ASAP7_75t_R)
         5   35.0407    0.0368    0.0871    2.4760 v wire16025/Y (BUFx16f_ASAP7_75t_R)
         5   31.8915    0.0576    0.0514    2.5274 v scan_en_branch_gates_71_buffer/Y (BUFx6f_ASAP7_75t_L)
         5   21.1185    0.0397    0.0697    2.5971 v scan_en_leaf_gates_515_buffer/Y (BUFx8_ASAP7_75t_L)
        16   40.2092    0.0455    0.0489    2.6459 v wire26306/Y (BUFx16f_ASAP7_75t_R)
        26   39.9828    0.0386    0.0862    2.7321 v wire26305/Y (BUFx16f_ASAP7_75t_R)
                        0.1478    0.0480    2.7801 v u_input/gen_port[0].gen_entry[0].u_entry_gate/u_icg_copy1/SE (ICGx1_ASAP7_75t_L)
                                            2.7801   data arrival time

                                 10.0000   10.0000   clock clk (rise edge)
                                  0.0000   10.0000   clock source latency
         2   13.5091    0.0638    0.0316   10.0316 ^ clk (in)
         2   12.9085    0.0209    0.0237   10.0553 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
         2    8.0448    0.0130    0.0231   10.0784 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   11.9009    0.0161    0.0221   10.1005 ^ clkbuf_2_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2    6.5945    0.0120    0.0240   10.1245 ^ clkbuf_3_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         4   12.0151    0.0160    0.0209   10.1454 ^ clkbuf_leaf_10_clk/Y (BUFx16f_ASAP7_75t_SL)
                        0.0173    0.0023   10.1477 ^ u_input/gen_port[0].gen_entry[0].u_entry_gate/u_icg_copy1/CLK (ICGx1_ASAP7_75t_L)
                                 -0.0300   10.1177   clock uncertainty
                                  0.0000   10.1177   clock reconvergence pessimism
                                 -0.0556   10.0621   library setup time
                                           10.0621   data required time
    -------------------------------------------------------------------------------------
                                           10.0621   data required time
                                           -2.7801   data arrival time
    -------------------------------------------------------------------------------------
                                            7.2820   slack (MET)


Worst paths of the sign-off run
===============================

Written by ``make path-excerpt`` (flow/scripts/path_excerpt.py) from the
timing reports of the last sign-off run (times in ns, loads in fF).

func, SS, setup: 19.4 ps
------------------------

::

    Startpoint: u_qr/state[0]$_SDFFE_PN0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_qr/w_value_re[13]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   14.7642    0.0687    0.0286    0.0286 ^ clk (in)
         1    4.0243    0.0130    0.0225    0.0511 ^ delaybuf_39_clk/Y (BUFx12f_ASAP7_75t_SL)
         1    5.4004    0.0109    0.0177    0.0688 ^ delaybuf_40_clk/Y (BUFx12f_ASAP7_75t_SL)
         1    4.5746    0.0100    0.0183    0.0871 ^ delaybuf_41_clk/Y (BUFx12f_ASAP7_75t_SL)
         1    4.7393    0.0101    0.0172    0.1043 ^ delaybuf_42_clk/Y (BUFx12f_ASAP7_75t_SL)
         1    4.9098    0.0102    0.0175    0.1218 ^ delaybuf_43_clk/Y (BUFx12f_ASAP7_75t_SL)
         1    2.5702    0.0081    0.0169    0.1387 ^ clkbuf_regs_0_clk/Y (BUFx12f_ASAP7_75t_SL)
         2   14.2656    0.0195    0.0185    0.1573 ^ clkbuf_0_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
         2   11.9993    0.0165    0.0265    0.1837 ^ clkbuf_1_1_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
         2   15.5516    0.0195    0.0261    0.2098 ^ clkbuf_2_3_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
         6   28.3210    0.0286    0.0327    0.2425 ^ clkbuf_3_7_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        11   11.7483    0.0161    0.0259    0.2684 ^ clkbuf_leaf_70_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
                        0.0163    0.0010    0.2694 ^ u_qr/state[0]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
         3    3.4181    0.0545    0.0786    0.3480 ^ u_qr/state[0]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
         7   10.2520    0.0681    0.0547    0.4028 ^ u_qr/place15452/Y (BUFx2_ASAP7_75t_L)
         2    1.4321    0.0312    0.0335    0.4363 v u_qr/_10595_/Y (NAND2x1_ASAP7_75t_R)
        11   12.1984    0.1880    0.0951    0.5314 ^ u_qr/_10596_/Y (INVx1_ASAP7_75t_R)
         6   22.1592    0.1802    0.1425    0.6739 ^ u_qr/_10599_/Y (OA21x2_ASAP7_75t_R)
         4    8.8152    0.0295    0.0530    0.7268 ^ u_iterate/place13452/Y (BUFx6f_ASAP7_75t_L)
        40   42.0604    0.0643    0.0354    0.7622 ^ u_iterate/place13434/Y (BUFx10_ASAP7_75t_L)
        82   74.8848    0.1097    0.0784    0.8406 ^ u_iterate/place13428/Y (BUFx10_ASAP7_75t_L)
        17   14.6403    0.0958    0.1697    1.0103 ^ u_iterate/place13427/Y (BUFx2_ASAP7_75t_L)
         1    0.4064    0.0239    0.0133    1.0235 v u_iterate/_21817_/Y (NAND2x1_ASAP7_75t_L)
         1    0.7107    0.0266    0.0586    1.0822 v u_iterate/_21818_/Y (OA211x2_ASAP7_75t_R)
         1    0.6154    0.0136    0.0413    1.1235 v u_iterate/_21819_/Y (OA21x2_ASAP7_75t_R)
         1    1.2700    0.0212    0.0377    1.1611 v u_iterate/_21820_/Y (OR4x1_ASAP7_75t_SL)
         1    2.0034    0.0199    0.0223    1.1834 v u_iterate/_21860_/Y (AND4x1_ASAP7_75t_SL)
                        0.0199    0.0005    1.1839 v u_qr/w_value_re[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            1.1839   data arrival time

                                  1.0172    1.0172   clock clk (rise edge)
                                  0.0000    1.0172   clock source latency
         2   13.7706    0.0646    0.0320    1.0492 ^ clk (in)
         2   14.2708    0.0225    0.0238    1.0730 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
         2    8.4189    0.0137    0.0247    1.0976 ^ clkbuf_1_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   11.2769    0.0156    0.0207    1.1184 ^ clkbuf_2_3_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         1    5.7865    0.0114    0.0186    1.1369 ^ delaybuf_8_clk/Y (BUFx12f_ASAP7_75t_SL)
         4   15.1029    0.0181    0.0204    1.1573 ^ clkbuf_3_6_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2    7.2849    0.0126    0.0251    1.1824 ^ clkbuf_leaf_35_clk/Y (BUFx16f_ASAP7_75t_SL)
         1    2.0531    0.0285    0.0243    1.2066 ^ u_qr/u_gate/u_icg_copy13/GCLK (ICGx1_ASAP7_75t_L)
         8   21.2748    0.0272    0.0223    1.2290 ^ clkbuf_0_u_qr/data_clk_copy13/Y (BUFx12f_ASAP7_75t_SL)
        10    8.0594    0.0135    0.0230    1.2520 ^ clkbuf_3_3_0_u_qr/data_clk_copy13/Y (BUFx16f_ASAP7_75t_SL)
                        0.0146    0.0018    1.2538 ^ u_qr/w_value_re[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0300    1.2238   clock uncertainty
                                  0.0000    1.2238   clock reconvergence pessimism
                                 -0.0205    1.2033   library setup time
                                            1.2033   data required time
    -------------------------------------------------------------------------------------
                                            1.2033   data required time
                                           -1.1839   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0194   slack (MET)

func, SS, hold: 21.5 ps
-----------------------

::

    Startpoint: scan_in[3] (input port clocked by clk)
    Endpoint: u_arbiter/gen_bank[5].data[33]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   13.7706    0.0646    0.0320    0.0320 ^ clk (in)
         2   14.2708    0.0225    0.0238    0.0558 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
         2    8.4189    0.0137    0.0247    0.0804 ^ clkbuf_1_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   12.3698    0.0165    0.0218    0.1022 ^ clkbuf_2_2_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         8   48.7108    0.0446    0.0310    0.1332 ^ clkbuf_3_4_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2    8.6909    0.0157    0.0258    0.1590 ^ delaybuf_16_clk/Y (BUFx12f_ASAP7_75t_SL)
         4   15.4300    0.0188    0.0206    0.1796 ^ clkbuf_leaf_36_clk/Y (BUFx16f_ASAP7_75t_SL)
         1    1.8627    0.0264    0.0256    0.2053 ^ u_qr/u_gate/u_icg_copy12/GCLK (ICGx1_ASAP7_75t_L)
         8   18.3122    0.0235    0.0217    0.2270 ^ clkbuf_0_u_qr/data_clk_copy12/Y (BUFx12f_ASAP7_75t_SL)
         6    4.8329    0.0107    0.0179    0.2449 ^ clkbuf_3_7__f_u_qr/data_clk_copy12/Y (BUFx12f_ASAP7_75t_SL)
                        0.0108    0.0003    0.2452 ^ u_qr/v_wr_im[9]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0000    0.2452 v input external delay
         1    0.5204    0.0147    0.0010    0.2462 v scan_in[3] (in)
         1   23.6845    0.1197    0.0465    0.2927 v scan_in_3_port_buffer/Y (BUFx2_ASAP7_75t_L)
                        0.1589    0.0352    0.3279 v u_arbiter/gen_bank[5].data[33]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                            0.3279   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   14.7642    0.0687    0.0376    0.0376 ^ clk (in)
         2   15.4575    0.0239    0.0270    0.0647 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
         2    9.0496    0.0143    0.0298    0.0944 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   10.8790    0.0153    0.0248    0.1192 ^ clkbuf_2_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         3   16.6949    0.0194    0.0277    0.1469 ^ clkbuf_3_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   12.5199    0.0180    0.0238    0.1707 ^ delaybuf_32_clk/Y (BUFx12f_ASAP7_75t_SL)
         3   18.6548    0.0242    0.0239    0.1946 ^ delaybuf_31_clk/Y (BUFx12f_ASAP7_75t_SL)
         3    8.9010    0.0140    0.0262    0.2209 ^ clkbuf_leaf_55_clk/Y (BUFx16f_ASAP7_75t_SL)
         1    2.4646    0.0334    0.0285    0.2494 ^ u_arbiter/gen_bank[5].u_data_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
         8   21.5883    0.0273    0.0261    0.2755 ^ clkbuf_0_u_arbiter/gen_bank[5].data_clk/Y (BUFx12f_ASAP7_75t_SL)
         8    6.3565    0.0122    0.0211    0.2966 ^ clkbuf_3_7__f_u_arbiter/gen_bank[5].data_clk/Y (BUFx12f_ASAP7_75t_SL)
                        0.0124    0.0007    0.2973 ^ u_arbiter/gen_bank[5].data[33]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.3053   clock uncertainty
                                  0.0000    0.3053   clock reconvergence pessimism
                                  0.0011    0.3064   library hold time
                                            0.3064   data required time
    -------------------------------------------------------------------------------------
                                            0.3064   data required time
                                           -0.3279   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0215   slack (MET)

func, FF, setup: 256.5 ps
-------------------------

::

    Startpoint: weight_ready (input port clocked by clk)
    Endpoint: u_result/u_data_gate/u_icg_copy16
              (rising clock gating-check end-point clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   15.7567    0.0322    0.0220    0.0220 ^ clk (in)
         2   16.4396    0.0137    0.0150    0.0369 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
         2   10.0317    0.0090    0.0214    0.0584 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   15.5448    0.0105    0.0149    0.0733 ^ clkbuf_2_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         3   17.0830    0.0127    0.0223    0.0956 ^ clkbuf_3_3_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         7   29.3331    0.0195    0.0165    0.1120 ^ delaybuf_21_clk/Y (BUFx12f_ASAP7_75t_SL)
         4   10.5242    0.0099    0.0221    0.1341 ^ clkbuf_leaf_18_clk/Y (BUFx16f_ASAP7_75t_SL)
         1    2.9619    0.0183    0.0159    0.1500 ^ u_iterate/gen_row[3].gen_column[3].u_w_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
         4   24.5460    0.0173    0.0148    0.1648 ^ clkbuf_0_u_iterate/gen_row[3].gen_column[3].w_clk/Y (BUFx12f_ASAP7_75t_SL)
        10   19.2370    0.0146    0.0181    0.1828 ^ clkbuf_2_2__f_u_iterate/gen_row[3].gen_column[3].w_clk/Y (BUFx12f_ASAP7_75t_SL)
                        0.0175    0.0036    0.1864 ^ u_iterate/gen_row[3].gen_column[3].w_im_q[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.5000    0.6864 v input external delay
         1    2.4802    0.0090    0.0032    0.6896 v weight_ready (in)
         2   14.5987    0.0408    0.0203    0.7099 v input7226/Y (BUFx2_ASAP7_75t_L)
         4    8.6873    0.0262    0.0443    0.7542 v u_result/place15574/Y (BUFx2_ASAP7_75t_L)
         2    3.8397    0.0161    0.0214    0.7755 v u_result/_3081_/Y (AO21x2_ASAP7_75t_SL)
         5   16.6106    0.0169    0.0159    0.7915 v rebuffer16046/Y (BUFx6f_ASAP7_75t_L)
                        0.0483    0.0156    0.8071 v u_result/u_data_gate/u_icg_copy16/ENA (ICGx1_ASAP7_75t_L)
                                            0.8071   data arrival time

                                  1.0172    1.0172   clock clk (rise edge)
                                  0.0000    1.0172   clock source latency
         2   14.8685    0.0306    0.0188    1.0360 ^ clk (in)
         2   15.2519    0.0130    0.0134    1.0494 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
         2    9.4000    0.0087    0.0175    1.0669 ^ clkbuf_1_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   12.3164    0.0095    0.0143    1.0812 ^ clkbuf_2_3_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         3   22.1631    0.0135    0.0176    1.0988 ^ clkbuf_3_7_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         4   13.2959    0.0111    0.0225    1.1213 ^ clkbuf_leaf_25_clk/Y (BUFx16f_ASAP7_75t_SL)
                        0.0125    0.0018    1.1231 ^ u_result/u_data_gate/u_icg_copy16/CLK (ICGx1_ASAP7_75t_L)
                                 -0.0300    1.0931   clock uncertainty
                                  0.0000    1.0931   clock reconvergence pessimism
                                 -0.0295    1.0636   library setup time
                                            1.0636   data required time
    -------------------------------------------------------------------------------------
                                            1.0636   data required time
                                           -0.8071   data arrival time
    -------------------------------------------------------------------------------------
                                            0.2565   slack (MET)

func, FF, hold: 2.5 ps
----------------------

::

    Startpoint: u_updater/s1_info[2]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_input/count[45][1]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   14.8685    0.0306    0.0188    0.0188 ^ clk (in)
         2   15.2519    0.0130    0.0134    0.0322 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
         2    8.8440    0.0086    0.0185    0.0507 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   10.8283    0.0089    0.0152    0.0659 ^ clkbuf_2_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         1    4.4605    0.0062    0.0125    0.0784 ^ delaybuf_38_clk/Y (BUFx12f_ASAP7_75t_SL)
         6   26.1480    0.0156    0.0139    0.0923 ^ clkbuf_3_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2    5.4306    0.0079    0.0181    0.1103 ^ clkbuf_leaf_3_clk/Y (BUFx16f_ASAP7_75t_SL)
         1    2.5643    0.0162    0.0132    0.1235 ^ u_updater/u_pipe_gate/u_icg_copy4/GCLK (ICGx1_ASAP7_75t_L)
         8   22.6835    0.0161    0.0127    0.1362 ^ clkbuf_0_u_updater/pipe_clk_copy4/Y (BUFx12f_ASAP7_75t_SL)
         7    6.2060    0.0073    0.0132    0.1495 ^ clkbuf_3_0__f_u_updater/pipe_clk_copy4/Y (BUFx12f_ASAP7_75t_SL)
                        0.0074    0.0003    0.1498 ^ u_updater/s1_info[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    4.6825    0.0320    0.0372    0.1870 v u_updater/s1_info[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1    5.2680    0.0187    0.0262    0.2132 v hold26464/Y (BUFx2_ASAP7_75t_R)
                        0.0201    0.0026    0.2158 v u_input/count[45][1]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                                            0.2158   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   15.7567    0.0322    0.0132    0.0132 ^ clk (in)
         1    4.5205    0.0075    0.0126    0.0259 ^ delaybuf_39_clk/Y (BUFx12f_ASAP7_75t_SL)
         1    5.8966    0.0066    0.0118    0.0377 ^ delaybuf_40_clk/Y (BUFx12f_ASAP7_75t_SL)
         1    5.0708    0.0062    0.0128    0.0505 ^ delaybuf_41_clk/Y (BUFx12f_ASAP7_75t_SL)
         1    5.2356    0.0062    0.0118    0.0623 ^ delaybuf_42_clk/Y (BUFx12f_ASAP7_75t_SL)
         1    5.4061    0.0063    0.0121    0.0744 ^ delaybuf_43_clk/Y (BUFx12f_ASAP7_75t_SL)
         1    3.0665    0.0055    0.0119    0.0863 ^ clkbuf_regs_0_clk/Y (BUFx12f_ASAP7_75t_SL)
         2   15.2476    0.0118    0.0113    0.0977 ^ clkbuf_0_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
         2   11.1929    0.0079    0.0171    0.1147 ^ clkbuf_1_0_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
         2   12.2636    0.0088    0.0205    0.1352 ^ clkbuf_2_0_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        12   59.6184    0.0292    0.0249    0.1600 ^ clkbuf_3_0_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        17   13.1179    0.0129    0.0383    0.1983 ^ clkbuf_leaf_35_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
                        0.0136    0.0016    0.1999 ^ u_input/count[45][1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.2079   clock uncertainty
                                  0.0000    0.2079   clock reconvergence pessimism
                                  0.0054    0.2133   library hold time
                                            0.2133   data required time
    -------------------------------------------------------------------------------------
                                            0.2133   data required time
                                           -0.2158   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0025   slack (MET)

shift, SS, setup: 7273.5 ps
---------------------------

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_input/gen_port[0].gen_entry[1].u_entry_gate/u_icg_copy4
              (rising clock gating-check end-point clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   14.7642    0.0687    0.0376    0.0376 ^ clk (in)
         2   15.4575    0.0239    0.0270    0.0647 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
         2    9.6056    0.0149    0.0285    0.0932 ^ clkbuf_1_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   13.4600    0.0175    0.0252    0.1184 ^ clkbuf_2_2_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         8   54.5209    0.0492    0.0362    0.1546 ^ clkbuf_3_4_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2    9.8777    0.0171    0.0301    0.1847 ^ delaybuf_16_clk/Y (BUFx12f_ASAP7_75t_SL)
         4   18.1277    0.0211    0.0240    0.2087 ^ clkbuf_leaf_36_clk/Y (BUFx16f_ASAP7_75t_SL)
         1    2.3595    0.0324    0.0320    0.2407 ^ u_qr/u_gate/u_icg_copy12/GCLK (ICGx1_ASAP7_75t_L)
         8   22.2867    0.0276    0.0263    0.2670 ^ clkbuf_0_u_qr/data_clk_copy12/Y (BUFx12f_ASAP7_75t_SL)
         6    6.3428    0.0123    0.0214    0.2884 ^ clkbuf_3_7__f_u_qr/data_clk_copy12/Y (BUFx12f_ASAP7_75t_SL)
                        0.0124    0.0004    0.2888 ^ u_qr/v_wr_im[9]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                  2.0000    2.2888 v input external delay
         1    1.1985    0.0163    0.0025    2.2913 v scan_en (in)
         2   19.6234    0.0353    0.0467    2.3381 v input6697/Y (BUFx12_ASAP7_75t_R)
         4   32.9013    0.0295    0.0497    2.3877 v wire16043/Y (BUFx16f_ASAP7_75t_R)
         5   33.1458    0.0374    0.0934    2.4812 v wire16042/Y (BUFx16f_ASAP7_75t_R)
         5   32.5219    0.0589    0.0537    2.5349 v scan_en_branch_gates_71_buffer/Y (BUFx6f_ASAP7_75t_L)
        13   54.0175    0.0794    0.0797    2.6146 v scan_en_leaf_gates_515_buffer/Y (BUFx8_ASAP7_75t_L)
        14   42.1604    0.0408    0.0586    2.6731 v wire26270/Y (BUFx16f_ASAP7_75t_R)
        21   32.7443    0.0289    0.0837    2.7568 v load_slew26269/Y (BUFx16f_ASAP7_75t_R)
                        0.1462    0.0480    2.8048 v u_input/gen_port[0].gen_entry[1].u_entry_gate/u_icg_copy4/SE (ICGx1_ASAP7_75t_L)
                                            2.8048   data arrival time

                                 10.0000   10.0000   clock clk (rise edge)
                                  0.0000   10.0000   clock source latency
         2   13.7706    0.0646    0.0320   10.0320 ^ clk (in)
         2   14.2708    0.0225    0.0238   10.0558 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
         2    7.8629    0.0132    0.0257   10.0814 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   13.3760    0.0174    0.0196   10.1011 ^ clkbuf_2_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         3   14.4437    0.0171    0.0257   10.1268 ^ clkbuf_3_2_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         6   23.1860    0.0248    0.0306   10.1574 ^ clkbuf_leaf_12_clk/Y (BUFx16f_ASAP7_75t_SL)
                        0.0297    0.0053   10.1627 ^ u_input/gen_port[0].gen_entry[1].u_entry_gate/u_icg_copy4/CLK (ICGx1_ASAP7_75t_L)
                                 -0.0300   10.1327   clock uncertainty
                                  0.0000   10.1327   clock reconvergence pessimism
                                 -0.0543   10.0784   library setup time
                                           10.0784   data required time
    -------------------------------------------------------------------------------------
                                           10.0784   data required time
                                           -2.8048   data arrival time
    -------------------------------------------------------------------------------------
                                            7.2735   slack (MET)


Worst paths of the seventh route's sign-off run
===============================================

Written by ``make path-excerpt`` (flow/scripts/path_excerpt.py) from the
timing reports of the seventh route's sign-off run (times in ns, loads in fF).

func, SS, setup: 30.5 ps
------------------------

::

    Startpoint: u_input/gen_port[1].gen_entry[1].context_q[1]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_input/count_update[3]$_SDFFCE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   15.1994    0.0706    0.0388    0.0388 ^ clk (in)
         2   14.3924    0.0229    0.0271    0.0659 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
         2    8.7251    0.0139    0.0274    0.0933 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   12.8994    0.0168    0.0222    0.1155 ^ clkbuf_2_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         6   37.8176    0.0358    0.0330    0.1485 ^ clkbuf_3_2_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         3   26.0456    0.0323    0.0298    0.1784 ^ delaybuf_24_clk/Y (BUFx12f_ASAP7_75t_SL)
         4   10.5788    0.0161    0.0336    0.2120 ^ clkbuf_leaf_10_clk/Y (BUFx16f_ASAP7_75t_SL)
         1    2.5758    0.0348    0.0290    0.2409 ^ u_input/gen_port[1].gen_entry[1].u_entry_gate/u_icg_copy4/GCLK (ICGx1_ASAP7_75t_L)
         4   14.3323    0.0210    0.0226    0.2635 ^ clkbuf_0_u_input/gen_port[1].gen_entry[1].entry_clk_copy4/Y (BUFx12f_ASAP7_75t_SL)
        10   15.3299    0.0201    0.0257    0.2893 ^ clkbuf_2_1__f_u_input/gen_port[1].gen_entry[1].entry_clk_copy4/Y (BUFx12f_ASAP7_75t_SL)
                        0.0280    0.0069    0.2961 ^ u_input/gen_port[1].gen_entry[1].context_q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         3    7.9555    0.0898    0.1016    0.3977 v u_input/gen_port[1].gen_entry[1].context_q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        14   12.4627    0.1434    0.0824    0.4801 ^ u_input/_10524_/Y (INVx1_ASAP7_75t_SL)
        16   12.8090    0.1146    0.0606    0.5408 v u_input/_10527_/Y (OAI21x1_ASAP7_75t_SL)
        15   12.6236    0.0646    0.0720    0.6128 v u_input/place13630/Y (BUFx2_ASAP7_75t_L)
         1    0.5485    0.0120    0.0392    0.6520 v u_input/_10769_/Y (AND2x2_ASAP7_75t_L)
         1    0.5627    0.0143    0.0336    0.6856 v u_input/_10770_/Y (AO21x1_ASAP7_75t_R)
         1    1.1967    0.0250    0.0525    0.7382 v u_input/_10774_/Y (OA211x2_ASAP7_75t_R)
         1    1.7123    0.0228    0.0338    0.7720 v u_input/_10781_/Y (OR3x1_ASAP7_75t_SL)
         1    0.6444    0.0151    0.0220    0.7940 v u_input/_10782_/Y (AO21x1_ASAP7_75t_SL)
         1    1.8707    0.0257    0.0347    0.8286 v u_input/_10783_/Y (AO32x1_ASAP7_75t_SL)
         3    4.6624    0.0243    0.0307    0.8594 v u_input/_10784_/Y (AND2x2_ASAP7_75t_SL)
         2    1.6712    0.0230    0.0342    0.8936 v u_input/_10786_/Y (OR3x1_ASAP7_75t_SL)
         4    3.8754    0.0530    0.0281    0.9217 ^ u_input/_10787_/Y (NAND2x1_ASAP7_75t_SL)
         2    1.4160    0.0537    0.0458    0.9675 v u_input/_10797_/Y (AOI211x1_ASAP7_75t_R)
         1    0.5490    0.0146    0.0353    1.0027 v u_input/_10893_/Y (OR3x1_ASAP7_75t_SL)
         6    6.2914    0.0369    0.0463    1.0491 v u_input/_10900_/Y (AO221x2_ASAP7_75t_SL)
        17   15.8414    0.0751    0.0728    1.1219 v u_input/_11340_/Y (OA211x2_ASAP7_75t_SL)
         1    0.7333    0.0130    0.0366    1.1585 v u_input/_11361_/Y (AND3x1_ASAP7_75t_L)
         1    0.5655    0.0114    0.0214    1.1799 v u_input/_11362_/Y (OR2x2_ASAP7_75t_SL)
                        0.0114    0.0000    1.1799 v u_input/count_update[3]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                                            1.1799   data arrival time

                                  1.0172    1.0172   clock clk (rise edge)
                                  0.0000    1.0172   clock source latency
         2   14.2058    0.0667    0.0244    1.0416 ^ clk (in)
         1    3.3611    0.0124    0.0200    1.0616 ^ delaybuf_41_clk/Y (BUFx12f_ASAP7_75t_SL)
         1    4.0325    0.0093    0.0151    1.0767 ^ delaybuf_42_clk/Y (BUFx12f_ASAP7_75t_SL)
         1    3.7097    0.0090    0.0154    1.0921 ^ delaybuf_43_clk/Y (BUFx12f_ASAP7_75t_SL)
         1    4.3029    0.0095    0.0148    1.1069 ^ delaybuf_44_clk/Y (BUFx12f_ASAP7_75t_SL)
         1    4.4828    0.0097    0.0153    1.1222 ^ delaybuf_45_clk/Y (BUFx12f_ASAP7_75t_SL)
         1    2.2386    0.0078    0.0147    1.1369 ^ clkbuf_regs_0_clk/Y (BUFx12f_ASAP7_75t_SL)
         2    9.1014    0.0149    0.0143    1.1512 ^ clkbuf_0_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
         2   10.4654    0.0151    0.0239    1.1751 ^ clkbuf_1_0_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
         2    7.8831    0.0123    0.0223    1.1974 ^ clkbuf_2_1_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
         9   30.5205    0.0300    0.0265    1.2240 ^ clkbuf_3_2_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        22   12.2131    0.0175    0.0329    1.2568 ^ clkbuf_leaf_49_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
                        0.0180    0.0014    1.2583 ^ u_input/count_update[3]$_SDFFCE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0300    1.2283   clock uncertainty
                                  0.0000    1.2283   clock reconvergence pessimism
                                 -0.0179    1.2104   library setup time
                                            1.2104   data required time
    -------------------------------------------------------------------------------------
                                            1.2104   data required time
                                           -1.1799   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0305   slack (MET)

func, SS, hold: 21.5 ps
-----------------------

::

    Startpoint: scan_in[4] (input port clocked by clk)
    Endpoint: gen_lane[1].u_lane/level5[204]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   14.2058    0.0667    0.0330    0.0330 ^ clk (in)
         2   13.2056    0.0215    0.0239    0.0569 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
         2    7.5384    0.0128    0.0238    0.0807 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2    9.6566    0.0141    0.0208    0.1015 ^ clkbuf_2_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         3   13.7885    0.0175    0.0243    0.1258 ^ clkbuf_3_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2    9.7308    0.0154    0.0188    0.1446 ^ delaybuf_33_clk/Y (BUFx12f_ASAP7_75t_SL)
         3   11.9811    0.0174    0.0183    0.1629 ^ delaybuf_32_clk/Y (BUFx12f_ASAP7_75t_SL)
         2    3.8886    0.0101    0.0212    0.1840 ^ clkbuf_leaf_54_clk/Y (BUFx16f_ASAP7_75t_SL)
         1    1.9661    0.0273    0.0217    0.2057 ^ gen_lane[1].u_lane/u_op_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
         4   13.2144    0.0192    0.0196    0.2253 ^ clkbuf_0_gen_lane[1].u_lane/op_clk/Y (BUFx12f_ASAP7_75t_SL)
        13    8.3583    0.0141    0.0202    0.2455 ^ clkbuf_2_1__f_gen_lane[1].u_lane/op_clk/Y (BUFx12f_ASAP7_75t_SL)
                        0.0145    0.0012    0.2467 ^ gen_lane[1].u_lane/op_a_re[3]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_R)
                                  0.0000    0.2467 v input external delay
         1    0.4747    0.0146    0.0009    0.2476 v scan_in[4] (in)
         1   20.9995    0.1066    0.0430    0.2906 v scan_in_4_port_buffer/Y (BUFx2_ASAP7_75t_L)
                        0.1450    0.0331    0.3237 v gen_lane[1].u_lane/level5[204]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                            0.3237   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   15.1994    0.0706    0.0388    0.0388 ^ clk (in)
         2   14.3924    0.0229    0.0271    0.0659 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
         2    9.9927    0.0149    0.0273    0.0932 ^ clkbuf_1_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   12.8560    0.0171    0.0266    0.1198 ^ clkbuf_2_2_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         6   40.6422    0.0376    0.0329    0.1527 ^ clkbuf_3_4_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2    5.2142    0.0139    0.0405    0.1932 ^ clkbuf_leaf_52_clk/Y (BUFx16f_ASAP7_75t_SL)
         3    7.6922    0.0127    0.0181    0.2113 ^ delaybuf_11_clk/Y (BUFx12f_ASAP7_75t_SL)
         1    2.5633    0.0345    0.0280    0.2393 ^ gen_lane[1].u_lane/u_pp_gate/u_icg_copy3/GCLK (ICGx1_ASAP7_75t_L)
         8   24.8115    0.0303    0.0270    0.2662 ^ clkbuf_0_gen_lane[1].u_lane/pp_clk_copy3/Y (BUFx12f_ASAP7_75t_SL)
         9    6.0600    0.0124    0.0263    0.2925 ^ clkbuf_3_2__f_gen_lane[1].u_lane/pp_clk_copy3/Y (BUFx12f_ASAP7_75t_SL)
                        0.0124    0.0001    0.2927 ^ gen_lane[1].u_lane/level5[204]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.3007   clock uncertainty
                                  0.0000    0.3007   clock reconvergence pessimism
                                  0.0016    0.3022   library hold time
                                            0.3022   data required time
    -------------------------------------------------------------------------------------
                                            0.3022   data required time
                                           -0.3237   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0215   slack (MET)

func, FF, setup: 226.2 ps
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
         2   16.1919    0.0330    0.0131    0.0131 ^ clk (in)
         1    4.3542    0.0075    0.0127    0.0259 ^ delaybuf_41_clk/Y (BUFx12f_ASAP7_75t_SL)
         1    5.0255    0.0060    0.0114    0.0373 ^ delaybuf_42_clk/Y (BUFx12f_ASAP7_75t_SL)
         1    4.7027    0.0061    0.0125    0.0498 ^ delaybuf_43_clk/Y (BUFx12f_ASAP7_75t_SL)
         1    5.2960    0.0063    0.0115    0.0612 ^ delaybuf_44_clk/Y (BUFx12f_ASAP7_75t_SL)
         1    5.4758    0.0064    0.0120    0.0733 ^ delaybuf_45_clk/Y (BUFx12f_ASAP7_75t_SL)
         1    3.2316    0.0056    0.0118    0.0851 ^ clkbuf_regs_0_clk/Y (BUFx12f_ASAP7_75t_SL)
         2   11.2702    0.0087    0.0102    0.0953 ^ clkbuf_0_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
         2   12.9984    0.0100    0.0203    0.1156 ^ clkbuf_1_1_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
         2   13.0834    0.0092    0.0193    0.1349 ^ clkbuf_2_3_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        12   58.6738    0.0302    0.0246    0.1594 ^ clkbuf_3_6_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
        19   14.6344    0.0122    0.0276    0.1871 ^ clkbuf_leaf_11_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
                        0.0124    0.0006    0.1876 ^ u_sequencer/slot_shift[2][2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.5000    0.6876 v input external delay
         1    3.1529    0.0103    0.0043    0.6919 v weight_ready (in)
         2   14.2873    0.0400    0.0202    0.7122 v input7226/Y (BUFx2_ASAP7_75t_L)
         4    6.7400    0.0203    0.0467    0.7589 v u_result/place15725/Y (BUFx2_ASAP7_75t_L)
        17   45.4670    0.1140    0.0465    0.8054 v u_result/_3081_/Y (AO21x2_ASAP7_75t_SL)
                        0.1403    0.0307    0.8361 v u_result/u_data_gate/u_icg_copy16/ENA (ICGx1_ASAP7_75t_L)
                                            0.8361   data arrival time

                                  1.0172    1.0172   clock clk (rise edge)
                                  0.0000    1.0172   clock source latency
         2   15.3037    0.0315    0.0197    1.0369 ^ clk (in)
         2   14.1868    0.0126    0.0135    1.0505 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
         2    9.7871    0.0084    0.0166    1.0671 ^ clkbuf_1_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   13.0335    0.0096    0.0155    1.0826 ^ clkbuf_2_3_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         3   21.7999    0.0141    0.0188    1.1014 ^ clkbuf_3_7_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2    8.7635    0.0090    0.0199    1.1213 ^ clkbuf_leaf_25_clk/Y (BUFx16f_ASAP7_75t_SL)
         3    8.4821    0.0082    0.0104    1.1317 ^ delaybuf_1_clk/Y (BUFx12f_ASAP7_75t_SL)
                        0.0092    0.0014    1.1331 ^ u_result/u_data_gate/u_icg_copy16/CLK (ICGx1_ASAP7_75t_L)
                                 -0.0300    1.1031   clock uncertainty
                                  0.0000    1.1031   clock reconvergence pessimism
                                 -0.0408    1.0623   library setup time
                                            1.0623   data required time
    -------------------------------------------------------------------------------------
                                            1.0623   data required time
                                           -0.8361   data arrival time
    -------------------------------------------------------------------------------------
                                            0.2262   slack (MET)

func, FF, hold: 9.1 ps
----------------------

::

    Startpoint: u_arbiter/gen_bank[4].wdata[24]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_arbiter/gen_bank[4].u_sram/u_macro
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   15.3037    0.0315    0.0197    0.0197 ^ clk (in)
         2   14.1868    0.0126    0.0135    0.0333 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
         2    8.5195    0.0083    0.0168    0.0501 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   10.6961    0.0085    0.0147    0.0648 ^ clkbuf_2_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         3   15.3186    0.0114    0.0173    0.0820 ^ clkbuf_3_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         4   15.0018    0.0091    0.0159    0.0979 ^ clkbuf_leaf_58_clk/Y (BUFx16f_ASAP7_75t_SL)
         1    2.5469    0.0163    0.0192    0.1171 ^ u_arbiter/gen_bank[4].u_wdata_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
         8   24.4072    0.0171    0.0131    0.1302 ^ clkbuf_0_u_arbiter/gen_bank[4].wdata_clk/Y (BUFx12f_ASAP7_75t_SL)
         8    7.4398    0.0079    0.0133    0.1435 ^ clkbuf_3_4__f_u_arbiter/gen_bank[4].wdata_clk/Y (BUFx12f_ASAP7_75t_SL)
                        0.0087    0.0012    0.1446 ^ u_arbiter/gen_bank[4].wdata[24]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
         2    2.3663    0.0206    0.0333    0.1779 ^ u_arbiter/gen_bank[4].wdata[24]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         1    6.6285    0.0386    0.0210    0.1989 v u_arbiter/_05667_/Y (INVx1_ASAP7_75t_R)
                        0.0294    0.0024    0.2013 v u_arbiter/gen_bank[4].u_sram/u_macro/wd_in[24] (fakeram_256x64)
                                            0.2013   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   16.1919    0.0330    0.0230    0.0230 ^ clk (in)
         2   15.3744    0.0133    0.0152    0.0382 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
         2    9.7072    0.0088    0.0194    0.0576 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   11.7341    0.0090    0.0170    0.0745 ^ clkbuf_2_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         3   16.9504    0.0122    0.0200    0.0945 ^ clkbuf_3_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         4   16.7211    0.0096    0.0184    0.1129 ^ clkbuf_leaf_58_clk/Y (BUFx16f_ASAP7_75t_SL)
         1   25.1475    0.0197    0.0341    0.1470 ^ sram_clkbuf_4/Y (BUFx12_ASAP7_75t_L)
                        0.0154    0.0023    0.1493 ^ u_arbiter/gen_bank[4].u_sram/u_macro/clk (fakeram_256x64)
                                  0.0080    0.1573   clock uncertainty
                                 -0.0150    0.1423   clock reconvergence pessimism
                                  0.0500    0.1923   library hold time
                                            0.1923   data required time
    -------------------------------------------------------------------------------------
                                            0.1923   data required time
                                           -0.2013   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0091   slack (MET)

shift, SS, setup: 7235.5 ps
---------------------------

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_qr/u_gate/u_icg_copy25
              (rising clock gating-check end-point clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   15.1994    0.0706    0.0388    0.0388 ^ clk (in)
         2   14.3924    0.0229    0.0271    0.0659 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
         2    8.7251    0.0139    0.0274    0.0933 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   10.7468    0.0151    0.0241    0.1174 ^ clkbuf_2_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         3   15.4721    0.0190    0.0282    0.1456 ^ clkbuf_3_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   10.8210    0.0165    0.0217    0.1674 ^ delaybuf_33_clk/Y (BUFx12f_ASAP7_75t_SL)
         3   13.7612    0.0193    0.0212    0.1885 ^ delaybuf_32_clk/Y (BUFx12f_ASAP7_75t_SL)
         2    5.0599    0.0111    0.0248    0.2133 ^ clkbuf_leaf_54_clk/Y (BUFx16f_ASAP7_75t_SL)
         1    2.4629    0.0332    0.0270    0.2403 ^ gen_lane[1].u_lane/u_op_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
         4   15.2017    0.0215    0.0232    0.2635 ^ clkbuf_0_gen_lane[1].u_lane/op_clk/Y (BUFx12f_ASAP7_75t_SL)
        13    9.9550    0.0159    0.0238    0.2873 ^ clkbuf_2_1__f_gen_lane[1].u_lane/op_clk/Y (BUFx12f_ASAP7_75t_SL)
                        0.0164    0.0016    0.2889 ^ gen_lane[1].u_lane/op_a_re[3]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_R)
                                  2.0000    2.2889 v input external delay
         1    1.2586    0.0164    0.0027    2.2915 v scan_en (in)
         2   23.4439    0.0371    0.0488    2.3403 v input6697/Y (BUFx12_ASAP7_75t_R)
         4   31.8172    0.0313    0.0531    2.3935 v wire16194/Y (BUFx16f_ASAP7_75t_R)
         5   34.0408    0.0362    0.0727    2.4661 v wire16193/Y (BUFx16f_ASAP7_75t_R)
         5   31.0525    0.0564    0.0520    2.5182 v scan_en_branch_gates_71_buffer/Y (BUFx6f_ASAP7_75t_L)
        18   43.9307    0.0658    0.0620    2.5801 v scan_en_leaf_gates_517_buffer/Y (BUFx8_ASAP7_75t_L)
        23   43.6856    0.0429    0.0573    2.6374 v load_slew26356/Y (BUFx16f_ASAP7_75t_R)
        12   33.6979    0.0328    0.0876    2.7250 v load_slew26355/Y (BUFx16f_ASAP7_75t_R)
        12   33.3043    0.0248    0.0636    2.7886 v load_slew26354/Y (BUFx16f_ASAP7_75t_R)
                        0.1498    0.0493    2.8379 v u_qr/u_gate/u_icg_copy25/SE (ICGx1_ASAP7_75t_L)
                                            2.8379   data arrival time

                                 10.0000   10.0000   clock clk (rise edge)
                                  0.0000   10.0000   clock source latency
         2   14.2058    0.0667    0.0330   10.0330 ^ clk (in)
         2   13.2056    0.0215    0.0239   10.0569 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
         2    8.8060    0.0138    0.0237   10.0806 ^ clkbuf_1_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2   11.9940    0.0161    0.0221   10.1027 ^ clkbuf_2_3_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         3   20.2698    0.0232    0.0268   10.1295 ^ clkbuf_3_7_0_clk/Y (BUFx16f_ASAP7_75t_SL)
         2    7.8840    0.0134    0.0271   10.1566 ^ clkbuf_leaf_25_clk/Y (BUFx16f_ASAP7_75t_SL)
                        0.0157    0.0027   10.1594 ^ u_qr/u_gate/u_icg_copy25/CLK (ICGx1_ASAP7_75t_L)
                                 -0.0300   10.1294   clock uncertainty
                                  0.0000   10.1294   clock reconvergence pessimism
                                 -0.0560   10.0733   library setup time
                                           10.0733   data required time
    -------------------------------------------------------------------------------------
                                           10.0733   data required time
                                           -2.8379   data arrival time
    -------------------------------------------------------------------------------------
                                            7.2355   slack (MET)


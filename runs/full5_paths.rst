.. ============================================================================
.. full5_paths.rst : worst paths of the sign-off of run full5
.. ============================================================================

===============================
Worst Paths of Run full5
===============================

1 Output Setup at SS
====================

The worst path of ``core_clk`` at SS in the functional mode, as sign-off's
timing report gave it. The output register sits beside the payload macros,
and the path crosses the strip to the west pins.

.. code-block:: text

   Startpoint: u_egress.tx_data[419]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: tx_data[419] (output port clocked by core_clk)
   Path Group: core_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   16.4434    0.0749    0.0418    0.0418 ^ core_clk (in)
        2   19.9943    0.0313    0.0359    0.0777 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
        1    7.7661    0.0168    0.0425    0.1202 ^ clkbuf_1_1_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
        3   38.2648    0.0393    0.0292    0.1494 ^ clkbuf_1_1_1_core_clk/Y (BUFx12f_ASAP7_75t_L)
        4   19.2832    0.0463    0.1177    0.2671 ^ clkbuf_leaf_11_core_clk/Y (BUFx8_ASAP7_75t_L)
        1    2.4255    0.0339    0.0397    0.3069 ^ u_egress.u_out_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
        4   16.4821    0.0258    0.0289    0.3357 ^ clkbuf_0_u_egress.out_clk/Y (BUFx12f_ASAP7_75t_L)
        2   12.2586    0.0209    0.0289    0.3646 ^ clkbuf_2_2_0_u_egress.out_clk/Y (BUFx12f_ASAP7_75t_L)
        8   20.2908    0.0291    0.0370    0.4016 ^ clkbuf_3_5__f_u_egress.out_clk/Y (BUFx12f_ASAP7_75t_L)
        8    6.6731    0.0193    0.0407    0.4423 ^ clkbuf_leaf_40_u_egress.out_clk/Y (BUFx8_ASAP7_75t_L)
                       0.0194    0.0007    0.4430 ^ u_egress.tx_data[419]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.3258    0.0300    0.0651    0.5081 ^ u_egress.tx_data[419]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        2    2.3982    0.0312    0.0267    0.5348 v _105428_/Y (INVx1_ASAP7_75t_R)
        1   33.6448    0.0516    0.0324    0.5672 v place24786/Y (BUFx6f_ASAP7_75t_L)
        1   85.8916    0.0334    0.1273    0.6944 v place24785/Y (BUFx6f_ASAP7_75t_L)
        1   26.4278    0.1218    0.9233    1.6177 v place24784/Y (BUFx5_ASAP7_75t_L)
        1   20.3182    0.0567    0.0968    1.7145 v place24783/Y (BUFx5_ASAP7_75t_L)
        1   10.2811    0.0388    0.0843    1.7987 v place22828/Y (BUFx3_ASAP7_75t_L)
                       0.0389    0.0011    1.7998 v tx_data[419] (out)
                                           1.7998   data arrival time

                                 1.2500    1.2500   clock core_clk (rise edge)
                                 0.0000    1.2500   clock source latency
        2   16.4434    0.0749    0.0418    1.2918 ^ core_clk (in)
        2   19.9943    0.0313    0.0359    1.3277 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
        1    7.7661    0.0168    0.0425    1.3702 ^ clkbuf_1_1_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
        3   38.2648    0.0393    0.0292    1.3994 ^ clkbuf_1_1_1_core_clk/Y (BUFx12f_ASAP7_75t_L)
        1    3.2236    0.0106    0.0278    1.4272 ^ delaybuf_10_core_clk/Y (BUFx12f_ASAP7_75t_L)
        1    3.1759    0.0091    0.0181    1.4453 ^ delaybuf_11_core_clk/Y (BUFx12f_ASAP7_75t_L)
        1    3.4043    0.0093    0.0179    1.4632 ^ delaybuf_12_core_clk/Y (BUFx12f_ASAP7_75t_L)
        1    3.3439    0.0093    0.0179    1.4811 ^ delaybuf_13_core_clk/Y (BUFx12f_ASAP7_75t_L)
        4   15.1584    0.0229    0.0235    1.5046 ^ delaybuf_14_core_clk/Y (BUFx12f_ASAP7_75t_L)
        2    4.9867    0.0165    0.0340    1.5385 ^ clkbuf_leaf_6_core_clk/Y (BUFx8_ASAP7_75t_L)
        1    2.5178    0.0342    0.0284    1.5669 ^ u_window.g_buffer[3].g_entry[1].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
        2   14.0575    0.0227    0.0282    1.5951 ^ clkbuf_0_u_window.g_buffer[3].entry_clk[1]/Y (BUFx12f_ASAP7_75t_L)
        4   18.9081    0.0280    0.0343    1.6294 ^ clkbuf_1_0_0_u_window.g_buffer[3].entry_clk[1]/Y (BUFx12f_ASAP7_75t_L)
        2    6.7854    0.0140    0.0289    1.6583 ^ clkbuf_3_0_0_u_window.g_buffer[3].entry_clk[1]/Y (BUFx12f_ASAP7_75t_L)
       13   17.1559    0.0253    0.0257    1.6840 ^ clkbuf_4_1__f_u_window.g_buffer[3].entry_clk[1]/Y (BUFx12f_ASAP7_75t_L)
                       0.0296    0.0057    1.6898 ^ u_window.g_buffer[3].g_entry[1].entry_header[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0350    1.6548   clock uncertainty
                                 0.0000    1.6548   clock reconvergence pessimism
                                -0.6800    0.9748   output external delay
                                           0.9748   data required time
   -------------------------------------------------------------------------------------
                                           0.9748   data required time
                                          -1.7998   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.8251   slack (VIOLATED)



2 Hold at FF
============

The worst hold path at FF in the functional mode.

.. code-block:: text

   Startpoint: u_pick.pick_header[81]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_egress.g_entry[1].header[81]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   16.4104    0.0330    0.0112    0.0112 ^ core_clk (in)
        1    4.1576    0.0065    0.0130    0.0242 ^ delaybuf_31_core_clk/Y (BUFx12f_ASAP7_75t_L)
        1    4.3129    0.0058    0.0111    0.0353 ^ delaybuf_32_core_clk/Y (BUFx12f_ASAP7_75t_L)
        1    4.4541    0.0059    0.0109    0.0462 ^ delaybuf_33_core_clk/Y (BUFx12f_ASAP7_75t_L)
        1    4.5763    0.0060    0.0111    0.0572 ^ delaybuf_34_core_clk/Y (BUFx12f_ASAP7_75t_L)
        1    4.5211    0.0059    0.0110    0.0682 ^ delaybuf_35_core_clk/Y (BUFx12f_ASAP7_75t_L)
        1    2.4256    0.0048    0.0108    0.0790 ^ clkbuf_regs_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
        2   16.9263    0.0132    0.0109    0.0900 ^ clkbuf_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)
        1    9.6602    0.0097    0.0191    0.1090 ^ clkbuf_1_1_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)
        2   10.3547    0.0100    0.0158    0.1249 ^ clkbuf_1_1_1_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)
        2   10.8018    0.0098    0.0137    0.1385 ^ clkbuf_2_2_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)
        2    9.5626    0.0097    0.0172    0.1558 ^ clkbuf_3_4_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)
        4   15.8235    0.0129    0.0125    0.1683 ^ clkbuf_4_8_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)
        2   15.9862    0.0091    0.0181    0.1863 ^ clkbuf_6_34_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)
        8   20.8752    0.0162    0.0289    0.2152 ^ clkbuf_7_69__f_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)
       11    8.9702    0.0121    0.0229    0.2381 ^ clkbuf_leaf_539_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
                       0.0123    0.0009    0.2389 ^ u_pick.pick_header[81]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    2.2631    0.0199    0.0337    0.2727 ^ u_pick.pick_header[81]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    1.1829    0.0072    0.0161    0.2887 ^ hold34120/Y (BUFx2_ASAP7_75t_R)
        1    0.5474    0.0050    0.0047    0.2935 v _128705_/Y (INVx1_ASAP7_75t_R)
        4    2.5040    0.0097    0.0142    0.3077 v hold34121/Y (BUFx2_ASAP7_75t_R)
                       0.0097    0.0001    0.3078 v u_egress.g_entry[1].header[81]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.3078   data arrival time

                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   17.3542    0.0346    0.0245    0.0245 ^ core_clk (in)
        2   20.9051    0.0147    0.0178    0.0423 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
        1    8.2216    0.0094    0.0304    0.0727 ^ clkbuf_1_1_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
        3   39.0262    0.0098    0.0179    0.0906 ^ clkbuf_1_1_1_core_clk/Y (BUFx12f_ASAP7_75t_L)
        1    3.6790    0.0057    0.0153    0.1059 ^ delaybuf_10_core_clk/Y (BUFx12f_ASAP7_75t_L)
        1    3.6314    0.0054    0.0109    0.1168 ^ delaybuf_11_core_clk/Y (BUFx12f_ASAP7_75t_L)
        1    3.8597    0.0055    0.0109    0.1277 ^ delaybuf_12_core_clk/Y (BUFx12f_ASAP7_75t_L)
        1    3.7993    0.0055    0.0110    0.1387 ^ delaybuf_13_core_clk/Y (BUFx12f_ASAP7_75t_L)
        4   16.0727    0.0131    0.0133    0.1520 ^ delaybuf_14_core_clk/Y (BUFx12f_ASAP7_75t_L)
        3   20.5558    0.0159    0.0182    0.1701 ^ delaybuf_9_core_clk/Y (BUFx12f_ASAP7_75t_L)
        4   10.1445    0.0128    0.0264    0.1966 ^ clkbuf_leaf_12_core_clk/Y (BUFx8_ASAP7_75t_L)
        1    2.9123    0.0181    0.0155    0.2121 ^ u_egress.g_entry[1].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
        4   17.5404    0.0144    0.0150    0.2271 ^ clkbuf_0_u_egress.g_entry[1].entry_clk/Y (BUFx12f_ASAP7_75t_L)
        4   17.4444    0.0143    0.0188    0.2459 ^ clkbuf_2_1_0_u_egress.g_entry[1].entry_clk/Y (BUFx12f_ASAP7_75t_L)
        8   38.3623    0.0092    0.0236    0.2695 ^ clkbuf_4_4_0_u_egress.g_entry[1].entry_clk/Y (BUFx12f_ASAP7_75t_L)
                       0.2977    0.0991    0.3685 ^ u_egress.g_entry[1].header[81]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.3765   clock uncertainty
                                 0.0000    0.3765   clock reconvergence pessimism
                                 0.0145    0.3910   library hold time
                                           0.3910   data required time
   -------------------------------------------------------------------------------------
                                           0.3910   data required time
                                          -0.3078   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.0832   slack (VIOLATED)

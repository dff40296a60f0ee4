Worst paths of run 6
====================

The worst path of each sign-off timing report of run 6 in functional mode, setup at SS and hold at FF, with its
start, end, arrival, required time and slack. The full reports are in each sign-off run's timing folder.

pso_slice
---------

Setup at SS:

.. code-block:: text

   Startpoint: set_hcoef[17]$_SDFF_PN0_
   Endpoint: u_horizontal_filter.u_filter.g_colour[2].g_level[0].low[2][12]$_DFF_P_
                                           1.0549   data arrival time
                                           1.0840   data required time
                                          -1.0549   data arrival time
                                           0.0291   slack (MET)

Hold at FF:

.. code-block:: text

   Startpoint: u_line_store.g_pair[0].g_bank[0].u_sram.wdata[64]$_DFF_P_
   Endpoint: u_line_store.g_pair[1].g_bank[0].u_sram.u_macro
                                           0.2396   data arrival time
                                           0.2364   data required time
                                          -0.2396   data arrival time
                                           0.0032   slack (MET)

pso_stress
----------

Setup at SS:

.. code-block:: text

   Startpoint: axi_awready (input port clocked by clk)
   Endpoint: axi_awaddr[17]$_SDFFE_PN0P_
                                           1.0872   data arrival time
                                           1.0959   data required time
                                          -1.0872   data arrival time
                                           0.0087   slack (MET)

Hold at FF:

.. code-block:: text

   Startpoint: lane0_data[18] (input port clocked by clk)
   Endpoint: g_lane[0].pixel_data[18]$_DFF_P_
                                           0.1711   data arrival time
                                           0.1605   data required time
                                          -0.1711   data arrival time
                                           0.0106   slack (MET)

pso_top
-------

Setup at SS:

.. code-block:: text

   Startpoint: u_broadcast.orbit_height[12]$_SDFF_PN0_
   Endpoint: u_stress (rising edge-triggered flip-flop clocked by clk)
                                           1.2920   data arrival time
                                           1.2854   data required time
                                          -1.2920   data arrival time
                                          -0.0066   slack (VIOLATED)

Hold at FF:

.. code-block:: text

   Startpoint: axi_bvalid (input port clocked by clk)
   Endpoint: u_stress (rising edge-triggered flip-flop clocked by clk)
                                           0.2943   data arrival time
                                           0.3092   data required time
                                          -0.2943   data arrival time
                                          -0.0149   slack (VIOLATED)


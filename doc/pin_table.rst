.. Generated from the release DEF by scripts/pin_table.py (make pin-table). Do not edit.

=========
Pin table
=========

The block's die is 271.512 um wide and 113.130 um high, with its origin at the lower
left corner. Every signal pin is a single rectangle on the die's edge, and the 381 pins
below are read from the DEF of the release. VDD and VSS are the straps on M8 and M9
given in the LEF abstract. A pin's width runs along the edge and its depth into the die.

West edge (132 pins)
====================

The tap inputs enter on the west edge, listed from north to south. The position is the
height of the pin's centre above the die's lower edge.

===================  =========  =====  =============  ==========  ==========
pin                  direction  layer  position (um)  width (um)  depth (um)
===================  =========  =====  =============  ==========  ==========
``tx_tap_valid``     input      M4     84.636         0.024       0.084
``tx_tap_frame``     input      M4     84.204         0.024       0.084
``tx_tap_data[0]``   input      M4     83.772         0.024       0.084
``tx_tap_data[1]``   input      M4     83.340         0.024       0.084
``tx_tap_data[2]``   input      M4     82.908         0.024       0.084
``tx_tap_data[3]``   input      M4     82.476         0.024       0.084
``tx_tap_data[4]``   input      M4     82.044         0.024       0.084
``tx_tap_data[5]``   input      M4     81.612         0.024       0.084
``tx_tap_data[6]``   input      M4     81.228         0.024       0.084
``tx_tap_data[7]``   input      M4     80.796         0.024       0.084
``tx_tap_data[8]``   input      M4     80.364         0.024       0.084
``tx_tap_data[9]``   input      M4     79.932         0.024       0.084
``tx_tap_data[10]``  input      M4     79.500         0.024       0.084
``tx_tap_data[11]``  input      M4     79.068         0.024       0.084
``tx_tap_data[12]``  input      M4     78.636         0.024       0.084
``tx_tap_data[13]``  input      M4     78.204         0.024       0.084
``tx_tap_data[14]``  input      M4     77.772         0.024       0.084
``tx_tap_data[15]``  input      M4     77.340         0.024       0.084
``tx_tap_data[16]``  input      M4     76.908         0.024       0.084
``tx_tap_data[17]``  input      M4     76.476         0.024       0.084
``tx_tap_data[18]``  input      M4     76.044         0.024       0.084
``tx_tap_data[19]``  input      M4     75.612         0.024       0.084
``tx_tap_data[20]``  input      M4     75.228         0.024       0.084
``tx_tap_data[21]``  input      M4     74.796         0.024       0.084
``tx_tap_data[22]``  input      M4     74.364         0.024       0.084
``tx_tap_data[23]``  input      M4     73.932         0.024       0.084
``tx_tap_data[24]``  input      M4     73.500         0.024       0.084
``tx_tap_data[25]``  input      M4     73.068         0.024       0.084
``tx_tap_data[26]``  input      M4     72.636         0.024       0.084
``tx_tap_data[27]``  input      M4     72.204         0.024       0.084
``tx_tap_data[28]``  input      M4     71.772         0.024       0.084
``tx_tap_data[29]``  input      M4     71.340         0.024       0.084
``tx_tap_data[30]``  input      M4     70.908         0.024       0.084
``tx_tap_data[31]``  input      M4     70.476         0.024       0.084
``tx_tap_data[32]``  input      M4     70.044         0.024       0.084
``tx_tap_data[33]``  input      M4     69.612         0.024       0.084
``tx_tap_data[34]``  input      M4     69.228         0.024       0.084
``tx_tap_data[35]``  input      M4     68.796         0.024       0.084
``tx_tap_data[36]``  input      M4     68.364         0.024       0.084
``tx_tap_data[37]``  input      M4     67.932         0.024       0.084
``tx_tap_data[38]``  input      M4     67.500         0.024       0.084
``tx_tap_data[39]``  input      M4     67.068         0.024       0.084
``tx_tap_data[40]``  input      M4     66.636         0.024       0.084
``tx_tap_data[41]``  input      M4     66.204         0.024       0.084
``tx_tap_data[42]``  input      M4     65.772         0.024       0.084
``tx_tap_data[43]``  input      M4     65.340         0.024       0.084
``tx_tap_data[44]``  input      M4     64.908         0.024       0.084
``tx_tap_data[45]``  input      M4     64.476         0.024       0.084
``tx_tap_data[46]``  input      M4     64.044         0.024       0.084
``tx_tap_data[47]``  input      M4     63.612         0.024       0.084
``tx_tap_data[48]``  input      M4     63.228         0.024       0.084
``tx_tap_data[49]``  input      M4     62.796         0.024       0.084
``tx_tap_data[50]``  input      M4     62.364         0.024       0.084
``tx_tap_data[51]``  input      M4     61.932         0.024       0.084
``tx_tap_data[52]``  input      M4     61.500         0.024       0.084
``tx_tap_data[53]``  input      M4     61.068         0.024       0.084
``tx_tap_data[54]``  input      M4     60.636         0.024       0.084
``tx_tap_data[55]``  input      M4     60.204         0.024       0.084
``tx_tap_data[56]``  input      M4     59.772         0.024       0.084
``tx_tap_data[57]``  input      M4     59.340         0.024       0.084
``tx_tap_data[58]``  input      M4     58.908         0.024       0.084
``tx_tap_data[59]``  input      M4     58.476         0.024       0.084
``tx_tap_data[60]``  input      M4     58.044         0.024       0.084
``tx_tap_data[61]``  input      M4     57.660         0.024       0.084
``tx_tap_data[62]``  input      M4     57.228         0.024       0.084
``tx_tap_data[63]``  input      M4     56.796         0.024       0.084
``rx_tap_valid``     input      M4     56.364         0.024       0.084
``rx_tap_frame``     input      M4     55.932         0.024       0.084
``rx_tap_data[0]``   input      M4     55.500         0.024       0.084
``rx_tap_data[1]``   input      M4     55.068         0.024       0.084
``rx_tap_data[2]``   input      M4     54.636         0.024       0.084
``rx_tap_data[3]``   input      M4     54.204         0.024       0.084
``rx_tap_data[4]``   input      M4     53.772         0.024       0.084
``rx_tap_data[5]``   input      M4     53.340         0.024       0.084
``rx_tap_data[6]``   input      M4     52.908         0.024       0.084
``rx_tap_data[7]``   input      M4     52.476         0.024       0.084
``rx_tap_data[8]``   input      M4     52.044         0.024       0.084
``rx_tap_data[9]``   input      M4     51.660         0.024       0.084
``rx_tap_data[10]``  input      M4     51.228         0.024       0.084
``rx_tap_data[11]``  input      M4     50.796         0.024       0.084
``rx_tap_data[12]``  input      M4     50.364         0.024       0.084
``rx_tap_data[13]``  input      M4     49.932         0.024       0.084
``rx_tap_data[14]``  input      M4     49.500         0.024       0.084
``rx_tap_data[15]``  input      M4     49.068         0.024       0.084
``rx_tap_data[16]``  input      M4     48.636         0.024       0.084
``rx_tap_data[17]``  input      M4     48.204         0.024       0.084
``rx_tap_data[18]``  input      M4     47.772         0.024       0.084
``rx_tap_data[19]``  input      M4     47.340         0.024       0.084
``rx_tap_data[20]``  input      M4     46.908         0.024       0.084
``rx_tap_data[21]``  input      M4     46.476         0.024       0.084
``rx_tap_data[22]``  input      M4     46.044         0.024       0.084
``rx_tap_data[23]``  input      M4     45.660         0.024       0.084
``rx_tap_data[24]``  input      M4     45.228         0.024       0.084
``rx_tap_data[25]``  input      M4     44.796         0.024       0.084
``rx_tap_data[26]``  input      M4     44.364         0.024       0.084
``rx_tap_data[27]``  input      M4     43.932         0.024       0.084
``rx_tap_data[28]``  input      M4     43.500         0.024       0.084
``rx_tap_data[29]``  input      M4     43.068         0.024       0.084
``rx_tap_data[30]``  input      M4     42.636         0.024       0.084
``rx_tap_data[31]``  input      M4     42.204         0.024       0.084
``rx_tap_data[32]``  input      M4     41.772         0.024       0.084
``rx_tap_data[33]``  input      M4     41.340         0.024       0.084
``rx_tap_data[34]``  input      M4     40.908         0.024       0.084
``rx_tap_data[35]``  input      M4     40.476         0.024       0.084
``rx_tap_data[36]``  input      M4     40.044         0.024       0.084
``rx_tap_data[37]``  input      M4     39.660         0.024       0.084
``rx_tap_data[38]``  input      M4     39.228         0.024       0.084
``rx_tap_data[39]``  input      M4     38.796         0.024       0.084
``rx_tap_data[40]``  input      M4     38.364         0.024       0.084
``rx_tap_data[41]``  input      M4     37.932         0.024       0.084
``rx_tap_data[42]``  input      M4     37.500         0.024       0.084
``rx_tap_data[43]``  input      M4     37.068         0.024       0.084
``rx_tap_data[44]``  input      M4     36.636         0.024       0.084
``rx_tap_data[45]``  input      M4     36.204         0.024       0.084
``rx_tap_data[46]``  input      M4     35.772         0.024       0.084
``rx_tap_data[47]``  input      M4     35.340         0.024       0.084
``rx_tap_data[48]``  input      M4     34.908         0.024       0.084
``rx_tap_data[49]``  input      M4     34.476         0.024       0.084
``rx_tap_data[50]``  input      M4     34.044         0.024       0.084
``rx_tap_data[51]``  input      M4     33.660         0.024       0.084
``rx_tap_data[52]``  input      M4     33.228         0.024       0.084
``rx_tap_data[53]``  input      M4     32.796         0.024       0.084
``rx_tap_data[54]``  input      M4     32.364         0.024       0.084
``rx_tap_data[55]``  input      M4     31.932         0.024       0.084
``rx_tap_data[56]``  input      M4     31.500         0.024       0.084
``rx_tap_data[57]``  input      M4     31.068         0.024       0.084
``rx_tap_data[58]``  input      M4     30.636         0.024       0.084
``rx_tap_data[59]``  input      M4     30.204         0.024       0.084
``rx_tap_data[60]``  input      M4     29.772         0.024       0.084
``rx_tap_data[61]``  input      M4     29.340         0.024       0.084
``rx_tap_data[62]``  input      M4     28.908         0.024       0.084
``rx_tap_data[63]``  input      M4     28.476         0.024       0.084
===================  =========  =====  =============  ==========  ==========

East edge (132 pins)
====================

The monitor outputs leave on the east edge, listed from north to south, each at the
height of its tap bit.

===================  =========  =====  =============  ==========  ==========
pin                  direction  layer  position (um)  width (um)  depth (um)
===================  =========  =====  =============  ==========  ==========
``tx_mon_valid``     output     M4     84.636         0.024       0.084
``tx_mon_frame``     output     M4     84.204         0.024       0.084
``tx_mon_data[0]``   output     M4     83.772         0.024       0.084
``tx_mon_data[1]``   output     M4     83.340         0.024       0.084
``tx_mon_data[2]``   output     M4     82.908         0.024       0.084
``tx_mon_data[3]``   output     M4     82.476         0.024       0.084
``tx_mon_data[4]``   output     M4     82.044         0.024       0.084
``tx_mon_data[5]``   output     M4     81.612         0.024       0.084
``tx_mon_data[6]``   output     M4     81.228         0.024       0.084
``tx_mon_data[7]``   output     M4     80.796         0.024       0.084
``tx_mon_data[8]``   output     M4     80.364         0.024       0.084
``tx_mon_data[9]``   output     M4     79.932         0.024       0.084
``tx_mon_data[10]``  output     M4     79.500         0.024       0.084
``tx_mon_data[11]``  output     M4     79.068         0.024       0.084
``tx_mon_data[12]``  output     M4     78.636         0.024       0.084
``tx_mon_data[13]``  output     M4     78.204         0.024       0.084
``tx_mon_data[14]``  output     M4     77.772         0.024       0.084
``tx_mon_data[15]``  output     M4     77.340         0.024       0.084
``tx_mon_data[16]``  output     M4     76.908         0.024       0.084
``tx_mon_data[17]``  output     M4     76.476         0.024       0.084
``tx_mon_data[18]``  output     M4     76.044         0.024       0.084
``tx_mon_data[19]``  output     M4     75.612         0.024       0.084
``tx_mon_data[20]``  output     M4     75.228         0.024       0.084
``tx_mon_data[21]``  output     M4     74.796         0.024       0.084
``tx_mon_data[22]``  output     M4     74.364         0.024       0.084
``tx_mon_data[23]``  output     M4     73.932         0.024       0.084
``tx_mon_data[24]``  output     M4     73.500         0.024       0.084
``tx_mon_data[25]``  output     M4     73.068         0.024       0.084
``tx_mon_data[26]``  output     M4     72.636         0.024       0.084
``tx_mon_data[27]``  output     M4     72.204         0.024       0.084
``tx_mon_data[28]``  output     M4     71.772         0.024       0.084
``tx_mon_data[29]``  output     M4     71.340         0.024       0.084
``tx_mon_data[30]``  output     M4     70.908         0.024       0.084
``tx_mon_data[31]``  output     M4     70.476         0.024       0.084
``tx_mon_data[32]``  output     M4     70.044         0.024       0.084
``tx_mon_data[33]``  output     M4     69.612         0.024       0.084
``tx_mon_data[34]``  output     M4     69.228         0.024       0.084
``tx_mon_data[35]``  output     M4     68.796         0.024       0.084
``tx_mon_data[36]``  output     M4     68.364         0.024       0.084
``tx_mon_data[37]``  output     M4     67.932         0.024       0.084
``tx_mon_data[38]``  output     M4     67.500         0.024       0.084
``tx_mon_data[39]``  output     M4     67.068         0.024       0.084
``tx_mon_data[40]``  output     M4     66.636         0.024       0.084
``tx_mon_data[41]``  output     M4     66.204         0.024       0.084
``tx_mon_data[42]``  output     M4     65.772         0.024       0.084
``tx_mon_data[43]``  output     M4     65.340         0.024       0.084
``tx_mon_data[44]``  output     M4     64.908         0.024       0.084
``tx_mon_data[45]``  output     M4     64.476         0.024       0.084
``tx_mon_data[46]``  output     M4     64.044         0.024       0.084
``tx_mon_data[47]``  output     M4     63.612         0.024       0.084
``tx_mon_data[48]``  output     M4     63.228         0.024       0.084
``tx_mon_data[49]``  output     M4     62.796         0.024       0.084
``tx_mon_data[50]``  output     M4     62.364         0.024       0.084
``tx_mon_data[51]``  output     M4     61.932         0.024       0.084
``tx_mon_data[52]``  output     M4     61.500         0.024       0.084
``tx_mon_data[53]``  output     M4     61.068         0.024       0.084
``tx_mon_data[54]``  output     M4     60.636         0.024       0.084
``tx_mon_data[55]``  output     M4     60.204         0.024       0.084
``tx_mon_data[56]``  output     M4     59.772         0.024       0.084
``tx_mon_data[57]``  output     M4     59.340         0.024       0.084
``tx_mon_data[58]``  output     M4     58.908         0.024       0.084
``tx_mon_data[59]``  output     M4     58.476         0.024       0.084
``tx_mon_data[60]``  output     M4     58.044         0.024       0.084
``tx_mon_data[61]``  output     M4     57.660         0.024       0.084
``tx_mon_data[62]``  output     M4     57.228         0.024       0.084
``tx_mon_data[63]``  output     M4     56.796         0.024       0.084
``rx_mon_valid``     output     M4     56.364         0.024       0.084
``rx_mon_frame``     output     M4     55.932         0.024       0.084
``rx_mon_data[0]``   output     M4     55.500         0.024       0.084
``rx_mon_data[1]``   output     M4     55.068         0.024       0.084
``rx_mon_data[2]``   output     M4     54.636         0.024       0.084
``rx_mon_data[3]``   output     M4     54.204         0.024       0.084
``rx_mon_data[4]``   output     M4     53.772         0.024       0.084
``rx_mon_data[5]``   output     M4     53.340         0.024       0.084
``rx_mon_data[6]``   output     M4     52.908         0.024       0.084
``rx_mon_data[7]``   output     M4     52.476         0.024       0.084
``rx_mon_data[8]``   output     M4     52.044         0.024       0.084
``rx_mon_data[9]``   output     M4     51.660         0.024       0.084
``rx_mon_data[10]``  output     M4     51.228         0.024       0.084
``rx_mon_data[11]``  output     M4     50.796         0.024       0.084
``rx_mon_data[12]``  output     M4     50.364         0.024       0.084
``rx_mon_data[13]``  output     M4     49.932         0.024       0.084
``rx_mon_data[14]``  output     M4     49.500         0.024       0.084
``rx_mon_data[15]``  output     M4     49.068         0.024       0.084
``rx_mon_data[16]``  output     M4     48.636         0.024       0.084
``rx_mon_data[17]``  output     M4     48.204         0.024       0.084
``rx_mon_data[18]``  output     M4     47.772         0.024       0.084
``rx_mon_data[19]``  output     M4     47.340         0.024       0.084
``rx_mon_data[20]``  output     M4     46.908         0.024       0.084
``rx_mon_data[21]``  output     M4     46.476         0.024       0.084
``rx_mon_data[22]``  output     M4     46.044         0.024       0.084
``rx_mon_data[23]``  output     M4     45.660         0.024       0.084
``rx_mon_data[24]``  output     M4     45.228         0.024       0.084
``rx_mon_data[25]``  output     M4     44.796         0.024       0.084
``rx_mon_data[26]``  output     M4     44.364         0.024       0.084
``rx_mon_data[27]``  output     M4     43.932         0.024       0.084
``rx_mon_data[28]``  output     M4     43.500         0.024       0.084
``rx_mon_data[29]``  output     M4     43.068         0.024       0.084
``rx_mon_data[30]``  output     M4     42.636         0.024       0.084
``rx_mon_data[31]``  output     M4     42.204         0.024       0.084
``rx_mon_data[32]``  output     M4     41.772         0.024       0.084
``rx_mon_data[33]``  output     M4     41.340         0.024       0.084
``rx_mon_data[34]``  output     M4     40.908         0.024       0.084
``rx_mon_data[35]``  output     M4     40.476         0.024       0.084
``rx_mon_data[36]``  output     M4     40.044         0.024       0.084
``rx_mon_data[37]``  output     M4     39.660         0.024       0.084
``rx_mon_data[38]``  output     M4     39.228         0.024       0.084
``rx_mon_data[39]``  output     M4     38.796         0.024       0.084
``rx_mon_data[40]``  output     M4     38.364         0.024       0.084
``rx_mon_data[41]``  output     M4     37.932         0.024       0.084
``rx_mon_data[42]``  output     M4     37.500         0.024       0.084
``rx_mon_data[43]``  output     M4     37.068         0.024       0.084
``rx_mon_data[44]``  output     M4     36.636         0.024       0.084
``rx_mon_data[45]``  output     M4     36.204         0.024       0.084
``rx_mon_data[46]``  output     M4     35.772         0.024       0.084
``rx_mon_data[47]``  output     M4     35.340         0.024       0.084
``rx_mon_data[48]``  output     M4     34.908         0.024       0.084
``rx_mon_data[49]``  output     M4     34.476         0.024       0.084
``rx_mon_data[50]``  output     M4     34.044         0.024       0.084
``rx_mon_data[51]``  output     M4     33.660         0.024       0.084
``rx_mon_data[52]``  output     M4     33.228         0.024       0.084
``rx_mon_data[53]``  output     M4     32.796         0.024       0.084
``rx_mon_data[54]``  output     M4     32.364         0.024       0.084
``rx_mon_data[55]``  output     M4     31.932         0.024       0.084
``rx_mon_data[56]``  output     M4     31.500         0.024       0.084
``rx_mon_data[57]``  output     M4     31.068         0.024       0.084
``rx_mon_data[58]``  output     M4     30.636         0.024       0.084
``rx_mon_data[59]``  output     M4     30.204         0.024       0.084
``rx_mon_data[60]``  output     M4     29.772         0.024       0.084
``rx_mon_data[61]``  output     M4     29.340         0.024       0.084
``rx_mon_data[62]``  output     M4     28.908         0.024       0.084
``rx_mon_data[63]``  output     M4     28.476         0.024       0.084
===================  =========  =====  =============  ==========  ==========

South edge (117 pins)
=====================

The clocks, resets, AHB-Lite, interrupt and scan pins lie on the south edge, listed from
west to east. The position is the distance of the pin's centre from the die's west edge.

===============  =========  =====  =============  ==========  ==========
pin              direction  layer  position (um)  width (um)  depth (um)
===============  =========  =====  =============  ==========  ==========
``clk``          input      M7     100.752        0.032       0.070
``rst_n``        input      M5     101.772        0.024       0.084
``hclk``         input      M7     211.664        0.032       0.070
``hresetn``      input      M5     212.124        0.024       0.084
``hsel``         input      M5     212.604        0.024       0.084
``haddr[0]``     input      M5     213.084        0.024       0.084
``haddr[1]``     input      M5     213.516        0.024       0.084
``haddr[2]``     input      M5     213.996        0.024       0.084
``haddr[3]``     input      M5     214.428        0.024       0.084
``haddr[4]``     input      M5     214.908        0.024       0.084
``haddr[5]``     input      M5     215.340        0.024       0.084
``haddr[6]``     input      M5     215.820        0.024       0.084
``haddr[7]``     input      M5     216.300        0.024       0.084
``haddr[8]``     input      M5     216.732        0.024       0.084
``haddr[9]``     input      M5     217.212        0.024       0.084
``haddr[10]``    input      M5     217.644        0.024       0.084
``haddr[11]``    input      M5     218.124        0.024       0.084
``htrans[0]``    input      M5     218.604        0.024       0.084
``htrans[1]``    input      M5     219.036        0.024       0.084
``hwrite``       input      M5     219.516        0.024       0.084
``hsize[0]``     input      M5     219.948        0.024       0.084
``hsize[1]``     input      M5     220.428        0.024       0.084
``hsize[2]``     input      M5     220.860        0.024       0.084
``hburst[0]``    input      M5     221.340        0.024       0.084
``hburst[1]``    input      M5     221.820        0.024       0.084
``hburst[2]``    input      M5     222.252        0.024       0.084
``hprot[0]``     input      M5     222.732        0.024       0.084
``hprot[1]``     input      M5     223.164        0.024       0.084
``hprot[2]``     input      M5     223.644        0.024       0.084
``hprot[3]``     input      M5     224.076        0.024       0.084
``hmastlock``    input      M5     224.556        0.024       0.084
``hready``       input      M5     225.036        0.024       0.084
``hwdata[0]``    input      M5     225.468        0.024       0.084
``hwdata[1]``    input      M5     225.948        0.024       0.084
``hwdata[2]``    input      M5     226.380        0.024       0.084
``hwdata[3]``    input      M5     226.860        0.024       0.084
``hwdata[4]``    input      M5     227.340        0.024       0.084
``hwdata[5]``    input      M5     227.772        0.024       0.084
``hwdata[6]``    input      M5     228.252        0.024       0.084
``hwdata[7]``    input      M5     228.684        0.024       0.084
``hwdata[8]``    input      M5     229.164        0.024       0.084
``hwdata[9]``    input      M5     229.596        0.024       0.084
``hwdata[10]``   input      M5     230.076        0.024       0.084
``hwdata[11]``   input      M5     230.556        0.024       0.084
``hwdata[12]``   input      M5     230.988        0.024       0.084
``hwdata[13]``   input      M5     231.468        0.024       0.084
``hwdata[14]``   input      M5     231.900        0.024       0.084
``hwdata[15]``   input      M5     232.380        0.024       0.084
``hwdata[16]``   input      M5     232.812        0.024       0.084
``hwdata[17]``   input      M5     233.292        0.024       0.084
``hwdata[18]``   input      M5     233.772        0.024       0.084
``hwdata[19]``   input      M5     234.204        0.024       0.084
``hwdata[20]``   input      M5     234.684        0.024       0.084
``hwdata[21]``   input      M5     235.116        0.024       0.084
``hwdata[22]``   input      M5     235.596        0.024       0.084
``hwdata[23]``   input      M5     236.076        0.024       0.084
``hwdata[24]``   input      M5     236.508        0.024       0.084
``hwdata[25]``   input      M5     236.988        0.024       0.084
``hwdata[26]``   input      M5     237.420        0.024       0.084
``hwdata[27]``   input      M5     237.900        0.024       0.084
``hwdata[28]``   input      M5     238.332        0.024       0.084
``hwdata[29]``   input      M5     238.812        0.024       0.084
``hwdata[30]``   input      M5     239.292        0.024       0.084
``hwdata[31]``   input      M5     239.724        0.024       0.084
``hrdata[0]``    output     M5     240.204        0.024       0.084
``hrdata[1]``    output     M5     240.636        0.024       0.084
``hrdata[2]``    output     M5     241.116        0.024       0.084
``hrdata[3]``    output     M5     241.548        0.024       0.084
``hrdata[4]``    output     M5     242.028        0.024       0.084
``hrdata[5]``    output     M5     242.508        0.024       0.084
``hrdata[6]``    output     M5     242.940        0.024       0.084
``hrdata[7]``    output     M5     243.420        0.024       0.084
``hrdata[8]``    output     M5     243.852        0.024       0.084
``hrdata[9]``    output     M5     244.332        0.024       0.084
``hrdata[10]``   output     M5     244.812        0.024       0.084
``hrdata[11]``   output     M5     245.244        0.024       0.084
``hrdata[12]``   output     M5     245.724        0.024       0.084
``hrdata[13]``   output     M5     246.156        0.024       0.084
``hrdata[14]``   output     M5     246.636        0.024       0.084
``hrdata[15]``   output     M5     247.068        0.024       0.084
``hrdata[16]``   output     M5     247.548        0.024       0.084
``hrdata[17]``   output     M5     248.028        0.024       0.084
``hrdata[18]``   output     M5     248.460        0.024       0.084
``hrdata[19]``   output     M5     248.940        0.024       0.084
``hrdata[20]``   output     M5     249.372        0.024       0.084
``hrdata[21]``   output     M5     249.852        0.024       0.084
``hrdata[22]``   output     M5     250.284        0.024       0.084
``hrdata[23]``   output     M5     250.764        0.024       0.084
``hrdata[24]``   output     M5     251.244        0.024       0.084
``hrdata[25]``   output     M5     251.676        0.024       0.084
``hrdata[26]``   output     M5     252.156        0.024       0.084
``hrdata[27]``   output     M5     252.588        0.024       0.084
``hrdata[28]``   output     M5     253.068        0.024       0.084
``hrdata[29]``   output     M5     253.500        0.024       0.084
``hrdata[30]``   output     M5     253.980        0.024       0.084
``hrdata[31]``   output     M5     254.460        0.024       0.084
``hreadyout``    output     M5     254.892        0.024       0.084
``hresp``        output     M5     255.372        0.024       0.084
``irq``          output     M5     255.804        0.024       0.084
``scan_en``      input      M5     256.284        0.024       0.084
``test_mode``    input      M5     256.764        0.024       0.084
``scan_in[0]``   input      M5     257.196        0.024       0.084
``scan_in[1]``   input      M5     257.676        0.024       0.084
``scan_in[2]``   input      M5     258.108        0.024       0.084
``scan_in[3]``   input      M5     258.588        0.024       0.084
``scan_in[4]``   input      M5     259.020        0.024       0.084
``scan_in[5]``   input      M5     259.500        0.024       0.084
``scan_in[6]``   input      M5     259.980        0.024       0.084
``scan_in[7]``   input      M5     260.412        0.024       0.084
``scan_out[0]``  output     M5     260.892        0.024       0.084
``scan_out[1]``  output     M5     261.324        0.024       0.084
``scan_out[2]``  output     M5     261.804        0.024       0.084
``scan_out[3]``  output     M5     262.236        0.024       0.084
``scan_out[4]``  output     M5     262.716        0.024       0.084
``scan_out[5]``  output     M5     263.196        0.024       0.084
``scan_out[6]``  output     M5     263.628        0.024       0.084
``scan_out[7]``  output     M5     264.108        0.024       0.084
===============  =========  =====  =============  ==========  ==========

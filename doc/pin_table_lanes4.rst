.. Generated from the release DEF by scripts/pin_table.py (make pin-table). Do not edit.

=========
Pin table
=========

The block's die is 295.488 um wide and 123.120 um high, with its origin at the lower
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
``tx_tap_valid``     input      M4     92.124         0.024       0.084
``tx_tap_frame``     input      M4     91.644         0.024       0.084
``tx_tap_data[0]``   input      M4     91.164         0.024       0.084
``tx_tap_data[1]``   input      M4     90.684         0.024       0.084
``tx_tap_data[2]``   input      M4     90.252         0.024       0.084
``tx_tap_data[3]``   input      M4     89.772         0.024       0.084
``tx_tap_data[4]``   input      M4     89.292         0.024       0.084
``tx_tap_data[5]``   input      M4     88.860         0.024       0.084
``tx_tap_data[6]``   input      M4     88.380         0.024       0.084
``tx_tap_data[7]``   input      M4     87.900         0.024       0.084
``tx_tap_data[8]``   input      M4     87.420         0.024       0.084
``tx_tap_data[9]``   input      M4     86.988         0.024       0.084
``tx_tap_data[10]``  input      M4     86.508         0.024       0.084
``tx_tap_data[11]``  input      M4     86.028         0.024       0.084
``tx_tap_data[12]``  input      M4     85.596         0.024       0.084
``tx_tap_data[13]``  input      M4     85.116         0.024       0.084
``tx_tap_data[14]``  input      M4     84.636         0.024       0.084
``tx_tap_data[15]``  input      M4     84.156         0.024       0.084
``tx_tap_data[16]``  input      M4     83.724         0.024       0.084
``tx_tap_data[17]``  input      M4     83.244         0.024       0.084
``tx_tap_data[18]``  input      M4     82.764         0.024       0.084
``tx_tap_data[19]``  input      M4     82.332         0.024       0.084
``tx_tap_data[20]``  input      M4     81.852         0.024       0.084
``tx_tap_data[21]``  input      M4     81.372         0.024       0.084
``tx_tap_data[22]``  input      M4     80.892         0.024       0.084
``tx_tap_data[23]``  input      M4     80.460         0.024       0.084
``tx_tap_data[24]``  input      M4     79.980         0.024       0.084
``tx_tap_data[25]``  input      M4     79.500         0.024       0.084
``tx_tap_data[26]``  input      M4     79.068         0.024       0.084
``tx_tap_data[27]``  input      M4     78.588         0.024       0.084
``tx_tap_data[28]``  input      M4     78.108         0.024       0.084
``tx_tap_data[29]``  input      M4     77.628         0.024       0.084
``tx_tap_data[30]``  input      M4     77.196         0.024       0.084
``tx_tap_data[31]``  input      M4     76.716         0.024       0.084
``tx_tap_data[32]``  input      M4     76.236         0.024       0.084
``tx_tap_data[33]``  input      M4     75.804         0.024       0.084
``tx_tap_data[34]``  input      M4     75.324         0.024       0.084
``tx_tap_data[35]``  input      M4     74.844         0.024       0.084
``tx_tap_data[36]``  input      M4     74.364         0.024       0.084
``tx_tap_data[37]``  input      M4     73.932         0.024       0.084
``tx_tap_data[38]``  input      M4     73.452         0.024       0.084
``tx_tap_data[39]``  input      M4     72.972         0.024       0.084
``tx_tap_data[40]``  input      M4     72.540         0.024       0.084
``tx_tap_data[41]``  input      M4     72.060         0.024       0.084
``tx_tap_data[42]``  input      M4     71.580         0.024       0.084
``tx_tap_data[43]``  input      M4     71.100         0.024       0.084
``tx_tap_data[44]``  input      M4     70.668         0.024       0.084
``tx_tap_data[45]``  input      M4     70.188         0.024       0.084
``tx_tap_data[46]``  input      M4     69.708         0.024       0.084
``tx_tap_data[47]``  input      M4     69.276         0.024       0.084
``tx_tap_data[48]``  input      M4     68.796         0.024       0.084
``tx_tap_data[49]``  input      M4     68.316         0.024       0.084
``tx_tap_data[50]``  input      M4     67.836         0.024       0.084
``tx_tap_data[51]``  input      M4     67.404         0.024       0.084
``tx_tap_data[52]``  input      M4     66.924         0.024       0.084
``tx_tap_data[53]``  input      M4     66.444         0.024       0.084
``tx_tap_data[54]``  input      M4     66.012         0.024       0.084
``tx_tap_data[55]``  input      M4     65.532         0.024       0.084
``tx_tap_data[56]``  input      M4     65.052         0.024       0.084
``tx_tap_data[57]``  input      M4     64.572         0.024       0.084
``tx_tap_data[58]``  input      M4     64.140         0.024       0.084
``tx_tap_data[59]``  input      M4     63.660         0.024       0.084
``tx_tap_data[60]``  input      M4     63.180         0.024       0.084
``tx_tap_data[61]``  input      M4     62.748         0.024       0.084
``tx_tap_data[62]``  input      M4     62.268         0.024       0.084
``tx_tap_data[63]``  input      M4     61.788         0.024       0.084
``rx_tap_valid``     input      M4     61.308         0.024       0.084
``rx_tap_frame``     input      M4     60.876         0.024       0.084
``rx_tap_data[0]``   input      M4     60.396         0.024       0.084
``rx_tap_data[1]``   input      M4     59.916         0.024       0.084
``rx_tap_data[2]``   input      M4     59.484         0.024       0.084
``rx_tap_data[3]``   input      M4     59.004         0.024       0.084
``rx_tap_data[4]``   input      M4     58.524         0.024       0.084
``rx_tap_data[5]``   input      M4     58.044         0.024       0.084
``rx_tap_data[6]``   input      M4     57.612         0.024       0.084
``rx_tap_data[7]``   input      M4     57.132         0.024       0.084
``rx_tap_data[8]``   input      M4     56.652         0.024       0.084
``rx_tap_data[9]``   input      M4     56.220         0.024       0.084
``rx_tap_data[10]``  input      M4     55.740         0.024       0.084
``rx_tap_data[11]``  input      M4     55.260         0.024       0.084
``rx_tap_data[12]``  input      M4     54.780         0.024       0.084
``rx_tap_data[13]``  input      M4     54.348         0.024       0.084
``rx_tap_data[14]``  input      M4     53.868         0.024       0.084
``rx_tap_data[15]``  input      M4     53.388         0.024       0.084
``rx_tap_data[16]``  input      M4     52.956         0.024       0.084
``rx_tap_data[17]``  input      M4     52.476         0.024       0.084
``rx_tap_data[18]``  input      M4     51.996         0.024       0.084
``rx_tap_data[19]``  input      M4     51.516         0.024       0.084
``rx_tap_data[20]``  input      M4     51.084         0.024       0.084
``rx_tap_data[21]``  input      M4     50.604         0.024       0.084
``rx_tap_data[22]``  input      M4     50.124         0.024       0.084
``rx_tap_data[23]``  input      M4     49.644         0.024       0.084
``rx_tap_data[24]``  input      M4     49.212         0.024       0.084
``rx_tap_data[25]``  input      M4     48.732         0.024       0.084
``rx_tap_data[26]``  input      M4     48.252         0.024       0.084
``rx_tap_data[27]``  input      M4     47.820         0.024       0.084
``rx_tap_data[28]``  input      M4     47.340         0.024       0.084
``rx_tap_data[29]``  input      M4     46.860         0.024       0.084
``rx_tap_data[30]``  input      M4     46.380         0.024       0.084
``rx_tap_data[31]``  input      M4     45.948         0.024       0.084
``rx_tap_data[32]``  input      M4     45.468         0.024       0.084
``rx_tap_data[33]``  input      M4     44.988         0.024       0.084
``rx_tap_data[34]``  input      M4     44.556         0.024       0.084
``rx_tap_data[35]``  input      M4     44.076         0.024       0.084
``rx_tap_data[36]``  input      M4     43.596         0.024       0.084
``rx_tap_data[37]``  input      M4     43.116         0.024       0.084
``rx_tap_data[38]``  input      M4     42.684         0.024       0.084
``rx_tap_data[39]``  input      M4     42.204         0.024       0.084
``rx_tap_data[40]``  input      M4     41.724         0.024       0.084
``rx_tap_data[41]``  input      M4     41.292         0.024       0.084
``rx_tap_data[42]``  input      M4     40.812         0.024       0.084
``rx_tap_data[43]``  input      M4     40.332         0.024       0.084
``rx_tap_data[44]``  input      M4     39.852         0.024       0.084
``rx_tap_data[45]``  input      M4     39.420         0.024       0.084
``rx_tap_data[46]``  input      M4     38.940         0.024       0.084
``rx_tap_data[47]``  input      M4     38.460         0.024       0.084
``rx_tap_data[48]``  input      M4     38.028         0.024       0.084
``rx_tap_data[49]``  input      M4     37.548         0.024       0.084
``rx_tap_data[50]``  input      M4     37.068         0.024       0.084
``rx_tap_data[51]``  input      M4     36.588         0.024       0.084
``rx_tap_data[52]``  input      M4     36.156         0.024       0.084
``rx_tap_data[53]``  input      M4     35.676         0.024       0.084
``rx_tap_data[54]``  input      M4     35.196         0.024       0.084
``rx_tap_data[55]``  input      M4     34.764         0.024       0.084
``rx_tap_data[56]``  input      M4     34.284         0.024       0.084
``rx_tap_data[57]``  input      M4     33.804         0.024       0.084
``rx_tap_data[58]``  input      M4     33.324         0.024       0.084
``rx_tap_data[59]``  input      M4     32.892         0.024       0.084
``rx_tap_data[60]``  input      M4     32.412         0.024       0.084
``rx_tap_data[61]``  input      M4     31.932         0.024       0.084
``rx_tap_data[62]``  input      M4     31.500         0.024       0.084
``rx_tap_data[63]``  input      M4     31.020         0.024       0.084
===================  =========  =====  =============  ==========  ==========

East edge (132 pins)
====================

The monitor outputs leave on the east edge, listed from north to south, each at the
height of its tap bit.

===================  =========  =====  =============  ==========  ==========
pin                  direction  layer  position (um)  width (um)  depth (um)
===================  =========  =====  =============  ==========  ==========
``tx_mon_valid``     output     M4     92.124         0.024       0.084
``tx_mon_frame``     output     M4     91.644         0.024       0.084
``tx_mon_data[0]``   output     M4     91.164         0.024       0.084
``tx_mon_data[1]``   output     M4     90.684         0.024       0.084
``tx_mon_data[2]``   output     M4     90.252         0.024       0.084
``tx_mon_data[3]``   output     M4     89.772         0.024       0.084
``tx_mon_data[4]``   output     M4     89.292         0.024       0.084
``tx_mon_data[5]``   output     M4     88.860         0.024       0.084
``tx_mon_data[6]``   output     M4     88.380         0.024       0.084
``tx_mon_data[7]``   output     M4     87.900         0.024       0.084
``tx_mon_data[8]``   output     M4     87.420         0.024       0.084
``tx_mon_data[9]``   output     M4     86.988         0.024       0.084
``tx_mon_data[10]``  output     M4     86.508         0.024       0.084
``tx_mon_data[11]``  output     M4     86.028         0.024       0.084
``tx_mon_data[12]``  output     M4     85.596         0.024       0.084
``tx_mon_data[13]``  output     M4     85.116         0.024       0.084
``tx_mon_data[14]``  output     M4     84.636         0.024       0.084
``tx_mon_data[15]``  output     M4     84.156         0.024       0.084
``tx_mon_data[16]``  output     M4     83.724         0.024       0.084
``tx_mon_data[17]``  output     M4     83.244         0.024       0.084
``tx_mon_data[18]``  output     M4     82.764         0.024       0.084
``tx_mon_data[19]``  output     M4     82.332         0.024       0.084
``tx_mon_data[20]``  output     M4     81.852         0.024       0.084
``tx_mon_data[21]``  output     M4     81.372         0.024       0.084
``tx_mon_data[22]``  output     M4     80.892         0.024       0.084
``tx_mon_data[23]``  output     M4     80.460         0.024       0.084
``tx_mon_data[24]``  output     M4     79.980         0.024       0.084
``tx_mon_data[25]``  output     M4     79.500         0.024       0.084
``tx_mon_data[26]``  output     M4     79.068         0.024       0.084
``tx_mon_data[27]``  output     M4     78.588         0.024       0.084
``tx_mon_data[28]``  output     M4     78.108         0.024       0.084
``tx_mon_data[29]``  output     M4     77.628         0.024       0.084
``tx_mon_data[30]``  output     M4     77.196         0.024       0.084
``tx_mon_data[31]``  output     M4     76.716         0.024       0.084
``tx_mon_data[32]``  output     M4     76.236         0.024       0.084
``tx_mon_data[33]``  output     M4     75.804         0.024       0.084
``tx_mon_data[34]``  output     M4     75.324         0.024       0.084
``tx_mon_data[35]``  output     M4     74.844         0.024       0.084
``tx_mon_data[36]``  output     M4     74.364         0.024       0.084
``tx_mon_data[37]``  output     M4     73.932         0.024       0.084
``tx_mon_data[38]``  output     M4     73.452         0.024       0.084
``tx_mon_data[39]``  output     M4     72.972         0.024       0.084
``tx_mon_data[40]``  output     M4     72.540         0.024       0.084
``tx_mon_data[41]``  output     M4     72.060         0.024       0.084
``tx_mon_data[42]``  output     M4     71.580         0.024       0.084
``tx_mon_data[43]``  output     M4     71.100         0.024       0.084
``tx_mon_data[44]``  output     M4     70.668         0.024       0.084
``tx_mon_data[45]``  output     M4     70.188         0.024       0.084
``tx_mon_data[46]``  output     M4     69.708         0.024       0.084
``tx_mon_data[47]``  output     M4     69.276         0.024       0.084
``tx_mon_data[48]``  output     M4     68.796         0.024       0.084
``tx_mon_data[49]``  output     M4     68.316         0.024       0.084
``tx_mon_data[50]``  output     M4     67.836         0.024       0.084
``tx_mon_data[51]``  output     M4     67.404         0.024       0.084
``tx_mon_data[52]``  output     M4     66.924         0.024       0.084
``tx_mon_data[53]``  output     M4     66.444         0.024       0.084
``tx_mon_data[54]``  output     M4     66.012         0.024       0.084
``tx_mon_data[55]``  output     M4     65.532         0.024       0.084
``tx_mon_data[56]``  output     M4     65.052         0.024       0.084
``tx_mon_data[57]``  output     M4     64.572         0.024       0.084
``tx_mon_data[58]``  output     M4     64.140         0.024       0.084
``tx_mon_data[59]``  output     M4     63.660         0.024       0.084
``tx_mon_data[60]``  output     M4     63.180         0.024       0.084
``tx_mon_data[61]``  output     M4     62.748         0.024       0.084
``tx_mon_data[62]``  output     M4     62.268         0.024       0.084
``tx_mon_data[63]``  output     M4     61.788         0.024       0.084
``rx_mon_valid``     output     M4     61.308         0.024       0.084
``rx_mon_frame``     output     M4     60.876         0.024       0.084
``rx_mon_data[0]``   output     M4     60.396         0.024       0.084
``rx_mon_data[1]``   output     M4     59.916         0.024       0.084
``rx_mon_data[2]``   output     M4     59.484         0.024       0.084
``rx_mon_data[3]``   output     M4     59.004         0.024       0.084
``rx_mon_data[4]``   output     M4     58.524         0.024       0.084
``rx_mon_data[5]``   output     M4     58.044         0.024       0.084
``rx_mon_data[6]``   output     M4     57.612         0.024       0.084
``rx_mon_data[7]``   output     M4     57.132         0.024       0.084
``rx_mon_data[8]``   output     M4     56.652         0.024       0.084
``rx_mon_data[9]``   output     M4     56.220         0.024       0.084
``rx_mon_data[10]``  output     M4     55.740         0.024       0.084
``rx_mon_data[11]``  output     M4     55.260         0.024       0.084
``rx_mon_data[12]``  output     M4     54.780         0.024       0.084
``rx_mon_data[13]``  output     M4     54.348         0.024       0.084
``rx_mon_data[14]``  output     M4     53.868         0.024       0.084
``rx_mon_data[15]``  output     M4     53.388         0.024       0.084
``rx_mon_data[16]``  output     M4     52.956         0.024       0.084
``rx_mon_data[17]``  output     M4     52.476         0.024       0.084
``rx_mon_data[18]``  output     M4     51.996         0.024       0.084
``rx_mon_data[19]``  output     M4     51.516         0.024       0.084
``rx_mon_data[20]``  output     M4     51.084         0.024       0.084
``rx_mon_data[21]``  output     M4     50.604         0.024       0.084
``rx_mon_data[22]``  output     M4     50.124         0.024       0.084
``rx_mon_data[23]``  output     M4     49.644         0.024       0.084
``rx_mon_data[24]``  output     M4     49.212         0.024       0.084
``rx_mon_data[25]``  output     M4     48.732         0.024       0.084
``rx_mon_data[26]``  output     M4     48.252         0.024       0.084
``rx_mon_data[27]``  output     M4     47.820         0.024       0.084
``rx_mon_data[28]``  output     M4     47.340         0.024       0.084
``rx_mon_data[29]``  output     M4     46.860         0.024       0.084
``rx_mon_data[30]``  output     M4     46.380         0.024       0.084
``rx_mon_data[31]``  output     M4     45.948         0.024       0.084
``rx_mon_data[32]``  output     M4     45.468         0.024       0.084
``rx_mon_data[33]``  output     M4     44.988         0.024       0.084
``rx_mon_data[34]``  output     M4     44.556         0.024       0.084
``rx_mon_data[35]``  output     M4     44.076         0.024       0.084
``rx_mon_data[36]``  output     M4     43.596         0.024       0.084
``rx_mon_data[37]``  output     M4     43.116         0.024       0.084
``rx_mon_data[38]``  output     M4     42.684         0.024       0.084
``rx_mon_data[39]``  output     M4     42.204         0.024       0.084
``rx_mon_data[40]``  output     M4     41.724         0.024       0.084
``rx_mon_data[41]``  output     M4     41.292         0.024       0.084
``rx_mon_data[42]``  output     M4     40.812         0.024       0.084
``rx_mon_data[43]``  output     M4     40.332         0.024       0.084
``rx_mon_data[44]``  output     M4     39.852         0.024       0.084
``rx_mon_data[45]``  output     M4     39.420         0.024       0.084
``rx_mon_data[46]``  output     M4     38.940         0.024       0.084
``rx_mon_data[47]``  output     M4     38.460         0.024       0.084
``rx_mon_data[48]``  output     M4     38.028         0.024       0.084
``rx_mon_data[49]``  output     M4     37.548         0.024       0.084
``rx_mon_data[50]``  output     M4     37.068         0.024       0.084
``rx_mon_data[51]``  output     M4     36.588         0.024       0.084
``rx_mon_data[52]``  output     M4     36.156         0.024       0.084
``rx_mon_data[53]``  output     M4     35.676         0.024       0.084
``rx_mon_data[54]``  output     M4     35.196         0.024       0.084
``rx_mon_data[55]``  output     M4     34.764         0.024       0.084
``rx_mon_data[56]``  output     M4     34.284         0.024       0.084
``rx_mon_data[57]``  output     M4     33.804         0.024       0.084
``rx_mon_data[58]``  output     M4     33.324         0.024       0.084
``rx_mon_data[59]``  output     M4     32.892         0.024       0.084
``rx_mon_data[60]``  output     M4     32.412         0.024       0.084
``rx_mon_data[61]``  output     M4     31.932         0.024       0.084
``rx_mon_data[62]``  output     M4     31.500         0.024       0.084
``rx_mon_data[63]``  output     M4     31.020         0.024       0.084
===================  =========  =====  =============  ==========  ==========

South edge (117 pins)
=====================

The clocks, resets, AHB-Lite, interrupt and scan pins lie on the south edge, listed from
west to east. The position is the distance of the pin's centre from the die's west edge.

===============  =========  =====  =============  ==========  ==========
pin              direction  layer  position (um)  width (um)  depth (um)
===============  =========  =====  =============  ==========  ==========
``clk``          input      M7     117.584        0.032       0.070
``rst_n``        input      M5     118.572        0.024       0.084
``hclk``         input      M7     239.440        0.032       0.070
``hresetn``      input      M5     239.868        0.024       0.084
``hsel``         input      M5     240.300        0.024       0.084
``haddr[0]``     input      M5     240.684        0.024       0.084
``haddr[1]``     input      M5     241.116        0.024       0.084
``haddr[2]``     input      M5     241.548        0.024       0.084
``haddr[3]``     input      M5     241.980        0.024       0.084
``haddr[4]``     input      M5     242.412        0.024       0.084
``haddr[5]``     input      M5     242.844        0.024       0.084
``haddr[6]``     input      M5     243.276        0.024       0.084
``haddr[7]``     input      M5     243.708        0.024       0.084
``haddr[8]``     input      M5     244.140        0.024       0.084
``haddr[9]``     input      M5     244.572        0.024       0.084
``haddr[10]``    input      M5     244.956        0.024       0.084
``haddr[11]``    input      M5     245.388        0.024       0.084
``htrans[0]``    input      M5     245.820        0.024       0.084
``htrans[1]``    input      M5     246.252        0.024       0.084
``hwrite``       input      M5     246.684        0.024       0.084
``hsize[0]``     input      M5     247.116        0.024       0.084
``hsize[1]``     input      M5     247.548        0.024       0.084
``hsize[2]``     input      M5     247.980        0.024       0.084
``hburst[0]``    input      M5     248.412        0.024       0.084
``hburst[1]``    input      M5     248.796        0.024       0.084
``hburst[2]``    input      M5     249.228        0.024       0.084
``hprot[0]``     input      M5     249.660        0.024       0.084
``hprot[1]``     input      M5     250.092        0.024       0.084
``hprot[2]``     input      M5     250.524        0.024       0.084
``hprot[3]``     input      M5     250.956        0.024       0.084
``hmastlock``    input      M5     251.388        0.024       0.084
``hready``       input      M5     251.820        0.024       0.084
``hwdata[0]``    input      M5     252.252        0.024       0.084
``hwdata[1]``    input      M5     252.636        0.024       0.084
``hwdata[2]``    input      M5     253.068        0.024       0.084
``hwdata[3]``    input      M5     253.500        0.024       0.084
``hwdata[4]``    input      M5     253.932        0.024       0.084
``hwdata[5]``    input      M5     254.364        0.024       0.084
``hwdata[6]``    input      M5     254.796        0.024       0.084
``hwdata[7]``    input      M5     255.228        0.024       0.084
``hwdata[8]``    input      M5     255.660        0.024       0.084
``hwdata[9]``    input      M5     256.092        0.024       0.084
``hwdata[10]``   input      M5     256.524        0.024       0.084
``hwdata[11]``   input      M5     256.908        0.024       0.084
``hwdata[12]``   input      M5     257.340        0.024       0.084
``hwdata[13]``   input      M5     257.772        0.024       0.084
``hwdata[14]``   input      M5     258.204        0.024       0.084
``hwdata[15]``   input      M5     258.636        0.024       0.084
``hwdata[16]``   input      M5     259.068        0.024       0.084
``hwdata[17]``   input      M5     259.500        0.024       0.084
``hwdata[18]``   input      M5     259.932        0.024       0.084
``hwdata[19]``   input      M5     260.364        0.024       0.084
``hwdata[20]``   input      M5     260.748        0.024       0.084
``hwdata[21]``   input      M5     261.180        0.024       0.084
``hwdata[22]``   input      M5     261.612        0.024       0.084
``hwdata[23]``   input      M5     262.044        0.024       0.084
``hwdata[24]``   input      M5     262.476        0.024       0.084
``hwdata[25]``   input      M5     262.908        0.024       0.084
``hwdata[26]``   input      M5     263.340        0.024       0.084
``hwdata[27]``   input      M5     263.772        0.024       0.084
``hwdata[28]``   input      M5     264.204        0.024       0.084
``hwdata[29]``   input      M5     264.588        0.024       0.084
``hwdata[30]``   input      M5     265.020        0.024       0.084
``hwdata[31]``   input      M5     265.452        0.024       0.084
``hrdata[0]``    output     M5     265.884        0.024       0.084
``hrdata[1]``    output     M5     266.316        0.024       0.084
``hrdata[2]``    output     M5     266.748        0.024       0.084
``hrdata[3]``    output     M5     267.180        0.024       0.084
``hrdata[4]``    output     M5     267.612        0.024       0.084
``hrdata[5]``    output     M5     268.044        0.024       0.084
``hrdata[6]``    output     M5     268.476        0.024       0.084
``hrdata[7]``    output     M5     268.860        0.024       0.084
``hrdata[8]``    output     M5     269.292        0.024       0.084
``hrdata[9]``    output     M5     269.724        0.024       0.084
``hrdata[10]``   output     M5     270.156        0.024       0.084
``hrdata[11]``   output     M5     270.588        0.024       0.084
``hrdata[12]``   output     M5     271.020        0.024       0.084
``hrdata[13]``   output     M5     271.452        0.024       0.084
``hrdata[14]``   output     M5     271.884        0.024       0.084
``hrdata[15]``   output     M5     272.316        0.024       0.084
``hrdata[16]``   output     M5     272.700        0.024       0.084
``hrdata[17]``   output     M5     273.132        0.024       0.084
``hrdata[18]``   output     M5     273.564        0.024       0.084
``hrdata[19]``   output     M5     273.996        0.024       0.084
``hrdata[20]``   output     M5     274.428        0.024       0.084
``hrdata[21]``   output     M5     274.860        0.024       0.084
``hrdata[22]``   output     M5     275.292        0.024       0.084
``hrdata[23]``   output     M5     275.724        0.024       0.084
``hrdata[24]``   output     M5     276.156        0.024       0.084
``hrdata[25]``   output     M5     276.588        0.024       0.084
``hrdata[26]``   output     M5     276.972        0.024       0.084
``hrdata[27]``   output     M5     277.404        0.024       0.084
``hrdata[28]``   output     M5     277.836        0.024       0.084
``hrdata[29]``   output     M5     278.268        0.024       0.084
``hrdata[30]``   output     M5     278.700        0.024       0.084
``hrdata[31]``   output     M5     279.132        0.024       0.084
``hreadyout``    output     M5     279.564        0.024       0.084
``hresp``        output     M5     279.996        0.024       0.084
``irq``          output     M5     280.428        0.024       0.084
``scan_en``      input      M5     280.812        0.024       0.084
``test_mode``    input      M5     281.244        0.024       0.084
``scan_in[0]``   input      M5     281.676        0.024       0.084
``scan_in[1]``   input      M5     282.108        0.024       0.084
``scan_in[2]``   input      M5     282.540        0.024       0.084
``scan_in[3]``   input      M5     282.972        0.024       0.084
``scan_in[4]``   input      M5     283.404        0.024       0.084
``scan_in[5]``   input      M5     283.836        0.024       0.084
``scan_in[6]``   input      M5     284.268        0.024       0.084
``scan_in[7]``   input      M5     284.652        0.024       0.084
``scan_out[0]``  output     M5     285.084        0.024       0.084
``scan_out[1]``  output     M5     285.516        0.024       0.084
``scan_out[2]``  output     M5     285.948        0.024       0.084
``scan_out[3]``  output     M5     286.380        0.024       0.084
``scan_out[4]``  output     M5     286.812        0.024       0.084
``scan_out[5]``  output     M5     287.244        0.024       0.084
``scan_out[6]``  output     M5     287.676        0.024       0.084
``scan_out[7]``  output     M5     288.108        0.024       0.084
===============  =========  =====  =============  ==========  ==========

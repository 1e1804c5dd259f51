VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO quad_rx_adc
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN quad_rx_adc 0 0 ;
  SIZE 1000 BY 500 ;
  SYMMETRY X Y ;

  # SIGNAL PINS
  PIN dout[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 43.55 499 43.81 500 ;
    END
  END dout[0]
  PIN dout[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 50.27 499 50.53 500 ;
    END
  END dout[1]
  PIN dout[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 56.99 499 57.25 500 ;
    END
  END dout[2]
  PIN dout[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 63.71 499 63.97 500 ;
    END
  END dout[3]
  PIN dout[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 70.43 499 70.69 500 ;
    END
  END dout[4]
  PIN dout[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 77.15 499 77.41 500 ;
    END
  END dout[5]
  PIN dout[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 83.87 499 84.13 500 ;
    END
  END dout[6]
  PIN dout[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 90.59 499 90.85 500 ;
    END
  END dout[7]
  PIN dout[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 97.31 499 97.57 500 ;
    END
  END dout[8]
  PIN dout[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 104.03 499 104.29 500 ;
    END
  END dout[9]
  PIN dout[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 110.75 499 111.01 500 ;
    END
  END dout[10]
  PIN dout[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 117.47 499 117.73 500 ;
    END
  END dout[11]
  PIN dout[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 124.19 499 124.45 500 ;
    END
  END dout[12]
  PIN dout[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 130.91 499 131.17 500 ;
    END
  END dout[13]
  PIN dout[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 137.63 499 137.89 500 ;
    END
  END dout[14]
  PIN dout[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 144.35 499 144.61 500 ;
    END
  END dout[15]
  PIN dout[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 151.07 499 151.33 500 ;
    END
  END dout[16]
  PIN dout[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 157.79 499 158.05 500 ;
    END
  END dout[17]
  PIN dout[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 164.51 499 164.77 500 ;
    END
  END dout[18]
  PIN dout[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 171.23 499 171.49 500 ;
    END
  END dout[19]
  PIN dout[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 177.95 499 178.21 500 ;
    END
  END dout[20]
  PIN dout[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 184.67 499 184.93 500 ;
    END
  END dout[21]
  PIN dout[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 191.39 499 191.65 500 ;
    END
  END dout[22]
  PIN dout[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 198.11 499 198.37 500 ;
    END
  END dout[23]
  PIN dout[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 204.83 499 205.09 500 ;
    END
  END dout[24]
  PIN dout[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 211.55 499 211.81 500 ;
    END
  END dout[25]
  PIN dout[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 218.27 499 218.53 500 ;
    END
  END dout[26]
  PIN dout[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 224.99 499 225.25 500 ;
    END
  END dout[27]
  PIN dout[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 245.15 499 245.41 500 ;
    END
  END dout[28]
  PIN dout[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 251.87 499 252.13 500 ;
    END
  END dout[29]
  PIN dout[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 258.59 499 258.85 500 ;
    END
  END dout[30]
  PIN dout[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 265.31 499 265.57 500 ;
    END
  END dout[31]
  PIN dout[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 272.03 499 272.29 500 ;
    END
  END dout[32]
  PIN dout[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 278.75 499 279.01 500 ;
    END
  END dout[33]
  PIN dout[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 285.47 499 285.73 500 ;
    END
  END dout[34]
  PIN dout[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 292.19 499 292.45 500 ;
    END
  END dout[35]
  PIN dout[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 298.91 499 299.17 500 ;
    END
  END dout[36]
  PIN dout[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 305.63 499 305.89 500 ;
    END
  END dout[37]
  PIN dout[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 312.35 499 312.61 500 ;
    END
  END dout[38]
  PIN dout[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 319.07 499 319.33 500 ;
    END
  END dout[39]
  PIN dout[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 325.79 499 326.05 500 ;
    END
  END dout[40]
  PIN dout[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 332.51 499 332.77 500 ;
    END
  END dout[41]
  PIN dout[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 339.23 499 339.49 500 ;
    END
  END dout[42]
  PIN dout[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 345.95 499 346.21 500 ;
    END
  END dout[43]
  PIN dout[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 352.67 499 352.93 500 ;
    END
  END dout[44]
  PIN dout[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 359.39 499 359.65 500 ;
    END
  END dout[45]
  PIN dout[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 366.11 499 366.37 500 ;
    END
  END dout[46]
  PIN dout[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 372.83 499 373.09 500 ;
    END
  END dout[47]
  PIN dout[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 379.55 499 379.81 500 ;
    END
  END dout[48]
  PIN dout[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 386.27 499 386.53 500 ;
    END
  END dout[49]
  PIN dout[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 392.99 499 393.25 500 ;
    END
  END dout[50]
  PIN dout[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 399.71 499 399.97 500 ;
    END
  END dout[51]
  PIN dout[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 406.43 499 406.69 500 ;
    END
  END dout[52]
  PIN dout[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 413.15 499 413.41 500 ;
    END
  END dout[53]
  PIN dout[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 419.87 499 420.13 500 ;
    END
  END dout[54]
  PIN dout[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 426.59 499 426.85 500 ;
    END
  END dout[55]
  PIN ctrl[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 446.75 499 447.01 500 ;
    END
  END ctrl[0]
  PIN ctrl[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 453.47 499 453.73 500 ;
    END
  END ctrl[1]
  PIN ctrl[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 460.19 499 460.45 500 ;
    END
  END ctrl[2]
  PIN ctrl[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 466.91 499 467.17 500 ;
    END
  END ctrl[3]
  PIN ctrl[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 473.63 499 473.89 500 ;
    END
  END ctrl[4]
  PIN ctrl[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 480.35 499 480.61 500 ;
    END
  END ctrl[5]
  PIN ctrl[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 487.07 499 487.33 500 ;
    END
  END ctrl[6]
  PIN ctrl[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 493.79 499 494.05 500 ;
    END
  END ctrl[7]
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.4 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 500.51 499 500.77 500 ;
    END
  END clk
  PIN dvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 507.23 499 507.49 500 ;
    END
  END dvalid
  PIN dout[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 527.39 499 527.65 500 ;
    END
  END dout[56]
  PIN dout[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 534.11 499 534.37 500 ;
    END
  END dout[57]
  PIN dout[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 540.83 499 541.09 500 ;
    END
  END dout[58]
  PIN dout[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 547.55 499 547.81 500 ;
    END
  END dout[59]
  PIN dout[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 554.27 499 554.53 500 ;
    END
  END dout[60]
  PIN dout[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 560.99 499 561.25 500 ;
    END
  END dout[61]
  PIN dout[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 567.71 499 567.97 500 ;
    END
  END dout[62]
  PIN dout[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 574.43 499 574.69 500 ;
    END
  END dout[63]
  PIN dout[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 581.15 499 581.41 500 ;
    END
  END dout[64]
  PIN dout[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 587.87 499 588.13 500 ;
    END
  END dout[65]
  PIN dout[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 594.59 499 594.85 500 ;
    END
  END dout[66]
  PIN dout[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 601.31 499 601.57 500 ;
    END
  END dout[67]
  PIN dout[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 608.03 499 608.29 500 ;
    END
  END dout[68]
  PIN dout[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 614.75 499 615.01 500 ;
    END
  END dout[69]
  PIN dout[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 621.47 499 621.73 500 ;
    END
  END dout[70]
  PIN dout[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 628.19 499 628.45 500 ;
    END
  END dout[71]
  PIN dout[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 634.91 499 635.17 500 ;
    END
  END dout[72]
  PIN dout[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 641.63 499 641.89 500 ;
    END
  END dout[73]
  PIN dout[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 648.35 499 648.61 500 ;
    END
  END dout[74]
  PIN dout[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 655.07 499 655.33 500 ;
    END
  END dout[75]
  PIN dout[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 661.79 499 662.05 500 ;
    END
  END dout[76]
  PIN dout[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 668.51 499 668.77 500 ;
    END
  END dout[77]
  PIN dout[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 675.23 499 675.49 500 ;
    END
  END dout[78]
  PIN dout[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 681.95 499 682.21 500 ;
    END
  END dout[79]
  PIN dout[80]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 688.67 499 688.93 500 ;
    END
  END dout[80]
  PIN dout[81]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 695.39 499 695.65 500 ;
    END
  END dout[81]
  PIN dout[82]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 702.11 499 702.37 500 ;
    END
  END dout[82]
  PIN dout[83]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 708.83 499 709.09 500 ;
    END
  END dout[83]
  PIN dout[84]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 728.99 499 729.25 500 ;
    END
  END dout[84]
  PIN dout[85]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 735.71 499 735.97 500 ;
    END
  END dout[85]
  PIN dout[86]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 742.43 499 742.69 500 ;
    END
  END dout[86]
  PIN dout[87]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 749.15 499 749.41 500 ;
    END
  END dout[87]
  PIN dout[88]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 755.87 499 756.13 500 ;
    END
  END dout[88]
  PIN dout[89]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 762.59 499 762.85 500 ;
    END
  END dout[89]
  PIN dout[90]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 769.31 499 769.57 500 ;
    END
  END dout[90]
  PIN dout[91]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 776.03 499 776.29 500 ;
    END
  END dout[91]
  PIN dout[92]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 782.75 499 783.01 500 ;
    END
  END dout[92]
  PIN dout[93]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 789.47 499 789.73 500 ;
    END
  END dout[93]
  PIN dout[94]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 796.19 499 796.45 500 ;
    END
  END dout[94]
  PIN dout[95]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 802.91 499 803.17 500 ;
    END
  END dout[95]
  PIN dout[96]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 809.63 499 809.89 500 ;
    END
  END dout[96]
  PIN dout[97]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 816.35 499 816.61 500 ;
    END
  END dout[97]
  PIN dout[98]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 823.07 499 823.33 500 ;
    END
  END dout[98]
  PIN dout[99]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 829.79 499 830.05 500 ;
    END
  END dout[99]
  PIN dout[100]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 836.51 499 836.77 500 ;
    END
  END dout[100]
  PIN dout[101]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 843.23 499 843.49 500 ;
    END
  END dout[101]
  PIN dout[102]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 849.95 499 850.21 500 ;
    END
  END dout[102]
  PIN dout[103]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 856.67 499 856.93 500 ;
    END
  END dout[103]
  PIN dout[104]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 863.39 499 863.65 500 ;
    END
  END dout[104]
  PIN dout[105]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 870.11 499 870.37 500 ;
    END
  END dout[105]
  PIN dout[106]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 876.83 499 877.09 500 ;
    END
  END dout[106]
  PIN dout[107]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 883.55 499 883.81 500 ;
    END
  END dout[107]
  PIN dout[108]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 890.27 499 890.53 500 ;
    END
  END dout[108]
  PIN dout[109]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 896.99 499 897.25 500 ;
    END
  END dout[109]
  PIN dout[110]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 903.71 499 903.97 500 ;
    END
  END dout[110]
  PIN dout[111]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.9 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 910.43 499 910.69 500 ;
    END
  END dout[111]

  # SUPPLY PINS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 400 490 410 500 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT 590 490 600 500 ;
    END
  END VSS
  PIN AVDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 25 40 37 460 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 963 40 975 460 ;
    END
  END AVDD
  PIN AVSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT 5 40 17 460 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 983 40 995 460 ;
    END
  END AVSS

  OBS
    LAYER Metal1 ;
      RECT 0 0 1000 500 ;
    LAYER Metal2 ;
      RECT 0 0 1000 500 ;
    LAYER Metal3 ;
      RECT 0 0 1000 500 ;
    LAYER Metal4 ;
      RECT 0 0 1000 498.4 ;
      RECT 0 498.4 42.95 500 ;
      RECT 44.41 498.4 49.67 500 ;
      RECT 51.13 498.4 56.39 500 ;
      RECT 57.85 498.4 63.11 500 ;
      RECT 64.57 498.4 69.83 500 ;
      RECT 71.29 498.4 76.55 500 ;
      RECT 78.01 498.4 83.27 500 ;
      RECT 84.73 498.4 89.99 500 ;
      RECT 91.45 498.4 96.71 500 ;
      RECT 98.17 498.4 103.43 500 ;
      RECT 104.89 498.4 110.15 500 ;
      RECT 111.61 498.4 116.87 500 ;
      RECT 118.33 498.4 123.59 500 ;
      RECT 125.05 498.4 130.31 500 ;
      RECT 131.77 498.4 137.03 500 ;
      RECT 138.49 498.4 143.75 500 ;
      RECT 145.21 498.4 150.47 500 ;
      RECT 151.93 498.4 157.19 500 ;
      RECT 158.65 498.4 163.91 500 ;
      RECT 165.37 498.4 170.63 500 ;
      RECT 172.09 498.4 177.35 500 ;
      RECT 178.81 498.4 184.07 500 ;
      RECT 185.53 498.4 190.79 500 ;
      RECT 192.25 498.4 197.51 500 ;
      RECT 198.97 498.4 204.23 500 ;
      RECT 205.69 498.4 210.95 500 ;
      RECT 212.41 498.4 217.67 500 ;
      RECT 219.13 498.4 224.39 500 ;
      RECT 225.85 498.4 244.55 500 ;
      RECT 246.01 498.4 251.27 500 ;
      RECT 252.73 498.4 257.99 500 ;
      RECT 259.45 498.4 264.71 500 ;
      RECT 266.17 498.4 271.43 500 ;
      RECT 272.89 498.4 278.15 500 ;
      RECT 279.61 498.4 284.87 500 ;
      RECT 286.33 498.4 291.59 500 ;
      RECT 293.05 498.4 298.31 500 ;
      RECT 299.77 498.4 305.03 500 ;
      RECT 306.49 498.4 311.75 500 ;
      RECT 313.21 498.4 318.47 500 ;
      RECT 319.93 498.4 325.19 500 ;
      RECT 326.65 498.4 331.91 500 ;
      RECT 333.37 498.4 338.63 500 ;
      RECT 340.09 498.4 345.35 500 ;
      RECT 346.81 498.4 352.07 500 ;
      RECT 353.53 498.4 358.79 500 ;
      RECT 360.25 498.4 365.51 500 ;
      RECT 366.97 498.4 372.23 500 ;
      RECT 373.69 498.4 378.95 500 ;
      RECT 380.41 498.4 385.67 500 ;
      RECT 387.13 498.4 392.39 500 ;
      RECT 393.85 498.4 399.11 500 ;
      RECT 400.57 498.4 405.83 500 ;
      RECT 407.29 498.4 412.55 500 ;
      RECT 414.01 498.4 419.27 500 ;
      RECT 420.73 498.4 425.99 500 ;
      RECT 427.45 498.4 446.15 500 ;
      RECT 447.61 498.4 452.87 500 ;
      RECT 454.33 498.4 459.59 500 ;
      RECT 461.05 498.4 466.31 500 ;
      RECT 467.77 498.4 473.03 500 ;
      RECT 474.49 498.4 479.75 500 ;
      RECT 481.21 498.4 486.47 500 ;
      RECT 487.93 498.4 493.19 500 ;
      RECT 494.65 498.4 499.91 500 ;
      RECT 501.37 498.4 506.63 500 ;
      RECT 508.09 498.4 526.79 500 ;
      RECT 528.25 498.4 533.51 500 ;
      RECT 534.97 498.4 540.23 500 ;
      RECT 541.69 498.4 546.95 500 ;
      RECT 548.41 498.4 553.67 500 ;
      RECT 555.13 498.4 560.39 500 ;
      RECT 561.85 498.4 567.11 500 ;
      RECT 568.57 498.4 573.83 500 ;
      RECT 575.29 498.4 580.55 500 ;
      RECT 582.01 498.4 587.27 500 ;
      RECT 588.73 498.4 593.99 500 ;
      RECT 595.45 498.4 600.71 500 ;
      RECT 602.17 498.4 607.43 500 ;
      RECT 608.89 498.4 614.15 500 ;
      RECT 615.61 498.4 620.87 500 ;
      RECT 622.33 498.4 627.59 500 ;
      RECT 629.05 498.4 634.31 500 ;
      RECT 635.77 498.4 641.03 500 ;
      RECT 642.49 498.4 647.75 500 ;
      RECT 649.21 498.4 654.47 500 ;
      RECT 655.93 498.4 661.19 500 ;
      RECT 662.65 498.4 667.91 500 ;
      RECT 669.37 498.4 674.63 500 ;
      RECT 676.09 498.4 681.35 500 ;
      RECT 682.81 498.4 688.07 500 ;
      RECT 689.53 498.4 694.79 500 ;
      RECT 696.25 498.4 701.51 500 ;
      RECT 702.97 498.4 708.23 500 ;
      RECT 709.69 498.4 728.39 500 ;
      RECT 729.85 498.4 735.11 500 ;
      RECT 736.57 498.4 741.83 500 ;
      RECT 743.29 498.4 748.55 500 ;
      RECT 750.01 498.4 755.27 500 ;
      RECT 756.73 498.4 761.99 500 ;
      RECT 763.45 498.4 768.71 500 ;
      RECT 770.17 498.4 775.43 500 ;
      RECT 776.89 498.4 782.15 500 ;
      RECT 783.61 498.4 788.87 500 ;
      RECT 790.33 498.4 795.59 500 ;
      RECT 797.05 498.4 802.31 500 ;
      RECT 803.77 498.4 809.03 500 ;
      RECT 810.49 498.4 815.75 500 ;
      RECT 817.21 498.4 822.47 500 ;
      RECT 823.93 498.4 829.19 500 ;
      RECT 830.65 498.4 835.91 500 ;
      RECT 837.37 498.4 842.63 500 ;
      RECT 844.09 498.4 849.35 500 ;
      RECT 850.81 498.4 856.07 500 ;
      RECT 857.53 498.4 862.79 500 ;
      RECT 864.25 498.4 869.51 500 ;
      RECT 870.97 498.4 876.23 500 ;
      RECT 877.69 498.4 882.95 500 ;
      RECT 884.41 498.4 889.67 500 ;
      RECT 891.13 498.4 896.39 500 ;
      RECT 897.85 498.4 903.11 500 ;
      RECT 904.57 498.4 909.83 500 ;
      RECT 911.29 498.4 1000 500 ;
    LAYER Metal5 ;
      RECT 0 0 1000 500 ;
    LAYER TopMetal1 ;
      RECT 0 0 1000 500 ;
    LAYER TopMetal2 ;
      RECT 42 0 958 485 ;
      RECT 42 485 395 500 ;
      RECT 415 485 585 500 ;
      RECT 605 485 958 500 ;
  END
END quad_rx_adc

END LIBRARY

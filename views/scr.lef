# written by make views (flow/view_lef.tcl) from the final database
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO scr
  FOREIGN scr 0 0 ;
  CLASS BLOCK ;
  SIZE 1872.96 BY 1190.7 ;
  PIN ch_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 547.79 0.72 547.99 ;
    END
  END ch_data[0]
  PIN ch_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 556.19 0.72 556.39 ;
    END
  END ch_data[10]
  PIN ch_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 557.03 0.72 557.23 ;
    END
  END ch_data[11]
  PIN ch_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 557.87 0.72 558.07 ;
    END
  END ch_data[12]
  PIN ch_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 558.71 0.72 558.91 ;
    END
  END ch_data[13]
  PIN ch_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 559.55 0.72 559.75 ;
    END
  END ch_data[14]
  PIN ch_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 560.39 0.72 560.59 ;
    END
  END ch_data[15]
  PIN ch_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 561.23 0.72 561.43 ;
    END
  END ch_data[16]
  PIN ch_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 562.07 0.72 562.27 ;
    END
  END ch_data[17]
  PIN ch_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 562.91 0.72 563.11 ;
    END
  END ch_data[18]
  PIN ch_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 563.75 0.72 563.95 ;
    END
  END ch_data[19]
  PIN ch_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 548.63 0.72 548.83 ;
    END
  END ch_data[1]
  PIN ch_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 564.59 0.72 564.79 ;
    END
  END ch_data[20]
  PIN ch_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 565.43 0.72 565.63 ;
    END
  END ch_data[21]
  PIN ch_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 566.27 0.72 566.47 ;
    END
  END ch_data[22]
  PIN ch_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 567.11 0.72 567.31 ;
    END
  END ch_data[23]
  PIN ch_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 567.95 0.72 568.15 ;
    END
  END ch_data[24]
  PIN ch_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 568.79 0.72 568.99 ;
    END
  END ch_data[25]
  PIN ch_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 569.63 0.72 569.83 ;
    END
  END ch_data[26]
  PIN ch_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 570.47 0.72 570.67 ;
    END
  END ch_data[27]
  PIN ch_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 571.31 0.72 571.51 ;
    END
  END ch_data[28]
  PIN ch_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 572.15 0.72 572.35 ;
    END
  END ch_data[29]
  PIN ch_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 549.47 0.72 549.67 ;
    END
  END ch_data[2]
  PIN ch_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 572.99 0.72 573.19 ;
    END
  END ch_data[30]
  PIN ch_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 573.83 0.72 574.03 ;
    END
  END ch_data[31]
  PIN ch_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 635.99 0.72 636.19 ;
    END
  END ch_data[32]
  PIN ch_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 636.83 0.72 637.03 ;
    END
  END ch_data[33]
  PIN ch_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 637.67 0.72 637.87 ;
    END
  END ch_data[34]
  PIN ch_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 638.51 0.72 638.71 ;
    END
  END ch_data[35]
  PIN ch_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 639.35 0.72 639.55 ;
    END
  END ch_data[36]
  PIN ch_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 640.19 0.72 640.39 ;
    END
  END ch_data[37]
  PIN ch_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 641.03 0.72 641.23 ;
    END
  END ch_data[38]
  PIN ch_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 641.87 0.72 642.07 ;
    END
  END ch_data[39]
  PIN ch_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 550.31 0.72 550.51 ;
    END
  END ch_data[3]
  PIN ch_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 642.71 0.72 642.91 ;
    END
  END ch_data[40]
  PIN ch_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 643.55 0.72 643.75 ;
    END
  END ch_data[41]
  PIN ch_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 644.39 0.72 644.59 ;
    END
  END ch_data[42]
  PIN ch_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 645.23 0.72 645.43 ;
    END
  END ch_data[43]
  PIN ch_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 646.07 0.72 646.27 ;
    END
  END ch_data[44]
  PIN ch_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 646.91 0.72 647.11 ;
    END
  END ch_data[45]
  PIN ch_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 647.75 0.72 647.95 ;
    END
  END ch_data[46]
  PIN ch_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 648.59 0.72 648.79 ;
    END
  END ch_data[47]
  PIN ch_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 649.43 0.72 649.63 ;
    END
  END ch_data[48]
  PIN ch_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 650.27 0.72 650.47 ;
    END
  END ch_data[49]
  PIN ch_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 551.15 0.72 551.35 ;
    END
  END ch_data[4]
  PIN ch_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 651.11 0.72 651.31 ;
    END
  END ch_data[50]
  PIN ch_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 651.95 0.72 652.15 ;
    END
  END ch_data[51]
  PIN ch_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 652.79 0.72 652.99 ;
    END
  END ch_data[52]
  PIN ch_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 653.63 0.72 653.83 ;
    END
  END ch_data[53]
  PIN ch_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 654.47 0.72 654.67 ;
    END
  END ch_data[54]
  PIN ch_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 655.31 0.72 655.51 ;
    END
  END ch_data[55]
  PIN ch_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 656.15 0.72 656.35 ;
    END
  END ch_data[56]
  PIN ch_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 656.99 0.72 657.19 ;
    END
  END ch_data[57]
  PIN ch_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 657.83 0.72 658.03 ;
    END
  END ch_data[58]
  PIN ch_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 658.67 0.72 658.87 ;
    END
  END ch_data[59]
  PIN ch_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 551.99 0.72 552.19 ;
    END
  END ch_data[5]
  PIN ch_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 659.51 0.72 659.71 ;
    END
  END ch_data[60]
  PIN ch_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 660.35 0.72 660.55 ;
    END
  END ch_data[61]
  PIN ch_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 661.19 0.72 661.39 ;
    END
  END ch_data[62]
  PIN ch_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 662.03 0.72 662.23 ;
    END
  END ch_data[63]
  PIN ch_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 552.83 0.72 553.03 ;
    END
  END ch_data[6]
  PIN ch_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 553.67 0.72 553.87 ;
    END
  END ch_data[7]
  PIN ch_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 554.51 0.72 554.71 ;
    END
  END ch_data[8]
  PIN ch_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 555.35 0.72 555.55 ;
    END
  END ch_data[9]
  PIN ch_sof
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 635.15 0.72 635.35 ;
    END
  END ch_sof
  PIN ch_sub[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 574.67 0.72 574.87 ;
    END
  END ch_sub[0]
  PIN ch_sub[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 575.51 0.72 575.71 ;
    END
  END ch_sub[1]
  PIN ch_sub[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 576.35 0.72 576.55 ;
    END
  END ch_sub[2]
  PIN ch_sub[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 577.19 0.72 577.39 ;
    END
  END ch_sub[3]
  PIN ch_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 578.03 0.72 578.23 ;
    END
  END ch_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 593.94 1 594.24 ;
    END
  END clk
  PIN clk_ring
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  931.34 1189.98 931.54 1190.7 ;
    END
  END clk_ring
  PIN ring_capture
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  930.38 1189.98 930.58 1190.7 ;
    END
  END ring_capture
  PIN ring_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  928.46 1189.98 928.66 1190.7 ;
    END
  END ring_in
  PIN ring_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  933.26 1189.98 933.46 1190.7 ;
    END
  END ring_out
  PIN ring_update
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  929.42 1189.98 929.62 1190.7 ;
    END
  END ring_update
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 588.9 1 589.2 ;
    END
  END rst_n
  PIN rst_ring_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  932.3 1189.98 932.5 1190.7 ;
    END
  END rst_ring_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  926.54 0 926.74 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  928.46 0 928.66 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  929.42 0 929.62 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  930.38 0 930.58 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  931.34 0 931.54 0.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  932.3 0 932.5 0.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  933.26 0 933.46 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  934.22 0 934.42 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  935.18 0 935.38 0.72 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  927.5 0 927.7 0.72 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  936.14 0 936.34 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  937.1 0 937.3 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  938.06 0 938.26 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  939.02 0 939.22 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  939.98 0 940.18 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  940.94 0 941.14 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  941.9 0 942.1 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  942.86 0 943.06 0.72 ;
    END
  END scan_out[7]
  PIN sts_alarm
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  935.18 1189.98 935.38 1190.7 ;
    END
  END sts_alarm
  PIN sts_lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  934.22 1189.98 934.42 1190.7 ;
    END
  END sts_lock
  PIN sw_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 584.75 1872.96 584.95 ;
    END
  END sw_data[0]
  PIN sw_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 593.15 1872.96 593.35 ;
    END
  END sw_data[10]
  PIN sw_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 593.99 1872.96 594.19 ;
    END
  END sw_data[11]
  PIN sw_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 594.83 1872.96 595.03 ;
    END
  END sw_data[12]
  PIN sw_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 595.67 1872.96 595.87 ;
    END
  END sw_data[13]
  PIN sw_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 596.51 1872.96 596.71 ;
    END
  END sw_data[14]
  PIN sw_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 597.35 1872.96 597.55 ;
    END
  END sw_data[15]
  PIN sw_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 598.19 1872.96 598.39 ;
    END
  END sw_data[16]
  PIN sw_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 599.03 1872.96 599.23 ;
    END
  END sw_data[17]
  PIN sw_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 599.87 1872.96 600.07 ;
    END
  END sw_data[18]
  PIN sw_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 600.71 1872.96 600.91 ;
    END
  END sw_data[19]
  PIN sw_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 585.59 1872.96 585.79 ;
    END
  END sw_data[1]
  PIN sw_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 601.55 1872.96 601.75 ;
    END
  END sw_data[20]
  PIN sw_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 602.39 1872.96 602.59 ;
    END
  END sw_data[21]
  PIN sw_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 603.23 1872.96 603.43 ;
    END
  END sw_data[22]
  PIN sw_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 604.07 1872.96 604.27 ;
    END
  END sw_data[23]
  PIN sw_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 604.91 1872.96 605.11 ;
    END
  END sw_data[24]
  PIN sw_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 605.75 1872.96 605.95 ;
    END
  END sw_data[25]
  PIN sw_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 606.59 1872.96 606.79 ;
    END
  END sw_data[26]
  PIN sw_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 607.43 1872.96 607.63 ;
    END
  END sw_data[27]
  PIN sw_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 608.27 1872.96 608.47 ;
    END
  END sw_data[28]
  PIN sw_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 609.11 1872.96 609.31 ;
    END
  END sw_data[29]
  PIN sw_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 586.43 1872.96 586.63 ;
    END
  END sw_data[2]
  PIN sw_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 609.95 1872.96 610.15 ;
    END
  END sw_data[30]
  PIN sw_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 610.79 1872.96 610.99 ;
    END
  END sw_data[31]
  PIN sw_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 616.67 1872.96 616.87 ;
    END
  END sw_data[32]
  PIN sw_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 617.51 1872.96 617.71 ;
    END
  END sw_data[33]
  PIN sw_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 618.35 1872.96 618.55 ;
    END
  END sw_data[34]
  PIN sw_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 619.19 1872.96 619.39 ;
    END
  END sw_data[35]
  PIN sw_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 620.03 1872.96 620.23 ;
    END
  END sw_data[36]
  PIN sw_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 620.87 1872.96 621.07 ;
    END
  END sw_data[37]
  PIN sw_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 621.71 1872.96 621.91 ;
    END
  END sw_data[38]
  PIN sw_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 622.55 1872.96 622.75 ;
    END
  END sw_data[39]
  PIN sw_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 587.27 1872.96 587.47 ;
    END
  END sw_data[3]
  PIN sw_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 623.39 1872.96 623.59 ;
    END
  END sw_data[40]
  PIN sw_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 624.23 1872.96 624.43 ;
    END
  END sw_data[41]
  PIN sw_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 625.07 1872.96 625.27 ;
    END
  END sw_data[42]
  PIN sw_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 625.91 1872.96 626.11 ;
    END
  END sw_data[43]
  PIN sw_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 626.75 1872.96 626.95 ;
    END
  END sw_data[44]
  PIN sw_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 627.59 1872.96 627.79 ;
    END
  END sw_data[45]
  PIN sw_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 628.43 1872.96 628.63 ;
    END
  END sw_data[46]
  PIN sw_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 629.27 1872.96 629.47 ;
    END
  END sw_data[47]
  PIN sw_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 630.11 1872.96 630.31 ;
    END
  END sw_data[48]
  PIN sw_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 630.95 1872.96 631.15 ;
    END
  END sw_data[49]
  PIN sw_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 588.11 1872.96 588.31 ;
    END
  END sw_data[4]
  PIN sw_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 631.79 1872.96 631.99 ;
    END
  END sw_data[50]
  PIN sw_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 632.63 1872.96 632.83 ;
    END
  END sw_data[51]
  PIN sw_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 633.47 1872.96 633.67 ;
    END
  END sw_data[52]
  PIN sw_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 634.31 1872.96 634.51 ;
    END
  END sw_data[53]
  PIN sw_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 635.15 1872.96 635.35 ;
    END
  END sw_data[54]
  PIN sw_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 635.99 1872.96 636.19 ;
    END
  END sw_data[55]
  PIN sw_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 636.83 1872.96 637.03 ;
    END
  END sw_data[56]
  PIN sw_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 637.67 1872.96 637.87 ;
    END
  END sw_data[57]
  PIN sw_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 638.51 1872.96 638.71 ;
    END
  END sw_data[58]
  PIN sw_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 639.35 1872.96 639.55 ;
    END
  END sw_data[59]
  PIN sw_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 588.95 1872.96 589.15 ;
    END
  END sw_data[5]
  PIN sw_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 640.19 1872.96 640.39 ;
    END
  END sw_data[60]
  PIN sw_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 641.03 1872.96 641.23 ;
    END
  END sw_data[61]
  PIN sw_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 641.87 1872.96 642.07 ;
    END
  END sw_data[62]
  PIN sw_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 642.71 1872.96 642.91 ;
    END
  END sw_data[63]
  PIN sw_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 589.79 1872.96 589.99 ;
    END
  END sw_data[6]
  PIN sw_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 590.63 1872.96 590.83 ;
    END
  END sw_data[7]
  PIN sw_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 591.47 1872.96 591.67 ;
    END
  END sw_data[8]
  PIN sw_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 592.31 1872.96 592.51 ;
    END
  END sw_data[9]
  PIN sw_sof
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 615.83 1872.96 616.03 ;
    END
  END sw_sof
  PIN sw_sub[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 611.63 1872.96 611.83 ;
    END
  END sw_sub[0]
  PIN sw_sub[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 612.47 1872.96 612.67 ;
    END
  END sw_sub[1]
  PIN sw_sub[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 613.31 1872.96 613.51 ;
    END
  END sw_sub[2]
  PIN sw_sub[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 614.15 1872.96 614.35 ;
    END
  END sw_sub[3]
  PIN sw_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1872.24 614.99 1872.96 615.19 ;
    END
  END sw_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1843.46 22.46 1845.66 1168.24 ;
        RECT  1767.86 22.46 1770.06 1168.24 ;
        RECT  1692.26 22.46 1694.46 1168.24 ;
        RECT  1616.66 22.46 1618.86 1168.24 ;
        RECT  1541.06 22.46 1543.26 1168.24 ;
        RECT  1465.46 22.46 1467.66 1168.24 ;
        RECT  1389.86 22.46 1392.06 1168.24 ;
        RECT  1314.26 22.46 1316.46 1168.24 ;
        RECT  1238.66 22.46 1240.86 1168.24 ;
        RECT  1163.06 22.46 1165.26 1168.24 ;
        RECT  1087.46 22.05 1089.66 1168.24 ;
        RECT  1011.86 22.05 1014.06 1168.24 ;
        RECT  936.26 22.05 938.46 1168.24 ;
        RECT  860.66 22.05 862.86 1168.24 ;
        RECT  785.06 22.05 787.26 1168.24 ;
        RECT  709.46 22.46 711.66 1168.24 ;
        RECT  633.86 22.46 636.06 1168.24 ;
        RECT  558.26 22.46 560.46 1168.24 ;
        RECT  482.66 22.46 484.86 1168.24 ;
        RECT  407.06 22.46 409.26 1168.24 ;
        RECT  331.46 22.46 333.66 1168.24 ;
        RECT  255.86 22.46 258.06 1168.24 ;
        RECT  180.26 22.46 182.46 1168.24 ;
        RECT  104.66 22.46 106.86 1168.24 ;
        RECT  29.06 22.46 31.26 1168.24 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1805.66 22.46 1807.86 1168.24 ;
        RECT  1730.06 22.46 1732.26 1168.24 ;
        RECT  1654.46 22.46 1656.66 1168.24 ;
        RECT  1578.86 22.46 1581.06 1168.24 ;
        RECT  1503.26 22.46 1505.46 1168.24 ;
        RECT  1427.66 22.46 1429.86 1168.24 ;
        RECT  1352.06 22.46 1354.26 1168.24 ;
        RECT  1276.46 22.46 1278.66 1168.24 ;
        RECT  1200.86 22.46 1203.06 1168.24 ;
        RECT  1125.26 22.46 1127.46 1168.24 ;
        RECT  1049.66 22.46 1051.86 1168.65 ;
        RECT  974.06 22.46 976.26 1168.65 ;
        RECT  898.46 22.46 900.66 1168.65 ;
        RECT  822.86 22.46 825.06 1168.65 ;
        RECT  747.26 22.46 749.46 1168.24 ;
        RECT  671.66 22.46 673.86 1168.24 ;
        RECT  596.06 22.46 598.26 1168.24 ;
        RECT  520.46 22.46 522.66 1168.24 ;
        RECT  444.86 22.46 447.06 1168.24 ;
        RECT  369.26 22.46 371.46 1168.24 ;
        RECT  293.66 22.46 295.86 1168.24 ;
        RECT  218.06 22.46 220.26 1168.24 ;
        RECT  142.46 22.46 144.66 1168.24 ;
        RECT  66.86 22.46 69.06 1168.24 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 1872.96 1190.7 ;
    LAYER Metal2 ;
     RECT  0 0 1872.96 1190.7 ;
    LAYER Metal3 ;
     RECT  0 0 1872.96 1190.7 ;
    LAYER Metal4 ;
     RECT  0 0 1872.96 1190.7 ;
    LAYER Metal5 ;
     RECT  0 0 1872.96 1190.7 ;
    LAYER TopMetal1 ;
     RECT  0 0 1872.96 1190.7 ;
  END
END scr
END LIBRARY

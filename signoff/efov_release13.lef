# release 1.3's abstract, written by write_abstract_lef in flow/finish.tcl at commit 8ce0802
# and copied from build/eco1/efov.lef of make signoff at that commit
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO efov
  FOREIGN efov 0 0 ;
  CLASS BLOCK ;
  SIZE 2949.6 BY 1950.48 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1494.52 0 1494.92 2 ;
    END
  END clk
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 683.66 0.72 683.86 ;
    END
  END in_data[0]
  PIN in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 699.62 0.72 699.82 ;
    END
  END in_data[10]
  PIN in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 686.18 0.72 686.38 ;
    END
  END in_data[11]
  PIN in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 698.78 0.72 698.98 ;
    END
  END in_data[12]
  PIN in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 697.1 0.72 697.3 ;
    END
  END in_data[13]
  PIN in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 690.38 0.72 690.58 ;
    END
  END in_data[14]
  PIN in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 691.22 0.72 691.42 ;
    END
  END in_data[15]
  PIN in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1120.46 0.72 1120.66 ;
    END
  END in_data[16]
  PIN in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1107.86 0.72 1108.06 ;
    END
  END in_data[17]
  PIN in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1108.7 0.72 1108.9 ;
    END
  END in_data[18]
  PIN in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1109.54 0.72 1109.74 ;
    END
  END in_data[19]
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 685.34 0.72 685.54 ;
    END
  END in_data[1]
  PIN in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1110.38 0.72 1110.58 ;
    END
  END in_data[20]
  PIN in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1111.22 0.72 1111.42 ;
    END
  END in_data[21]
  PIN in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1112.06 0.72 1112.26 ;
    END
  END in_data[22]
  PIN in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1112.9 0.72 1113.1 ;
    END
  END in_data[23]
  PIN in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1113.74 0.72 1113.94 ;
    END
  END in_data[24]
  PIN in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1114.58 0.72 1114.78 ;
    END
  END in_data[25]
  PIN in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1115.42 0.72 1115.62 ;
    END
  END in_data[26]
  PIN in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1116.26 0.72 1116.46 ;
    END
  END in_data[27]
  PIN in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1117.1 0.72 1117.3 ;
    END
  END in_data[28]
  PIN in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1117.94 0.72 1118.14 ;
    END
  END in_data[29]
  PIN in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 689.54 0.72 689.74 ;
    END
  END in_data[2]
  PIN in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1118.78 0.72 1118.98 ;
    END
  END in_data[30]
  PIN in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1119.62 0.72 1119.82 ;
    END
  END in_data[31]
  PIN in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 696.26 0.72 696.46 ;
    END
  END in_data[3]
  PIN in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 697.94 0.72 698.14 ;
    END
  END in_data[4]
  PIN in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 688.7 0.72 688.9 ;
    END
  END in_data[5]
  PIN in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 693.74 0.72 693.94 ;
    END
  END in_data[6]
  PIN in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 687.86 0.72 688.06 ;
    END
  END in_data[7]
  PIN in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 687.02 0.72 687.22 ;
    END
  END in_data[8]
  PIN in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 692.9 0.72 693.1 ;
    END
  END in_data[9]
  PIN in_eol
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 695.42 0.72 695.62 ;
    END
  END in_eol
  PIN in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 684.5 0.72 684.7 ;
    END
  END in_ready
  PIN in_sof
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 694.58 0.72 694.78 ;
    END
  END in_sof
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 692.06 0.72 692.26 ;
    END
  END in_valid
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 719.78 2949.6 719.98 ;
    END
  END irq
  PIN reg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1585.82 0 1586.02 0.72 ;
    END
  END reg_ack
  PIN reg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1550.3 0 1550.5 0.72 ;
    END
  END reg_addr[0]
  PIN reg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1524.38 0 1524.58 0.72 ;
    END
  END reg_addr[1]
  PIN reg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1572.38 0 1572.58 0.72 ;
    END
  END reg_addr[2]
  PIN reg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1551.26 0 1551.46 0.72 ;
    END
  END reg_addr[3]
  PIN reg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1519.58 0 1519.78 0.72 ;
    END
  END reg_addr[4]
  PIN reg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1537.82 0 1538.02 0.72 ;
    END
  END reg_addr[5]
  PIN reg_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1573.34 0 1573.54 0.72 ;
    END
  END reg_addr[6]
  PIN reg_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1529.18 0 1529.38 0.72 ;
    END
  END reg_addr[7]
  PIN reg_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1466.78 0 1466.98 0.72 ;
    END
  END reg_clk
  PIN reg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1544.54 0 1544.74 0.72 ;
    END
  END reg_rdata[0]
  PIN reg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1553.18 0 1553.38 0.72 ;
    END
  END reg_rdata[10]
  PIN reg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1575.26 0 1575.46 0.72 ;
    END
  END reg_rdata[11]
  PIN reg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1574.3 0 1574.5 0.72 ;
    END
  END reg_rdata[12]
  PIN reg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1554.14 0 1554.34 0.72 ;
    END
  END reg_rdata[13]
  PIN reg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1530.14 0 1530.34 0.72 ;
    END
  END reg_rdata[14]
  PIN reg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1521.5 0 1521.7 0.72 ;
    END
  END reg_rdata[15]
  PIN reg_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1555.1 0 1555.3 0.72 ;
    END
  END reg_rdata[16]
  PIN reg_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1581.02 0 1581.22 0.72 ;
    END
  END reg_rdata[17]
  PIN reg_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1541.66 0 1541.86 0.72 ;
    END
  END reg_rdata[18]
  PIN reg_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1556.06 0 1556.26 0.72 ;
    END
  END reg_rdata[19]
  PIN reg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1534.94 0 1535.14 0.72 ;
    END
  END reg_rdata[1]
  PIN reg_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1576.22 0 1576.42 0.72 ;
    END
  END reg_rdata[20]
  PIN reg_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1557.02 0 1557.22 0.72 ;
    END
  END reg_rdata[21]
  PIN reg_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1525.34 0 1525.54 0.72 ;
    END
  END reg_rdata[22]
  PIN reg_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1543.58 0 1543.78 0.72 ;
    END
  END reg_rdata[23]
  PIN reg_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1557.98 0 1558.18 0.72 ;
    END
  END reg_rdata[24]
  PIN reg_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1577.18 0 1577.38 0.72 ;
    END
  END reg_rdata[25]
  PIN reg_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1527.26 0 1527.46 0.72 ;
    END
  END reg_rdata[26]
  PIN reg_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1581.98 0 1582.18 0.72 ;
    END
  END reg_rdata[27]
  PIN reg_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1584.86 0 1585.06 0.72 ;
    END
  END reg_rdata[28]
  PIN reg_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1545.5 0 1545.7 0.72 ;
    END
  END reg_rdata[29]
  PIN reg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1559.9 0 1560.1 0.72 ;
    END
  END reg_rdata[2]
  PIN reg_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1523.42 0 1523.62 0.72 ;
    END
  END reg_rdata[30]
  PIN reg_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1539.74 0 1539.94 0.72 ;
    END
  END reg_rdata[31]
  PIN reg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1560.86 0 1561.06 0.72 ;
    END
  END reg_rdata[3]
  PIN reg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1531.1 0 1531.3 0.72 ;
    END
  END reg_rdata[4]
  PIN reg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1547.42 0 1547.62 0.72 ;
    END
  END reg_rdata[5]
  PIN reg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1561.82 0 1562.02 0.72 ;
    END
  END reg_rdata[6]
  PIN reg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1582.94 0 1583.14 0.72 ;
    END
  END reg_rdata[7]
  PIN reg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1533.02 0 1533.22 0.72 ;
    END
  END reg_rdata[8]
  PIN reg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1562.78 0 1562.98 0.72 ;
    END
  END reg_rdata[9]
  PIN reg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1533.98 0 1534.18 0.72 ;
    END
  END reg_req
  PIN reg_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1467.74 0 1467.94 0.72 ;
    END
  END reg_rst_n
  PIN reg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1549.34 0 1549.54 0.72 ;
    END
  END reg_wdata[0]
  PIN reg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1563.74 0 1563.94 0.72 ;
    END
  END reg_wdata[10]
  PIN reg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1532.06 0 1532.26 0.72 ;
    END
  END reg_wdata[11]
  PIN reg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1535.9 0 1536.1 0.72 ;
    END
  END reg_wdata[12]
  PIN reg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1564.7 0 1564.9 0.72 ;
    END
  END reg_wdata[13]
  PIN reg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1536.86 0 1537.06 0.72 ;
    END
  END reg_wdata[14]
  PIN reg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1515.74 0 1515.94 0.72 ;
    END
  END reg_wdata[15]
  PIN reg_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1565.66 0 1565.86 0.72 ;
    END
  END reg_wdata[16]
  PIN reg_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1516.7 0 1516.9 0.72 ;
    END
  END reg_wdata[17]
  PIN reg_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1578.14 0 1578.34 0.72 ;
    END
  END reg_wdata[18]
  PIN reg_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1552.22 0 1552.42 0.72 ;
    END
  END reg_wdata[19]
  PIN reg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1566.62 0 1566.82 0.72 ;
    END
  END reg_wdata[1]
  PIN reg_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1514.78 0 1514.98 0.72 ;
    END
  END reg_wdata[20]
  PIN reg_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1540.7 0 1540.9 0.72 ;
    END
  END reg_wdata[21]
  PIN reg_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1518.62 0 1518.82 0.72 ;
    END
  END reg_wdata[22]
  PIN reg_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1567.58 0 1567.78 0.72 ;
    END
  END reg_wdata[23]
  PIN reg_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1520.54 0 1520.74 0.72 ;
    END
  END reg_wdata[24]
  PIN reg_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1542.62 0 1542.82 0.72 ;
    END
  END reg_wdata[25]
  PIN reg_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1528.22 0 1528.42 0.72 ;
    END
  END reg_wdata[26]
  PIN reg_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1568.54 0 1568.74 0.72 ;
    END
  END reg_wdata[27]
  PIN reg_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1538.78 0 1538.98 0.72 ;
    END
  END reg_wdata[28]
  PIN reg_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1579.1 0 1579.3 0.72 ;
    END
  END reg_wdata[29]
  PIN reg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1583.9 0 1584.1 0.72 ;
    END
  END reg_wdata[2]
  PIN reg_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1569.5 0 1569.7 0.72 ;
    END
  END reg_wdata[30]
  PIN reg_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1522.46 0 1522.66 0.72 ;
    END
  END reg_wdata[31]
  PIN reg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1546.46 0 1546.66 0.72 ;
    END
  END reg_wdata[3]
  PIN reg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1526.3 0 1526.5 0.72 ;
    END
  END reg_wdata[4]
  PIN reg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1570.46 0 1570.66 0.72 ;
    END
  END reg_wdata[5]
  PIN reg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1558.94 0 1559.14 0.72 ;
    END
  END reg_wdata[6]
  PIN reg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1548.38 0 1548.58 0.72 ;
    END
  END reg_wdata[7]
  PIN reg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1580.06 0 1580.26 0.72 ;
    END
  END reg_wdata[8]
  PIN reg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1571.42 0 1571.62 0.72 ;
    END
  END reg_wdata[9]
  PIN reg_we
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1517.66 0 1517.86 0.72 ;
    END
  END reg_we
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1468.7 0 1468.9 0.72 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1469.66 0 1469.86 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1274.78 0 1274.98 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1275.74 0 1275.94 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1276.7 0 1276.9 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1277.66 0 1277.86 0.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1278.62 0 1278.82 0.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1279.58 0 1279.78 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1280.54 0 1280.74 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1281.5 0 1281.7 0.72 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1470.62 0 1470.82 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1471.58 0 1471.78 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1472.54 0 1472.74 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1473.5 0 1473.7 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1474.46 0 1474.66 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1462.94 0 1463.14 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1465.82 0 1466.02 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1464.86 0 1465.06 0.72 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1463.9 0 1464.1 0.72 ;
    END
  END test_mode
  PIN tile_addr[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 720.62 2949.6 720.82 ;
    END
  END tile_addr[0]
  PIN tile_addr[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 721.46 2949.6 721.66 ;
    END
  END tile_addr[10]
  PIN tile_addr[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 722.3 2949.6 722.5 ;
    END
  END tile_addr[11]
  PIN tile_addr[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 723.14 2949.6 723.34 ;
    END
  END tile_addr[12]
  PIN tile_addr[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 723.98 2949.6 724.18 ;
    END
  END tile_addr[13]
  PIN tile_addr[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 724.82 2949.6 725.02 ;
    END
  END tile_addr[14]
  PIN tile_addr[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 725.66 2949.6 725.86 ;
    END
  END tile_addr[15]
  PIN tile_addr[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 726.5 2949.6 726.7 ;
    END
  END tile_addr[1]
  PIN tile_addr[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 727.34 2949.6 727.54 ;
    END
  END tile_addr[2]
  PIN tile_addr[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 684.5 2949.6 684.7 ;
    END
  END tile_addr[3]
  PIN tile_addr[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 718.94 2949.6 719.14 ;
    END
  END tile_addr[4]
  PIN tile_addr[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 718.1 2949.6 718.3 ;
    END
  END tile_addr[5]
  PIN tile_addr[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 717.26 2949.6 717.46 ;
    END
  END tile_addr[6]
  PIN tile_addr[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 716.42 2949.6 716.62 ;
    END
  END tile_addr[7]
  PIN tile_addr[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 715.58 2949.6 715.78 ;
    END
  END tile_addr[8]
  PIN tile_addr[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 714.74 2949.6 714.94 ;
    END
  END tile_addr[9]
  PIN tile_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 713.9 2949.6 714.1 ;
    END
  END tile_data[0]
  PIN tile_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 713.06 2949.6 713.26 ;
    END
  END tile_data[10]
  PIN tile_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 712.22 2949.6 712.42 ;
    END
  END tile_data[11]
  PIN tile_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 711.38 2949.6 711.58 ;
    END
  END tile_data[12]
  PIN tile_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 710.54 2949.6 710.74 ;
    END
  END tile_data[13]
  PIN tile_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 709.7 2949.6 709.9 ;
    END
  END tile_data[14]
  PIN tile_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 708.86 2949.6 709.06 ;
    END
  END tile_data[15]
  PIN tile_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 708.02 2949.6 708.22 ;
    END
  END tile_data[16]
  PIN tile_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 707.18 2949.6 707.38 ;
    END
  END tile_data[17]
  PIN tile_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 706.34 2949.6 706.54 ;
    END
  END tile_data[18]
  PIN tile_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 705.5 2949.6 705.7 ;
    END
  END tile_data[19]
  PIN tile_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 704.66 2949.6 704.86 ;
    END
  END tile_data[1]
  PIN tile_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 703.82 2949.6 704.02 ;
    END
  END tile_data[20]
  PIN tile_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 702.98 2949.6 703.18 ;
    END
  END tile_data[21]
  PIN tile_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 702.14 2949.6 702.34 ;
    END
  END tile_data[22]
  PIN tile_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 701.3 2949.6 701.5 ;
    END
  END tile_data[23]
  PIN tile_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 700.46 2949.6 700.66 ;
    END
  END tile_data[24]
  PIN tile_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 699.62 2949.6 699.82 ;
    END
  END tile_data[25]
  PIN tile_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 698.78 2949.6 698.98 ;
    END
  END tile_data[26]
  PIN tile_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 697.94 2949.6 698.14 ;
    END
  END tile_data[27]
  PIN tile_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 697.1 2949.6 697.3 ;
    END
  END tile_data[28]
  PIN tile_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 696.26 2949.6 696.46 ;
    END
  END tile_data[29]
  PIN tile_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 695.42 2949.6 695.62 ;
    END
  END tile_data[2]
  PIN tile_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 694.58 2949.6 694.78 ;
    END
  END tile_data[30]
  PIN tile_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 693.74 2949.6 693.94 ;
    END
  END tile_data[31]
  PIN tile_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1451.42 2949.6 1451.62 ;
    END
  END tile_data[32]
  PIN tile_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1429.58 2949.6 1429.78 ;
    END
  END tile_data[33]
  PIN tile_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1438.82 2949.6 1439.02 ;
    END
  END tile_data[34]
  PIN tile_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1428.74 2949.6 1428.94 ;
    END
  END tile_data[35]
  PIN tile_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1447.22 2949.6 1447.42 ;
    END
  END tile_data[36]
  PIN tile_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1443.02 2949.6 1443.22 ;
    END
  END tile_data[37]
  PIN tile_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1449.74 2949.6 1449.94 ;
    END
  END tile_data[38]
  PIN tile_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1427.9 2949.6 1428.1 ;
    END
  END tile_data[39]
  PIN tile_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 692.9 2949.6 693.1 ;
    END
  END tile_data[3]
  PIN tile_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1448.06 2949.6 1448.26 ;
    END
  END tile_data[40]
  PIN tile_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1434.62 2949.6 1434.82 ;
    END
  END tile_data[41]
  PIN tile_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1432.1 2949.6 1432.3 ;
    END
  END tile_data[42]
  PIN tile_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1441.34 2949.6 1441.54 ;
    END
  END tile_data[43]
  PIN tile_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1436.3 2949.6 1436.5 ;
    END
  END tile_data[44]
  PIN tile_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1448.9 2949.6 1449.1 ;
    END
  END tile_data[45]
  PIN tile_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1442.18 2949.6 1442.38 ;
    END
  END tile_data[46]
  PIN tile_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1431.26 2949.6 1431.46 ;
    END
  END tile_data[47]
  PIN tile_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1425.38 2949.6 1425.58 ;
    END
  END tile_data[48]
  PIN tile_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1450.58 2949.6 1450.78 ;
    END
  END tile_data[49]
  PIN tile_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 692.06 2949.6 692.26 ;
    END
  END tile_data[4]
  PIN tile_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1437.98 2949.6 1438.18 ;
    END
  END tile_data[50]
  PIN tile_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1432.94 2949.6 1433.14 ;
    END
  END tile_data[51]
  PIN tile_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1443.86 2949.6 1444.06 ;
    END
  END tile_data[52]
  PIN tile_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1433.78 2949.6 1433.98 ;
    END
  END tile_data[53]
  PIN tile_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1426.22 2949.6 1426.42 ;
    END
  END tile_data[54]
  PIN tile_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1444.7 2949.6 1444.9 ;
    END
  END tile_data[55]
  PIN tile_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1427.06 2949.6 1427.26 ;
    END
  END tile_data[56]
  PIN tile_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1435.46 2949.6 1435.66 ;
    END
  END tile_data[57]
  PIN tile_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1430.42 2949.6 1430.62 ;
    END
  END tile_data[58]
  PIN tile_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1445.54 2949.6 1445.74 ;
    END
  END tile_data[59]
  PIN tile_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 691.22 2949.6 691.42 ;
    END
  END tile_data[5]
  PIN tile_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1440.5 2949.6 1440.7 ;
    END
  END tile_data[60]
  PIN tile_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1437.14 2949.6 1437.34 ;
    END
  END tile_data[61]
  PIN tile_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1439.66 2949.6 1439.86 ;
    END
  END tile_data[62]
  PIN tile_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 1446.38 2949.6 1446.58 ;
    END
  END tile_data[63]
  PIN tile_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 690.38 2949.6 690.58 ;
    END
  END tile_data[6]
  PIN tile_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 689.54 2949.6 689.74 ;
    END
  END tile_data[7]
  PIN tile_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 688.7 2949.6 688.9 ;
    END
  END tile_data[8]
  PIN tile_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 687.86 2949.6 688.06 ;
    END
  END tile_data[9]
  PIN tile_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 687.02 2949.6 687.22 ;
    END
  END tile_last
  PIN tile_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 686.18 2949.6 686.38 ;
    END
  END tile_ready
  PIN tile_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2948.88 685.34 2949.6 685.54 ;
    END
  END tile_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2935.22 10.71 2937.42 1939.36 ;
        RECT  2859.62 10.71 2861.82 1939.36 ;
        RECT  2784.02 10.71 2786.22 1939.36 ;
        RECT  2708.42 10.71 2710.62 1939.36 ;
        RECT  2632.82 10.71 2635.02 1939.36 ;
        RECT  2557.22 10.71 2559.42 1939.36 ;
        RECT  2481.62 10.71 2483.82 1939.36 ;
        RECT  2406.02 10.71 2408.22 1939.36 ;
        RECT  2330.42 10.71 2332.62 1939.36 ;
        RECT  2254.82 10.71 2257.02 1939.36 ;
        RECT  2179.22 10.71 2181.42 1939.36 ;
        RECT  2103.62 10.71 2105.82 1939.77 ;
        RECT  2028.02 10.71 2030.22 1939.77 ;
        RECT  1952.42 10.71 1954.62 1939.77 ;
        RECT  1876.82 10.71 1879.02 1939.77 ;
        RECT  1801.22 10.71 1803.42 1939.77 ;
        RECT  1725.62 10.71 1727.82 1939.77 ;
        RECT  1650.02 10.71 1652.22 1939.77 ;
        RECT  1574.42 10.71 1576.62 1939.77 ;
        RECT  1498.82 10.71 1501.02 1939.77 ;
        RECT  1423.22 10.71 1425.42 1939.77 ;
        RECT  1347.62 10.71 1349.82 1939.77 ;
        RECT  1272.02 10.71 1274.22 1939.77 ;
        RECT  1196.42 10.71 1198.62 1939.77 ;
        RECT  1120.82 10.71 1123.02 1939.77 ;
        RECT  1045.22 10.71 1047.42 1939.77 ;
        RECT  969.62 10.71 971.82 1939.77 ;
        RECT  894.02 10.71 896.22 1939.77 ;
        RECT  818.42 10.71 820.62 1939.36 ;
        RECT  742.82 10.71 745.02 1939.36 ;
        RECT  667.22 10.71 669.42 1939.36 ;
        RECT  591.62 10.71 593.82 1939.36 ;
        RECT  516.02 10.71 518.22 1939.36 ;
        RECT  440.42 10.71 442.62 1939.36 ;
        RECT  364.82 10.71 367.02 1939.36 ;
        RECT  289.22 10.71 291.42 1939.36 ;
        RECT  213.62 10.71 215.82 1939.36 ;
        RECT  138.02 10.71 140.22 1939.36 ;
        RECT  62.42 10.71 64.62 1939.36 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2865.82 11.12 2868.02 1939.36 ;
        RECT  2790.22 11.12 2792.42 1939.36 ;
        RECT  2714.62 11.12 2716.82 1939.36 ;
        RECT  2639.02 11.12 2641.22 1939.36 ;
        RECT  2563.42 11.12 2565.62 1939.36 ;
        RECT  2487.82 11.12 2490.02 1939.36 ;
        RECT  2412.22 11.12 2414.42 1939.36 ;
        RECT  2336.62 11.12 2338.82 1939.36 ;
        RECT  2261.02 11.12 2263.22 1939.36 ;
        RECT  2185.42 11.12 2187.62 1939.36 ;
        RECT  2109.82 11.12 2112.02 1939.36 ;
        RECT  2034.22 11.12 2036.42 1939.36 ;
        RECT  1958.62 11.12 1960.82 1939.36 ;
        RECT  1883.02 11.12 1885.22 1939.36 ;
        RECT  1807.42 11.12 1809.62 1939.36 ;
        RECT  1731.82 11.12 1734.02 1939.36 ;
        RECT  1656.22 11.12 1658.42 1939.36 ;
        RECT  1580.62 11.12 1582.82 1939.36 ;
        RECT  1505.02 11.12 1507.22 1939.36 ;
        RECT  1429.42 11.12 1431.62 1939.36 ;
        RECT  1353.82 11.12 1356.02 1939.36 ;
        RECT  1278.22 11.12 1280.42 1939.36 ;
        RECT  1202.62 11.12 1204.82 1939.36 ;
        RECT  1127.02 11.12 1129.22 1939.36 ;
        RECT  1051.42 11.12 1053.62 1939.36 ;
        RECT  975.82 11.12 978.02 1939.36 ;
        RECT  900.22 11.12 902.42 1939.36 ;
        RECT  824.62 11.12 826.82 1939.36 ;
        RECT  749.02 11.12 751.22 1939.36 ;
        RECT  673.42 11.12 675.62 1939.36 ;
        RECT  597.82 11.12 600.02 1939.36 ;
        RECT  522.22 11.12 524.42 1939.36 ;
        RECT  446.62 11.12 448.82 1939.36 ;
        RECT  371.02 11.12 373.22 1939.36 ;
        RECT  295.42 11.12 297.62 1939.36 ;
        RECT  219.82 11.12 222.02 1939.36 ;
        RECT  144.22 11.12 146.42 1939.36 ;
        RECT  68.62 11.12 70.82 1939.36 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 2949.6 1939.77 ;
    LAYER Metal2 ;
     RECT  0 0 2949.6 1939.77 ;
    LAYER Metal3 ;
     RECT  0 0 2949.6 1939.77 ;
    LAYER Metal4 ;
     RECT  0 0 2949.6 1939.77 ;
    LAYER Metal5 ;
     RECT  0 0 2949.6 1939.77 ;
    LAYER TopMetal1 ;
     RECT  0 0 2949.6 1939.77 ;
  END
END efov
END LIBRARY

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO trac
  FOREIGN trac 0 0 ;
  CLASS BLOCK ;
  SIZE 2213.76 BY 1478.4 ;
  PIN ahb_haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1671.5 0 1671.7 1 ;
    END
  END ahb_haddr[0]
  PIN ahb_haddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1727.66 0 1727.86 1 ;
    END
  END ahb_haddr[10]
  PIN ahb_haddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1733.42 0 1733.62 1 ;
    END
  END ahb_haddr[11]
  PIN ahb_haddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1677.26 0 1677.46 1 ;
    END
  END ahb_haddr[1]
  PIN ahb_haddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1682.54 0 1682.74 1 ;
    END
  END ahb_haddr[2]
  PIN ahb_haddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1688.3 0 1688.5 1 ;
    END
  END ahb_haddr[3]
  PIN ahb_haddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1694.06 0 1694.26 1 ;
    END
  END ahb_haddr[4]
  PIN ahb_haddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1699.34 0 1699.54 1 ;
    END
  END ahb_haddr[5]
  PIN ahb_haddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1705.1 0 1705.3 1 ;
    END
  END ahb_haddr[6]
  PIN ahb_haddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1710.86 0 1711.06 1 ;
    END
  END ahb_haddr[7]
  PIN ahb_haddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1716.62 0 1716.82 1 ;
    END
  END ahb_haddr[8]
  PIN ahb_haddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1721.9 0 1722.1 1 ;
    END
  END ahb_haddr[9]
  PIN ahb_hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1929.26 0 1929.46 1 ;
    END
  END ahb_hrdata[0]
  PIN ahb_hrdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1985.42 0 1985.62 1 ;
    END
  END ahb_hrdata[10]
  PIN ahb_hrdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1990.7 0 1990.9 1 ;
    END
  END ahb_hrdata[11]
  PIN ahb_hrdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1996.46 0 1996.66 1 ;
    END
  END ahb_hrdata[12]
  PIN ahb_hrdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2002.22 0 2002.42 1 ;
    END
  END ahb_hrdata[13]
  PIN ahb_hrdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2007.5 0 2007.7 1 ;
    END
  END ahb_hrdata[14]
  PIN ahb_hrdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2013.26 0 2013.46 1 ;
    END
  END ahb_hrdata[15]
  PIN ahb_hrdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2019.02 0 2019.22 1 ;
    END
  END ahb_hrdata[16]
  PIN ahb_hrdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2024.3 0 2024.5 1 ;
    END
  END ahb_hrdata[17]
  PIN ahb_hrdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2030.06 0 2030.26 1 ;
    END
  END ahb_hrdata[18]
  PIN ahb_hrdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2035.82 0 2036.02 1 ;
    END
  END ahb_hrdata[19]
  PIN ahb_hrdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1935.02 0 1935.22 1 ;
    END
  END ahb_hrdata[1]
  PIN ahb_hrdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2041.58 0 2041.78 1 ;
    END
  END ahb_hrdata[20]
  PIN ahb_hrdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2046.86 0 2047.06 1 ;
    END
  END ahb_hrdata[21]
  PIN ahb_hrdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2052.62 0 2052.82 1 ;
    END
  END ahb_hrdata[22]
  PIN ahb_hrdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2058.38 0 2058.58 1 ;
    END
  END ahb_hrdata[23]
  PIN ahb_hrdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2063.66 0 2063.86 1 ;
    END
  END ahb_hrdata[24]
  PIN ahb_hrdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2069.42 0 2069.62 1 ;
    END
  END ahb_hrdata[25]
  PIN ahb_hrdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2075.18 0 2075.38 1 ;
    END
  END ahb_hrdata[26]
  PIN ahb_hrdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2080.46 0 2080.66 1 ;
    END
  END ahb_hrdata[27]
  PIN ahb_hrdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2086.22 0 2086.42 1 ;
    END
  END ahb_hrdata[28]
  PIN ahb_hrdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2091.98 0 2092.18 1 ;
    END
  END ahb_hrdata[29]
  PIN ahb_hrdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1940.3 0 1940.5 1 ;
    END
  END ahb_hrdata[2]
  PIN ahb_hrdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2097.26 0 2097.46 1 ;
    END
  END ahb_hrdata[30]
  PIN ahb_hrdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2103.02 0 2103.22 1 ;
    END
  END ahb_hrdata[31]
  PIN ahb_hrdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1946.06 0 1946.26 1 ;
    END
  END ahb_hrdata[3]
  PIN ahb_hrdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1951.82 0 1952.02 1 ;
    END
  END ahb_hrdata[4]
  PIN ahb_hrdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1957.1 0 1957.3 1 ;
    END
  END ahb_hrdata[5]
  PIN ahb_hrdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1962.86 0 1963.06 1 ;
    END
  END ahb_hrdata[6]
  PIN ahb_hrdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1968.62 0 1968.82 1 ;
    END
  END ahb_hrdata[7]
  PIN ahb_hrdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1973.9 0 1974.1 1 ;
    END
  END ahb_hrdata[8]
  PIN ahb_hrdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1979.66 0 1979.86 1 ;
    END
  END ahb_hrdata[9]
  PIN ahb_hready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1632.14 0 1632.34 1 ;
    END
  END ahb_hready
  PIN ahb_hreadyout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1918.22 0 1918.42 1 ;
    END
  END ahb_hreadyout
  PIN ahb_hresp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1923.5 0 1923.7 1 ;
    END
  END ahb_hresp
  PIN ahb_hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1626.86 0 1627.06 1 ;
    END
  END ahb_hsel
  PIN ahb_hsize[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1654.7 0 1654.9 1 ;
    END
  END ahb_hsize[0]
  PIN ahb_hsize[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1660.46 0 1660.66 1 ;
    END
  END ahb_hsize[1]
  PIN ahb_hsize[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1665.74 0 1665.94 1 ;
    END
  END ahb_hsize[2]
  PIN ahb_htrans[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1637.9 0 1638.1 1 ;
    END
  END ahb_htrans[0]
  PIN ahb_htrans[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1643.66 0 1643.86 1 ;
    END
  END ahb_htrans[1]
  PIN ahb_hwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1738.7 0 1738.9 1 ;
    END
  END ahb_hwdata[0]
  PIN ahb_hwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1794.86 0 1795.06 1 ;
    END
  END ahb_hwdata[10]
  PIN ahb_hwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1800.62 0 1800.82 1 ;
    END
  END ahb_hwdata[11]
  PIN ahb_hwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1805.9 0 1806.1 1 ;
    END
  END ahb_hwdata[12]
  PIN ahb_hwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1811.66 0 1811.86 1 ;
    END
  END ahb_hwdata[13]
  PIN ahb_hwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1817.42 0 1817.62 1 ;
    END
  END ahb_hwdata[14]
  PIN ahb_hwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1822.7 0 1822.9 1 ;
    END
  END ahb_hwdata[15]
  PIN ahb_hwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1828.46 0 1828.66 1 ;
    END
  END ahb_hwdata[16]
  PIN ahb_hwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1834.22 0 1834.42 1 ;
    END
  END ahb_hwdata[17]
  PIN ahb_hwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1839.5 0 1839.7 1 ;
    END
  END ahb_hwdata[18]
  PIN ahb_hwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1845.26 0 1845.46 1 ;
    END
  END ahb_hwdata[19]
  PIN ahb_hwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1744.46 0 1744.66 1 ;
    END
  END ahb_hwdata[1]
  PIN ahb_hwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1851.02 0 1851.22 1 ;
    END
  END ahb_hwdata[20]
  PIN ahb_hwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1856.3 0 1856.5 1 ;
    END
  END ahb_hwdata[21]
  PIN ahb_hwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1862.06 0 1862.26 1 ;
    END
  END ahb_hwdata[22]
  PIN ahb_hwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1867.82 0 1868.02 1 ;
    END
  END ahb_hwdata[23]
  PIN ahb_hwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1873.1 0 1873.3 1 ;
    END
  END ahb_hwdata[24]
  PIN ahb_hwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1878.86 0 1879.06 1 ;
    END
  END ahb_hwdata[25]
  PIN ahb_hwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1884.62 0 1884.82 1 ;
    END
  END ahb_hwdata[26]
  PIN ahb_hwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1889.9 0 1890.1 1 ;
    END
  END ahb_hwdata[27]
  PIN ahb_hwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1895.66 0 1895.86 1 ;
    END
  END ahb_hwdata[28]
  PIN ahb_hwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1901.42 0 1901.62 1 ;
    END
  END ahb_hwdata[29]
  PIN ahb_hwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1750.22 0 1750.42 1 ;
    END
  END ahb_hwdata[2]
  PIN ahb_hwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1906.7 0 1906.9 1 ;
    END
  END ahb_hwdata[30]
  PIN ahb_hwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1912.46 0 1912.66 1 ;
    END
  END ahb_hwdata[31]
  PIN ahb_hwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1755.5 0 1755.7 1 ;
    END
  END ahb_hwdata[3]
  PIN ahb_hwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1761.26 0 1761.46 1 ;
    END
  END ahb_hwdata[4]
  PIN ahb_hwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1767.02 0 1767.22 1 ;
    END
  END ahb_hwdata[5]
  PIN ahb_hwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1772.3 0 1772.5 1 ;
    END
  END ahb_hwdata[6]
  PIN ahb_hwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1778.06 0 1778.26 1 ;
    END
  END ahb_hwdata[7]
  PIN ahb_hwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1783.82 0 1784.02 1 ;
    END
  END ahb_hwdata[8]
  PIN ahb_hwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1789.1 0 1789.3 1 ;
    END
  END ahb_hwdata[9]
  PIN ahb_hwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1648.94 0 1649.14 1 ;
    END
  END ahb_hwrite
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1107.02 0 1107.22 1 ;
    END
  END clk
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1615.34 0 1615.54 1 ;
    END
  END hclk
  PIN hresetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1621.1 0 1621.3 1 ;
    END
  END hresetn
  PIN pix_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  289.58 0 289.78 1 ;
    END
  END pix_data[0]
  PIN pix_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  517.1 0 517.3 1 ;
    END
  END pix_data[10]
  PIN pix_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  540.14 0 540.34 1 ;
    END
  END pix_data[11]
  PIN pix_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  562.7 0 562.9 1 ;
    END
  END pix_data[12]
  PIN pix_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  585.74 0 585.94 1 ;
    END
  END pix_data[13]
  PIN pix_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  608.3 0 608.5 1 ;
    END
  END pix_data[14]
  PIN pix_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  631.34 0 631.54 1 ;
    END
  END pix_data[15]
  PIN pix_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  653.9 0 654.1 1 ;
    END
  END pix_data[16]
  PIN pix_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  676.46 0 676.66 1 ;
    END
  END pix_data[17]
  PIN pix_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  699.5 0 699.7 1 ;
    END
  END pix_data[18]
  PIN pix_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  722.06 0 722.26 1 ;
    END
  END pix_data[19]
  PIN pix_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  312.14 0 312.34 1 ;
    END
  END pix_data[1]
  PIN pix_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  745.1 0 745.3 1 ;
    END
  END pix_data[20]
  PIN pix_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  767.66 0 767.86 1 ;
    END
  END pix_data[21]
  PIN pix_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  790.7 0 790.9 1 ;
    END
  END pix_data[22]
  PIN pix_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  813.26 0 813.46 1 ;
    END
  END pix_data[23]
  PIN pix_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  335.18 0 335.38 1 ;
    END
  END pix_data[2]
  PIN pix_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  357.74 0 357.94 1 ;
    END
  END pix_data[3]
  PIN pix_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  380.78 0 380.98 1 ;
    END
  END pix_data[4]
  PIN pix_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  403.34 0 403.54 1 ;
    END
  END pix_data[5]
  PIN pix_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  426.38 0 426.58 1 ;
    END
  END pix_data[6]
  PIN pix_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  448.94 0 449.14 1 ;
    END
  END pix_data[7]
  PIN pix_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  471.98 0 472.18 1 ;
    END
  END pix_data[8]
  PIN pix_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  494.54 0 494.74 1 ;
    END
  END pix_data[9]
  PIN pix_sof
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  221.42 0 221.62 1 ;
    END
  END pix_sof
  PIN pix_sol
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  243.98 0 244.18 1 ;
    END
  END pix_sol
  PIN pix_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  267.02 0 267.22 1 ;
    END
  END pix_valid
  PIN rec_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1212.14 0 1212.34 1 ;
    END
  END rec_data[0]
  PIN rec_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1268.3 0 1268.5 1 ;
    END
  END rec_data[10]
  PIN rec_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1273.58 0 1273.78 1 ;
    END
  END rec_data[11]
  PIN rec_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1279.34 0 1279.54 1 ;
    END
  END rec_data[12]
  PIN rec_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1285.1 0 1285.3 1 ;
    END
  END rec_data[13]
  PIN rec_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1290.38 0 1290.58 1 ;
    END
  END rec_data[14]
  PIN rec_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1296.14 0 1296.34 1 ;
    END
  END rec_data[15]
  PIN rec_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1301.9 0 1302.1 1 ;
    END
  END rec_data[16]
  PIN rec_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1307.18 0 1307.38 1 ;
    END
  END rec_data[17]
  PIN rec_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1312.94 0 1313.14 1 ;
    END
  END rec_data[18]
  PIN rec_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1318.7 0 1318.9 1 ;
    END
  END rec_data[19]
  PIN rec_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1217.9 0 1218.1 1 ;
    END
  END rec_data[1]
  PIN rec_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1323.98 0 1324.18 1 ;
    END
  END rec_data[20]
  PIN rec_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1329.74 0 1329.94 1 ;
    END
  END rec_data[21]
  PIN rec_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1335.5 0 1335.7 1 ;
    END
  END rec_data[22]
  PIN rec_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1340.78 0 1340.98 1 ;
    END
  END rec_data[23]
  PIN rec_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1346.54 0 1346.74 1 ;
    END
  END rec_data[24]
  PIN rec_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1352.3 0 1352.5 1 ;
    END
  END rec_data[25]
  PIN rec_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1357.58 0 1357.78 1 ;
    END
  END rec_data[26]
  PIN rec_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1363.34 0 1363.54 1 ;
    END
  END rec_data[27]
  PIN rec_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1369.1 0 1369.3 1 ;
    END
  END rec_data[28]
  PIN rec_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1374.38 0 1374.58 1 ;
    END
  END rec_data[29]
  PIN rec_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1223.18 0 1223.38 1 ;
    END
  END rec_data[2]
  PIN rec_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1380.14 0 1380.34 1 ;
    END
  END rec_data[30]
  PIN rec_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1385.9 0 1386.1 1 ;
    END
  END rec_data[31]
  PIN rec_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1391.66 0 1391.86 1 ;
    END
  END rec_data[32]
  PIN rec_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1396.94 0 1397.14 1 ;
    END
  END rec_data[33]
  PIN rec_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1402.7 0 1402.9 1 ;
    END
  END rec_data[34]
  PIN rec_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1408.46 0 1408.66 1 ;
    END
  END rec_data[35]
  PIN rec_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1413.74 0 1413.94 1 ;
    END
  END rec_data[36]
  PIN rec_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1419.5 0 1419.7 1 ;
    END
  END rec_data[37]
  PIN rec_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1425.26 0 1425.46 1 ;
    END
  END rec_data[38]
  PIN rec_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1430.54 0 1430.74 1 ;
    END
  END rec_data[39]
  PIN rec_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1228.94 0 1229.14 1 ;
    END
  END rec_data[3]
  PIN rec_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1436.3 0 1436.5 1 ;
    END
  END rec_data[40]
  PIN rec_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1442.06 0 1442.26 1 ;
    END
  END rec_data[41]
  PIN rec_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1447.34 0 1447.54 1 ;
    END
  END rec_data[42]
  PIN rec_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1453.1 0 1453.3 1 ;
    END
  END rec_data[43]
  PIN rec_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1458.86 0 1459.06 1 ;
    END
  END rec_data[44]
  PIN rec_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1464.14 0 1464.34 1 ;
    END
  END rec_data[45]
  PIN rec_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1469.9 0 1470.1 1 ;
    END
  END rec_data[46]
  PIN rec_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1475.66 0 1475.86 1 ;
    END
  END rec_data[47]
  PIN rec_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1480.94 0 1481.14 1 ;
    END
  END rec_data[48]
  PIN rec_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1486.7 0 1486.9 1 ;
    END
  END rec_data[49]
  PIN rec_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1234.7 0 1234.9 1 ;
    END
  END rec_data[4]
  PIN rec_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1492.46 0 1492.66 1 ;
    END
  END rec_data[50]
  PIN rec_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1497.74 0 1497.94 1 ;
    END
  END rec_data[51]
  PIN rec_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1503.5 0 1503.7 1 ;
    END
  END rec_data[52]
  PIN rec_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1509.26 0 1509.46 1 ;
    END
  END rec_data[53]
  PIN rec_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1514.54 0 1514.74 1 ;
    END
  END rec_data[54]
  PIN rec_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1520.3 0 1520.5 1 ;
    END
  END rec_data[55]
  PIN rec_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1526.06 0 1526.26 1 ;
    END
  END rec_data[56]
  PIN rec_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1531.34 0 1531.54 1 ;
    END
  END rec_data[57]
  PIN rec_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1537.1 0 1537.3 1 ;
    END
  END rec_data[58]
  PIN rec_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1542.86 0 1543.06 1 ;
    END
  END rec_data[59]
  PIN rec_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1239.98 0 1240.18 1 ;
    END
  END rec_data[5]
  PIN rec_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1548.14 0 1548.34 1 ;
    END
  END rec_data[60]
  PIN rec_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1553.9 0 1554.1 1 ;
    END
  END rec_data[61]
  PIN rec_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1559.66 0 1559.86 1 ;
    END
  END rec_data[62]
  PIN rec_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1564.94 0 1565.14 1 ;
    END
  END rec_data[63]
  PIN rec_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1245.74 0 1245.94 1 ;
    END
  END rec_data[6]
  PIN rec_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1251.5 0 1251.7 1 ;
    END
  END rec_data[7]
  PIN rec_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1256.78 0 1256.98 1 ;
    END
  END rec_data[8]
  PIN rec_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1262.54 0 1262.74 1 ;
    END
  END rec_data[9]
  PIN rec_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1201.1 0 1201.3 1 ;
    END
  END rec_ready
  PIN rec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1206.38 0 1206.58 1 ;
    END
  END rec_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1195.34 0 1195.54 1 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  836.3 0 836.5 1 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  858.86 0 859.06 1 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  881.42 0 881.62 1 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  904.46 0 904.66 1 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  927.02 0 927.22 1 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1570.7 0 1570.9 1 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1576.46 0 1576.66 1 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1581.74 0 1581.94 1 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1587.5 0 1587.7 1 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  950.06 0 950.26 1 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  972.62 0 972.82 1 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  995.66 0 995.86 1 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1018.22 0 1018.42 1 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1593.26 0 1593.46 1 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1598.54 0 1598.74 1 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1604.3 0 1604.5 1 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1610.06 0 1610.26 1 ;
    END
  END scan_out[7]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2191.62 10.71 2193.82 1466.86 ;
        RECT  2138.9 1476.76 2141.1 1478.4 ;
        RECT  2138.9 0 2141.1 1.64 ;
        RECT  2138.9 0 2141.1 1478.4 ;
        RECT  2063.3 1476.76 2065.5 1478.4 ;
        RECT  2063.3 0 2065.5 1.64 ;
        RECT  2063.3 0 2065.5 1478.4 ;
        RECT  1987.7 1476.76 1989.9 1478.4 ;
        RECT  1987.7 0 1989.9 1.64 ;
        RECT  1987.7 0 1989.9 1478.4 ;
        RECT  1912.1 1476.76 1914.3 1478.4 ;
        RECT  1912.1 0 1914.3 1.64 ;
        RECT  1912.1 0 1914.3 1478.4 ;
        RECT  1836.5 1476.76 1838.7 1478.4 ;
        RECT  1836.5 0 1838.7 1.64 ;
        RECT  1836.5 0 1838.7 1478.4 ;
        RECT  1760.9 1476.76 1763.1 1478.4 ;
        RECT  1760.9 0 1763.1 1.64 ;
        RECT  1760.9 0 1763.1 1478.4 ;
        RECT  1685.3 1476.76 1687.5 1478.4 ;
        RECT  1685.3 0 1687.5 1.64 ;
        RECT  1685.3 0 1687.5 1478.4 ;
        RECT  1609.7 1476.76 1611.9 1478.4 ;
        RECT  1609.7 0 1611.9 1.64 ;
        RECT  1609.7 0 1611.9 1478.4 ;
        RECT  1534.1 1476.76 1536.3 1478.4 ;
        RECT  1534.1 0 1536.3 1.64 ;
        RECT  1534.1 0 1536.3 1478.4 ;
        RECT  1458.5 1476.76 1460.7 1478.4 ;
        RECT  1458.5 0 1460.7 1.64 ;
        RECT  1458.5 0 1460.7 1478.4 ;
        RECT  1382.9 1476.76 1385.1 1478.4 ;
        RECT  1382.9 0 1385.1 1.64 ;
        RECT  1382.9 0 1385.1 1478.4 ;
        RECT  1307.3 1476.76 1309.5 1478.4 ;
        RECT  1307.3 0 1309.5 1.64 ;
        RECT  1307.3 0 1309.5 1478.4 ;
        RECT  1231.7 1476.76 1233.9 1478.4 ;
        RECT  1231.7 0 1233.9 1.64 ;
        RECT  1231.7 0 1233.9 1478.4 ;
        RECT  1156.1 1476.76 1158.3 1478.4 ;
        RECT  1156.1 0 1158.3 1.64 ;
        RECT  1156.1 0 1158.3 1478.4 ;
        RECT  1080.5 1476.76 1082.7 1478.4 ;
        RECT  1080.5 0 1082.7 1.64 ;
        RECT  1080.5 0 1082.7 1478.4 ;
        RECT  1004.9 1476.76 1007.1 1478.4 ;
        RECT  1004.9 0 1007.1 1.64 ;
        RECT  1004.9 0 1007.1 1478.4 ;
        RECT  929.3 1476.76 931.5 1478.4 ;
        RECT  929.3 0 931.5 1.64 ;
        RECT  929.3 0 931.5 1478.4 ;
        RECT  853.7 1476.76 855.9 1478.4 ;
        RECT  853.7 0 855.9 1.64 ;
        RECT  853.7 0 855.9 1478.4 ;
        RECT  778.1 1476.76 780.3 1478.4 ;
        RECT  778.1 0 780.3 1.64 ;
        RECT  778.1 0 780.3 1478.4 ;
        RECT  702.5 1476.76 704.7 1478.4 ;
        RECT  702.5 0 704.7 1.64 ;
        RECT  702.5 0 704.7 1478.4 ;
        RECT  626.9 1476.76 629.1 1478.4 ;
        RECT  626.9 0 629.1 1.64 ;
        RECT  626.9 0 629.1 1478.4 ;
        RECT  551.3 1476.76 553.5 1478.4 ;
        RECT  551.3 0 553.5 1.64 ;
        RECT  551.3 0 553.5 1478.4 ;
        RECT  475.7 1476.76 477.9 1478.4 ;
        RECT  475.7 0 477.9 1.64 ;
        RECT  475.7 0 477.9 1478.4 ;
        RECT  400.1 1476.76 402.3 1478.4 ;
        RECT  400.1 0 402.3 1.64 ;
        RECT  400.1 0 402.3 1478.4 ;
        RECT  324.5 1476.76 326.7 1478.4 ;
        RECT  324.5 0 326.7 1.64 ;
        RECT  324.5 0 326.7 1478.4 ;
        RECT  248.9 1476.76 251.1 1478.4 ;
        RECT  248.9 0 251.1 1.64 ;
        RECT  248.9 0 251.1 1478.4 ;
        RECT  173.3 1476.76 175.5 1478.4 ;
        RECT  173.3 0 175.5 1.64 ;
        RECT  173.3 0 175.5 1478.4 ;
        RECT  97.7 1476.76 99.9 1478.4 ;
        RECT  97.7 0 99.9 1.64 ;
        RECT  97.7 0 99.9 1478.4 ;
        RECT  22.1 1476.76 24.3 1478.4 ;
        RECT  22.1 0 24.3 1.64 ;
        RECT  22.1 0 24.3 1478.4 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2196.18 11.12 2198.38 1467.27 ;
        RECT  14.22 11.12 16.42 1467.27 ;
        RECT  2176.7 1476.76 2178.9 1478.4 ;
        RECT  2176.7 0 2178.9 1.64 ;
        RECT  2176.7 0 2178.9 1478.4 ;
        RECT  2101.1 1476.76 2103.3 1478.4 ;
        RECT  2101.1 0 2103.3 1.64 ;
        RECT  2101.1 0 2103.3 1478.4 ;
        RECT  2025.5 1476.76 2027.7 1478.4 ;
        RECT  2025.5 0 2027.7 1.64 ;
        RECT  2025.5 0 2027.7 1478.4 ;
        RECT  1949.9 1476.76 1952.1 1478.4 ;
        RECT  1949.9 0 1952.1 1.64 ;
        RECT  1949.9 0 1952.1 1478.4 ;
        RECT  1874.3 1476.76 1876.5 1478.4 ;
        RECT  1874.3 0 1876.5 1.64 ;
        RECT  1874.3 0 1876.5 1478.4 ;
        RECT  1798.7 1476.76 1800.9 1478.4 ;
        RECT  1798.7 0 1800.9 1.64 ;
        RECT  1798.7 0 1800.9 1478.4 ;
        RECT  1723.1 1476.76 1725.3 1478.4 ;
        RECT  1723.1 0 1725.3 1.64 ;
        RECT  1723.1 0 1725.3 1478.4 ;
        RECT  1647.5 1476.76 1649.7 1478.4 ;
        RECT  1647.5 0 1649.7 1.64 ;
        RECT  1647.5 0 1649.7 1478.4 ;
        RECT  1571.9 1476.76 1574.1 1478.4 ;
        RECT  1571.9 0 1574.1 1.64 ;
        RECT  1571.9 0 1574.1 1478.4 ;
        RECT  1496.3 1476.76 1498.5 1478.4 ;
        RECT  1496.3 0 1498.5 1.64 ;
        RECT  1496.3 0 1498.5 1478.4 ;
        RECT  1420.7 1476.76 1422.9 1478.4 ;
        RECT  1420.7 0 1422.9 1.64 ;
        RECT  1420.7 0 1422.9 1478.4 ;
        RECT  1345.1 1476.76 1347.3 1478.4 ;
        RECT  1345.1 0 1347.3 1.64 ;
        RECT  1345.1 0 1347.3 1478.4 ;
        RECT  1269.5 1476.76 1271.7 1478.4 ;
        RECT  1269.5 0 1271.7 1.64 ;
        RECT  1269.5 0 1271.7 1478.4 ;
        RECT  1193.9 1476.76 1196.1 1478.4 ;
        RECT  1193.9 0 1196.1 1.64 ;
        RECT  1193.9 0 1196.1 1478.4 ;
        RECT  1118.3 1476.76 1120.5 1478.4 ;
        RECT  1118.3 0 1120.5 1.64 ;
        RECT  1118.3 0 1120.5 1478.4 ;
        RECT  1042.7 1476.76 1044.9 1478.4 ;
        RECT  1042.7 0 1044.9 1.64 ;
        RECT  1042.7 0 1044.9 1478.4 ;
        RECT  967.1 1476.76 969.3 1478.4 ;
        RECT  967.1 0 969.3 1.64 ;
        RECT  967.1 0 969.3 1478.4 ;
        RECT  891.5 1476.76 893.7 1478.4 ;
        RECT  891.5 0 893.7 1.64 ;
        RECT  891.5 0 893.7 1478.4 ;
        RECT  815.9 1476.76 818.1 1478.4 ;
        RECT  815.9 0 818.1 1.64 ;
        RECT  815.9 0 818.1 1478.4 ;
        RECT  740.3 1476.76 742.5 1478.4 ;
        RECT  740.3 0 742.5 1.64 ;
        RECT  740.3 0 742.5 1478.4 ;
        RECT  664.7 1476.76 666.9 1478.4 ;
        RECT  664.7 0 666.9 1.64 ;
        RECT  664.7 0 666.9 1478.4 ;
        RECT  589.1 1476.76 591.3 1478.4 ;
        RECT  589.1 0 591.3 1.64 ;
        RECT  589.1 0 591.3 1478.4 ;
        RECT  513.5 1476.76 515.7 1478.4 ;
        RECT  513.5 0 515.7 1.64 ;
        RECT  513.5 0 515.7 1478.4 ;
        RECT  437.9 1476.76 440.1 1478.4 ;
        RECT  437.9 0 440.1 1.64 ;
        RECT  437.9 0 440.1 1478.4 ;
        RECT  362.3 1476.76 364.5 1478.4 ;
        RECT  362.3 0 364.5 1.64 ;
        RECT  362.3 0 364.5 1478.4 ;
        RECT  286.7 1476.76 288.9 1478.4 ;
        RECT  286.7 0 288.9 1.64 ;
        RECT  286.7 0 288.9 1478.4 ;
        RECT  211.1 1476.76 213.3 1478.4 ;
        RECT  211.1 0 213.3 1.64 ;
        RECT  211.1 0 213.3 1478.4 ;
        RECT  135.5 1476.76 137.7 1478.4 ;
        RECT  135.5 0 137.7 1.64 ;
        RECT  135.5 0 137.7 1478.4 ;
        RECT  59.9 1476.76 62.1 1478.4 ;
        RECT  59.9 0 62.1 1.64 ;
        RECT  59.9 0 62.1 1478.4 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  9.6 0 2204.16 1478.4 ;
    LAYER Metal2 ;
     RECT  9.6 0 2204.16 1478.4 ;
    LAYER Metal3 ;
     RECT  9.6 0 2204.16 1478.4 ;
    LAYER Metal4 ;
     RECT  9.6 0 2204.16 1478.4 ;
    LAYER Metal5 ;
     RECT  9.6 0 2204.16 1478.4 ;
    LAYER TopMetal1 ;
     RECT  9.6 0 2204.16 1478.4 ;
  END
END trac
END LIBRARY

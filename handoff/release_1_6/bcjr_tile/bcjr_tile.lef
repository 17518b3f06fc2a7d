# generated-by: laypnr 0.25.0 source=a6fef608b6be
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bcjr_tile
  FOREIGN bcjr_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 38.448 BY 62.1 ;
  PIN cfg_ref[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.456 0 15.48 0.27 ;
    END
  END cfg_ref[0]
  PIN cfg_ref[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.896 0 16.92 0.27 ;
    END
  END cfg_ref[10]
  PIN cfg_ref[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.04 0 17.064 0.27 ;
    END
  END cfg_ref[11]
  PIN cfg_ref[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.184 0 17.208 0.27 ;
    END
  END cfg_ref[12]
  PIN cfg_ref[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.328 0 17.352 0.27 ;
    END
  END cfg_ref[13]
  PIN cfg_ref[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.472 0 17.496 0.27 ;
    END
  END cfg_ref[14]
  PIN cfg_ref[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.616 0 17.64 0.27 ;
    END
  END cfg_ref[15]
  PIN cfg_ref[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.76 0 17.784 0.27 ;
    END
  END cfg_ref[16]
  PIN cfg_ref[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.904 0 17.928 0.27 ;
    END
  END cfg_ref[17]
  PIN cfg_ref[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.048 0 18.072 0.27 ;
    END
  END cfg_ref[18]
  PIN cfg_ref[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.192 0 18.216 0.27 ;
    END
  END cfg_ref[19]
  PIN cfg_ref[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.6 0 15.624 0.27 ;
    END
  END cfg_ref[1]
  PIN cfg_ref[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.336 0 18.36 0.27 ;
    END
  END cfg_ref[20]
  PIN cfg_ref[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.48 0 18.504 0.27 ;
    END
  END cfg_ref[21]
  PIN cfg_ref[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.624 0 18.648 0.27 ;
    END
  END cfg_ref[22]
  PIN cfg_ref[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.768 0 18.792 0.27 ;
    END
  END cfg_ref[23]
  PIN cfg_ref[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.912 0 18.936 0.27 ;
    END
  END cfg_ref[24]
  PIN cfg_ref[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.056 0 19.08 0.27 ;
    END
  END cfg_ref[25]
  PIN cfg_ref[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.2 0 19.224 0.27 ;
    END
  END cfg_ref[26]
  PIN cfg_ref[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.344 0 19.368 0.27 ;
    END
  END cfg_ref[27]
  PIN cfg_ref[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.488 0 19.512 0.27 ;
    END
  END cfg_ref[28]
  PIN cfg_ref[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.632 0 19.656 0.27 ;
    END
  END cfg_ref[29]
  PIN cfg_ref[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.744 0 15.768 0.27 ;
    END
  END cfg_ref[2]
  PIN cfg_ref[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.776 0 19.8 0.27 ;
    END
  END cfg_ref[30]
  PIN cfg_ref[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.92 0 19.944 0.27 ;
    END
  END cfg_ref[31]
  PIN cfg_ref[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.064 0 20.088 0.27 ;
    END
  END cfg_ref[32]
  PIN cfg_ref[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.208 0 20.232 0.27 ;
    END
  END cfg_ref[33]
  PIN cfg_ref[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.352 0 20.376 0.27 ;
    END
  END cfg_ref[34]
  PIN cfg_ref[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.496 0 20.52 0.27 ;
    END
  END cfg_ref[35]
  PIN cfg_ref[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.64 0 20.664 0.27 ;
    END
  END cfg_ref[36]
  PIN cfg_ref[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.784 0 20.808 0.27 ;
    END
  END cfg_ref[37]
  PIN cfg_ref[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.928 0 20.952 0.27 ;
    END
  END cfg_ref[38]
  PIN cfg_ref[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.072 0 21.096 0.27 ;
    END
  END cfg_ref[39]
  PIN cfg_ref[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.888 0 15.912 0.27 ;
    END
  END cfg_ref[3]
  PIN cfg_ref[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.216 0 21.24 0.27 ;
    END
  END cfg_ref[40]
  PIN cfg_ref[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.36 0 21.384 0.27 ;
    END
  END cfg_ref[41]
  PIN cfg_ref[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.032 0 16.056 0.27 ;
    END
  END cfg_ref[4]
  PIN cfg_ref[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.176 0 16.2 0.27 ;
    END
  END cfg_ref[5]
  PIN cfg_ref[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.32 0 16.344 0.27 ;
    END
  END cfg_ref[6]
  PIN cfg_ref[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.464 0 16.488 0.27 ;
    END
  END cfg_ref[7]
  PIN cfg_ref[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.608 0 16.632 0.27 ;
    END
  END cfg_ref[8]
  PIN cfg_ref[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.752 0 16.776 0.27 ;
    END
  END cfg_ref[9]
  PIN cfg_shift[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.504 0 21.528 0.27 ;
    END
  END cfg_shift[0]
  PIN cfg_shift[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.648 0 21.672 0.27 ;
    END
  END cfg_shift[1]
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.376 0 23.4 0.27 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.808 0 23.832 0.27 ;
    END
  END core_rst_n
  PIN eng_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  22.608 0 22.626 0.27 ;
    END
  END eng_en
  PIN llr_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  24.912 0 24.93 0.27 ;
    END
  END llr_data[0]
  PIN llr_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  26.352 0 26.37 0.27 ;
    END
  END llr_data[10]
  PIN llr_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  26.496 0 26.514 0.27 ;
    END
  END llr_data[11]
  PIN llr_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  26.64 0 26.658 0.27 ;
    END
  END llr_data[12]
  PIN llr_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  26.784 0 26.802 0.27 ;
    END
  END llr_data[13]
  PIN llr_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  26.928 0 26.946 0.27 ;
    END
  END llr_data[14]
  PIN llr_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  27.072 0 27.09 0.27 ;
    END
  END llr_data[15]
  PIN llr_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  27.216 0 27.234 0.27 ;
    END
  END llr_data[16]
  PIN llr_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  27.36 0 27.378 0.27 ;
    END
  END llr_data[17]
  PIN llr_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  27.504 0 27.522 0.27 ;
    END
  END llr_data[18]
  PIN llr_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  27.648 0 27.666 0.27 ;
    END
  END llr_data[19]
  PIN llr_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  25.056 0 25.074 0.27 ;
    END
  END llr_data[1]
  PIN llr_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  27.792 0 27.81 0.27 ;
    END
  END llr_data[20]
  PIN llr_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  27.936 0 27.954 0.27 ;
    END
  END llr_data[21]
  PIN llr_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  28.08 0 28.098 0.27 ;
    END
  END llr_data[22]
  PIN llr_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  28.224 0 28.242 0.27 ;
    END
  END llr_data[23]
  PIN llr_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  28.368 0 28.386 0.27 ;
    END
  END llr_data[24]
  PIN llr_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  28.512 0 28.53 0.27 ;
    END
  END llr_data[25]
  PIN llr_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  28.656 0 28.674 0.27 ;
    END
  END llr_data[26]
  PIN llr_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  28.8 0 28.818 0.27 ;
    END
  END llr_data[27]
  PIN llr_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  28.944 0 28.962 0.27 ;
    END
  END llr_data[28]
  PIN llr_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  29.088 0 29.106 0.27 ;
    END
  END llr_data[29]
  PIN llr_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  25.2 0 25.218 0.27 ;
    END
  END llr_data[2]
  PIN llr_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  29.232 0 29.25 0.27 ;
    END
  END llr_data[30]
  PIN llr_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  29.376 0 29.394 0.27 ;
    END
  END llr_data[31]
  PIN llr_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  29.52 0 29.538 0.27 ;
    END
  END llr_data[32]
  PIN llr_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  29.664 0 29.682 0.27 ;
    END
  END llr_data[33]
  PIN llr_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  29.808 0 29.826 0.27 ;
    END
  END llr_data[34]
  PIN llr_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  29.952 0 29.97 0.27 ;
    END
  END llr_data[35]
  PIN llr_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  30.096 0 30.114 0.27 ;
    END
  END llr_data[36]
  PIN llr_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  30.24 0 30.258 0.27 ;
    END
  END llr_data[37]
  PIN llr_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  30.384 0 30.402 0.27 ;
    END
  END llr_data[38]
  PIN llr_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  30.528 0 30.546 0.27 ;
    END
  END llr_data[39]
  PIN llr_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  25.344 0 25.362 0.27 ;
    END
  END llr_data[3]
  PIN llr_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  30.672 0 30.69 0.27 ;
    END
  END llr_data[40]
  PIN llr_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  30.816 0 30.834 0.27 ;
    END
  END llr_data[41]
  PIN llr_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  30.96 0 30.978 0.27 ;
    END
  END llr_data[42]
  PIN llr_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  31.104 0 31.122 0.27 ;
    END
  END llr_data[43]
  PIN llr_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  31.248 0 31.266 0.27 ;
    END
  END llr_data[44]
  PIN llr_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  31.392 0 31.41 0.27 ;
    END
  END llr_data[45]
  PIN llr_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  31.536 0 31.554 0.27 ;
    END
  END llr_data[46]
  PIN llr_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  31.68 0 31.698 0.27 ;
    END
  END llr_data[47]
  PIN llr_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  31.824 0 31.842 0.27 ;
    END
  END llr_data[48]
  PIN llr_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  31.968 0 31.986 0.27 ;
    END
  END llr_data[49]
  PIN llr_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  25.488 0 25.506 0.27 ;
    END
  END llr_data[4]
  PIN llr_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  32.112 0 32.13 0.27 ;
    END
  END llr_data[50]
  PIN llr_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  32.256 0 32.274 0.27 ;
    END
  END llr_data[51]
  PIN llr_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  32.4 0 32.418 0.27 ;
    END
  END llr_data[52]
  PIN llr_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  32.544 0 32.562 0.27 ;
    END
  END llr_data[53]
  PIN llr_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  32.688 0 32.706 0.27 ;
    END
  END llr_data[54]
  PIN llr_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  32.832 0 32.85 0.27 ;
    END
  END llr_data[55]
  PIN llr_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  32.976 0 32.994 0.27 ;
    END
  END llr_data[56]
  PIN llr_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  33.12 0 33.138 0.27 ;
    END
  END llr_data[57]
  PIN llr_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  33.264 0 33.282 0.27 ;
    END
  END llr_data[58]
  PIN llr_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  33.408 0 33.426 0.27 ;
    END
  END llr_data[59]
  PIN llr_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  25.632 0 25.65 0.27 ;
    END
  END llr_data[5]
  PIN llr_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  33.552 0 33.57 0.27 ;
    END
  END llr_data[60]
  PIN llr_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  33.696 0 33.714 0.27 ;
    END
  END llr_data[61]
  PIN llr_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  33.84 0 33.858 0.27 ;
    END
  END llr_data[62]
  PIN llr_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  33.984 0 34.002 0.27 ;
    END
  END llr_data[63]
  PIN llr_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  34.128 0 34.146 0.27 ;
    END
  END llr_data[64]
  PIN llr_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  34.272 0 34.29 0.27 ;
    END
  END llr_data[65]
  PIN llr_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  34.416 0 34.434 0.27 ;
    END
  END llr_data[66]
  PIN llr_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  34.56 0 34.578 0.27 ;
    END
  END llr_data[67]
  PIN llr_data[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  34.704 0 34.722 0.27 ;
    END
  END llr_data[68]
  PIN llr_data[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  34.848 0 34.866 0.27 ;
    END
  END llr_data[69]
  PIN llr_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  25.776 0 25.794 0.27 ;
    END
  END llr_data[6]
  PIN llr_data[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  34.992 0 35.01 0.27 ;
    END
  END llr_data[70]
  PIN llr_data[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  35.136 0 35.154 0.27 ;
    END
  END llr_data[71]
  PIN llr_data[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  35.28 0 35.298 0.27 ;
    END
  END llr_data[72]
  PIN llr_data[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  35.424 0 35.442 0.27 ;
    END
  END llr_data[73]
  PIN llr_data[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  35.568 0 35.586 0.27 ;
    END
  END llr_data[74]
  PIN llr_data[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  35.712 0 35.73 0.27 ;
    END
  END llr_data[75]
  PIN llr_data[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  35.856 0 35.874 0.27 ;
    END
  END llr_data[76]
  PIN llr_data[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  36 0 36.018 0.27 ;
    END
  END llr_data[77]
  PIN llr_data[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  36.144 0 36.162 0.27 ;
    END
  END llr_data[78]
  PIN llr_data[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  36.288 0 36.306 0.27 ;
    END
  END llr_data[79]
  PIN llr_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  25.92 0 25.938 0.27 ;
    END
  END llr_data[7]
  PIN llr_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  26.064 0 26.082 0.27 ;
    END
  END llr_data[8]
  PIN llr_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  26.208 0 26.226 0.27 ;
    END
  END llr_data[9]
  PIN llr_tag[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  36.432 0 36.45 0.27 ;
    END
  END llr_tag[0]
  PIN llr_tag[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  36.576 0 36.594 0.27 ;
    END
  END llr_tag[1]
  PIN llr_tag[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  36.72 0 36.738 0.27 ;
    END
  END llr_tag[2]
  PIN llr_tag[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  36.864 0 36.882 0.27 ;
    END
  END llr_tag[3]
  PIN llr_tag[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  37.008 0 37.026 0.27 ;
    END
  END llr_tag[4]
  PIN llr_tag[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  37.152 0 37.17 0.27 ;
    END
  END llr_tag[5]
  PIN llr_tag[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  37.296 0 37.314 0.27 ;
    END
  END llr_tag[6]
  PIN llr_tag[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  37.44 0 37.458 0.27 ;
    END
  END llr_tag[7]
  PIN llr_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  37.584 0 37.602 0.27 ;
    END
  END llr_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  22.752 0 22.77 0.27 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  22.896 0 22.914 0.27 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  23.04 0 23.058 0.27 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  23.184 0 23.202 0.27 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  23.328 0 23.346 0.27 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  37.728 0 37.746 0.27 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  37.872 0 37.89 0.27 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  38.016 0 38.034 0.27 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  38.16 0 38.178 0.27 ;
    END
  END scan_out[3]
  PIN seg_abort
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.08 0 22.104 0.27 ;
    END
  END seg_abort
  PIN seg_beat[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.792 0 21.816 0.27 ;
    END
  END seg_beat[0]
  PIN seg_beat[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.936 0 21.96 0.27 ;
    END
  END seg_beat[1]
  PIN seg_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.48 0 0.504 0.27 ;
    END
  END seg_data[0]
  PIN seg_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.92 0 1.944 0.27 ;
    END
  END seg_data[10]
  PIN seg_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.064 0 2.088 0.27 ;
    END
  END seg_data[11]
  PIN seg_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.208 0 2.232 0.27 ;
    END
  END seg_data[12]
  PIN seg_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.352 0 2.376 0.27 ;
    END
  END seg_data[13]
  PIN seg_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.496 0 2.52 0.27 ;
    END
  END seg_data[14]
  PIN seg_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.64 0 2.664 0.27 ;
    END
  END seg_data[15]
  PIN seg_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.784 0 2.808 0.27 ;
    END
  END seg_data[16]
  PIN seg_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.928 0 2.952 0.27 ;
    END
  END seg_data[17]
  PIN seg_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.072 0 3.096 0.27 ;
    END
  END seg_data[18]
  PIN seg_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.216 0 3.24 0.27 ;
    END
  END seg_data[19]
  PIN seg_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.624 0 0.648 0.27 ;
    END
  END seg_data[1]
  PIN seg_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.36 0 3.384 0.27 ;
    END
  END seg_data[20]
  PIN seg_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.504 0 3.528 0.27 ;
    END
  END seg_data[21]
  PIN seg_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.648 0 3.672 0.27 ;
    END
  END seg_data[22]
  PIN seg_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.792 0 3.816 0.27 ;
    END
  END seg_data[23]
  PIN seg_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.936 0 3.96 0.27 ;
    END
  END seg_data[24]
  PIN seg_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.08 0 4.104 0.27 ;
    END
  END seg_data[25]
  PIN seg_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.224 0 4.248 0.27 ;
    END
  END seg_data[26]
  PIN seg_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.368 0 4.392 0.27 ;
    END
  END seg_data[27]
  PIN seg_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.512 0 4.536 0.27 ;
    END
  END seg_data[28]
  PIN seg_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.656 0 4.68 0.27 ;
    END
  END seg_data[29]
  PIN seg_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.768 0 0.792 0.27 ;
    END
  END seg_data[2]
  PIN seg_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.8 0 4.824 0.27 ;
    END
  END seg_data[30]
  PIN seg_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.944 0 4.968 0.27 ;
    END
  END seg_data[31]
  PIN seg_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.088 0 5.112 0.27 ;
    END
  END seg_data[32]
  PIN seg_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.232 0 5.256 0.27 ;
    END
  END seg_data[33]
  PIN seg_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.376 0 5.4 0.27 ;
    END
  END seg_data[34]
  PIN seg_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.52 0 5.544 0.27 ;
    END
  END seg_data[35]
  PIN seg_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.664 0 5.688 0.27 ;
    END
  END seg_data[36]
  PIN seg_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.808 0 5.832 0.27 ;
    END
  END seg_data[37]
  PIN seg_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.952 0 5.976 0.27 ;
    END
  END seg_data[38]
  PIN seg_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.096 0 6.12 0.27 ;
    END
  END seg_data[39]
  PIN seg_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.912 0 0.936 0.27 ;
    END
  END seg_data[3]
  PIN seg_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.24 0 6.264 0.27 ;
    END
  END seg_data[40]
  PIN seg_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.384 0 6.408 0.27 ;
    END
  END seg_data[41]
  PIN seg_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.528 0 6.552 0.27 ;
    END
  END seg_data[42]
  PIN seg_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.672 0 6.696 0.27 ;
    END
  END seg_data[43]
  PIN seg_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.816 0 6.84 0.27 ;
    END
  END seg_data[44]
  PIN seg_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.96 0 6.984 0.27 ;
    END
  END seg_data[45]
  PIN seg_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.104 0 7.128 0.27 ;
    END
  END seg_data[46]
  PIN seg_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.248 0 7.272 0.27 ;
    END
  END seg_data[47]
  PIN seg_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.392 0 7.416 0.27 ;
    END
  END seg_data[48]
  PIN seg_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.536 0 7.56 0.27 ;
    END
  END seg_data[49]
  PIN seg_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.056 0 1.08 0.27 ;
    END
  END seg_data[4]
  PIN seg_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.68 0 7.704 0.27 ;
    END
  END seg_data[50]
  PIN seg_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.824 0 7.848 0.27 ;
    END
  END seg_data[51]
  PIN seg_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.968 0 7.992 0.27 ;
    END
  END seg_data[52]
  PIN seg_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.112 0 8.136 0.27 ;
    END
  END seg_data[53]
  PIN seg_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.256 0 8.28 0.27 ;
    END
  END seg_data[54]
  PIN seg_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.4 0 8.424 0.27 ;
    END
  END seg_data[55]
  PIN seg_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.544 0 8.568 0.27 ;
    END
  END seg_data[56]
  PIN seg_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.688 0 8.712 0.27 ;
    END
  END seg_data[57]
  PIN seg_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.832 0 8.856 0.27 ;
    END
  END seg_data[58]
  PIN seg_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.976 0 9 0.27 ;
    END
  END seg_data[59]
  PIN seg_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.2 0 1.224 0.27 ;
    END
  END seg_data[5]
  PIN seg_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.12 0 9.144 0.27 ;
    END
  END seg_data[60]
  PIN seg_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.264 0 9.288 0.27 ;
    END
  END seg_data[61]
  PIN seg_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.408 0 9.432 0.27 ;
    END
  END seg_data[62]
  PIN seg_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.552 0 9.576 0.27 ;
    END
  END seg_data[63]
  PIN seg_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.696 0 9.72 0.27 ;
    END
  END seg_data[64]
  PIN seg_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.84 0 9.864 0.27 ;
    END
  END seg_data[65]
  PIN seg_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.984 0 10.008 0.27 ;
    END
  END seg_data[66]
  PIN seg_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.128 0 10.152 0.27 ;
    END
  END seg_data[67]
  PIN seg_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.272 0 10.296 0.27 ;
    END
  END seg_data[68]
  PIN seg_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.416 0 10.44 0.27 ;
    END
  END seg_data[69]
  PIN seg_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.344 0 1.368 0.27 ;
    END
  END seg_data[6]
  PIN seg_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.56 0 10.584 0.27 ;
    END
  END seg_data[70]
  PIN seg_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.704 0 10.728 0.27 ;
    END
  END seg_data[71]
  PIN seg_data[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.848 0 10.872 0.27 ;
    END
  END seg_data[72]
  PIN seg_data[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.992 0 11.016 0.27 ;
    END
  END seg_data[73]
  PIN seg_data[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.136 0 11.16 0.27 ;
    END
  END seg_data[74]
  PIN seg_data[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.28 0 11.304 0.27 ;
    END
  END seg_data[75]
  PIN seg_data[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.424 0 11.448 0.27 ;
    END
  END seg_data[76]
  PIN seg_data[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.568 0 11.592 0.27 ;
    END
  END seg_data[77]
  PIN seg_data[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.712 0 11.736 0.27 ;
    END
  END seg_data[78]
  PIN seg_data[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.856 0 11.88 0.27 ;
    END
  END seg_data[79]
  PIN seg_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.488 0 1.512 0.27 ;
    END
  END seg_data[7]
  PIN seg_data[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12 0 12.024 0.27 ;
    END
  END seg_data[80]
  PIN seg_data[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.144 0 12.168 0.27 ;
    END
  END seg_data[81]
  PIN seg_data[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.288 0 12.312 0.27 ;
    END
  END seg_data[82]
  PIN seg_data[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.432 0 12.456 0.27 ;
    END
  END seg_data[83]
  PIN seg_data[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.576 0 12.6 0.27 ;
    END
  END seg_data[84]
  PIN seg_data[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.72 0 12.744 0.27 ;
    END
  END seg_data[85]
  PIN seg_data[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.864 0 12.888 0.27 ;
    END
  END seg_data[86]
  PIN seg_data[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.008 0 13.032 0.27 ;
    END
  END seg_data[87]
  PIN seg_data[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.152 0 13.176 0.27 ;
    END
  END seg_data[88]
  PIN seg_data[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.296 0 13.32 0.27 ;
    END
  END seg_data[89]
  PIN seg_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.632 0 1.656 0.27 ;
    END
  END seg_data[8]
  PIN seg_data[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.44 0 13.464 0.27 ;
    END
  END seg_data[90]
  PIN seg_data[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.584 0 13.608 0.27 ;
    END
  END seg_data[91]
  PIN seg_data[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.728 0 13.752 0.27 ;
    END
  END seg_data[92]
  PIN seg_data[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.872 0 13.896 0.27 ;
    END
  END seg_data[93]
  PIN seg_data[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.016 0 14.04 0.27 ;
    END
  END seg_data[94]
  PIN seg_data[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.16 0 14.184 0.27 ;
    END
  END seg_data[95]
  PIN seg_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.776 0 1.8 0.27 ;
    END
  END seg_data[9]
  PIN seg_sel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  22.464 0 22.482 0.27 ;
    END
  END seg_sel
  PIN seg_tag[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.304 0 14.328 0.27 ;
    END
  END seg_tag[0]
  PIN seg_tag[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.448 0 14.472 0.27 ;
    END
  END seg_tag[1]
  PIN seg_tag[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.592 0 14.616 0.27 ;
    END
  END seg_tag[2]
  PIN seg_tag[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.736 0 14.76 0.27 ;
    END
  END seg_tag[3]
  PIN seg_tag[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.88 0 14.904 0.27 ;
    END
  END seg_tag[4]
  PIN seg_tag[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.024 0 15.048 0.27 ;
    END
  END seg_tag[5]
  PIN seg_tag[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.168 0 15.192 0.27 ;
    END
  END seg_tag[6]
  PIN seg_tag[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.312 0 15.336 0.27 ;
    END
  END seg_tag[7]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  36.516 3.3 36.636 4.07 ;
        RECT  36.516 5.96 36.636 6.73 ;
        RECT  36.516 8.66 36.636 9.43 ;
        RECT  36.516 11.36 36.636 12.13 ;
        RECT  36.516 14.06 36.636 14.83 ;
        RECT  36.516 16.76 36.636 17.53 ;
        RECT  36.516 19.46 36.636 20.23 ;
        RECT  36.516 22.16 36.636 22.93 ;
        RECT  36.516 24.86 36.636 25.63 ;
        RECT  36.516 27.56 36.636 28.33 ;
        RECT  36.516 30.26 36.636 31.03 ;
        RECT  36.516 32.96 36.636 33.73 ;
        RECT  36.516 35.66 36.636 36.43 ;
        RECT  36.516 38.36 36.636 39.13 ;
        RECT  36.516 41.06 36.636 41.83 ;
        RECT  36.516 43.76 36.636 44.53 ;
        RECT  36.516 46.46 36.636 47.23 ;
        RECT  36.516 49.16 36.636 49.93 ;
        RECT  36.516 51.86 36.636 52.63 ;
        RECT  36.516 54.56 36.636 55.33 ;
        RECT  36.516 57.26 36.636 58.03 ;
        RECT  36.516 59.96 36.636 60.73 ;
        RECT  29.604 3.3 29.724 4.07 ;
        RECT  29.604 5.96 29.724 6.73 ;
        RECT  29.604 8.66 29.724 9.43 ;
        RECT  29.604 11.36 29.724 12.13 ;
        RECT  29.604 14.06 29.724 14.83 ;
        RECT  29.604 16.76 29.724 17.53 ;
        RECT  29.604 19.46 29.724 20.23 ;
        RECT  29.604 22.16 29.724 22.93 ;
        RECT  29.604 24.86 29.724 25.63 ;
        RECT  29.604 27.56 29.724 28.33 ;
        RECT  29.604 30.26 29.724 31.03 ;
        RECT  29.604 32.96 29.724 33.73 ;
        RECT  29.604 35.66 29.724 36.43 ;
        RECT  29.604 38.36 29.724 39.13 ;
        RECT  29.604 41.06 29.724 41.83 ;
        RECT  29.604 43.76 29.724 44.53 ;
        RECT  29.604 46.46 29.724 47.23 ;
        RECT  29.604 49.16 29.724 49.93 ;
        RECT  29.604 51.86 29.724 52.63 ;
        RECT  29.604 54.56 29.724 55.33 ;
        RECT  29.604 57.26 29.724 58.03 ;
        RECT  29.604 59.96 29.724 60.73 ;
        RECT  22.692 3.3 22.812 4.07 ;
        RECT  22.692 5.96 22.812 6.73 ;
        RECT  22.692 8.66 22.812 9.43 ;
        RECT  22.692 11.36 22.812 12.13 ;
        RECT  22.692 14.06 22.812 14.83 ;
        RECT  22.692 16.76 22.812 17.53 ;
        RECT  22.692 19.46 22.812 20.23 ;
        RECT  22.692 22.16 22.812 22.93 ;
        RECT  22.692 24.86 22.812 25.63 ;
        RECT  22.692 27.56 22.812 28.33 ;
        RECT  22.692 30.26 22.812 31.03 ;
        RECT  22.692 32.96 22.812 33.73 ;
        RECT  22.692 35.66 22.812 36.43 ;
        RECT  22.692 38.36 22.812 39.13 ;
        RECT  22.692 41.06 22.812 41.83 ;
        RECT  22.692 43.76 22.812 44.53 ;
        RECT  22.692 46.46 22.812 47.23 ;
        RECT  22.692 49.16 22.812 49.93 ;
        RECT  22.692 51.86 22.812 52.63 ;
        RECT  22.692 54.56 22.812 55.33 ;
        RECT  22.692 57.26 22.812 58.03 ;
        RECT  22.692 59.96 22.812 60.73 ;
        RECT  15.78 3.3 15.9 4.07 ;
        RECT  15.78 5.96 15.9 6.73 ;
        RECT  15.78 8.66 15.9 9.43 ;
        RECT  15.78 11.36 15.9 12.13 ;
        RECT  15.78 14.06 15.9 14.83 ;
        RECT  15.78 16.76 15.9 17.53 ;
        RECT  15.78 19.46 15.9 20.23 ;
        RECT  15.78 22.16 15.9 22.93 ;
        RECT  15.78 24.86 15.9 25.63 ;
        RECT  15.78 27.56 15.9 28.33 ;
        RECT  15.78 30.26 15.9 31.03 ;
        RECT  15.78 32.96 15.9 33.73 ;
        RECT  15.78 35.66 15.9 36.43 ;
        RECT  15.78 38.36 15.9 39.13 ;
        RECT  15.78 41.06 15.9 41.83 ;
        RECT  15.78 43.76 15.9 44.53 ;
        RECT  15.78 46.46 15.9 47.23 ;
        RECT  15.78 49.16 15.9 49.93 ;
        RECT  15.78 51.86 15.9 52.63 ;
        RECT  15.78 54.56 15.9 55.33 ;
        RECT  15.78 57.26 15.9 58.03 ;
        RECT  15.78 59.96 15.9 60.73 ;
        RECT  8.868 3.3 8.988 4.07 ;
        RECT  8.868 5.96 8.988 6.73 ;
        RECT  8.868 8.66 8.988 9.43 ;
        RECT  8.868 11.36 8.988 12.13 ;
        RECT  8.868 14.06 8.988 14.83 ;
        RECT  8.868 16.76 8.988 17.53 ;
        RECT  8.868 19.46 8.988 20.23 ;
        RECT  8.868 22.16 8.988 22.93 ;
        RECT  8.868 24.86 8.988 25.63 ;
        RECT  8.868 27.56 8.988 28.33 ;
        RECT  8.868 30.26 8.988 31.03 ;
        RECT  8.868 32.96 8.988 33.73 ;
        RECT  8.868 35.66 8.988 36.43 ;
        RECT  8.868 38.36 8.988 39.13 ;
        RECT  8.868 41.06 8.988 41.83 ;
        RECT  8.868 43.76 8.988 44.53 ;
        RECT  8.868 46.46 8.988 47.23 ;
        RECT  8.868 49.16 8.988 49.93 ;
        RECT  8.868 51.86 8.988 52.63 ;
        RECT  8.868 54.56 8.988 55.33 ;
        RECT  8.868 57.26 8.988 58.03 ;
        RECT  8.868 59.96 8.988 60.73 ;
        RECT  1.956 3.3 2.076 4.07 ;
        RECT  1.956 5.96 2.076 6.73 ;
        RECT  1.956 8.66 2.076 9.43 ;
        RECT  1.956 11.36 2.076 12.13 ;
        RECT  1.956 14.06 2.076 14.83 ;
        RECT  1.956 16.76 2.076 17.53 ;
        RECT  1.956 19.46 2.076 20.23 ;
        RECT  1.956 22.16 2.076 22.93 ;
        RECT  1.956 24.86 2.076 25.63 ;
        RECT  1.956 27.56 2.076 28.33 ;
        RECT  1.956 30.26 2.076 31.03 ;
        RECT  1.956 32.96 2.076 33.73 ;
        RECT  1.956 35.66 2.076 36.43 ;
        RECT  1.956 38.36 2.076 39.13 ;
        RECT  1.956 41.06 2.076 41.83 ;
        RECT  1.956 43.76 2.076 44.53 ;
        RECT  1.956 46.46 2.076 47.23 ;
        RECT  1.956 49.16 2.076 49.93 ;
        RECT  1.956 51.86 2.076 52.63 ;
        RECT  1.956 54.56 2.076 55.33 ;
        RECT  1.956 57.26 2.076 58.03 ;
        RECT  1.956 59.96 2.076 60.73 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  36.324 3.3 36.444 4.07 ;
        RECT  36.324 5.96 36.444 6.73 ;
        RECT  36.324 8.66 36.444 9.43 ;
        RECT  36.324 11.36 36.444 12.13 ;
        RECT  36.324 14.06 36.444 14.83 ;
        RECT  36.324 16.76 36.444 17.53 ;
        RECT  36.324 19.46 36.444 20.23 ;
        RECT  36.324 22.16 36.444 22.93 ;
        RECT  36.324 24.86 36.444 25.63 ;
        RECT  36.324 27.56 36.444 28.33 ;
        RECT  36.324 30.26 36.444 31.03 ;
        RECT  36.324 32.96 36.444 33.73 ;
        RECT  36.324 35.66 36.444 36.43 ;
        RECT  36.324 38.36 36.444 39.13 ;
        RECT  36.324 41.06 36.444 41.83 ;
        RECT  36.324 43.76 36.444 44.53 ;
        RECT  36.324 46.46 36.444 47.23 ;
        RECT  36.324 49.16 36.444 49.93 ;
        RECT  36.324 51.86 36.444 52.63 ;
        RECT  36.324 54.56 36.444 55.33 ;
        RECT  36.324 57.26 36.444 58.03 ;
        RECT  36.324 59.96 36.444 60.73 ;
        RECT  29.412 3.3 29.532 4.07 ;
        RECT  29.412 5.96 29.532 6.73 ;
        RECT  29.412 8.66 29.532 9.43 ;
        RECT  29.412 11.36 29.532 12.13 ;
        RECT  29.412 14.06 29.532 14.83 ;
        RECT  29.412 16.76 29.532 17.53 ;
        RECT  29.412 19.46 29.532 20.23 ;
        RECT  29.412 22.16 29.532 22.93 ;
        RECT  29.412 24.86 29.532 25.63 ;
        RECT  29.412 27.56 29.532 28.33 ;
        RECT  29.412 30.26 29.532 31.03 ;
        RECT  29.412 32.96 29.532 33.73 ;
        RECT  29.412 35.66 29.532 36.43 ;
        RECT  29.412 38.36 29.532 39.13 ;
        RECT  29.412 41.06 29.532 41.83 ;
        RECT  29.412 43.76 29.532 44.53 ;
        RECT  29.412 46.46 29.532 47.23 ;
        RECT  29.412 49.16 29.532 49.93 ;
        RECT  29.412 51.86 29.532 52.63 ;
        RECT  29.412 54.56 29.532 55.33 ;
        RECT  29.412 57.26 29.532 58.03 ;
        RECT  29.412 59.96 29.532 60.73 ;
        RECT  22.5 3.3 22.62 4.07 ;
        RECT  22.5 5.96 22.62 6.73 ;
        RECT  22.5 8.66 22.62 9.43 ;
        RECT  22.5 11.36 22.62 12.13 ;
        RECT  22.5 14.06 22.62 14.83 ;
        RECT  22.5 16.76 22.62 17.53 ;
        RECT  22.5 19.46 22.62 20.23 ;
        RECT  22.5 22.16 22.62 22.93 ;
        RECT  22.5 24.86 22.62 25.63 ;
        RECT  22.5 27.56 22.62 28.33 ;
        RECT  22.5 30.26 22.62 31.03 ;
        RECT  22.5 32.96 22.62 33.73 ;
        RECT  22.5 35.66 22.62 36.43 ;
        RECT  22.5 38.36 22.62 39.13 ;
        RECT  22.5 41.06 22.62 41.83 ;
        RECT  22.5 43.76 22.62 44.53 ;
        RECT  22.5 46.46 22.62 47.23 ;
        RECT  22.5 49.16 22.62 49.93 ;
        RECT  22.5 51.86 22.62 52.63 ;
        RECT  22.5 54.56 22.62 55.33 ;
        RECT  22.5 57.26 22.62 58.03 ;
        RECT  22.5 59.96 22.62 60.73 ;
        RECT  15.588 3.3 15.708 4.07 ;
        RECT  15.588 5.96 15.708 6.73 ;
        RECT  15.588 8.66 15.708 9.43 ;
        RECT  15.588 11.36 15.708 12.13 ;
        RECT  15.588 14.06 15.708 14.83 ;
        RECT  15.588 16.76 15.708 17.53 ;
        RECT  15.588 19.46 15.708 20.23 ;
        RECT  15.588 22.16 15.708 22.93 ;
        RECT  15.588 24.86 15.708 25.63 ;
        RECT  15.588 27.56 15.708 28.33 ;
        RECT  15.588 30.26 15.708 31.03 ;
        RECT  15.588 32.96 15.708 33.73 ;
        RECT  15.588 35.66 15.708 36.43 ;
        RECT  15.588 38.36 15.708 39.13 ;
        RECT  15.588 41.06 15.708 41.83 ;
        RECT  15.588 43.76 15.708 44.53 ;
        RECT  15.588 46.46 15.708 47.23 ;
        RECT  15.588 49.16 15.708 49.93 ;
        RECT  15.588 51.86 15.708 52.63 ;
        RECT  15.588 54.56 15.708 55.33 ;
        RECT  15.588 57.26 15.708 58.03 ;
        RECT  15.588 59.96 15.708 60.73 ;
        RECT  8.676 3.3 8.796 4.07 ;
        RECT  8.676 5.96 8.796 6.73 ;
        RECT  8.676 8.66 8.796 9.43 ;
        RECT  8.676 11.36 8.796 12.13 ;
        RECT  8.676 14.06 8.796 14.83 ;
        RECT  8.676 16.76 8.796 17.53 ;
        RECT  8.676 19.46 8.796 20.23 ;
        RECT  8.676 22.16 8.796 22.93 ;
        RECT  8.676 24.86 8.796 25.63 ;
        RECT  8.676 27.56 8.796 28.33 ;
        RECT  8.676 30.26 8.796 31.03 ;
        RECT  8.676 32.96 8.796 33.73 ;
        RECT  8.676 35.66 8.796 36.43 ;
        RECT  8.676 38.36 8.796 39.13 ;
        RECT  8.676 41.06 8.796 41.83 ;
        RECT  8.676 43.76 8.796 44.53 ;
        RECT  8.676 46.46 8.796 47.23 ;
        RECT  8.676 49.16 8.796 49.93 ;
        RECT  8.676 51.86 8.796 52.63 ;
        RECT  8.676 54.56 8.796 55.33 ;
        RECT  8.676 57.26 8.796 58.03 ;
        RECT  8.676 59.96 8.796 60.73 ;
        RECT  1.764 3.3 1.884 4.07 ;
        RECT  1.764 5.96 1.884 6.73 ;
        RECT  1.764 8.66 1.884 9.43 ;
        RECT  1.764 11.36 1.884 12.13 ;
        RECT  1.764 14.06 1.884 14.83 ;
        RECT  1.764 16.76 1.884 17.53 ;
        RECT  1.764 19.46 1.884 20.23 ;
        RECT  1.764 22.16 1.884 22.93 ;
        RECT  1.764 24.86 1.884 25.63 ;
        RECT  1.764 27.56 1.884 28.33 ;
        RECT  1.764 30.26 1.884 31.03 ;
        RECT  1.764 32.96 1.884 33.73 ;
        RECT  1.764 35.66 1.884 36.43 ;
        RECT  1.764 38.36 1.884 39.13 ;
        RECT  1.764 41.06 1.884 41.83 ;
        RECT  1.764 43.76 1.884 44.53 ;
        RECT  1.764 46.46 1.884 47.23 ;
        RECT  1.764 49.16 1.884 49.93 ;
        RECT  1.764 51.86 1.884 52.63 ;
        RECT  1.764 54.56 1.884 55.33 ;
        RECT  1.764 57.26 1.884 58.03 ;
        RECT  1.764 59.96 1.884 60.73 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 38.448 62.1 ;
    LAYER LVTP ;
     RECT  0 0 38.448 62.1 ;
    LAYER RVTN ;
     RECT  0 0 38.448 62.1 ;
    LAYER RVTP ;
     RECT  0 0 38.448 62.1 ;
    LAYER SLVTN ;
     RECT  0 0 38.448 62.1 ;
    LAYER SLVTP ;
     RECT  0 0 38.448 62.1 ;
    LAYER M1 ;
     RECT  0 0 38.448 62.1 ;
    LAYER M2 ;
     RECT  0 0 38.448 62.1 ;
    LAYER M3 ;
     RECT  0 0 38.448 62.1 ;
    LAYER M4 ;
     RECT  0 0 38.448 62.1 ;
    LAYER M5 ;
     RECT  0 0 38.448 62.1 ;
  END
END bcjr_tile
END LIBRARY

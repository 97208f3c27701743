# Abstract of the thermal and supply sensor, written by generate.tcl in this folder
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pvt_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN pvt_sensor 0 0 ;
  SIZE 24.000 BY 30.000 ;
  SYMMETRY X Y ;
  PIN temp_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.400 0.000 2.424 0.240 ;
    END
  END temp_code[0]
  PIN temp_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.360 0.000 3.384 0.240 ;
    END
  END temp_code[1]
  PIN temp_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.320 0.000 4.344 0.240 ;
    END
  END temp_code[2]
  PIN temp_code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.280 0.000 5.304 0.240 ;
    END
  END temp_code[3]
  PIN temp_code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.240 0.000 6.264 0.240 ;
    END
  END temp_code[4]
  PIN temp_code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.200 0.000 7.224 0.240 ;
    END
  END temp_code[5]
  PIN temp_code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.160 0.000 8.184 0.240 ;
    END
  END temp_code[6]
  PIN temp_code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.120 0.000 9.144 0.240 ;
    END
  END temp_code[7]
  PIN temp_code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.080 0.000 10.104 0.240 ;
    END
  END temp_code[8]
  PIN temp_code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.040 0.000 11.064 0.240 ;
    END
  END temp_code[9]
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 12.000 0.000 12.024 0.240 ;
    END
  END clk
  PIN volt_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.960 0.000 12.984 0.240 ;
    END
  END volt_code[0]
  PIN volt_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.920 0.000 13.944 0.240 ;
    END
  END volt_code[1]
  PIN volt_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.880 0.000 14.904 0.240 ;
    END
  END volt_code[2]
  PIN volt_code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.840 0.000 15.864 0.240 ;
    END
  END volt_code[3]
  PIN volt_code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.800 0.000 16.824 0.240 ;
    END
  END volt_code[4]
  PIN volt_code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.760 0.000 17.784 0.240 ;
    END
  END volt_code[5]
  PIN volt_code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.720 0.000 18.744 0.240 ;
    END
  END volt_code[6]
  PIN volt_code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.680 0.000 19.704 0.240 ;
    END
  END volt_code[7]
  PIN volt_code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.640 0.000 20.664 0.240 ;
    END
  END volt_code[8]
  PIN volt_code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.600 0.000 21.624 0.240 ;
    END
  END volt_code[9]
  PIN VDD_SENSOR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 7.744 24.000 8.288 ;
        RECT 0.000 15.744 24.000 16.288 ;
        RECT 0.000 23.744 24.000 24.288 ;
    END
  END VDD_SENSOR
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.000 3.712 24.000 4.256 ;
        RECT 0.000 11.712 24.000 12.256 ;
        RECT 0.000 19.712 24.000 20.256 ;
        RECT 0.000 27.712 24.000 28.256 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 24.000 30.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 24.000 30.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 24.000 30.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 24.000 30.000 ;
    LAYER M5 ;
      RECT 0.000 0.312 24.000 30.000 ;
      RECT 0.000 0.000 2.328 0.312 ;
      RECT 2.496 0.000 3.288 0.312 ;
      RECT 3.456 0.000 4.248 0.312 ;
      RECT 4.416 0.000 5.208 0.312 ;
      RECT 5.376 0.000 6.168 0.312 ;
      RECT 6.336 0.000 7.128 0.312 ;
      RECT 7.296 0.000 8.088 0.312 ;
      RECT 8.256 0.000 9.048 0.312 ;
      RECT 9.216 0.000 10.008 0.312 ;
      RECT 10.176 0.000 10.968 0.312 ;
      RECT 11.136 0.000 11.928 0.312 ;
      RECT 12.096 0.000 12.888 0.312 ;
      RECT 13.056 0.000 13.848 0.312 ;
      RECT 14.016 0.000 14.808 0.312 ;
      RECT 14.976 0.000 15.768 0.312 ;
      RECT 15.936 0.000 16.728 0.312 ;
      RECT 16.896 0.000 17.688 0.312 ;
      RECT 17.856 0.000 18.648 0.312 ;
      RECT 18.816 0.000 19.608 0.312 ;
      RECT 19.776 0.000 20.568 0.312 ;
      RECT 20.736 0.000 21.528 0.312 ;
      RECT 21.696 0.000 24.000 0.312 ;
  END
END pvt_sensor

END LIBRARY

# Written from the sensor sheet in the Tsavorite-FCS requirements, section Hard IP.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO thermal_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN thermal_sensor 0 0 ;
  SIZE 19.980 BY 19.980 ;
  SYMMETRY X Y ;
  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.664 0.240 5.688 ;
    END
  END code[0]
  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.240 0.240 6.264 ;
    END
  END code[1]
  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.816 0.240 6.840 ;
    END
  END code[2]
  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.392 0.240 7.416 ;
    END
  END code[3]
  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.968 0.240 7.992 ;
    END
  END code[4]
  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.544 0.240 8.568 ;
    END
  END code[5]
  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.120 0.240 9.144 ;
    END
  END code[6]
  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.696 0.240 9.720 ;
    END
  END code[7]
  PIN code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.272 0.240 10.296 ;
    END
  END code[8]
  PIN code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.848 0.240 10.872 ;
    END
  END code[9]
  PIN code[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.424 0.240 11.448 ;
    END
  END code[10]
  PIN code[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.000 0.240 12.024 ;
    END
  END code[11]
  PIN valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.576 0.240 12.600 ;
    END
  END valid
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.152 0.240 13.176 ;
    END
  END clk
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.728 0.240 13.752 ;
    END
  END enable
  PIN select
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.304 0.240 14.328 ;
    END
  END select
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 2.160 0.000 2.664 19.980 ;
        RECT 6.960 0.000 7.464 19.980 ;
        RECT 11.760 0.000 12.264 19.980 ;
        RECT 16.560 0.000 17.064 19.980 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 4.560 0.000 5.064 19.980 ;
        RECT 9.360 0.000 9.864 19.980 ;
        RECT 14.160 0.000 14.664 19.980 ;
        RECT 18.960 0.000 19.464 19.980 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 19.980 19.980 ;
    LAYER M2 ;
      RECT 0.000 0.000 19.980 19.980 ;
    LAYER M3 ;
      RECT 0.000 0.000 19.980 19.980 ;
    LAYER M4 ;
      RECT 0.312 0.000 19.980 19.980 ;
      RECT 0.000 0.000 0.312 5.592 ;
      RECT 0.000 5.760 0.312 6.168 ;
      RECT 0.000 6.336 0.312 6.744 ;
      RECT 0.000 6.912 0.312 7.320 ;
      RECT 0.000 7.488 0.312 7.896 ;
      RECT 0.000 8.064 0.312 8.472 ;
      RECT 0.000 8.640 0.312 9.048 ;
      RECT 0.000 9.216 0.312 9.624 ;
      RECT 0.000 9.792 0.312 10.200 ;
      RECT 0.000 10.368 0.312 10.776 ;
      RECT 0.000 10.944 0.312 11.352 ;
      RECT 0.000 11.520 0.312 11.928 ;
      RECT 0.000 12.096 0.312 12.504 ;
      RECT 0.000 12.672 0.312 13.080 ;
      RECT 0.000 13.248 0.312 13.656 ;
      RECT 0.000 13.824 0.312 14.232 ;
      RECT 0.000 14.400 0.312 19.980 ;
    LAYER M5 ;
      RECT 0.000 0.000 2.088 19.980 ;
      RECT 2.736 0.000 4.488 19.980 ;
      RECT 5.136 0.000 6.888 19.980 ;
      RECT 7.536 0.000 9.288 19.980 ;
      RECT 9.936 0.000 11.688 19.980 ;
      RECT 12.336 0.000 14.088 19.980 ;
      RECT 14.736 0.000 16.488 19.980 ;
      RECT 17.136 0.000 18.888 19.980 ;
      RECT 19.536 0.000 19.980 19.980 ;
  END
END thermal_sensor

END LIBRARY

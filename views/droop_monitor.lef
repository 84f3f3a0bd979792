# Droop monitor abstract

VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO droop_monitor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN droop_monitor 0 0 ;
  SIZE 200 BY 200 ;
  SYMMETRY X Y ;

  # Inputs on the west edge, on Metal3 tracks
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1716 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 4.07 0.80 4.33 ;
    END
  END clk
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1716 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 6.59 0.80 6.85 ;
    END
  END enable
  PIN start
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1716 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 9.11 0.80 9.37 ;
    END
  END start

  # Outputs on the south edge, on Metal4 tracks for the via down
  PIN done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNADIFFAREA 0.3968 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 4.67 0.00 4.93 0.80 ;
    END
  END done
  PIN count[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNADIFFAREA 0.3968 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 6.59 0.00 6.85 0.80 ;
    END
  END count[0]
  PIN count[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNADIFFAREA 0.3968 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 8.51 0.00 8.77 0.80 ;
    END
  END count[1]
  PIN count[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNADIFFAREA 0.3968 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 10.43 0.00 10.69 0.80 ;
    END
  END count[2]
  PIN count[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNADIFFAREA 0.3968 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 12.35 0.00 12.61 0.80 ;
    END
  END count[3]
  PIN count[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNADIFFAREA 0.3968 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 14.27 0.00 14.53 0.80 ;
    END
  END count[4]
  PIN count[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNADIFFAREA 0.3968 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 16.19 0.00 16.45 0.80 ;
    END
  END count[5]
  PIN count[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNADIFFAREA 0.3968 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 18.11 0.00 18.37 0.80 ;
    END
  END count[6]
  PIN count[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNADIFFAREA 0.3968 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 20.03 0.00 20.29 0.80 ;
    END
  END count[7]
  PIN count[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNADIFFAREA 0.3968 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 21.95 0.00 22.21 0.80 ;
    END
  END count[8]
  PIN count[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNADIFFAREA 0.3968 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 23.87 0.00 24.13 0.80 ;
    END
  END count[9]
  PIN count[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNADIFFAREA 0.3968 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 25.79 0.00 26.05 0.80 ;
    END
  END count[10]
  PIN count[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNADIFFAREA 0.3968 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 27.71 0.00 27.97 0.80 ;
    END
  END count[11]

  # Supply stripes
  # VDD is also the sense tap of the oscillator, so it must be joined to the
  # core grid and never to a separate supply.
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 30.00 0.00 40.00 200.00 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT 130.00 0.00 140.00 200.00 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 70.00 0.00 80.00 200.00 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT 170.00 0.00 180.00 200.00 ;
    END
  END VSS

  # Keep the edge band open on Metal3 and Metal4 for pin access
  OBS
    LAYER Metal1 ;
      RECT 0.00 0.00 200.00 200.00 ;
    LAYER Metal2 ;
      RECT 0.00 0.00 200.00 200.00 ;
    LAYER Metal3 ;
      RECT 1.20 1.20 200.00 200.00 ;
    LAYER Metal4 ;
      RECT 1.20 1.20 200.00 200.00 ;
  END

END droop_monitor

END LIBRARY

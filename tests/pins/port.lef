VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lsw_port
  CLASS BLOCK ;
  SIZE 2 BY 3 ;
  PIN egr_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  1.8 2.4 2 2.424 ;
    END
  END egr_data[0]
  PIN ing_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  1.8 2.112 2 2.144 ;
    END
  END ing_data[0]
  PIN lane_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  1.8 0.192 2 0.224 ;
    END
  END lane_clk
  PIN phy_rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.496 0.2 2.52 ;
    END
  END phy_rx_data[0]
  PIN phy_rx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 2.304 0.2 2.336 ;
    END
  END phy_rx_data[1]
END lsw_port
END LIBRARY

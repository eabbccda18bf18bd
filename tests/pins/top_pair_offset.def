VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN loden_lsw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 16000 ) ;
COMPONENTS 9 ;
    - u_port0 lsw_port + FIXED ( 1000 12288 ) N ;
    - u_port1 lsw_port + FIXED ( 1000 8448 ) N ;
    - u_port2 lsw_port + FIXED ( 1000 4608 ) N ;
    - u_port3 lsw_port + FIXED ( 1000 768 ) N ;
    - u_port4 lsw_port + FIXED ( 7000 12288 ) FN ;
    - u_port5 lsw_port + FIXED ( 7000 8496 ) FN ;
    - u_port6 lsw_port + FIXED ( 7000 4608 ) FN ;
    - u_port7 lsw_port + FIXED ( 7000 768 ) FN ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 500 13000 ) N ;
END COMPONENTS
PINS 17 ;
    - phy0_rx_data[0] + NET phy0_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 14796 ) N ;
    - phy0_rx_data[1] + NET phy0_rx_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 14608 ) N ;
    - phy1_rx_data[0] + NET phy1_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 10956 ) N ;
    - phy1_rx_data[1] + NET phy1_rx_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 10768 ) N ;
    - phy2_rx_data[0] + NET phy2_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 7116 ) N ;
    - phy2_rx_data[1] + NET phy2_rx_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 6928 ) N ;
    - phy3_rx_data[0] + NET phy3_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 3276 ) N ;
    - phy3_rx_data[1] + NET phy3_rx_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 100 3088 ) N ;
    - phy4_rx_data[0] + NET phy4_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 9900 14796 ) N ;
    - phy4_rx_data[1] + NET phy4_rx_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 9900 14608 ) N ;
    - phy5_rx_data[0] + NET phy5_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 9900 10956 ) N ;
    - phy5_rx_data[1] + NET phy5_rx_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 9900 10768 ) N ;
    - phy6_rx_data[0] + NET phy6_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 9900 7116 ) N ;
    - phy6_rx_data[1] + NET phy6_rx_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 9900 6928 ) N ;
    - phy7_rx_data[0] + NET phy7_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 9900 3276 ) N ;
    - phy7_rx_data[1] + NET phy7_rx_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -16 ) ( 100 16 )
        + FIXED ( 9900 3088 ) N ;
    - lane0_clk + NET lane0_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 3012 100 ) N ;
END PINS
NETS 18 ;
    - phy0_rx_data[0] ( PIN phy0_rx_data[0] ) ( u_port0 phy_rx_data[0] ) + USE SIGNAL ;
    - phy0_rx_data[1] ( PIN phy0_rx_data[1] ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( u_port0 phy_rx_data[1] ) + USE SIGNAL ;
    - phy1_rx_data[0] ( PIN phy1_rx_data[0] ) ( u_port1 phy_rx_data[0] ) + USE SIGNAL ;
    - phy1_rx_data[1] ( PIN phy1_rx_data[1] ) ( u_port1 phy_rx_data[1] ) + USE SIGNAL ;
    - phy2_rx_data[0] ( PIN phy2_rx_data[0] ) ( u_port2 phy_rx_data[0] ) + USE SIGNAL ;
    - phy2_rx_data[1] ( PIN phy2_rx_data[1] ) ( u_port2 phy_rx_data[1] ) + USE SIGNAL ;
    - phy3_rx_data[0] ( PIN phy3_rx_data[0] ) ( u_port3 phy_rx_data[0] ) + USE SIGNAL ;
    - phy3_rx_data[1] ( PIN phy3_rx_data[1] ) ( u_port3 phy_rx_data[1] ) + USE SIGNAL ;
    - phy4_rx_data[0] ( PIN phy4_rx_data[0] ) ( u_port4 phy_rx_data[0] ) + USE SIGNAL ;
    - phy4_rx_data[1] ( PIN phy4_rx_data[1] ) ( u_port4 phy_rx_data[1] ) + USE SIGNAL ;
    - phy5_rx_data[0] ( PIN phy5_rx_data[0] ) ( u_port5 phy_rx_data[0] ) + USE SIGNAL ;
    - phy5_rx_data[1] ( PIN phy5_rx_data[1] ) ( u_port5 phy_rx_data[1] ) + USE SIGNAL ;
    - phy6_rx_data[0] ( PIN phy6_rx_data[0] ) ( u_port6 phy_rx_data[0] ) + USE SIGNAL ;
    - phy6_rx_data[1] ( PIN phy6_rx_data[1] ) ( u_port6 phy_rx_data[1] ) + USE SIGNAL ;
    - phy7_rx_data[0] ( PIN phy7_rx_data[0] ) ( u_port7 phy_rx_data[0] ) + USE SIGNAL ;
    - phy7_rx_data[1] ( PIN phy7_rx_data[1] ) ( u_port7 phy_rx_data[1] ) + USE SIGNAL ;
    - lane0_clk ( PIN lane0_clk ) ( u_port0 lane_clk ) + USE CLOCK ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dspc_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 219564 439020 ) ;
PINS 4 ;
    - clk_cluster + NET clk_cluster + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 99180 42 ) N ;
    - west0_net1_tx_data[0] + NET west0_net1_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 56844 ) N ;
    - east0_net1_rx_data[0] + NET east0_net1_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 219000 53484 ) N ;
    - pass_south_in[0] + NET pass_south_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 71340 438978 ) N ;
END PINS
END DESIGN

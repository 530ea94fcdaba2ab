VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dspc_cluster
  CLASS BLOCK ;
  SIZE 200 BY 400 ;
  PIN west0_net1_tx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.032 0.084 100.056 ;
    END
  END west0_net1_tx_data[0]
  PIN west0_net1_rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.128 0.084 100.152 ;
    END
  END west0_net1_rx_data[0]
  PIN east0_net1_rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  199.916 100.032 200 100.056 ;
    END
  END east0_net1_rx_data[0]
  PIN east0_net1_tx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  199.916 100.128 200 100.152 ;
    END
  END east0_net1_tx_data[0]
  PIN south0_net1_tx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.016 0 50.04 0.084 ;
    END
  END south0_net1_tx_data[0]
  PIN north0_net1_rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.016 399.916 50.04 400 ;
    END
  END north0_net1_rx_data[0]
  PIN south0_net1_rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.112 0 50.136 0.084 ;
    END
  END south0_net1_rx_data[0]
  PIN north0_net1_tx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.16 399.916 50.184 400 ;
    END
  END north0_net1_tx_data[0]
  PIN pass_north_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.032 0 100.056 0.084 ;
    END
  END pass_north_in[0]
  PIN pass_north_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.032 399.916 100.056 400 ;
    END
  END pass_north_out[0]
  PIN pass_south_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.016 0 110.04 0.084 ;
    END
  END pass_south_out[0]
  PIN pass_south_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.016 399.916 110.04 400 ;
    END
  END pass_south_in[0]
  OBS
    LAYER M4 ;
     RECT  0 0 200 400 ;
    LAYER M5 ;
     RECT  0 0 200 400 ;
  END
END dspc_cluster
END LIBRARY

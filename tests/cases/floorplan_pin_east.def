VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sapote_nfe ;
UNITS DISTANCE MICRONS 1000 ;
PINS 1 ;
    - phy_dq_in[3] + NET phy_dq_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -140 ) ( 1000 140 )
        + PLACED ( 3600000 1000000 ) N ;
END PINS
END DESIGN

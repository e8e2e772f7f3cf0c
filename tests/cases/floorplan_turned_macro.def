VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN seille_hfb ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
    - u_tap_bank.g_band\[0\].g_phase\[1\].u_memory.u_macro fakeregfile_128x64 + FIXED ( 111514 2160 ) E ;
END COMPONENTS
PINS 1 ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 70032 186030 ) S ;
END PINS
END DESIGN

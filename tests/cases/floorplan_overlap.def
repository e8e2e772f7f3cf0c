VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN seille_hfb ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
    - u_snapshot.g_band\[0\].g_half\[1\].u_memory.u_macro fakeram_256x64 + FIXED ( 10000 2160 ) N ;
END COMPONENTS
END DESIGN

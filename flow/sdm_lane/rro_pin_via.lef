# RRO SRAM pin via

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

# Turned a quarter, the SRAM has its 24 nm M4 pin squares on its south face, inside an
# M4 obstruction over the whole macro. The stock VIA45 spreads its M4 sideways into the
# obstruction, and M4 may not leave the pin southwards as a wire, so the router found no
# access point (DRT-0073). This via keeps its M4 to the pin's width, reaches 12 nm into
# the pin from its south edge and puts the cut below the macro. The M4 height of 72 nm
# keeps both horizontal edges on the 24 nm grid and is an odd multiple of the width.
VIA VIA45_RRO_PIN
  LAYER M4 ;
    RECT -0.012 -0.060 0.012 0.012 ;
  LAYER V4 ;
    RECT -0.012 -0.036 0.012 -0.012 ;
  LAYER M5 ;
    RECT -0.012 -0.047 0.012 -0.001 ;
END VIA45_RRO_PIN

END LIBRARY

VERSION 5.8 ;
LAYER Metal4
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.20 ;
  SPACINGTABLE
  PARALLELRUNLENGTH 0.00 1.00 10.00
  WIDTH 0.00 0.21 0.21 0.21
  WIDTH 0.39 0.21 0.24 0.24
  WIDTH 10.0 0.21 0.24 0.60 ;
END Metal4
LAYER Metal5
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.25 ;
  SPACING 0.30 ;
END Metal5
END LIBRARY

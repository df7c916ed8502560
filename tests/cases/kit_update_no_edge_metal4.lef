VERSION 5.8 ;

LAYER Metal1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.2 ;
  RESISTANCE RPERSQ 0.103 ;
  CAPACITANCE CPERSQDIST 1.2E-05 ;
  EDGECAPACITANCE 4.5E-05 ;
END Metal1

LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.2 ;
  RESISTANCE RPERSQ 0.103 ;
  CAPACITANCE CPERSQDIST 1.2E-05 ;
  EDGECAPACITANCE 4.5E-05 ;
END Metal2

LAYER Metal3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.2 ;
  RESISTANCE RPERSQ 0.103 ;
  CAPACITANCE CPERSQDIST 1.2E-05 ;
  EDGECAPACITANCE 4.5E-05 ;
END Metal3

LAYER Metal4
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.2 ;
  RESISTANCE RPERSQ 0.103 ;
  CAPACITANCE CPERSQDIST 1.2E-05 ;
END Metal4

LAYER Metal5
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.2 ;
  RESISTANCE RPERSQ 0.103 ;
  CAPACITANCE CPERSQDIST 1.2E-05 ;
  EDGECAPACITANCE 4.5E-05 ;
END Metal5

END LIBRARY

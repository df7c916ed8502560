Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 7
DensityRate 1  0

DensityModel 0

Metal 1 OVER
WIDTH Table 1 entries:  0.2

Metal 1 OVER 0
DIST count 2 width 0.2
0.21 0.000114891 2.56477e-05 0.00022
0.42 0 9.5204e-05 0.00022
END DIST

Metal 2 OVER
WIDTH Table 1 entries:  0.2

Metal 2 OVER 0
DIST count 2 width 0.2
0.21 0.000114891 2.56477e-05 0.00022
0.42 0 9.5204e-05 0.00022
END DIST

Metal 4 OVER
WIDTH Table 1 entries:  0.2

Metal 4 OVER 0
DIST count 2 width 0.2
0.21 0.000114891 2.56477e-05 0.00022
0.42 0 9.5204e-05 0.00022
END DIST

Metal 5 OVER
WIDTH Table 1 entries:  0.2

Metal 5 OVER 0
DIST count 2 width 0.2
0.21 0.000114891 2.56477e-05 0.00022
0.42 0 9.5204e-05 0.00022
END DIST

Metal 6 OVER
WIDTH Table 1 entries:  0.2

Metal 6 OVER 0
DIST count 2 width 0.2
0.21 0.000114891 2.56477e-05 0.00022
0.42 0 9.5204e-05 0.00022
END DIST

END DensityModel 0
